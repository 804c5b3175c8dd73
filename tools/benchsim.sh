#!/bin/bash
# ==========================================================================
# benchsim.sh  Testbench run in the simulator with assertions
# ==========================================================================
# usage: tools/benchsim.sh TOP LOG THREADS FILE... [+PLUSARG...]

set -u
if [ $# -lt 4 ]; then
    echo "usage: benchsim.sh TOP LOG THREADS FILE... [+PLUSARG...]" >&2
    exit 2
fi
top=$1
log=$2
threads=$3
shift 3

POPPY=${POPPY:-poppy}
KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! command -v "$POPPY" > /dev/null; then
    echo "benchsim: $POPPY not found" | tee "$log"
    exit 2
fi
if [ ! -f "$KIT_CELLS" ]; then
    echo "benchsim: kit cell models not found at $KIT_CELLS" | tee "$log"
    exit 2
fi

# Four states, with assertions kept. The kit's cell models give the
# regional clock gates.
"$POPPY" sim --threads "$threads" --seed 1 --timescale 1ns/1ps -nospecify \
    --top "$top" -v "$KIT_CELLS" "$@" > "$log" 2>&1
