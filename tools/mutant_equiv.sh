#!/usr/bin/env bash
# ====================================================================
# mutant_equiv.sh
# Equivalence of one module and its mutant
# ====================================================================

# Called as: mutant_equiv.sh DIR TOP GOLDEN_FILES CANDIDATE_FILES LIB...
# MUTANT_CONSTANTS may hold inputs held constant, as NAME=VALUE words,
# and MUTANT_CLOCKS and MUTANT_RESETS the clocks and active-low resets
# (clk and rst_n by default).
# Exits with the checker's status: 0 equal, 1 different, 2 no answer.
set -u -o pipefail
dir=$(realpath "$1")
top=$2
golden_files=$3
candidate_files=$4
shift 4

for tool in gatesyn eqcheck; do
  command -v $tool > /dev/null || { echo "$tool is not installed"; exit 5; }
done

libs=()
for lib in "$@"; do
  libs+=(--lib "$lib")
done
threads=${THREADS:-4}
mkdir -p "$dir/in"

# Golden: the RTL as read, with assertions left out as in the mutant
# draw. Candidate: the mutant synthesized, since the checker takes a
# netlist on that side.
gatesyn ref --top "$top" --threads "$threads" --ignore-assertions "${libs[@]}" \
  -o "$dir/in/golden.v" $(cat "$golden_files") > "$dir/golden.log" 2>&1 || exit 5
gatesyn --top "$top" --threads "$threads" --same-polarity --stages "$dir/in/stages" \
  "${libs[@]}" -o "$dir/in/candidate.v" $(cat "$candidate_files") > "$dir/candidate.log" 2>&1 || exit 5

constants=""
for pair in ${MUTANT_CONSTANTS:-}; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
clocks=""
for clock in ${MUTANT_CLOCKS:-clk}; do
  clocks+="${clocks:+, }'$clock'"
done
resets=""
for reset in ${MUTANT_RESETS:-rst_n}; do
  resets+="${resets:+, }$reset: 0"
done
lib_list=$(printf "'%s', " "$@")

# Clocks that are asynchronous to each other turn the pulse rule off,
# as in the netlist proof, and crossings are left to sign-off.
control_rule=""
[ "$clocks" = "${clocks%%,*}" ] || control_rule="control_rule: off"

# Registers are free, since the mutant may hold other values in them
# than the original does.
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
$control_rule
constants: {$constants}
reset: {$resets}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: ${MUTANT_WALL:-600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$dir" && eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict:" run.log | tail -1
exit $status
