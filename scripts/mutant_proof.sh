#!/usr/bin/env bash
# ====================================================================
# mutant_proof.sh
# Proof that a mutant of the RTL changes no output
# ====================================================================

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/mutant_proof.sh -p PATCH -t TOP [-m MODEL]... [-k NAME=VALUE]...
                               [-c NAMES] [-z NAMES] [-i INVARIANT -r NAMES] [-o DIR]
  -p PATCH       the mutation, a patch against rtl/
  -t TOP         module whose outputs are compared
  -m MODEL       behavioral model of a macro or kit cell, read on both sides
  -k NAME=VALUE  input held constant (equivalence checker only)
  -c NAMES       clocks, space separated (default clk)
  -z NAMES       active-low resets, space separated (default rst_n)
  -i INVARIANT   prove by induction with these further assertions,
                 instead of with the equivalence checker
  -r NAMES       registers that may differ, comma separated, * for any
                 part of a name (with -i)
  -o DIR         work folder (default build/mutant_proofs/PATCH)
Exit status: 0 equal, 1 a difference at the outputs, 2 no answer.
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=""
top=""
models=()
constants=()
invariant=""
relax=""
build=""
clocks="clk"
resets="rst_n"
while getopts "p:t:m:k:c:z:i:r:o:h" option; do
  case $option in
    p) patch_file=$(realpath -m "$OPTARG") ;;
    t) top=$OPTARG ;;
    m) models+=("$(realpath -m "$OPTARG")") ;;
    k) constants+=("$OPTARG") ;;
    c) clocks=$OPTARG ;;
    z) resets=$OPTARG ;;
    i) invariant=$(realpath -m "$OPTARG") ;;
    r) relax=$OPTARG ;;
    o) build=$OPTARG ;;
    *) usage ;;
  esac
done
[ -n "$patch_file" ] && [ -n "$top" ] || usage

name=$(basename "$patch_file" .patch)
build=${build:-$root/build/mutant_proofs/$name}
build=$(mkdir -p "$build" && cd "$build" && pwd)
limit_s=${MUTANT_PROOF_LIMIT_S:-900}

fail() {
  echo "MUTANT PROOF UNDECIDED $name: $1"
  exit 2
}

[ -f "$patch_file" ] || fail "no patch $patch_file"
[ -z "$invariant" ] || [ -f "$invariant" ] || fail "no invariant $invariant"
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no model $model"
done
cd "$root"

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

# The mutant is the RTL with the patch applied to a copy. A patch that
# does not apply, or changes nothing, stops the proof.
rm -rf "$build/candidate"
mkdir -p "$build/candidate"
cp -r rtl "$build/candidate/rtl"
patch -p1 -s -d "$build/candidate" < "$patch_file" || fail "patch does not apply"
diff -rq rtl "$build/candidate/rtl" > /dev/null && fail "patch changes nothing"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not read"
printf '%s\n' $rtl_files "${models[@]}" | sed "s|^rtl/|$root/rtl/|" > "$build/golden.f"
printf '%s\n' $rtl_files "${models[@]}" | sed "s|^rtl/|$build/candidate/rtl/|" > "$build/candidate.f"

# Modules with a model are read as RTL on both sides, so their views
# are left out of the libraries.
model_names=()
for model in "${models[@]}"; do
  model_names+=("$(awk '$1 == "module" { print $2; exit }' "$model")")
done
libs=()
for lib in ${SLOW_LIB_FILES:-}; do
  keep=1
  for module in "${model_names[@]}"; do
    [[ $(basename "$lib") == "$module"_* ]] && keep=0
  done
  [ $keep -eq 1 ] && libs+=("$lib")
done
[ ${#libs[@]} -gt 0 ] || fail "SLOW_LIB_FILES is not set"

# --------------------------------------------------------------------
# Equivalence checker
# --------------------------------------------------------------------

if [ -z "$invariant" ]; then
  equiv_hook=${MUTANT_EQUIV_HOOK:-$root/tools/mutant_equiv.sh}
  [ -x "$equiv_hook" ] || fail "no equivalence hook $equiv_hook"
  rm -rf "$build/equivalence"
  verdict=$(MUTANT_CONSTANTS="${constants[*]}" MUTANT_CLOCKS=$clocks MUTANT_RESETS=$resets MUTANT_WALL=$limit_s \
    "$equiv_hook" "$build/equivalence" "$top" "$build/golden.f" "$build/candidate.f" "${libs[@]}")
  status=$?
  case $status in
    0) echo "MUTANT PROOF PASS $name: $top equal at its ports; $verdict"; exit 0 ;;
    1) echo "MUTANT PROOF FAIL $name: $top differs at its ports; $verdict"; exit 1 ;;
    *) fail "equivalence checker status $status; $verdict" ;;
  esac
fi

# --------------------------------------------------------------------
# Induction
# --------------------------------------------------------------------

# Each side is read with its assertions left out, as in the mutant
# draw, and flattened. Its registers are made outputs so that the
# invariant can name them, with dots and brackets as underscores.
# Registers start at zero, and the reset is a free input.
for tool in yosys yosys-abc; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ "$clocks" = clk ] && [ "$resets" = rst_n ] || fail "induction takes the clock clk and the reset rst_n alone"
induction=$build/induction
rm -rf "$induction"
mkdir -p "$induction"

# Registers behind a clock gate are moved to clk, with the latch input
# as their enable. The cell's latch is open while clk is low and its
# output is clk and the latch, so such a register loads at a rising
# edge exactly when the latch input was high just before it. The latch
# input first loses the mux on clk with an undefined arm that the latch
# is read with. The proof takes one step a cycle of clk and would load a
# gated register in every cycle, so this step stops when a latch has
# the other polarity or is left over, when a register is clocked by
# anything but clk, or when clk reaches logic other than clock pins.
declock=(
  "select -assert-none t:\$dlatch r:EN_POLARITY=1 %i"
  "opt_expr -mux_undef"
  "simplemap t:\$logic_and"
  "formalff -declockgate"
  "opt_clean"
  "select -assert-none t:\$*latch*"
  "select -assert-none t:\$*dff* w:clk %co1:+[CLK] %d"
  "select -assert-none w:clk %co1:-[CLK] w:* %d"
)

{
  echo "read_slang --top $top --ignore-assertions $(tr '\n' ' ' < "$build/golden.f")"
  echo "prep -top $top"
  echo "flatten"
  printf '%s\n' "${declock[@]}"
  echo "write_rtlil $induction/ports.il"
  echo "expose -dff"
  echo "rename $top gold"
  echo "write_rtlil $induction/gold.il"
  echo "design -reset"
  echo "read_slang --top $top --ignore-assertions $(tr '\n' ' ' < "$build/candidate.f")"
  echo "prep -top $top"
  echo "flatten"
  printf '%s\n' "${declock[@]}"
  echo "expose -dff"
  echo "rename $top gate"
  echo "write_rtlil $induction/gate.il"
} > "$induction/sides.ys"
yosys -q -l "$induction/sides.log" "$induction/sides.ys" > /dev/null 2>&1 \
  || fail "sides not read, see $induction/sides.log"

# A miter of the two sides, written as AIGER for ABC's sequential
# proof. Memories start at zero like the registers, and undriven or
# undefined values are set to zero alike on both sides, since a free
# value of its own on each side would make them differ.
prove() {
  local miter=$1
  shift
  python3 "$root/scripts/mutant_miter.py" --exposed "$induction/gold.il" --ports "$induction/ports.il" \
    --top "$top" -o "$induction/$miter.sv" "$@" || return 2
  cat > "$induction/$miter.ys" <<YS
read_rtlil $induction/gold.il
read_rtlil $induction/gate.il
read_verilog -sv -formal -I$(dirname "${invariant:-.}") $induction/$miter.sv
hierarchy -top mutant_miter
proc
flatten
async2sync
memory_map -formal
setundef -init -zero
setundef -undriven -zero
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
setundef -zero
write_aiger -I -B -zinit $induction/$miter.aig
YS
  yosys -q -l "$induction/$miter.log" "$induction/$miter.ys" > /dev/null 2>&1 || return 2
  timeout "$limit_s" yosys-abc -c "read_aiger $induction/$miter.aig; fold; dprove" \
    > "$induction/$miter.abc.log" 2>&1
  grep -q "Networks are equivalent" "$induction/$miter.abc.log" && return 0
  grep -q "Networks are not equivalent" "$induction/$miter.abc.log" && return 1
  return 2
}

# Outputs, every register that is not relaxed, and the invariant
prove strengthened --invariant "$(basename "$invariant")" --relax "$relax"
status=$?
if [ $status -eq 0 ]; then
  echo "MUTANT PROOF PASS $name: $top equal at its ports, by induction with $(basename "$invariant")"
  exit 0
fi

# A failed assertion of the outputs alone is a difference at the ports
prove outputs --ports-only
case $? in
  1) echo "MUTANT PROOF FAIL $name: $top differs at its ports"; exit 1 ;;
  *) fail "no proof (status $status) and no difference at the ports" ;;
esac
