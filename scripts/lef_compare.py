#!/usr/bin/env python3
# ==========================================================================
# lef_compare.py  Pins and size of two abstracts of one block
# ==========================================================================
"""Usage: lef_compare.py BASE NEW.lef
       lef_compare.py --write-pins LEF PIN_LIST [SOURCE...]

Passes when both abstracts hold one macro of the same name, class, size and
symmetry, with the same pins, each of the same direction, use and port
shapes. Obstructions follow the routing and may differ: their shapes are
counted by layer and reported. Exits 1 on any difference in the pins or the
size, or when a file cannot be read.

BASE is an abstract or a pin list that --write-pins made from one. A pin
list holds the macro, its header and its pins, and no obstructions, which
are then not counted. SOURCE words name the abstract in the list's header.
"""

import re
import sys
from collections import Counter


class Unreadable(Exception):
    pass


PIN_LIST = "# abstract pins"


def read_pin_list(text, path):
    lines = text.splitlines()
    if not lines or not lines[0].startswith(PIN_LIST):
        raise Unreadable(f"{path} is not a pin list")
    name, header, pins = None, {}, {}
    for number, line in enumerate(lines[1:], 2):
        if not line or line.startswith("#"):
            continue
        kind, _, rest = line.partition("\t")
        if kind == "MACRO":
            name = rest
        elif kind in ("CLASS", "SIZE", "SYMMETRY", "ORIGIN"):
            header[kind] = None if rest == "-" else rest
        elif kind == "PIN":
            pin, _, body = rest.partition("\t")
            pins.setdefault(pin, []).append(body)
        else:
            raise Unreadable(f"{path}, line {number}: {line}")
    if name is None or len(header) != 4 or not pins:
        raise Unreadable(f"{path} lacks the macro, its header or its pins")
    return name, header, pins, None


def read_macro(path):
    with open(path) as handle:
        text = handle.read()
    if text.startswith(PIN_LIST):
        return read_pin_list(text, path)
    macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    header = {}
    for key in ("CLASS", "SIZE", "SYMMETRY", "ORIGIN"):
        match = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        header[key] = " ".join(match.group(1).split()) if match else None
    if header["SIZE"] is None:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in pin_body.splitlines() if line.strip()]
        pins[pin] = lines
    if not pins:
        raise Unreadable(f"{path}: macro {name} has no pins")
    obstructions = Counter()
    match = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if match:
        layer = None
        for line in match.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                obstructions[(layer, " ".join(words))] += 1
    return name, header, pins, obstructions


def write_pins(lef, out, source):
    try:
        name, header, pins, _ = read_macro(lef)
    except (OSError, Unreadable) as error:
        print(f"lef_compare: FAIL {error}")
        return 1
    lines = [f"{PIN_LIST} of {name}, written by scripts/lef_compare.py --write-pins from {source or lef}", f"MACRO\t{name}"]
    lines += [f"{key}\t{header[key] if header[key] is not None else '-'}" for key in ("CLASS", "SIZE", "SYMMETRY", "ORIGIN")]
    for pin in sorted(pins):
        lines += [f"PIN\t{pin}\t{line}" for line in pins[pin]]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lef_compare: {len(pins)} pins of {name} written to {out}")
    return 0


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "--write-pins":
        return write_pins(sys.argv[2], sys.argv[3], " ".join(sys.argv[4:]))
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 1
    try:
        base = read_macro(sys.argv[1])
        new = read_macro(sys.argv[2])
    except (OSError, Unreadable) as error:
        print(f"lef_compare: FAIL {error}")
        return 1

    faults = []
    if base[0] != new[0]:
        faults.append(f"macro {base[0]} against {new[0]}")
    for key in base[1]:
        if base[1][key] != new[1][key]:
            faults.append(f"{key} {base[1][key]} against {new[1][key]}")
    for pin in sorted(set(base[2]) | set(new[2])):
        if pin not in new[2]:
            faults.append(f"pin {pin} missing")
        elif pin not in base[2]:
            faults.append(f"pin {pin} added")
        elif base[2][pin] != new[2][pin]:
            faults.append(f"pin {pin} differs")

    print(f"FIGURE lef_pins {len(new[2])}")
    if base[3] is None:
        print("lef_compare: the base is a pin list, so obstructions are not compared")
        removed = added = Counter()
    else:
        removed = base[3] - new[3]
        added = new[3] - base[3]
        print(f"FIGURE obstruction_shapes_changed {sum(removed.values()) + sum(added.values())}")
    layers = sorted({layer for layer, _ in list(removed) + list(added)}, key=str)
    for layer in layers:
        print(f"lef_compare: obstructions on {layer}: {sum(n for (l, _), n in removed.items() if l == layer)} "
              f"shapes gone, {sum(n for (l, _), n in added.items() if l == layer)} new")
    for fault in faults:
        print(f"lef_compare: {fault}")
    if faults:
        print(f"lef_compare: FAIL {len(faults)} differences in macro, size or pins")
        return 1
    print(f"lef_compare: PASS, {len(new[2])} pins and the size equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
