#!/usr/bin/env python3
"""Compare the footprint and pins of two LEF abstracts of one block."""
import argparse
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_macro(path, name):
    """Size, and for each pin its direction, use and sorted (layer, rectangle) shapes."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"read: cannot read {path}: {error}")
    size = None
    pins = {}
    inside = False
    pin = None
    in_port = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not inside:
            if words[:2] == ["MACRO", name]:
                inside = True
            continue
        if words == ["END", name]:
            break
        if pin is None:
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"unparsed: {path}:{number}: {line.strip()}")
                size = (words[1], words[3])
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                if pin in pins:
                    fail(f"unparsed: {path}:{number}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                pin = "OBS"
            continue
        if pin == "OBS":
            if words == ["END"]:
                pin = None
            continue
        if words == ["END", pin]:
            pin = None
            in_port = False
            continue
        entry = pins[pin]
        if words[0] == "DIRECTION":
            entry["direction"] = words[1]
        elif words[0] == "USE":
            entry["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words == ["END"] and in_port:
            in_port = False
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            if layer is None or len(words) < 5:
                fail(f"unparsed: {path}:{number}: {line.strip()}")
            entry["shapes"].append((layer, tuple(f"{float(value):.4f}" for value in words[1:5])))
        elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                          "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALSIDEAREA"):
            continue
        else:
            fail(f"unparsed: {path}:{number}: {line.strip()}")
    if not inside:
        fail(f"read: {path} has no MACRO {name}")
    if size is None:
        fail(f"read: {path} gives MACRO {name} no SIZE")
    if not pins:
        fail(f"read: {path} gives MACRO {name} no pins")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supplies", default="VDD,VSS", help="pins left out of the comparison, drawn by the grid")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    supplies = set(args.supplies.split(",")) if args.supplies else set()
    ref_size, ref_pins = read_macro(args.reference, args.macro)
    new_size, new_pins = read_macro(args.candidate, args.macro)
    failures = []
    if ref_size != new_size:
        failures.append(f"size {new_size[0]} x {new_size[1]} against {ref_size[0]} x {ref_size[1]}")
    for name in sorted(set(ref_pins) - set(new_pins) - supplies):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(ref_pins) - supplies):
        failures.append(f"pin {name} is not in the reference")
    compared = 0
    for name in sorted((set(ref_pins) & set(new_pins)) - supplies):
        ref, new = ref_pins[name], new_pins[name]
        compared += 1
        for key in ("direction", "use"):
            if ref[key] != new[key]:
                failures.append(f"pin {name}: {key} {new[key]} against {ref[key]}")
        if ref["shapes"] != new["shapes"]:
            failures.append(f"pin {name}: shapes {new['shapes']} against {ref['shapes']}")
    if failures:
        for line in failures:
            print(f"FAIL {line}")
        sys.exit(1)
    print(f"PASS size {new_size[0]} x {new_size[1]}, {compared} signal pins equal in direction, use, layer and shape")


if __name__ == "__main__":
    main()
