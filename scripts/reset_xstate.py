#!/usr/bin/env python3
# ==========================================================================
# reset_xstate.py  Four-state check of the control outputs after reset
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Runs tb/pte_reset_tb.sv in four states and judges its count of unknown control outputs.")
    parser.add_argument("--rtl", default=ROOT, help="folder that holds the design's files, default the project")
    parser.add_argument("--log", default=os.path.join(ROOT, "build", "reset_xstate", "run.log"))
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, "signoff", "pte.toml"), "rb") as handle:
        config = tomllib.load(handle)
    models = [os.path.join(ROOT, path) for macro in config.get("macro", []) for path in macro["model"]]
    sources = [os.path.join(arguments.rtl, path) for path in design["files"]]
    missing = [path for path in models + sources if not os.path.isfile(path)]
    if missing:
        print(f"reset_xstate: FAIL, missing {', '.join(missing)}")
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    command = [os.path.join(ROOT, "tools", "fourstate.sh"), "pte_reset_tb", arguments.log,
               *models, *sources, os.path.join(ROOT, "tb", "pte_reset_tb.sv")]
    try:
        done = subprocess.run(command, cwd=ROOT, timeout=600)
    except subprocess.TimeoutExpired:
        print("reset_xstate: FAIL, the simulation timed out")
        return 2
    text = open(arguments.log, errors="replace").read() if os.path.exists(arguments.log) else ""
    count = re.search(r"^reset_xstate: (\d+) of (\d+) samples", text, re.M)
    if done.returncode != 0 or count is None:
        print(f"reset_xstate: FAIL, the simulation did not finish (exit {done.returncode}), see {arguments.log}")
        return 2

    for line in text.splitlines():
        if "unknown control output" in line:
            print(line)
    unknown, checked = int(count[1]), int(count[2])
    print(f"FIGURE reset_xstate_unknown {unknown}")
    passed = re.search(r"^RESET XSTATE PASS$", text, re.M) is not None and unknown == 0
    print(f"reset_xstate: {'PASS' if passed else 'FAIL'}, {unknown} of {checked} samples unknown")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
