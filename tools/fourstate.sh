#!/bin/bash
# ==========================================================================
# fourstate.sh  Four-state run of a testbench in the simulator
# ==========================================================================
# usage: tools/fourstate.sh TOP LOG FILE... [+PLUSARG...]

set -u
top=$1
log=$2
shift 2

POPPY=${POPPY:-poppy}
KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if ! command -v "$POPPY" > /dev/null; then
    echo "fourstate: $POPPY not found" | tee "$log"
    exit 2
fi
if [ ! -f "$KIT_CELLS" ]; then
    echo "fourstate: kit cell models not found at $KIT_CELLS" | tee "$log"
    exit 2
fi

# The kit's own cell models keep the clock gates' latches four-state.
# Assertions are left out, because this run judges the ports alone.
"$POPPY" sim --threads 4 --seed 1 --timescale 1ns/1ps -nospecify --no-assert \
    --top "$top" -v "$KIT_CELLS" "$@" > "$log" 2>&1
