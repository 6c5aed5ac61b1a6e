#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

RUN_COLUMNS = ["instance", "cell", "kind", "gate", "driver", "clock", "clock_density", "output_density",
               "internal_w", "switching_w", "leakage_w", "clock_pin_w"]
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = {"clock", "register", "logic", "macro", "physical"}

GROUPS = ["clock tree", "register clock pins", "register data", "combinational", "macros", "leakage"]

# units by the first level of the instance path, in the order of the tables
UNITS = [
    ("lanes", r"g_lane\[\d+\]\.u_lane"),
    ("result queue", r"u_result"),
    ("sequencer", r"u_seq"),
    ("address generators", r"u_agu_\w+"),
    ("crossbar", r"u_xbar"),
    ("fill", r"u_fill"),
    ("drain", r"u_drain|u_drain_mux"),
    ("bank ports", r"g_\w*bank\[\d+\]\.u_bank_port"),
    ("BIST", r"u_mbist"),
    ("register file", r"u_regs|u_reg_port|u_reg_cdc"),
    ("command link and parity", r"u_cmd_rx|u_fill_check"),
]
TOP_UNITS = ["spares", "clock tree at top level", "others"]
UNIT_NAMES = [name for name, _ in UNITS] + TOP_UNITS


def fail(text, code=1):
    print(f"FAIL {text}")
    sys.exit(code)


def number(text, path, line, column):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path} line {line}: unparsed number {text!r} in column {column}")
    # rounding leaves a few powers a hair below zero
    if value != value or value < -1e-12:
        fail(f"{path} line {line}: {column} is {text}")
    return max(value, 0.0)


def read_rows(path, columns):
    if not Path(path).is_file():
        fail(f"no file {path}", 2)
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            fail(f"{path}: header {header} is not {columns}")
        rows = []
        for line, row in enumerate(reader, 2):
            if len(row) != len(columns):
                fail(f"{path} line {line}: {len(row)} columns, not {len(columns)}")
            rows.append((line, dict(zip(columns, row))))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_run(path):
    run = {}
    for line, row in read_rows(path, RUN_COLUMNS):
        if row["kind"] not in KINDS:
            fail(f"{path} line {line}: unknown kind {row['kind']!r}")
        for column in RUN_COLUMNS[6:]:
            row[column] = number(row[column], path, line, column)
        if row["instance"] in run:
            fail(f"{path} line {line}: {row['instance']} a second time")
        run[row["instance"]] = row
    return run


def with_table(run, path):
    """The run's kinds and clock pin powers on the power of another table, instance for instance."""
    table = {}
    for line, row in read_rows(path, TABLE_COLUMNS):
        table[row["instance"]] = [number(row[column], path, line, column) for column in TABLE_COLUMNS[2:5]]
    missing = sorted(set(run) - set(table))
    extra = sorted(set(table) - set(run))
    if missing or extra:
        fail(f"{path} and the run differ in instances: {len(missing)} only in the run (first {missing[:1]}), "
             f"{len(extra)} only in the table (first {extra[:1]})")
    merged = {}
    over = []
    for name, row in run.items():
        internal, switching, leakage = table[name]
        row = dict(row, internal_w=internal, switching_w=switching, leakage_w=leakage)
        if row["kind"] == "register" and row["clock_pin_w"] > internal * 1.01 + 1e-9:
            over.append(name)
        merged[name] = row
    if over:
        fail(f"{len(over)} registers draw more clock pin power in the run than internal power in {path}, "
             f"the first {over[0]}")
    return merged


def unit_of(row):
    name = row["instance"]
    if "/" not in name:
        if name.startswith("spare_"):
            return "spares"
        return "clock tree at top level" if row["kind"] == "clock" else "others"
    first = name.split("/")[0]
    for unit, pattern in UNITS:
        if re.fullmatch(pattern, first):
            return unit
    return "others"


def split(row):
    """Power of one instance by group, in W."""
    dynamic = row["internal_w"] + row["switching_w"]
    parts = dict.fromkeys(GROUPS, 0.0)
    if row["kind"] == "macro":
        parts["macros"] = dynamic + row["leakage_w"]
        return parts
    parts["leakage"] = row["leakage_w"]
    if row["kind"] == "clock":
        parts["clock tree"] = dynamic
    elif row["kind"] == "register":
        parts["register clock pins"] = row["clock_pin_w"]
        parts["register data"] = max(dynamic - row["clock_pin_w"], 0.0)
    else:
        parts["combinational"] = dynamic
    return parts


def table_text(title, rows, columns, width=9):
    head = f"{title:<26}" + "".join(f"{column:>{max(width, len(column) + 1)}}" for column in columns)
    lines = [head, "-" * len(head)]
    for name, values in rows:
        lines.append(f"{name:<26}" + "".join(f"{value:>{max(width, len(column) + 1)}.3f}"
                                            for column, value in zip(columns, values)))
    return lines


def window_of(path):
    if not Path(path).is_file():
        fail(f"no file {path}", 2)
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\w+: window from ([\d.]+) to ([\d.]+) ns, (\d+) core_clk and (\d+) reg_clk cycles", line)
        if match:
            start, end = float(match.group(1)), float(match.group(2))
            return start, end, int(match.group(3)), int(match.group(4))
    fail(f"{path} gives no window of the run")


def run_notes(path):
    """The parasitics and activity lines of a router power run's log."""
    if not Path(path).is_file():
        fail(f"no file {path}", 2)
    notes = [line for line in Path(path).read_text().splitlines() if re.match(r"(parasitics|activity): ", line)]
    if not any(line.startswith("parasitics: ") for line in notes):
        fail(f"{path} names no parasitics")
    return notes


def summary(arguments):
    rows = read_run(arguments.run)
    source = arguments.run
    if arguments.table:
        rows = with_table(rows, arguments.table)
        source = f"{arguments.table}, registers' clock pins from {arguments.run}"

    by_group = dict.fromkeys(GROUPS, 0.0)
    by_unit = {unit: dict.fromkeys(GROUPS, 0.0) for unit in UNIT_NAMES}
    for row in rows.values():
        unit = unit_of(row)
        for group, watts in split(row).items():
            by_group[group] += watts
            by_unit[unit][group] += watts
    total = sum(by_group.values())
    macros = by_group["macros"]
    cells = total - macros

    lines = [f"power run {arguments.name} of {arguments.final}", f"power from {source}"]
    if arguments.sim_log:
        start, end, core, reg = window_of(arguments.sim_log)
        lines.append(f"window {start:.3f} to {end:.3f} ns, {end - start:.3f} ns, {core} core_clk and {reg} reg_clk cycles")
        if core < arguments.least_cycles:
            lines.append(f"FAIL the window holds {core} core_clk cycles, fewer than {arguments.least_cycles}")
    if arguments.run_log:
        lines += run_notes(arguments.run_log)
    lines += [f"total_mw {1e3 * total:.3f}", f"macros_mw {1e3 * macros:.3f}", f"standard_cells_mw {1e3 * cells:.3f}"]
    if arguments.report:
        if not Path(arguments.report).is_file():
            fail(f"no file {arguments.report}", 2)
        figures = json.loads(Path(arguments.report).read_text()).get("figures", {})
        if not all(isinstance(figures.get(name), (int, float)) for name in ("power_mw", "macro_power_mw")):
            fail(f"{arguments.report} has no figures power_mw and macro_power_mw")
        report_cells = figures["power_mw"] - figures["macro_power_mw"]
        lines.append(f"report {figures['power_mw']:.3f} mW, macros {figures['macro_power_mw']:.3f} mW, "
                     f"standard cells {report_cells:.3f} mW; the table's standard cells differ by "
                     f"{1e3 * cells - report_cells:+.3f} mW and its macros by {1e3 * macros - figures['macro_power_mw']:+.3f} mW")
    lines.append("")

    group_rows = [(group, [1e3 * by_group[group], 100 * by_group[group] / total if total else 0.0]) for group in GROUPS]
    group_rows.append(("total", [1e3 * total, 100.0]))
    group_rows.append(("standard cells", [1e3 * cells, 100 * cells / total if total else 0.0]))
    lines += table_text("group", group_rows, ["mW", "%"]) + [""]

    columns = ["clock", "reg clk", "reg data", "comb", "macros", "leakage", "total"]
    unit_rows = []
    for unit in UNIT_NAMES:
        values = [1e3 * by_unit[unit][group] for group in GROUPS]
        unit_rows.append((unit, values + [sum(values)]))
    sums = [sum(values[index] for _, values in unit_rows) for index in range(len(columns))]
    unit_rows.append(("total", sums))
    lines += table_text("unit (mW)", unit_rows, columns)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "groups.tsv", "w") as stream:
        stream.write("group\tpower_mw\n")
        for group in GROUPS:
            stream.write(f"{group}\t{1e3 * by_group[group]:.6f}\n")
    with open(out / "units.tsv", "w") as stream:
        stream.write("unit\t" + "\t".join(f"{group.replace(' ', '_')}_mw" for group in GROUPS) + "\ttotal_mw\n")
        for unit, values in unit_rows[:-1]:
            stream.write(unit + "\t" + "\t".join(f"{value:.6f}" for value in values) + "\n")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if any(line.startswith("FAIL") for line in lines):
        sys.exit(1)


def register_group(name):
    """Unit with its indices starred, and the register's name without its bits and cell suffix."""
    name = re.sub(r"\$_\w+_$", "", name)
    if "/" not in name:
        return "(top)", re.sub(r"_c\d+_", "_c*_", re.sub(r"\[\d+\]", "", name))
    first, rest = name.split("/", 1)
    return re.sub(r"\[\d+\]", "[*]", first), re.sub(r"\[\d+\]", "", rest)


def register_table(run, periods):
    # each clock cell's dynamic power shared among the sinks it drives
    sinks = defaultdict(int)
    for row in run.values():
        if row["driver"] != "-":
            sinks[row["driver"]] += 1
    leaf = {name: (run[name]["internal_w"] + run[name]["switching_w"]) / count
            for name, count in sinks.items() if name in run}

    groups = defaultdict(lambda: {"bits": 0, "gated": 0, "clock_pin_w": 0.0, "unused_w": 0.0, "leaf_w": 0.0,
                                  "edges": 0.0, "changes": 0.0, "cycles": 0.0, "domain": set()})
    for row in run.values():
        if row["kind"] != "register":
            continue
        group = groups[register_group(row["instance"])]
        group["bits"] += 1
        group["gated"] += row["gate"] != "-"
        group["domain"].add(row["clock"])
        edges = row["clock_density"] / 2
        group["edges"] += edges
        group["changes"] += row["output_density"]
        group["cycles"] += 1 / periods[row["clock"]] if row["clock"] in periods else 0.0
        group["clock_pin_w"] += row["clock_pin_w"]
        group["leaf_w"] += leaf.get(row["driver"], 0.0)
        used = min(row["output_density"] / edges, 1.0) if edges > 0 else 0.0
        group["unused_w"] += row["clock_pin_w"] * (1 - used)
    return groups


def shares(row):
    clocked = row["edges"] / row["cycles"] if row["cycles"] else 0.0
    change = row["changes"] / row["edges"] if row["edges"] else 0.0
    return clocked, change


def read_periods(path):
    if not Path(path).is_file():
        fail(f"no file {path}", 2)
    periods = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"clock: (\S+) ([\d.eE+-]+) s$", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    if not periods:
        fail(f"{path} gives no clock period")
    return periods


def registers(arguments):
    runs = []
    for text in arguments.run:
        name, equals, directory = text.partition("=")
        if not equals:
            fail(f"run {text!r} is not NAME=DIR")
        run = read_run(Path(directory) / "instances.tsv")
        runs.append((name, register_table(run, read_periods(Path(directory) / "clocks.txt"))))
    keys = set(runs[0][1])
    for name, table in runs[1:]:
        if set(table) != keys:
            fail(f"run {name} has other register groups than run {runs[0][0]}")

    first = runs[0][1]
    order = sorted(keys, key=lambda key: -first[key]["unused_w"])
    gated_of = {}
    for key in keys:
        group = first[key]
        gated_of[key] = "all" if group["gated"] == group["bits"] else ("none" if group["gated"] == 0 else "part")
    columns = ["unit", "register", "bits", "clock", "gated"]
    for name, _ in runs:
        columns += [f"{name}_clocked_share", f"{name}_change_share", f"{name}_clock_pin_mw", f"{name}_unused_edges_mw",
                    f"{name}_leaf_clock_mw"]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for key in order:
            group = first[key]
            values = [key[0], key[1], str(group["bits"]), ",".join(sorted(group["domain"])), gated_of[key]]
            for _, table in runs:
                row = table[key]
                clocked, change = shares(row)
                values += [f"{clocked:.4f}", f"{change:.4f}", f"{1e3 * row['clock_pin_w']:.4f}",
                           f"{1e3 * row['unused_w']:.4f}", f"{1e3 * row['leaf_w']:.4f}"]
            stream.write("\t".join(values) + "\n")

    # the groups that waste most, each run beside the first
    lines = [f"register groups by clock pin power on edges that change no output in the {runs[0][0]} run; "
             "clocked: share of its clock's cycles with an edge at the register; change: share of those edges "
             "that change its output; leaf: its share of the power of the clock cells that drive it"]
    head = f"{'group':<42}{'bits':>6}{'gated':>7}"
    for name, _ in runs:
        head += f"{'|':>3} {name:<8}{'clocked':>8}{'change':>8}{'pin mW':>8}{'unused':>8}{'leaf':>7}"
    lines += [head, "-" * len(head)]
    for key in order[:arguments.top]:
        group = first[key]
        line = f"{key[0] + '/' + key[1]:<42.42}{group['bits']:>6}{gated_of[key]:>7}"
        for _, table in runs:
            row = table[key]
            clocked, change = shares(row)
            line += (f"{'|':>3} {'':<8}{clocked:>8.3f}{change:>8.3f}{1e3 * row['clock_pin_w']:>8.3f}"
                     f"{1e3 * row['unused_w']:>8.3f}{1e3 * row['leaf_w']:>7.3f}")
        lines.append(line)
    lines.append("")
    for name, table in runs:
        pin = sum(row["clock_pin_w"] for row in table.values())
        unused = sum(row["unused_w"] for row in table.values())
        leaf = sum(row["leaf_w"] for row in table.values())
        for label, keep in (("behind a gate", "all"), ("without a gate", "none")):
            chosen = [row for key, row in table.items() if gated_of[key] == keep]
            lines.append(f"{name}: {label}: {sum(group_row['bits'] for group_row in chosen)} registers, clock pins "
                         f"{1e3 * sum(row['clock_pin_w'] for row in chosen):.3f} mW, on unused edges "
                         f"{1e3 * sum(row['unused_w'] for row in chosen):.3f} mW, leaf clock cells "
                         f"{1e3 * sum(row['leaf_w'] for row in chosen):.3f} mW")
        lines.append(f"{name}: all {len(table)} groups: clock pins {1e3 * pin:.3f} mW, on unused edges {1e3 * unused:.3f} mW, "
                     f"leaf clock cells {1e3 * leaf:.3f} mW")
    text = "\n".join(lines) + "\n"
    out.with_suffix(".txt").write_text(text)
    print(text, end="")


def read_summary(folder):
    """Record lines, power by group and power by unit and group of a summary's folder, in mW."""
    folder = Path(folder)
    for name in ("summary.txt", "groups.tsv", "units.tsv"):
        if not (folder / name).is_file():
            fail(f"no file {folder / name}", 2)
    record = [line for line in (folder / "summary.txt").read_text().splitlines()
              if re.match(r"(power run|window|parasitics|activity)[ :]", line)]
    window = next((line for line in record if line.startswith("window ")), None)
    if window is None:
        fail(f"{folder / 'summary.txt'} gives no window")
    groups = {}
    for line, row in read_rows(folder / "groups.tsv", ["group", "power_mw"]):
        groups[row["group"]] = number(row["power_mw"], folder / "groups.tsv", line, "power_mw")
    if list(groups) != GROUPS:
        fail(f"{folder / 'groups.tsv'} holds the groups {list(groups)}, not {GROUPS}")
    columns = ["unit"] + [f"{group.replace(' ', '_')}_mw" for group in GROUPS] + ["total_mw"]
    units = {}
    for line, row in read_rows(folder / "units.tsv", columns):
        units[row["unit"]] = {group: number(row[column], folder / "units.tsv", line, column)
                              for group, column in zip(GROUPS, columns[1:])}
    if list(units) != UNIT_NAMES:
        fail(f"{folder / 'units.tsv'} holds other units than {UNIT_NAMES}")
    return record, window, groups, units


def compare(arguments):
    old_record, old_window, old_groups, old_units = read_summary(arguments.old)
    new_record, new_window, new_groups, new_units = read_summary(arguments.new)
    if old_window != new_window:
        fail(f"the windows differ: {old_window!r} and {new_window!r}")

    lines = [f"old: {line}" for line in old_record] + [f"new: {line}" for line in new_record] + [""]
    cell_groups = [group for group in GROUPS if group != "macros"]
    rows = []
    for group in GROUPS:
        old, new = old_groups[group], new_groups[group]
        rows.append((group, [old, new, new - old, 100 * (new - old) / old if old else 0.0]))
    old_cells = sum(old_groups[group] for group in cell_groups)
    new_cells = sum(new_groups[group] for group in cell_groups)
    rows.append(("standard cells", [old_cells, new_cells, new_cells - old_cells,
                                    100 * (new_cells - old_cells) / old_cells if old_cells else 0.0]))
    lines += table_text("group (mW)", rows, ["old", "new", "change", "%"]) + [""]

    short = {"clock tree": "clock", "register clock pins": "reg clk", "register data": "reg data",
             "combinational": "comb", "leakage": "leakage"}
    rows = []
    for unit in UNIT_NAMES:
        old = sum(old_units[unit][group] for group in cell_groups)
        new = sum(new_units[unit][group] for group in cell_groups)
        rows.append((unit, [old, new, new - old] + [new_units[unit][group] - old_units[unit][group]
                                                     for group in cell_groups]))
    columns = ["old", "new", "change"] + [f"{short[group]} chg" for group in cell_groups]
    lines += table_text("standard cells (mW)", rows, columns)
    lines.append(f"standard cells: new {new_cells:.3f} mW, {new_cells / old_cells:.4f} of the old {old_cells:.3f} mW")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="power of a router power run by group, unit and register group")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("summary", help="groups and units of one run")
    one.add_argument("--run", required=True, help="instances.tsv of the run")
    one.add_argument("--table", help="a power table whose figures replace the run's, such as sign-off's")
    one.add_argument("--report", help="sign-off's report.json, whose figures are set beside the table's")
    one.add_argument("--name", required=True)
    one.add_argument("--final", required=True, help="the layout's folder, for the record")
    one.add_argument("--sim-log", help="the log that gives the window of a dumped run")
    one.add_argument("--run-log", help="the router run's log, whose parasitics and activity lines are kept")
    one.add_argument("--least-cycles", type=int, default=1000)
    one.add_argument("--out", required=True)
    many = commands.add_parser("registers", help="clock and output activity of each register group")
    many.add_argument("--run", action="append", required=True, help="NAME=DIR of a run, the first sets the order")
    many.add_argument("--top", type=int, default=25)
    many.add_argument("--out", required=True, help="the table; the text goes beside it as .txt")
    two = commands.add_parser("compare", help="standard cells of two summaries by group and unit")
    two.add_argument("--old", required=True, help="the folder of the old summary")
    two.add_argument("--new", required=True, help="the folder of the new summary")
    two.add_argument("--out", help="the table, as text")
    arguments = parser.parse_args()
    if arguments.command == "summary":
        summary(arguments)
    elif arguments.command == "compare":
        compare(arguments)
    else:
        registers(arguments)


if __name__ == "__main__":
    main()
