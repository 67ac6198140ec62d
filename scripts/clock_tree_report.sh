#!/usr/bin/env bash
# ====================================================================
# clock_tree_report.sh
# Clock tree report in one session a corner
# ====================================================================

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/clock_tree_report.sh [options] DATABASE
  --max-insertion NS   insertion delay limit (default 3.0)
  --max-skew NS        skew limit (default 0.6)
  --corners LIST       corners to report (default "slow fast")
  --clocks LIST        clocks to report (default "clk apb_clk")
  --spef FILE          parasitics for every corner
  --spef-slow FILE     parasitics for the slow corner
  --spef-fast FILE     parasitics for the fast corner
  --log-dir DIR        logs and reports (default build/bauru_cls/logs)
The layout command comes from LAYOUT_CMD, each corner's libraries from
SLOW_LIB_FILES and FAST_LIB_FILES, and the flow's settings from the
environment, as the Makefile sets them.
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
max_insertion=3.0
max_skew=0.6
corners="slow fast"
clocks="clk apb_clk"
spef_all=""
spef_slow=""
spef_fast=""
log_dir="$root/build/bauru_cls/logs"
run_limit_s=1800

while [ $# -gt 0 ]; do
  case $1 in
    --max-insertion) max_insertion=${2?}; shift 2 ;;
    --max-skew)      max_skew=${2?}; shift 2 ;;
    --corners)       corners=${2?}; shift 2 ;;
    --clocks)        clocks=${2?}; shift 2 ;;
    --spef)          spef_all=${2?}; shift 2 ;;
    --spef-slow)     spef_slow=${2?}; shift 2 ;;
    --spef-fast)     spef_fast=${2?}; shift 2 ;;
    --log-dir)       log_dir=${2?}; shift 2 ;;
    -h|--help)       usage ;;
    -*)              echo "FAIL could not run: unknown option $1"; usage ;;
    *)               break ;;
  esac
done
[ $# -eq 1 ] || usage

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

database=$(realpath -e "$1" 2> /dev/null) || { echo "FAIL could not run: no database $1"; exit 2; }

for name in spef_all spef_slow spef_fast; do
  if [ -n "${!name}" ]; then
    path=$(realpath -e "${!name}" 2> /dev/null) || { echo "FAIL could not run: no SPEF ${!name}"; exit 2; }
    printf -v "$name" '%s' "$path"
  fi
done

for value in "$max_insertion" "$max_skew"; do
  if ! [[ $value =~ ^[0-9]*\.?[0-9]+$ ]]; then
    echo "FAIL could not run: limit '$value' is not a number of nanoseconds"
    exit 2
  fi
done

if [ -z "${LAYOUT_CMD:-}" ]; then
  echo "FAIL could not run: LAYOUT_CMD is not set (run through make clock-report)"
  exit 2
fi

mkdir -p "$log_dir" || exit 2
log_dir=$(cd "$log_dir" && pwd)

# --------------------------------------------------------------------
# One session a corner
# --------------------------------------------------------------------

# Each corner is timed alone, because with several corners loaded in
# one session the clock latencies of one corner leak into the other.
failed=0
passed=0
cd "$root" || exit 2
for corner in $corners; do
  case $corner in
    slow) libraries=${SLOW_LIB_FILES:-}; spef=${spef_slow:-$spef_all} ;;
    fast) libraries=${FAST_LIB_FILES:-}; spef=${spef_fast:-$spef_all} ;;
    *)    echo "FAIL could not run: unknown corner $corner"; failed=1; continue ;;
  esac
  if [ -z "$libraries" ]; then
    echo "FAIL could not run: no libraries for the $corner corner"
    failed=1
    continue
  fi

  log="$log_dir/clock_tree_$corner.log"
  report="$log_dir/clock_tree_$corner.rpt"
  rm -f "$report"
  CLOCK_ODB="$database" CLOCK_CORNER="$corner" CLOCK_LIBS="$libraries" CLOCK_SPEF="$spef" \
  CLOCK_NAMES="$clocks" CLOCK_MAX_INSERTION="$max_insertion" CLOCK_MAX_SKEW="$max_skew" \
  CLOCK_REPORT="$report" \
    timeout "$run_limit_s" $LAYOUT_CMD -log "$log" scripts/clock_tree_report.tcl > /dev/null 2>&1
  status=$?

  [ -s "$report" ] && cat "$report" && echo
  if [ $status -eq 0 ] && grep -q "^clock report $corner: passed$" "$report" 2> /dev/null; then
    passed=$((passed + 1))
    continue
  fi
  failed=1
  if ! grep -q "^clock report $corner: failed" "$report" 2> /dev/null; then
    reason=$(grep -m1 -E "^(Error|\[ERROR)" "$log" 2> /dev/null)
    [ $status -eq 124 ] && reason="time-out after $run_limit_s s"
    echo "FAIL could not run at the $corner corner (exit $status): ${reason:-see $log}"
    echo
  fi
done

if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "clock tree report failed"
  exit 1
fi
echo "clock tree report passed"
