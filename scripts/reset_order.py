#!/usr/bin/env python3
# ==========================================================================
# reset_order.py  Testbench runs with the reset-order checker bound in
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "tb", "pte_reset_order.sv")


def run_one(plusargs, sources, folder, threads):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = os.path.join(folder, f"{name}.log")
    command = [os.path.join(ROOT, "tools", "benchsim.sh"), "pte_tb", log, str(threads),
               *sources, *plusargs.split()]
    try:
        done = subprocess.run(command, cwd=ROOT, timeout=300)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = None
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    return name, code, text, log


def judge(code, text):
    """Verdict and count of checked reset entries of one run."""
    entries = re.search(r"^reset order: (\d+) entries", text, re.M)
    errors = [line for line in text.splitlines() if line.startswith("ERROR") or "BENCH FAIL" in line]
    if code is None:
        return False, 0, ["timed out"]
    if entries is None:
        return False, 0, errors or [f"no count of checked entries (exit {code})"]
    passed = code == 0 and not errors and re.search(r"^BENCH PASS$", text, re.M) is not None
    return passed, int(entries[1]), errors


def main():
    parser = argparse.ArgumentParser(description="Runs the top-level testbench with tb/pte_reset_order.sv bound into the design.")
    parser.add_argument("--rtl", default=ROOT, help="folder that holds the design's files, default the project")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset_order"))
    parser.add_argument("--runs", nargs="*", help="runs by name (reset_core), default every run of the bench")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, "signoff", "pte.toml"), "rb") as handle:
        config = tomllib.load(handle)
    models = [os.path.join(ROOT, path) for macro in config.get("macro", []) for path in macro["model"]]
    rtl = [os.path.join(arguments.rtl, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    sources = models + rtl + bench + [CHECKER]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"reset_order: FAIL, missing {', '.join(missing)}")
        return 2

    runs = design["bench"]["plusargs"]
    if arguments.runs:
        runs = [run for run in runs if run.removeprefix("+test=") in arguments.runs]
        if len(runs) != len(arguments.runs):
            print(f"reset_order: FAIL, unknown run among {' '.join(arguments.runs)}")
            return 2

    os.makedirs(arguments.out, exist_ok=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_one(run, sources, arguments.out, arguments.threads), runs))

    failed = 0
    total = 0
    for name, code, text, log in results:
        passed, entries, errors = judge(code, text)
        total += entries
        print(f"{name:24s} {'pass' if passed else 'FAIL'}  {entries} reset entries checked")
        for line in errors[:5]:
            print(f"    {line}")
        if not passed:
            failed += 1
            print(f"    see {log}")

    # A checker that saw no core reset has checked nothing
    if total == 0:
        print("reset_order: FAIL, no run put the core registers into reset after power-up")
        return 1
    print(f"reset_order: {'PASS' if failed == 0 else 'FAIL'}, {len(results) - failed} of {len(results)} runs, "
          f"{total} reset entries checked")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
