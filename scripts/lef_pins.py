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


def edge_place(shapes, size):
    """The edge of the footprint that a pin's first shape touches, and its place along it."""
    layer, box = shapes[0]
    x1, y1, x2, y2 = (float(value) for value in box)
    width, height = (float(value) for value in size)
    if x1 <= 0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    if y1 <= 0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    return None, None


def shape_sizes(shapes):
    return sorted((layer, f"{float(box[2]) - float(box[0]):.4f}", f"{float(box[3]) - float(box[1]):.4f}")
                  for layer, box in shapes)


def edge_orders(pins, size, supplies, failures, label):
    orders = {}
    for name, entry in pins.items():
        if name in supplies:
            continue
        edge, place = edge_place(entry["shapes"], size) if entry["shapes"] else (None, None)
        if edge is None:
            failures.append(f"pin {name} of the {label} touches no edge of its footprint")
            continue
        orders.setdefault(edge, []).append((place, name))
    return {edge: [name for place, name in sorted(entries)] for edge, entries in orders.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supplies", default="VDD,VSS", help="pins left out of the comparison, drawn by the grid")
    parser.add_argument("--size", help="the candidate's footprint, WIDTH,HEIGHT in um; with it the pins are "
                        "compared by edge, order, layer and shape size in place of their rectangles")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    supplies = set(args.supplies.split(",")) if args.supplies else set()
    ref_size, ref_pins = read_macro(args.reference, args.macro)
    new_size, new_pins = read_macro(args.candidate, args.macro)
    failures = []
    if args.size:
        wanted = tuple(f"{float(value):.3f}" for value in args.size.split(","))
        if tuple(f"{float(value):.3f}" for value in new_size) != wanted:
            failures.append(f"size {new_size[0]} x {new_size[1]} against {wanted[0]} x {wanted[1]}")
        ref_orders = edge_orders(ref_pins, ref_size, supplies, failures, "reference")
        new_orders = edge_orders(new_pins, new_size, supplies, failures, "candidate")
        for edge in sorted(set(ref_orders) | set(new_orders)):
            if ref_orders.get(edge, []) != new_orders.get(edge, []):
                failures.append(f"the {edge} edge holds its pins in another order than the reference")
    elif ref_size != new_size:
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
        if args.size:
            if shape_sizes(ref["shapes"]) != shape_sizes(new["shapes"]):
                failures.append(f"pin {name}: shapes of other layers or sizes, {new['shapes']} against {ref['shapes']}")
        elif ref["shapes"] != new["shapes"]:
            failures.append(f"pin {name}: shapes {new['shapes']} against {ref['shapes']}")
    if failures:
        for line in failures:
            print(f"FAIL {line}")
        sys.exit(1)
    if args.size:
        print(f"PASS size {new_size[0]} x {new_size[1]}, {compared} signal pins equal in direction, use, layer and "
              f"shape size, each edge in the reference's order")
    else:
        print(f"PASS size {new_size[0]} x {new_size[1]}, {compared} signal pins equal in direction, use, layer and shape")


if __name__ == "__main__":
    main()
