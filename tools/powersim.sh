#!/usr/bin/env bash
# ==========================================================================
# powersim.sh  Gate-level workload run on the simulator for power
# ==========================================================================
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: powersim.sh FILE_LIST TOP LOG THREADS SEED [+PLUSARG ...]" >&2
    exit 2
fi
file_list=$1
top=$2
log=$3
threads=$4
seed=$5
shift 5

POPPY=${POPPY:-poppy}
if ! command -v "$POPPY" > /dev/null; then
    echo "powersim.sh: $POPPY not found" >&2
    exit 2
fi

# Cells run with no delay. Flops start from a seeded random state and plain
# variables, the macro arrays among them, from 0, so no net stays unknown.
"$POPPY" sim --threads "$threads" -nospecify -initreg "random:$seed" --x-initial 0 \
    --top "$top" -f "$file_list" "$@" > "$log" 2>&1
