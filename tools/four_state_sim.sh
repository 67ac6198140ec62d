#!/usr/bin/env bash
# ====================================================================
# four_state_sim.sh
# Event simulator command for the four-state reset run
# ====================================================================

# Called as: four_state_sim.sh FILES TOP LOG PLUSARGS...
files=$1
top=$2
log=$3
shift 3

command -v poppy > /dev/null || { echo "poppy is not installed" > "$log"; exit 127; }

# Registers start at X, the simulator's default. No delays are
# annotated, so specify blocks are left out, and the SRAM models' timing
# checks with them.
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads 2 --build-threads 4 "$@" > "$log" 2>&1
