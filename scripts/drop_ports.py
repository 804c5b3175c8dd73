#!/usr/bin/env python3
# ==========================================================================
# drop_ports.py  Copy a flat netlist without the named output ports
# ==========================================================================
"""Usage: drop_ports.py PORT[,PORT..] IN.v OUT.v

Each port leaves the top module's port list and becomes a plain wire, so
that an equivalence check can compare a netlist against a reference from
which the same ports were removed.
"""

import re
import sys


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 1
    ports = argv[1].split(",")
    text = open(argv[2]).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print("drop_ports: no module header in %s" % argv[2])
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        print("drop_ports: no port %s" % ", ".join(missing))
        return 1
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput\s+((?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire \g<1>%s;" % port, text, count=1)
        if count != 1:
            print("drop_ports: %s is not an output" % port)
            return 1
    open(argv[3], "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
