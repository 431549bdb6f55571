#!/bin/bash
# Four-state simulation for the checks in scripts/, compiled and run at once with poppy
# usage: sim_four_state.sh LOG TOP FILE...
# Exits with poppy's status, which is 1 on $error or a failed assertion.
set -euo pipefail

log=$1
top=$2
shift 2

# FUNCTIONAL selects the behavioural body of the kit's SRAM models. Timing checks are off, because the
# kit's cell models carry zero delays and the checks only need the logic.
# SIM_DEFINES names further macros to define, separated by blanks.
defines=(-DFUNCTIONAL)
for name in ${SIM_DEFINES:-}; do
    defines+=("-D$name")
done
poppy sim --top "$top" "${defines[@]}" -nospecify --threads "${SIM_THREADS:-4}" --seed 1 "$@" > "$log" 2>&1
