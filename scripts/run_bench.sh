#!/usr/bin/env bash
# ====================================================================
# run_bench.sh
# Build and run every top-level testbench case
# ====================================================================

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/run_bench.sh [-o DIR] [-c CASE]... [-r SEED] [-V] [-S]
  -o DIR   build and log folder (default build/bench)
  -c CASE  run only this case, may be repeated
  -r SEED  also run every case from a random start state
  -V       skip the Verilator runs
  -S       skip the event simulator runs
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bench"
cases=()
random_seed=""
run_verilator=1
run_simulator=1
while getopts "o:c:r:VSh" option; do
  case $option in
    o) build=$(mkdir -p "$OPTARG" && cd "$OPTARG" && pwd) ;;
    c) cases+=("$OPTARG") ;;
    r) random_seed=$OPTARG ;;
    V) run_verilator=0 ;;
    S) run_simulator=0 ;;
    *) usage ;;
  esac
done

period_ns=6.4
run_limit_s=600
sim_hook=${BENCH_SIM_HOOK:-$root/tools/bench_sim.sh}
cd "$root"
mkdir -p "$build/logs"

# --------------------------------------------------------------------
# Sources and cases from design.json
# --------------------------------------------------------------------

python3 - "$build/files.f" "$build/cases.txt" <<'EOF' || exit 1
import json, os, sys

design = json.load(open("design.json"))
models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
files = [os.path.join(models, name + ".v") for name in design["macros"]]
files += [os.path.join(models, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
          os.path.join(models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
files += design["files"] + design["bench"]["files"]
# The kit ships no models of its clock gate and tie cells for Verilator
files += ["tb/sg13g2_slgcp_1.sv", "tb/sg13g2_tiehi.sv", "tb/sg13g2_tielo.sv"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing sources: " + " ".join(missing))
with open(sys.argv[1], "w") as out:
    out.write("\n".join(files) + "\n")
with open(sys.argv[2], "w") as out:
    for entry in design["bench"]["plusargs"]:
        out.write(entry.split("=", 1)[1].split()[0] + "\n")
EOF
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
design_top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
if [ ${#cases[@]} -eq 0 ]; then
  mapfile -t cases < "$build/cases.txt"
fi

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

if [ $run_verilator -eq 1 ]; then
  if ! verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
       --top-module "$top" -Mdir "$build/verilator" -o bench -f "$build/files.f" \
       -j 2 --build-jobs 2 > "$build/logs/verilator_build.log" 2>&1; then
    echo "Verilator build failed, see $build/logs/verilator_build.log"
    exit 1
  fi

  total_ms=0
  for name in "${cases[@]}"; do
    starts=("zero")
    [ -n "$random_seed" ] && starts+=("random")
    for start in "${starts[@]}"; do
      extra=()
      [ "$start" = "random" ] && extra=(+verilator+rand+reset+2 "+verilator+seed+$random_seed")
      log="$build/logs/verilator_${name}_${start}.log"
      begin_ms=$(date +%s%3N)
      timeout $run_limit_s "$build/verilator/bench" "+case=$name" "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
      status=$?
      end_ms=$(date +%s%3N)
      [ "$start" = "zero" ] && total_ms=$((total_ms + end_ms - begin_ms))
      judge "verilator $name $start" "$log" $status $((end_ms - begin_ms))
    done
  done
  printf 'Verilator run time of all cases: %d.%03d s\n' $((total_ms / 1000)) $((total_ms % 1000))
fi

# --------------------------------------------------------------------
# Event simulator
# --------------------------------------------------------------------

# The simulator's own command line stands in a hook under tools/,
# called as: HOOK FILES TOP DESIGN LOG SEED RANDOM_SEED PLUSARGS...
if [ $run_simulator -eq 1 ]; then
  if [ ! -x "$sim_hook" ]; then
    echo "no simulator hook $sim_hook"
    failures=$((failures + 1))
  else
    for name in "${cases[@]}"; do
      starts=("zero")
      [ -n "$random_seed" ] && starts+=("random")
      for start in "${starts[@]}"; do
        log="$build/logs/sim_${name}_${start}.log"
        start_seed=""
        [ "$start" = "random" ] && start_seed=$random_seed
        begin_ms=$(date +%s%3N)
        timeout $run_limit_s "$sim_hook" "$build/files.f" "$top" "$design_top" "$log" 1 "$start_seed" \
          "+case=$name" "+period_ns=$period_ns" > /dev/null 2>&1
        status=$?
        end_ms=$(date +%s%3N)
        judge "simulator $name $start" "$log" $status $((end_ms - begin_ms))
      done
    done
  fi
fi

if [ $failures -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
