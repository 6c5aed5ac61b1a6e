#!/usr/bin/env python3
"""Bad copies of the hand-off views, for the refusal targets of scripts/views.mk."""
import argparse
import re
import sys


def fail(text):
    sys.exit(f"check_views_bad: {text}")


def drop_output_delay(lines, port, side):
    pattern = re.compile(r"^\s*set_output_delay\s.*-" + side + r"\s.*\[get_ports \{" + re.escape(port) + r"\}\]\s*$")
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        fail(f"{len(found)} -{side} output delays of {port}, not one")
    del lines[found[0]]
    return lines


def shift_arc(lines, pin, timing_type, shift):
    """Adds shift to every value of the pin's timing group of that type."""
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        fail(f"no pin {pin}")
    group = None
    depth = 0
    changed = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if index > start and depth == 1 and line.strip().startswith("timing()"):
            group = index
        if group is not None and line.strip() == f"timing_type : {timing_type};":
            if changed:
                fail(f"pin {pin} has two {timing_type} groups")
            end = group
            inner = 0
            while True:
                inner += lines[end].count("{") - lines[end].count("}")
                if inner == 0 and end > group:
                    break
                end += 1
            for row in range(group, end):
                if "values(" in lines[row] or lines[row].lstrip().startswith('"'):
                    lines[row] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                        lambda number: f"{float(number.group()) + shift:g}", lines[row])
                    changed += 1
        depth += line.count("{") - line.count("}")
        if depth == 0 and index > start:
            break
    if not changed:
        fail(f"pin {pin} has no {timing_type} values")
    return lines


def move_pin(lines, pin, edge):
    """Moves each shape of the pin to the same place along the given edge."""
    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        fail("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    start = next((index for index, line in enumerate(lines) if line.strip() == f"PIN {pin}"), None)
    if start is None:
        fail(f"no pin {pin}")
    moved = 0
    for index in range(start, len(lines)):
        if lines[index].strip() == f"END {pin}":
            break
        rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)", lines[index])
        if not rect:
            continue
        x1, y1, x2, y2 = map(float, rect.group(2, 3, 4, 5))
        depth, length = x2 - x1, y2 - y1
        along = (y1 + y2) / 2 * width / height
        boxes = {"south": (along - length / 2, 0, along + length / 2, depth),
                 "north": (along - length / 2, height - depth, along + length / 2, height)}
        if edge not in boxes:
            fail(f"no edge {edge}")
        lines[index] = rect.group(1) + " ".join(f"{value:.3f}" for value in boxes[edge]) + rect.group(6)
        moved += 1
    if not moved:
        fail(f"pin {pin} has no shape")
    return lines


def keepout(lines):
    """The monitor's square: 0.12 of the width on a side, a third of the width in, at mid-height."""
    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        fail("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    side = 0.12 * width
    return (width / 3 - side / 2, height / 2 - side / 2, width / 3 + side / 2, height / 2 + side / 2)


def clear_obstruction(lines, layer, box):
    """Drops every obstruction on the layer that reaches into the box."""
    x1, y1, x2, y2 = box or keepout(lines)
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        fail("no OBS")
    kept = lines[:start]
    current = None
    dropped = 0
    for line in lines[start:]:
        name = re.match(r"\s*LAYER\s+(\S+)", line)
        if name:
            current = name.group(1)
        rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        if rect and current == layer:
            rx1, ry1, rx2, ry2 = map(float, rect.groups())
            if rx1 < x2 and x1 < rx2 and ry1 < y2 and y1 < ry2:
                dropped += 1
                continue
        kept.append(line)
    if not dropped:
        fail(f"no obstruction on {layer} in the box")
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["sdc", "lib", "lef"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--port", help="sdc: drop this port's output delay")
    parser.add_argument("--side", default="max", choices=["max", "min"], help="sdc: the delay's side")
    parser.add_argument("--pin", help="lib: the pin whose arc shifts; lef: the pin that moves")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--shift", type=float, default=10.0, help="lib: ps added to the arc")
    parser.add_argument("--edge", default="south", help="lef: the edge the pin moves to")
    parser.add_argument("--layer", help="lef: the layer whose obstruction over the box goes")
    parser.add_argument("--box", type=float, nargs=4, help="lef: x1 y1 x2 y2 in um, by default the keep-out")
    options = parser.parse_args()

    with open(options.source) as source:
        lines = source.read().split("\n")
    if options.kind == "sdc":
        lines = drop_output_delay(lines, options.port, options.side)
    elif options.kind == "lib":
        lines = shift_arc(lines, options.pin, options.timing_type, options.shift)
    else:
        lines = move_pin(lines, options.pin, options.edge)
        if options.layer:
            lines = clear_obstruction(lines, options.layer, options.box)
    with open(options.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
