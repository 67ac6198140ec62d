#!/usr/bin/env bash
# ====================================================================
# bench_sim.sh
# Event simulator command for one testbench run
# ====================================================================

# Called as: bench_sim.sh FILES TOP DESIGN LOG SEED RANDOM_SEED PLUSARGS...
# An empty RANDOM_SEED starts the design from its declared state.
files=$1
top=$2
design=$3
log=$4
seed=$5
random_seed=$6
shift 6

start=()
if [ -n "$random_seed" ]; then
  start=("--two-state=random:$random_seed" --two-state-module "$design")
fi

# Timing checks of the SRAM models are off, because RTL runs have no
# delays and every macro input would show a hold violation.
poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps \
  -notimingchecks --threads 2 --build-threads 2 "${start[@]}" "$@" > "$log" 2>&1
