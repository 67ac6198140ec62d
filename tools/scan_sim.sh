#!/usr/bin/env bash
# ====================================================================
# scan_sim.sh
# Event simulator command for gate-level netlist runs
# ====================================================================

# Called as: scan_sim.sh FILES TOP LOG PLUSARGS...
files=$1
top=$2
log=$3
shift 3

command -v poppy > /dev/null || { echo "poppy is not installed" > "$log"; exit 127; }

# The netlist carries no delays, so the cell models' specify blocks
# are left out. Registers start at X.
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads 2 --build-threads 4 "$@" > "$log" 2>&1
