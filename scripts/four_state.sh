#!/usr/bin/env bash
# ====================================================================
# four_state.sh
# Four-state reset run on the RTL or a netlist
# ====================================================================

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/four_state.sh [-o DIR] [-n NETLIST] [-b BENCH] [-r FILE=COPY]... [-t SECONDS]
  -o DIR        build and log folder (default build/four_state)
  -n NETLIST    run this gate-level netlist instead of the RTL
  -b BENCH      testbench file (default tb/tb_four_state.sv)
  -r FILE=COPY  use COPY in place of the RTL file FILE
  -t SECONDS    time limit of the simulation (default 900)
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/four_state"
netlist=""
bench="tb/tb_four_state.sv"
replacements=()
limit_s=900
while getopts "o:n:b:r:t:h" option; do
  case $option in
    o) build=$(mkdir -p "$OPTARG" && cd "$OPTARG" && pwd) ;;
    n) netlist=$(realpath -m "$OPTARG") ;;
    b) bench=$(realpath -m "$OPTARG") ;;
    r) [[ $OPTARG == *=* ]] || usage
       replacements+=("${OPTARG%%=*}=$(realpath -m "${OPTARG#*=}")") ;;
    t) limit_s=$OPTARG ;;
    *) usage ;;
  esac
done

fail() {
  echo "FOUR STATE FAIL: cannot run, $1"
  exit 2
}

sim_hook=${FOUR_STATE_SIM_HOOK:-$root/tools/four_state_sim.sh}
[ -x "$sim_hook" ] || fail "no simulator hook $sim_hook"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
cd "$root"
mkdir -p "$build"

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

# The SRAM models come first in both runs. A netlist also takes the
# kit's cell models, the RTL takes design.json's file list and the
# testbench's models of the clock gate and tie cells.
python3 - "$build/files.f" "$netlist" "$bench" "${replacements[@]}" <<'EOF' || fail "source list not written"
import json, os, sys

out_path, netlist, bench = sys.argv[1], sys.argv[2], sys.argv[3]
replace = {}
for entry in sys.argv[4:]:
    original, _, copy = entry.partition("=")
    replace[original] = copy

design = json.load(open("design.json"))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
srams = os.path.join(kit, "sg13g2_sram/verilog")
files = [os.path.join(srams, name + ".v") for name in design["macros"]]
files += [os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
          os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
if netlist:
    cells = os.path.join(kit, "sg13g2_stdcell/verilog")
    files += [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v"), netlist]
else:
    unused = set(replace) - set(design["files"])
    if unused:
        sys.exit("not an RTL file: " + " ".join(sorted(unused)))
    files += [replace.get(name, name) for name in design["files"]]
    files += ["tb/sg13g2_slgcp_1.sv", "tb/sg13g2_tiehi.sv", "tb/sg13g2_tielo.sv"]
files.append(bench)
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing sources: " + " ".join(missing))
with open(out_path, "w") as out:
    out.write("\n".join(os.path.abspath(name) for name in files) + "\n")
EOF

# --------------------------------------------------------------------
# Run and verdict
# --------------------------------------------------------------------

if [ -n "$netlist" ]; then
  subject="netlist $netlist"
else
  subject="RTL"
fi
log="$build/simulation.log"
rm -f "$log"
begin_s=$(date +%s)
timeout -k 10 "$limit_s" "$sim_hook" "$build/files.f" tb_four_state "$log"
status=$?
elapsed_s=$(( $(date +%s) - begin_s ))

[ $status -ne 124 ] && [ $status -ne 137 ] || fail "simulation passed its limit of $limit_s s, see $log"
[ -f "$log" ] || fail "no simulation log $log"
grep '^output \|^FOUR STATE' "$log"
if grep -q '^FOUR STATE PASS$' "$log"; then
  [ $status -eq 0 ] || fail "simulator exit status $status, see $log"
  echo "four-state: PASS on the $subject in $elapsed_s s"
  exit 0
fi
grep -q '^FOUR STATE FAIL$' "$log" || fail "no verdict from the testbench, see $log"
echo "four-state: FAIL on the $subject in $elapsed_s s"
exit 1
