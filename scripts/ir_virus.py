#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_clock_drop import clock_cells, plain, read_def  # noqa: E402

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAILS = ("VDD", "VSS")


def fail(text, code=1):
    print(f"FAIL {text}")
    sys.exit(code)


def need_file(path):
    if not Path(path).is_file():
        fail(f"no file {path}", 2)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: unparsed number {text!r}", 2)
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number", 2)
    return value


def read_report_power(path):
    need_file(path)
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        fail(f"{path}: unparsed JSON ({error})", 2)
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or "power_mw" not in figures:
        fail(f"{path} has no figure power_mw", 2)
    power = figures["power_mw"]
    if isinstance(power, bool) or not isinstance(power, (int, float)) or not power > 0:
        fail(f"{path}: power_mw {power!r} is no positive number", 2)
    return float(power)


def read_toml(path):
    need_file(path)
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: unparsed TOML ({error})", 2)


def read_macro_additions(path):
    additions = read_toml(path).get("power", {}).get("macro_mw")
    if not isinstance(additions, dict) or not additions:
        fail(f"{path} has no [power] macro_mw", 2)
    return {master: number(value, f"{path} macro_mw.{master}") for master, value in additions.items()}


def read_macro_masters(paths):
    """Masters of class BLOCK in the macro LEFs."""
    masters = set()
    for path in paths:
        need_file(path)
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and name:
                    masters.add(name)
    if not masters:
        fail(f"no macro of class BLOCK in {' '.join(paths)}", 2)
    return masters


def read_figures(texts):
    figures = {}
    for text in texts:
        master, equals, value = text.partition("=")
        if not equals or not master:
            fail(f"macro figure {text!r} is not MASTER=MW", 2)
        if master in figures:
            fail(f"macro figure of {master} given twice", 2)
        figures[master] = number(value, f"macro figure of {master}")
        if not figures[master] > 0:
            fail(f"macro figure of {master} is {figures[master]} mW, not above 0", 2)
    return figures


def read_table(path):
    need_file(path)
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != TABLE_COLUMNS:
            fail(f"{path}: header {header} is not {TABLE_COLUMNS}", 2)
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(TABLE_COLUMNS):
                fail(f"{path} line {line}: {len(fields)} fields, not {len(TABLE_COLUMNS)}", 2)
            instance, cell = fields[0], fields[1]
            watts = number(fields[5], f"{path} line {line}")
            if watts < 0:
                fail(f"{path} line {line}: negative power {watts}", 2)
            if instance in rows:
                fail(f"{path} line {line}: instance {instance} appears twice", 2)
            rows[instance] = (cell, watts)
    if not rows:
        fail(f"{path} holds no instance", 2)
    return rows


def read_sources(path):
    sources = read_toml(path).get("power", {}).get("sources")
    if not isinstance(sources, dict):
        fail(f"{path} has no [power.sources]", 2)
    points = []
    for net in RAILS:
        listed = sources.get(net)
        if not isinstance(listed, list) or not listed:
            fail(f"{path} lists no feed point of {net}", 2)
        for point in listed:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)):
                fail(f"{path}: feed point {point!r} of {net} is not [layer, x, y]", 2)
            x = number(point[1], f"{path} {net}")
            y = number(point[2], f"{path} {net}")
            points.append((net, point[0], x, y))
    return points


# clock tree cells carry the number of the net they were built on, which
# differs between layouts; without it a name tells the cell's place in the tree
CLOCK_NET_NUMBER = re.compile(r"(clock_lane_\d|clock_[a-z]+(?:_[a-z]+)*)\d+$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def match_rows(powers, cells, masters_of_rows, mode):
    """Power of each instance of the layout, and how the rows were matched to them."""
    matched = {name: watts for name, watts in powers.items() if name in cells}
    orphans = {name: watts for name, watts in powers.items() if name not in cells}
    report = {
        "mode": mode,
        "rows_by_name": len(matched),
        "rows_without_instance": len(orphans),
        "rows_without_instance_mw": 1e3 * sum(orphans.values()),
        "instances_without_row": sum(1 for name, master in cells.items()
                                     if name not in powers and not master.startswith(PHYSICAL)),
        "filled_by_role": 0, "filled_by_role_mw": 0.0, "filled_by_master": 0, "filled_by_master_mw": 0.0,
        "left_without_power": 0,
    }
    if mode != "fill":
        return matched, report

    by_role = {}
    for name, watts in orphans.items():
        by_role.setdefault(CLOCK_NET_NUMBER.sub(r"\1", name), []).append(watts)
    by_master = {}
    for name, watts in orphans.items():
        by_master.setdefault(masters_of_rows[name], []).append(watts)
    for name, master in cells.items():
        if name in matched or master.startswith(PHYSICAL):
            continue
        role = CLOCK_NET_NUMBER.sub(r"\1", name)
        if role != name and by_role.get(role):
            watts = by_role[role].pop()
            report["filled_by_role"] += 1
            report["filled_by_role_mw"] += 1e3 * watts
        elif by_master.get(master):
            watts = sum(by_master[master]) / len(by_master[master])
            report["filled_by_master"] += 1
            report["filled_by_master_mw"] += 1e3 * watts
        else:
            report["left_without_power"] += 1
            continue
        matched[name] = watts
    return matched, report


def prepare(arguments):
    report_mw = read_report_power(arguments.report)
    additions = read_macro_additions(arguments.limits)
    rows = read_table(arguments.table)
    points = read_sources(arguments.sources)
    figures = read_figures(arguments.figure or [])
    macro_masters = read_macro_masters(arguments.macro_lef)
    need_file(arguments.def_file)
    cells = read_def(arguments.def_file)[0]
    if not cells:
        fail(f"{arguments.def_file} holds no components", 2)

    # every macro needs its figure and its own row, whatever the matching
    macros = {name: master for name, master in cells.items()
              if master in macro_masters or master in figures or master in additions}
    if not macros:
        fail(f"{arguments.def_file} holds no macro of {' '.join(sorted(macro_masters))}", 2)
    for name, master in sorted(macros.items()):
        if master not in figures:
            fail(f"macro {name} ({master}) has no figure", 2)
        if name not in rows:
            fail(f"macro {name} ({master}) has no row in {arguments.table}", 2)
        if rows[name][0] != master:
            fail(f"macro {name} is {master} in {arguments.def_file} but {rows[name][0]} in {arguments.table}", 2)

    table_mw = 1e3 * sum(watts for _, watts in rows.values())
    added = {master: 0 for master in additions}
    powers = {}
    macro_rows = []
    raised_mw = 0.0
    for instance, (cell, watts) in rows.items():
        window_w = watts
        if cell in additions:
            watts += 1e-3 * additions[cell]
            added[cell] += 1
        if instance in macros:
            taken_w = max(watts, 1e-3 * figures[cell])
            raised_mw += 1e3 * (taken_w - watts)
            macro_rows.append((instance, cell, 1e3 * window_w, additions.get(cell, 0.0), figures[cell],
                               1e3 * taken_w, 1e3 * arguments.scale * taken_w))
            watts = taken_w
        powers[instance] = arguments.scale * watts
    missing = [master for master, count in added.items() if count == 0]
    if missing:
        fail(f"{arguments.table} has no instance of {' '.join(missing)}, so its macro_mw cannot be added", 2)
    additions_mw = sum(additions[master] * count for master, count in added.items())
    base_mw = table_mw + additions_mw
    if abs(base_mw - report_mw) > 0.01 * report_mw:
        fail(f"the table with its macro additions holds {base_mw:.2f} mW, the report {report_mw:.2f} mW")
    unused = sorted(set(figures) - set(macros.values()))

    matched, match = match_rows(powers, cells, {name: cell for name, (cell, _) in rows.items()}, arguments.match)
    if arguments.match == "strict" and match["rows_without_instance"]:
        first = next(name for name in powers if name not in cells)
        fail(f"{match['rows_without_instance']} rows of {arguments.table} name no instance of "
             f"{arguments.def_file}, the first {first}")
    if arguments.match == "strict" and match["instances_without_row"]:
        first = next(name for name, master in cells.items() if name not in powers and not master.startswith(PHYSICAL))
        fail(f"{match['instances_without_row']} instances of {arguments.def_file} have no row in "
             f"{arguments.table}, the first {first}")

    work = Path(arguments.dir)
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "power.tsv", "w") as out:
        for instance, watts in matched.items():
            out.write(f"{instance}\t{watts!r}\n")
    with open(work / "macros.tsv", "w") as out:
        out.write("instance\tmaster\twindow_mw\taddition_mw\tfigure_mw\ttaken_mw\tscaled_mw\n")
        for row in sorted(macro_rows):
            out.write("\t".join(row[:2]) + "".join(f"\t{value:.4f}" for value in row[2:]) + "\n")
    with open(work / "sources.tsv", "w") as out:
        for net, layer, x, y in points:
            out.write(f"{net}\t{layer}\t{x:.3f}\t{y:.3f}\n")
    basis = {
        "report_power_mw": report_mw,
        "table_mw": table_mw,
        "additions_mw": additions_mw,
        "rows": len(rows),
        "raised_mw": raised_mw,
        "virus_mw": report_mw + raised_mw,
        "scale": arguments.scale,
        "target_mw": arguments.scale * (report_mw + raised_mw),
        "match": match,
    }
    with open(work / "basis.json", "w") as out:
        json.dump(basis, out, indent=1)
    counts = ", ".join(f"{count} x {additions[master]} mW" for master, count in added.items())
    print(f"ir_virus: table {table_mw:.2f} mW in {len(rows)} rows, macro additions {additions_mw:.2f} mW ({counts}), "
          f"{base_mw:.2f} mW against {report_mw:.2f} mW in the report")
    for instance, master, window_mw, addition_mw, figure_mw, taken_mw, scaled_mw in sorted(macro_rows):
        print(f"ir_virus: macro {instance} ({master}) {window_mw:.3f} mW in the window, {window_mw + addition_mw:.3f} "
              f"with its addition, figure {figure_mw:g}, taken {taken_mw:.3f} mW, {scaled_mw:.3f} mW at {arguments.scale} x")
    if unused:
        print(f"ir_virus: no macro of {' '.join(unused)}, whose figure is given")
    print(f"ir_virus: macros raised to their figures by {raised_mw:.3f} mW, {base_mw + raised_mw:.2f} mW in all; "
          f"scaled by {arguments.scale} to {arguments.scale * (base_mw + raised_mw):.2f} mW")
    print(f"ir_virus: {match['rows_by_name']} rows matched by name, {match['rows_without_instance']} rows "
          f"({match['rows_without_instance_mw']:.3f} mW) name no instance, {match['instances_without_row']} "
          f"instances other than fill and taps have no row")
    if arguments.match == "fill":
        print(f"ir_virus: filled {match['filled_by_role']} clock cells by their place in the tree "
              f"({match['filled_by_role_mw']:.3f} mW) and {match['filled_by_master']} cells by the mean of their "
              f"master's unmatched rows ({match['filled_by_master_mw']:.3f} mW), {match['left_without_power']} "
              f"left without power")
    print(f"ir_virus: {sum(1 for point in points if point[0] == 'VDD')} VDD and "
          f"{sum(1 for point in points if point[0] == 'VSS')} VSS feed points")


def read_applied(path):
    need_file(path)
    applied = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if len(words) != 2:
                fail(f"{path}: unparsed line {line.rstrip()!r}", 2)
            applied[words[0]] = words[1].strip()
    for key in ("instances_set", "applied_w", "instances_without_row"):
        if key not in applied:
            fail(f"{path} has no {key}", 2)
    return applied


def read_solver(path):
    """Net, total power and worst drop of each IR report in the router's log."""
    need_file(path)
    reports = {}
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("Net "):
                net = line.split(":", 1)[1].strip()
                reports[net] = {}
            elif net and line.startswith(("Total power", "Worstcase IR drop")):
                key = "power_w" if line.startswith("Total") else "drop_v"
                value = line.split(":", 1)[1].split()[0]
                reports[net][key] = number(value, f"{path}: {line.strip()}")
    for rail in RAILS:
        if set(reports.get(rail, {})) != {"power_w", "drop_v"}:
            fail(f"{path} holds no complete IR report of {rail}", 2)
    return reports


def read_rail(path, reference):
    """Instance, pin place and drop in volts of every row of a voltage file."""
    need_file(path)
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            fail(f"{path} has no columns {sorted(needed)}", 2)
        for row in reader:
            where = f"{path} line {reader.line_num}"
            volts = number(row["Voltage"], where)
            rows.append((plain(row["Instance"]), number(row["X location"], where), number(row["Y location"], where),
                         abs(volts - reference)))
    if not rows:
        fail(f"{path} holds no voltage", 2)
    return rows


def unit_of(instance):
    if "/" in instance:
        return instance.split("/", 1)[0]
    if instance.startswith(("clkbuf", "clkload")):
        return "clock tree"
    return "top"


def hot_places(rows, masters, clocks, count, window, spacing):
    """The worst windows of a rail, each at least `spacing` um from a worse one, with the cells near each."""
    worst = {}
    for row in rows:
        key = (int(row[1] // window), int(row[2] // window))
        if key not in worst or row[3] > worst[key][3]:
            worst[key] = row
    picked = []
    for row in sorted(worst.values(), key=lambda item: -item[3]):
        if all(math.hypot(row[1] - other[1], row[2] - other[2]) >= spacing for other in picked):
            picked.append(row)
        if len(picked) == count:
            break
    places = []
    for instance, x, y, drop in picked:
        near = {}
        clock_near = set()
        for other, other_x, other_y, _ in rows:
            if abs(other_x - x) > window or abs(other_y - y) > window:
                continue
            master = masters.get(other, "")
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            near.setdefault(unit_of(other), set()).add(other)
            if other in clocks:
                clock_near.add(other)
        places.append((instance, x, y, drop, near, sorted(clock_near)))
    return places


def read_keepout(path):
    """The keep-out box in um, from the M1 blockage of the DEF."""
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:3] == ["-", "LAYER", "M1"] and "RECT" in words and units:
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                return tuple(value / units for value in values[:4])
    fail(f"{path} has no M1 blockage, the keep-out", 2)


def summary(arguments):
    work = Path(arguments.dir)
    need_file(work / "basis.json")
    with open(work / "basis.json") as stream:
        basis = json.load(stream)
    applied = read_applied(work / "applied.txt")
    solver = read_solver(work / "ir_virus.log")
    need_file(arguments.def_file)
    masters, net_of, loads, port_nets, clock_nets = read_def(arguments.def_file)
    if not masters:
        fail(f"{arguments.def_file} holds no components", 2)
    clocks = clock_cells(masters, net_of, loads, port_nets, clock_nets, arguments.clock_port)
    if not clocks:
        fail(f"no clock buffer, inverter or gate found in {arguments.def_file}")
    keepout = read_keepout(arguments.def_file)

    faults = []
    target_mw = basis["target_mw"]
    applied_mw = 1e3 * number(applied["applied_w"], "applied_w")
    print(f"power: {applied_mw:.2f} mW set on {applied['instances_set']} instances, target {target_mw:.2f} mW "
          f"({basis['scale']} x {basis['virus_mw']:.2f} mW, sign-off's {basis['report_power_mw']:.2f} mW and "
          f"{basis['raised_mw']:.2f} mW raising macros to their figures)")
    match = basis["match"]
    if match["rows_without_instance"] or match["mode"] != "strict":
        print(f"power: matching {match['mode']}; {match['rows_by_name']} rows by name, {match['rows_without_instance']} "
              f"rows ({match['rows_without_instance_mw']:.3f} mW at {basis['scale']} x) name no instance; "
              f"{match['filled_by_role']} clock cells filled by their place in the tree ({match['filled_by_role_mw']:.3f} mW), "
              f"{match['filled_by_master']} by their master's mean ({match['filled_by_master_mw']:.3f} mW), "
              f"{applied['instances_without_row']} instances without power, fill and taps included")
    if match["mode"] == "name":
        print("power: not judged, since rows without an instance are left out when matching by name alone")
    elif abs(applied_mw - target_mw) > arguments.power_tolerance / 100 * target_mw:
        faults.append(f"power {applied_mw:.2f} mW is not within {arguments.power_tolerance}% of {target_mw:.2f} mW")
    for rail in RAILS:
        # the report gives three digits, so half of the last one is allowed on top
        reported_mw = 1e3 * solver[rail]["power_w"]
        rounding = 0.5 * 10 ** (math.floor(math.log10(reported_mw)) - 2) if reported_mw > 0 else 0
        if abs(reported_mw - applied_mw) > arguments.power_tolerance / 100 * applied_mw + rounding:
            faults.append(f"{rail}: the IR solution drew {reported_mw:.1f} mW, not the {applied_mw:.2f} mW set")

    figures = {}
    for rail in RAILS:
        reference = 0.0 if rail == "VSS" else arguments.supply
        rows = read_rail(work / f"{rail}.voltage.csv", reference)
        instance, x, y, drop = max(rows, key=lambda row: row[3])
        drop = max(drop, solver[rail]["drop_v"])
        share = 100 * drop / arguments.supply
        worst_clock = {}
        for row in rows:
            if row[0] in clocks and (row[0] not in worst_clock or row[3] > worst_clock[row[0]][3]):
                worst_clock[row[0]] = row
        missing = sorted(set(clocks) - set(worst_clock))
        if missing:
            faults.append(f"{rail}: {len(missing)} clock cells have no voltage, the first {missing[0]}")
            continue
        clock, clock_x, clock_y, clock_drop = max(worst_clock.values(), key=lambda row: row[3])
        clock_share = 100 * clock_drop / arguments.supply
        figures[rail] = (share, instance, clock_share, clock)
        print(f"{rail}: worst {1e3 * drop:.2f} mV ({share:.2f}%) at {instance} ({x:.2f}, {y:.2f})")
        print(f"{rail}: worst clock cell {1e3 * clock_drop:.2f} mV ({clock_share:.2f}%) at {clock} "
              f"({masters.get(clock, '?')}, {clock_x:.2f}, {clock_y:.2f}), {len(worst_clock)} clock cells")
        gates = sorted(name for name in worst_clock if masters.get(name, "").startswith("ICG"))
        print(f"{rail}: clock gates " + ", ".join(f"{name} {100 * worst_clock[name][3] / arguments.supply:.2f}%"
                                                 for name in gates))
        x1, y1, x2, y2 = keepout
        ring = [row for row in rows if x1 - arguments.ring <= row[1] <= x2 + arguments.ring
                and y1 - arguments.ring <= row[2] <= y2 + arguments.ring]
        if ring:
            near = max(ring, key=lambda row: row[3])
            print(f"{rail}: within {arguments.ring:g} um of the keep-out {1e3 * near[3]:.2f} mV "
                  f"({100 * near[3] / arguments.supply:.2f}%) at {near[0]} ({near[1]:.2f}, {near[2]:.2f})")
        if share > arguments.rail_limit:
            faults.append(f"{rail}: drop {share:.2f}% at {instance} is over {arguments.rail_limit}%")
        if clock_share > arguments.clock_limit:
            over = sum(1 for row in worst_clock.values() if 100 * row[3] / arguments.supply > arguments.clock_limit)
            faults.append(f"{rail}: clock cell drop {clock_share:.2f}% at {clock} is over {arguments.clock_limit}%, "
                          f"{over} of {len(worst_clock)} clock cells over")
        # each macro is a single node of the solution, so the standard cells get a list of their own
        cell_rows = [row for row in rows if not masters.get(row[0], "").startswith(arguments.macro_prefix)]
        for kind, listed in (("place", rows), ("cell place", cell_rows)):
            for rank, (hot, hot_x, hot_y, hot_drop, near, clock_near) in enumerate(
                    hot_places(listed, masters, clocks, arguments.places, arguments.window, arguments.spacing), start=1):
                units = ", ".join(f"{unit} {len(cells)}" for unit, cells in
                                  sorted(near.items(), key=lambda item: -len(item[1]))[:4])
                margin = arguments.rail_limit - 100 * hot_drop / arguments.supply
                print(f"{rail} {kind} {rank}: ({hot_x:.1f}, {hot_y:.1f}) {1e3 * hot_drop:.2f} mV "
                      f"({100 * hot_drop / arguments.supply:.2f}%), margin {margin:.2f} points; worst pin of {hot} "
                      f"({masters.get(hot, '?')}); within {arguments.window:g} um: {units or 'no cells'}"
                      + (f"; clock cells {' '.join(clock_near)}" if clock_near else ""))

    if set(figures) == set(RAILS):
        print(f"ir_virus: power {applied_mw:.2f} mW ({basis['scale']} x {basis['virus_mw']:.2f}), "
              + ", ".join(f"{rail} {figures[rail][0]:.2f}% worst at {figures[rail][1]}" for rail in RAILS)
              + ", clock cells " + ", ".join(f"{rail} {figures[rail][2]:.2f}% at {figures[rail][3]}" for rail in RAILS))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"ir_virus: pass, every rail within {arguments.rail_limit}% and every clock cell within "
          f"{arguments.clock_limit}% of {arguments.supply} V")


def main():
    parser = argparse.ArgumentParser(description="static IR of both rails at a multiple of the power virus")
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("power", help="instance powers and feed points for the router's IR run")
    power.add_argument("--table", required=True, help="sign-off's per-instance power table")
    power.add_argument("--report", required=True, help="sign-off's report.json")
    power.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    power.add_argument("--sources", required=True, help="bump feed points, [power.sources]")
    power.add_argument("--figure", action="append", help="least power of a macro master before the scale, MASTER=MW")
    power.add_argument("--macro-lef", action="append", required=True, help="LEF whose BLOCK masters are macros")
    power.add_argument("--def", dest="def_file", required=True, help="the database under study as DEF")
    power.add_argument("--match", choices=("strict", "name", "fill"), default="strict",
                       help="strict: every row names an instance; name: rows without one are left out; "
                            "fill: as name, and instances without a row take the power of a like unmatched row")
    power.add_argument("--scale", type=float, default=1.25)
    power.add_argument("--dir", required=True)

    judge = commands.add_parser("summary", help="figures and verdict of the router's IR run")
    judge.add_argument("--dir", required=True)
    judge.add_argument("--def", dest="def_file", required=True, help="the database as DEF")
    judge.add_argument("--clock-port", action="append", required=True)
    judge.add_argument("--supply", type=float, default=0.7)
    judge.add_argument("--rail-limit", type=float, default=3.0, help="largest drop of a rail, % of the supply")
    judge.add_argument("--clock-limit", type=float, default=2.0, help="largest drop at a clock cell, % of the supply")
    judge.add_argument("--power-tolerance", type=float, default=1.0, help="in % of the target power")
    judge.add_argument("--places", type=int, default=5, help="hot places listed for each rail")
    judge.add_argument("--window", type=float, default=5.0, help="um")
    judge.add_argument("--spacing", type=float, default=15.0, help="least distance between listed places, um")
    judge.add_argument("--macro-prefix", default="fakeram", help="masters of the macros")
    judge.add_argument("--ring", type=float, default=6.0, help="band round the keep-out whose worst drop is told, um")

    arguments = parser.parse_args()
    if arguments.command == "power":
        prepare(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
