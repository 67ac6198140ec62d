#!/usr/bin/env bash
# ====================================================================
# run_bench.sh
# Build and run every top-level testbench run
# ====================================================================

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/run_bench.sh [-o DIR] [-c CASE]... [-r SEED] [-V] [-S] [-b] [-p PATCH]
  -o DIR    build and log folder (default build/bench)
  -c CASE   run only this case, may be repeated
  -r SEED   also run every case from a random start state
  -V        skip the Verilator runs
  -S        skip the event simulator runs
  -b        run only the further testbenches of the sign-off configuration
  -p PATCH  run on a copy of rtl/ with this patch applied
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bench"
cases=()
random_seed=""
run_verilator=1
run_simulator=1
further_only=0
patch_file=""
while getopts "o:c:r:VSbp:h" option; do
  case $option in
    o) build=$(mkdir -p "$OPTARG" && cd "$OPTARG" && pwd) ;;
    c) cases+=("$OPTARG") ;;
    r) random_seed=$OPTARG ;;
    V) run_verilator=0 ;;
    S) run_simulator=0 ;;
    b) further_only=1 ;;
    p) patch_file=$(realpath -m "$OPTARG") ;;
    *) usage ;;
  esac
done

period_ns=6.4
run_limit_s=600
sim_hook=${BENCH_SIM_HOOK:-$root/tools/bench_sim.sh}
signoff_config=signoff/bauru_cls.toml
cd "$root"
mkdir -p "$build/logs"

# --------------------------------------------------------------------
# Patched copy of the RTL
# --------------------------------------------------------------------

# A patch stands for a mutant of the sign-off's draw, which is read
# without its assertions, so Verilator builds it without them too and
# only the testbench's own checks can fail the run.
rtl_root=$root
assertions=()
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || { echo "no patch $patch_file"; exit 1; }
  rtl_root=$build/patched
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  cp -r rtl "$rtl_root/rtl"
  patch -p1 -s -d "$rtl_root" < "$patch_file" || { echo "patch $patch_file does not apply"; exit 1; }
  diff -rq rtl "$rtl_root/rtl" > /dev/null && { echo "patch $patch_file changes nothing"; exit 1; }
  assertions=(--no-assert)
fi

# --------------------------------------------------------------------
# Sources and cases from design.json
# --------------------------------------------------------------------

python3 - "$build" "$rtl_root" "$signoff_config" <<'EOF' || exit 1
import json, os, sys, tomllib

build, rtl_root, config = sys.argv[1:4]
design = json.load(open("design.json"))
models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
common = [os.path.join(models, name + ".v") for name in design["macros"]]
common += [os.path.join(models, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
           os.path.join(models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
common += [os.path.join(rtl_root, name) for name in design["files"]]
# The kit ships no models of its clock gate and tie cells for Verilator
cells = ["tb/sg13g2_slgcp_1.sv", "tb/sg13g2_tiehi.sv", "tb/sg13g2_tielo.sv"]

def write_files(path, bench_files):
    files = common + bench_files + cells
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("missing sources: " + " ".join(missing))
    with open(path, "w") as out:
        out.write("\n".join(files) + "\n")

write_files(os.path.join(build, "files.f"), design["bench"]["files"])
with open(os.path.join(build, "cases.txt"), "w") as out:
    for entry in design["bench"]["plusargs"]:
        out.write(entry.split("=", 1)[1].split()[0] + "\n")

# Further testbenches, one run each without plusargs
with open(config, "rb") as handle:
    further = tomllib.load(handle).get("extra_bench", [])
with open(os.path.join(build, "further.txt"), "w") as out:
    for bench in further:
        if bench.get("plusargs") or bench.get("defines") or bench.get("inc"):
            sys.exit("further testbench %s: plusargs, defines and inc are not handled here" % bench["top"])
        write_files(os.path.join(build, "files_%s.f" % bench["top"]), bench["files"])
        out.write(bench["top"] + "\n")
EOF
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
design_top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
if [ ${#cases[@]} -eq 0 ]; then
  mapfile -t cases < "$build/cases.txt"
fi
mapfile -t further < "$build/further.txt"
[ $further_only -eq 1 ] && cases=()

# --------------------------------------------------------------------
# Run checks
# --------------------------------------------------------------------

failures=0
declare -A result

# A run passes on exit status 0, no failure line, and BENCH PASS as
# the last line once the simulator's own closing report is left out.
judge() {
  local name=$1 log=$2 status=$3 elapsed_ms=$4
  local last
  last=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed\|[Ee]rror:' "$log" \
     || [ "$last" != "BENCH PASS" ]; then
    result[$name]="FAIL"
    failures=$((failures + 1))
  else
    result[$name]="pass"
  fi
  printf '%-28s %-5s %4d.%d s  %s\n' "$name" "${result[$name]}" $((elapsed_ms / 1000)) $((elapsed_ms % 1000 / 100)) \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
}

# --------------------------------------------------------------------
# Verilator
# --------------------------------------------------------------------

# Build one testbench as BINARY from FILES
verilator_build() {
  local bench_top=$1 files=$2 folder=$3 log=$4
  verilator --binary --timing -Wno-fatal "${assertions[@]}" --x-assign unique --x-initial unique \
    --top-module "$bench_top" -Mdir "$folder" -o bench -f "$files" \
    -j 2 --build-jobs 2 > "$log" 2>&1 && return 0
  echo "Verilator build failed, see $log"
  exit 1
}

# Run NAME from BINARY with the given plusargs, from each start state
verilator_run() {
  local name=$1 binary=$2 start extra log status begin_ms end_ms
  shift 2
  starts=("zero")
  [ -n "$random_seed" ] && starts+=("random")
  for start in "${starts[@]}"; do
    extra=()
    [ "$start" = "random" ] && extra=(+verilator+rand+reset+2 "+verilator+seed+$random_seed")
    log="$build/logs/verilator_${name}_${start}.log"
    begin_ms=$(date +%s%3N)
    timeout $run_limit_s "$binary" "$@" "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    end_ms=$(date +%s%3N)
    [ "$start" = "zero" ] && total_ms=$((total_ms + end_ms - begin_ms))
    judge "verilator $name $start" "$log" $status $((end_ms - begin_ms))
  done
}

if [ $run_verilator -eq 1 ]; then
  total_ms=0
  if [ ${#cases[@]} -gt 0 ]; then
    verilator_build "$top" "$build/files.f" "$build/verilator" "$build/logs/verilator_build.log"
    for name in "${cases[@]}"; do
      verilator_run "$name" "$build/verilator/bench" "+case=$name"
    done
  fi
  for bench_top in "${further[@]}"; do
    verilator_build "$bench_top" "$build/files_$bench_top.f" "$build/verilator_$bench_top" \
      "$build/logs/verilator_build_$bench_top.log"
    verilator_run "$bench_top" "$build/verilator_$bench_top/bench"
  done
  printf 'Verilator run time of all runs: %d.%03d s\n' $((total_ms / 1000)) $((total_ms % 1000))
fi

# --------------------------------------------------------------------
# Event simulator
# --------------------------------------------------------------------

# The simulator's own command line stands in a hook under tools/,
# called as: HOOK FILES TOP DESIGN LOG SEED RANDOM_SEED PLUSARGS...
simulator_run() {
  local name=$1 files=$2 bench_top=$3 start log start_seed status begin_ms end_ms
  shift 3
  starts=("zero")
  [ -n "$random_seed" ] && starts+=("random")
  for start in "${starts[@]}"; do
    log="$build/logs/sim_${name}_${start}.log"
    start_seed=""
    [ "$start" = "random" ] && start_seed=$random_seed
    begin_ms=$(date +%s%3N)
    timeout $run_limit_s "$sim_hook" "$files" "$bench_top" "$design_top" "$log" 1 "$start_seed" \
      "$@" "+period_ns=$period_ns" > /dev/null 2>&1
    status=$?
    end_ms=$(date +%s%3N)
    judge "simulator $name $start" "$log" $status $((end_ms - begin_ms))
  done
}

if [ $run_simulator -eq 1 ]; then
  if [ ! -x "$sim_hook" ]; then
    echo "no simulator hook $sim_hook"
    failures=$((failures + 1))
  else
    for name in "${cases[@]}"; do
      simulator_run "$name" "$build/files.f" "$top" "+case=$name"
    done
    for bench_top in "${further[@]}"; do
      simulator_run "$bench_top" "$build/files_$bench_top.f" "$bench_top"
    done
  fi
fi

if [ $failures -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
