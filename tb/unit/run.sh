#!/bin/bash
# ==========================================================================
# run.sh  Build and run the unit benches, non-zero on any failure
# ==========================================================================

set -u
cd "$(dirname "$0")/../.."
build=build/unit
mkdir -p "$build"
files="$(grep -v '^\s*\(#\|//\|$\)' rtl/files.f) $(ls models/*.sv)"
failed=0

run_bench() {
    local name=$1 top=$2
    shift 2
    local folder="$build/$name"
    rm -rf "$folder"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module "$top" --Mdir "$folder" -o bench "$@" $files "tb/unit/$top.sv" > "$folder.log" 2>&1; then
        echo "$name: build failed, see $folder.log"
        failed=1
        return
    fi
    "$folder/bench" > "$folder.run.log" 2>&1
    grep -E "UNIT (PASS|FAIL)|worst|depth" "$folder.run.log"
    if ! grep -q "UNIT PASS" "$folder.run.log"; then
        echo "$name: failed, see $folder.run.log"
        failed=1
    fi
}

run_bench estimator estimator_unit_tb
for channels in 2 6; do
    run_bench "dpll$channels" dpll_unit_tb -GCHANNELS=$channels
done
for channels in 2 3 6; do
    run_bench "holdover$channels" holdover_unit_tb -GCHANNELS=$channels
done

if [ "$failed" -ne 0 ]; then
    echo "unit benches: FAIL"
    exit 1
fi
echo "unit benches: PASS"
