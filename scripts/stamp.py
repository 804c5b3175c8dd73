#!/usr/bin/env python3
# ==========================================================================
# stamp.py  Content stamp of a build stage's inputs
# ==========================================================================
"""Writes the SHA-256 of the named files to a stamp file, touching it only
when the digest changes, so that make redoes a stage on content alone."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP INPUT...", file=sys.stderr)
        return 2
    stamp, inputs = sys.argv[1], sys.argv[2:]

    digest = hashlib.sha256()
    for path in inputs:
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
    line = digest.hexdigest() + "\n"

    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == line:
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
