#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(text, code=2):
    print(f"FAIL {text}")
    sys.exit(code)


def need_file(path):
    if not Path(path).is_file():
        fail(f"no file {path}")


def plain(name):
    return name.replace("\\", "")


def read_resistances(path):
    """Sheet and cut resistances that the IR run printed."""
    need_file(path)
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3 and words[0] == "resistance":
                values[words[1]] = float(words[2])
    for layer in ("M4", "V4"):
        if layer not in values:
            fail(f"{path} gives no resistance of {layer}")
    return values


def read_macros(path):
    need_file(path)
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "scaled_mw" not in rows[0]:
        fail(f"{path} lists no macro power")
    return {row["instance"]: (row["master"], float(row["scaled_mw"])) for row in rows}


def macro_drops(path, macros, reference):
    """Solver's figure of each macro, its drop in V and the place of its row."""
    need_file(path)
    drops = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            name = plain(row["Instance"])
            if name in macros:
                drop = abs(float(row["Voltage"]) - reference)
                if name not in drops or drop > drops[name][0]:
                    drops[name] = (drop, float(row["X location"]), float(row["Y location"]))
    missing = sorted(set(macros) - set(drops))
    if missing:
        fail(f"{path} holds no voltage of {len(missing)} macros, the first {missing[0]}")
    return drops


def read_lef(paths, master):
    """Size and supply pin rectangles of one macro, in um."""
    for path in paths:
        need_file(path)
        text = Path(path).read_text()
        found = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.S | re.M)
        if not found:
            continue
        body = found.group(1)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for rail in RAILS:
            pin = re.search(rf"PIN {rail}\b(.*?)END {rail}\b", body, re.S)
            if not pin:
                fail(f"{path}: {master} has no pin {rail}")
            rects = []
            layer = None
            for line in pin.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "M4":
                    rects.append(tuple(float(word) for word in words[1:5]))
            if not rects:
                fail(f"{path}: pin {rail} of {master} has no M4 shape")
            pins[rail] = rects
        return float(size.group(1)), float(size.group(2)), pins
    fail(f"no LEF of {master} among {' '.join(paths)}")


def read_def(path, instances):
    """Placement of the macros, via cut counts, and the vias of each rail."""
    need_file(path)
    units = None
    places = {}
    cuts = {}
    vias = {rail: [] for rail in RAILS}
    section = None
    net = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
                continue
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                statement.extend(words)
                if statement[-1] == ";":
                    text = " ".join(statement)
                    name = statement[1]
                    rowcol = re.search(r"ROWCOL (\d+) (\d+)", text)
                    layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", text)
                    if rowcol and layers:
                        cuts[name] = (layers.group(1), layers.group(3), int(rowcol.group(1)) * int(rowcol.group(2)))
                    else:
                        metals = re.findall(r"RECT (M\d+)", text)
                        count = len(re.findall(r"RECT V\d+", text))
                        if metals and count:
                            cuts[name] = (min(metals), max(metals), count)
                    statement = []
            elif section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] == ";":
                    if statement[0] == "-" and plain(statement[1]) in instances:
                        at = statement.index("(")
                        places[plain(statement[1])] = (float(statement[at + 1]), float(statement[at + 2]),
                                                       statement[at + 4])
                    statement = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if net not in RAILS:
                    continue
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line)
                tail = line.split(")")[-1].split()
                if len(points) == 1 and tail and tail[0] in cuts:
                    vias[net].append((tail[0], float(points[0][0]), float(points[0][1])))
    if units is None:
        fail(f"{path} has no UNITS")
    missing = sorted(set(instances) - set(places))
    if missing:
        fail(f"{path} has no component {missing[0]}")
    scale = 1.0 / units
    places = {name: (x * scale, y * scale, orient) for name, (x, y, orient) in places.items()}
    vias = {rail: [(name, x * scale, y * scale) for name, x, y in listed] for rail, listed in vias.items()}
    return places, cuts, vias


def placed(rect, origin, width, height):
    x0, y0, orient = origin
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x0 + x1, y0 + y1, x0 + x2, y0 + y2)
    if orient == "FN":
        return (x0 + width - x2, y0 + y1, x0 + width - x1, y0 + y2)
    if orient == "S":
        return (x0 + width - x2, y0 + height - y2, x0 + width - x1, y0 + height - y1)
    if orient == "FS":
        return (x0 + x1, y0 + height - y2, x0 + x2, y0 + height - y1)
    fail(f"orientation {orient} of a macro is not handled")


def stripe_terms(stripe, taps, current, ohm_per_um, via_ohm):
    """In-pin drops of one stripe: current spread evenly, drawn at its worst point, and drawn at the vias."""
    x1, _, x2, _ = stripe
    density = current / (x2 - x1)
    points = [x1] + taps + [x2]

    # each piece of the stripe with the vias at its ends, None at a free end
    pieces = [(points[index + 1] - points[index], index - 1 if index > 0 else None,
               index if index < len(taps) else None) for index in range(len(points) - 1)]
    tributary = [0.0] * len(taps)
    for span, left, right in pieces:
        ends = [end for end in (left, right) if end is not None]
        for end in ends:
            tributary[end] += density * span / len(ends)

    even = worst_point = 0.0
    for span, left, right in pieces:
        if left is not None and right is not None:
            run = density * ohm_per_um * span * span / 8
            via = max(tributary[left], tributary[right]) * via_ohm
            whole = (span / 2 * ohm_per_um + via_ohm) / 2
        else:
            run = density * ohm_per_um * span * span / 2
            via = tributary[left if left is not None else right] * via_ohm
            whole = span * ohm_per_um + via_ohm
        even = max(even, run + via)
        worst_point = max(worst_point, current * whole)
    return even, worst_point, max(tributary) * via_ohm


def single_node(stripes, taps_of, point, current, ohm_per_um, via_ohm):
    """Drop from the pins to the vias with the whole current entering the stripe nearest to one point."""
    x, y = point
    index = min(range(len(stripes)), key=lambda item: abs((stripes[item][1] + stripes[item][3]) / 2 - y))
    taps = taps_of[index]
    left = [tap for tap in taps if tap <= x]
    right = [tap for tap in taps if tap > x]
    paths = []
    if left:
        paths.append((x - max(left)) * ohm_per_um + via_ohm)
    if right:
        paths.append((min(right) - x) * ohm_per_um + via_ohm)
    return current / sum(1.0 / ohms for ohms in paths)


def bound(rail, instance, master, power_mw, figure, node, origin, lefs, cuts, vias, ohms, supply):
    """In-pin drops of one macro on one rail, in V."""
    current = 1e-3 * power_mw / supply
    width, height, pins = read_lef(lefs, master)
    stripes = [placed(rect, origin, width, height) for rect in pins[rail]]
    total = sum(stripe[2] - stripe[0] for stripe in stripes)
    stripe_width = min(stripe[3] - stripe[1] for stripe in stripes)
    ohm_per_um = ohms["M4"] / stripe_width
    taps_of = []
    via_cuts = set()
    for stripe in stripes:
        taps = []
        for name, x, y in vias[rail]:
            bottom, top, count = cuts[name]
            if (bottom, top) == ("M4", "M5") and stripe[0] <= x <= stripe[2] and stripe[1] <= y <= stripe[3]:
                taps.append(x)
                via_cuts.add(count)
        if not taps:
            fail(f"{rail} stripe of {instance} at y {stripe[1]:.3f} um has no via to M5")
        taps_of.append(sorted(set(taps)))
    if len(via_cuts) != 1:
        fail(f"the M4 to M5 vias of {instance} have {sorted(via_cuts)} cuts, not one count")
    count = via_cuts.pop()
    via_ohm = ohms["V4"] / count

    even = worst_point = at_vias = 0.0
    for stripe, taps in zip(stripes, taps_of):
        share = current * (stripe[2] - stripe[0]) / total
        terms = stripe_terms(stripe, taps, share, ohm_per_um, via_ohm)
        even = max(even, terms[0])
        worst_point = max(worst_point, terms[1])
        at_vias = max(at_vias, terms[2])
    one_node = single_node(stripes, taps_of, node, current, ohm_per_um, via_ohm)

    # the straps keep the solver's voltage, and only the run from pin to strap changes
    straps = sorted({x for taps in taps_of for x in taps})
    return {
        "current": current, "stripes": len(stripes), "stripe_width": stripe_width, "total": total,
        "ohm_per_um": ohm_per_um, "straps": straps, "vias": sum(len(taps) for taps in taps_of), "cuts": count,
        "via_ohm": via_ohm, "even": even, "at_vias": at_vias, "worst_point": worst_point, "one_node": one_node,
        "low": figure - even + at_vias, "high": figure - even + worst_point, "single": figure - even + one_node,
    }


def main():
    parser = argparse.ArgumentParser(description="bound of the drop at the macros from their pins and the straps")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True, help="folder of an ir-virus run")
    parser.add_argument("--supply", type=float, default=0.7)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    ohms = read_resistances(run / "ir_virus.log")
    macros = read_macros(run / "macros.tsv")
    places, cuts, vias = read_def(arguments.def_file, set(macros))
    percent = 100 / arguments.supply
    print(f"resistance M4 {ohms['M4']:.3f} ohm a square, V4 {ohms['V4']:.2f} ohm a cut")
    for rail in RAILS:
        reference = arguments.supply if rail == "VDD" else 0.0
        drops = macro_drops(run / f"{rail}.voltage.csv", macros, reference)
        results = {}
        for instance, (master, power_mw) in sorted(macros.items()):
            figure, node_x, node_y = drops[instance]
            results[instance] = bound(rail, instance, master, power_mw, figure, (node_x, node_y), places[instance],
                                      arguments.lef, cuts, vias, ohms, arguments.supply)
            result = results[instance]
            print(f"{rail} {instance} ({master}): {power_mw:.3f} mW, {1e3 * result['current']:.3f} mA; "
                  f"{result['stripes']} M4 stripes {result['stripe_width']:.3f} um wide, {result['ohm_per_um']:.2f} ohm/um, "
                  f"M5 straps at x {' '.join(f'{x:.3f}' for x in result['straps'])}, {result['vias']} vias of "
                  f"{result['cuts']} cuts; solver {1e3 * figure:.2f} mV; in-pin drop spread evenly "
                  f"{1e3 * result['even']:.3f}, at the vias {1e3 * result['at_vias']:.3f}, at the worst point "
                  f"{1e3 * result['worst_point']:.3f}, at one node {1e3 * result['one_node']:.3f} mV; "
                  f"bound {1e3 * result['low']:.2f} to {1e3 * result['high']:.2f} mV")
        worst = max(drops, key=lambda name: drops[name][0])
        low = max(result["low"] for result in results.values())
        high_name = max(results, key=lambda name: results[name]["high"])
        high = results[high_name]["high"]
        single = max(result["single"] for result in results.values())
        print(f"{rail}: solver's figure {1e3 * drops[worst][0]:.2f} mV ({percent * drops[worst][0]:.2f}%) at {worst}, "
              f"in-pin drop {1e3 * results[worst]['even']:.3f} mV of it")
        print(f"{rail}: bound {1e3 * low:.2f} to {1e3 * high:.2f} mV ({percent * low:.2f} to {percent * high:.2f}%), "
              f"the top at {high_name}; joined at one node {1e3 * single:.2f} mV ({percent * single:.2f}%)")


if __name__ == "__main__":
    main()
