#!/usr/bin/env bash
# ==========================================================================
# gatesim.sh  Four-state gate-level testbench run on the simulator
# ==========================================================================
set -u

if [ $# -lt 4 ]; then
    echo "usage: gatesim.sh TOP LOG THREADS FILE... [+PLUSARG ...]" >&2
    exit 2
fi
top=$1
log=$2
threads=$3
shift 3

POPPY=${POPPY:-poppy}
if ! command -v "$POPPY" > /dev/null; then
    echo "gatesim: $POPPY not found" > "$log"
    exit 2
fi

"$POPPY" sim --threads "$threads" --timescale 1ns/1ps -nospecify --top "$top" "$@" > "$log" 2>&1
