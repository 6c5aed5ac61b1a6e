#!/usr/bin/env python3
import argparse
import csv
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_clock_drop import clock_cells, plain, read_def  # noqa: E402

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAISED_COLUMNS = ["net", "gate", "driver", "pins", "density_before", "duty_before", "density_after", "duty_after"]
GATE_PREFIX = "ICG"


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


def read_table(path):
    """Cell, total power and its internal, switching and leakage parts in watts of each instance of a power table."""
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
            if fields[0] in rows:
                fail(f"{path} line {line}: instance {fields[0]} appears twice", 2)
            parts = [number(field, f"{path} line {line}") for field in fields[2:]]
            rows[fields[0]] = (fields[1], parts[3], parts[:3])
    if not rows:
        fail(f"{path} holds no instance", 2)
    return rows


def read_raised(path):
    need_file(path)
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != RAISED_COLUMNS:
            fail(f"{path}: header {header} is not {RAISED_COLUMNS}", 2)
        nets = []
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(RAISED_COLUMNS):
                fail(f"{path} line {line}: {len(fields)} fields, not {len(RAISED_COLUMNS)}", 2)
            nets.append((plain(fields[0]), plain(fields[1]), number(fields[4], f"{path} line {line}"),
                         number(fields[6], f"{path} line {line}")))
    return nets


def read_report_power(path):
    need_file(path)
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        fail(f"{path}: unparsed JSON ({error})", 2)
    figures = report.get("figures") if isinstance(report, dict) else None
    power = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(power, bool) or not isinstance(power, (int, float)) or not power > 0:
        fail(f"{path} has no positive figure power_mw", 2)
    return float(power)


def main():
    parser = argparse.ArgumentParser(description="power of the gated clock nets at the root's rate against the workload")
    parser.add_argument("--signoff-table", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--plain", required=True, help="the second run's table at the workload's activity")
    parser.add_argument("--gated", required=True, help="the second run's table with the gated clock nets raised")
    parser.add_argument("--raised", required=True, help="the nets raised, raised.tsv of the second run")
    parser.add_argument("--def", dest="def_file", required=True, help="the database as DEF")
    parser.add_argument("--clock-port", action="append", required=True)
    parser.add_argument("--macro-prefix", default="fakeram", help="masters of the macros")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest difference of the plain run's internal, switching or leakage power from "
                             "sign-off's table, %% of sign-off's")
    parser.add_argument("--out", required=True, help="report.json to write for the gated table")
    parser.add_argument("--ir-table", required=True,
                        help="table to write for the IR run: the gated table with the macros' rows of sign-off's")
    arguments = parser.parse_args()

    report_mw = read_report_power(arguments.report)
    signoff = read_table(arguments.signoff_table)
    own = read_table(arguments.plain)
    gated = read_table(arguments.gated)
    nets = read_raised(arguments.raised)
    need_file(arguments.def_file)
    masters, net_of, loads, port_nets, clock_nets = read_def(arguments.def_file)
    if not masters:
        fail(f"{arguments.def_file} holds no components", 2)

    faults = []
    for name, table in ((arguments.plain, own), (arguments.gated, gated)):
        if set(table) != set(signoff):
            extra = sorted(set(table) - set(signoff))
            missing = sorted(set(signoff) - set(table))
            fail(f"{name} holds {len(extra)} instances that {arguments.signoff_table} has not and lacks {len(missing)}, "
                 f"the first {(extra or missing)[0]}")
        other = [instance for instance, (cell, _, _) in table.items() if signoff[instance][0] != cell]
        if other:
            fail(f"{len(other)} instances of {name} are other cells than in {arguments.signoff_table}, the first {other[0]}")
    if not nets:
        fail(f"{arguments.raised} names no raised net")
    gates = sorted({gate for _, gate, _, _ in nets})
    unknown = [net for net, _, _, _ in nets if net not in loads]
    if unknown:
        fail(f"{len(unknown)} raised nets are not in {arguments.def_file}, the first {unknown[0]}")

    # the cells on each gate's raised nets, drivers and loads
    group_of = {}
    for net, gate, _, _ in nets:
        for instance, _ in loads[net]:
            if instance != "PIN":
                group_of.setdefault(instance, gate)
    clocks = clock_cells(masters, net_of, loads, port_nets, clock_nets, arguments.clock_port)
    if not any(masters.get(gate, "").startswith(GATE_PREFIX) for gate in gates):
        fail(f"no raised net is driven from a clock gate of {arguments.def_file}")

    def kind(instance):
        master = masters.get(instance, signoff[instance][0])
        if master.startswith(GATE_PREFIX):
            return "clock gates"
        if instance in clocks:
            return "clock tree cells"
        if master.startswith(arguments.macro_prefix):
            return "macros"
        return "registers and other cells"

    kinds = ["clock gates", "clock tree cells", "macros", "registers and other cells"]
    sums = {name: [0, 0.0, 0.0, 0.0] for name in kinds}
    behind = {name: [0, 0.0, 0.0, 0.0] for name in kinds}
    changed_elsewhere = []
    for instance in signoff:
        values = (signoff[instance][1], own[instance][1], gated[instance][1])
        row = sums[kind(instance)]
        row[0] += 1
        for index, watts in enumerate(values, start=1):
            row[index] += watts
        if instance in group_of:
            row = behind[kind(instance)]
            row[0] += 1
            for index, watts in enumerate(values, start=1):
                row[index] += watts
        elif abs(values[2] - values[1]) > 1e-12 + 1e-6 * abs(values[1]):
            changed_elsewhere.append(instance)

    print(f"gated_power: {len(nets)} nets raised behind {len(gates)} clock gates, {len(group_of)} cells on them")
    print(f"{'cells':<28}{'count':>8}{'sign-off mW':>13}{'plain mW':>11}{'gated mW':>11}{'added mW':>11}")
    totals = [0, 0.0, 0.0, 0.0]
    for name in kinds:
        count, signoff_w, own_w, gated_w = sums[name]
        print(f"{name:<28}{count:>8}{1e3 * signoff_w:>13.3f}{1e3 * own_w:>11.3f}{1e3 * gated_w:>11.3f}"
              f"{1e3 * (gated_w - own_w):>11.3f}")
        totals = [total + value for total, value in zip(totals, sums[name])]
    print(f"{'all':<28}{totals[0]:>8}{1e3 * totals[1]:>13.3f}{1e3 * totals[2]:>11.3f}{1e3 * totals[3]:>11.3f}"
          f"{1e3 * (totals[3] - totals[2]):>11.3f}")
    print("of them on the raised nets:")
    for name in kinds:
        count, signoff_w, own_w, gated_w = behind[name]
        print(f"  {name:<26}{count:>8}{1e3 * signoff_w:>13.3f}{1e3 * own_w:>11.3f}{1e3 * gated_w:>11.3f}"
              f"{1e3 * (gated_w - own_w):>11.3f}")
    clock_added = sum(1e3 * (sums[name][3] - sums[name][2]) for name in kinds[:2])
    clock_plain = sum(1e3 * sums[name][1] for name in kinds[:2])
    print(f"gated_power: clock cells {clock_plain:.3f} mW in sign-off's table, {clock_added:+.3f} mW with the gated "
          f"nets at the root's rate")

    print(f"{'gate':<50}{'nets':>5}{'rate before':>13}{'cells':>7}{'added mW':>10}")
    for gate in gates:
        gate_nets = [net for net in nets if net[1] == gate]
        cells = [instance for instance, owner in group_of.items() if owner == gate]
        added = sum(gated[instance][1] - own[instance][1] for instance in cells)
        rate = gate_nets[0][2] / gate_nets[0][3] if gate_nets[0][3] > 0 else 0.0
        print(f"{gate:<50}{len(gate_nets):>5}{100 * rate:>12.1f}%{len(cells):>7}{1e3 * added:>10.3f}")

    added_mw = 1e3 * (totals[3] - totals[2])
    difference = 100 * (totals[2] - totals[1]) / totals[1]
    print(f"gated_power: the plain run holds {1e3 * totals[2]:.3f} mW, sign-off's table {1e3 * totals[1]:.3f} mW "
          f"({difference:+.3f}%)")
    for index, part in enumerate(("internal", "switching", "leakage")):
        signoff_w = sum(row[2][index] for row in signoff.values())
        own_w = sum(row[2][index] for row in own.values())
        part_difference = 100 * (own_w - signoff_w) / signoff_w if signoff_w > 0 else 0.0
        print(f"gated_power: {part} {1e3 * own_w:.3f} mW in the plain run, {1e3 * signoff_w:.3f} mW in sign-off's "
              f"table ({part_difference:+.3f}%)")
        if abs(part_difference) > arguments.tolerance:
            faults.append(f"the plain run's {part} power differs from sign-off's table by {part_difference:+.3f}%, "
                          f"over {arguments.tolerance:g}%")
    if changed_elsewhere:
        faults.append(f"{len(changed_elsewhere)} cells on no raised net changed power, the first {changed_elsewhere[0]}")
    behind_added = sum(behind[name][3] - behind[name][2] for name in kinds)
    if not behind_added > 0:
        faults.append(f"the cells on the {len(nets)} raised nets gain {1e3 * behind_added:.6f} mW, nothing was raised")

    # the macros stay at sign-off's rows, which the IR run lifts to their figures;
    # a macro behind a bank gate would else count its clock twice
    macro_added_mw = 1e3 * (sums["macros"][3] - sums["macros"][2])
    with open(arguments.gated) as stream:
        rows = stream.read().splitlines()
    with open(arguments.signoff_table) as stream:
        signoff_rows = {line.split("\t", 1)[0]: line for line in stream.read().splitlines()[1:]}
    Path(arguments.ir_table).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.ir_table, "w") as out:
        out.write(rows[0] + "\n")
        for line in rows[1:]:
            instance = line.split("\t", 1)[0]
            out.write((signoff_rows[instance] if kind(instance) == "macros" else line) + "\n")
    added_mw -= macro_added_mw
    print(f"gated_power: the IR table keeps the macros' rows of sign-off's table ({macro_added_mw:+.3f} mW left out)")

    # sign-off's figure with the power that the raised nets add, which the IR
    # run takes as the table's total
    power_mw = report_mw + added_mw
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as out:
        json.dump({"figures": {"power_mw": power_mw, "signoff_power_mw": report_mw, "added_mw": added_mw,
                               "clock_cells_added_mw": clock_added, "nets_raised": len(nets),
                               "gates": len(gates)}}, out, indent=1)
    print(f"gated_power: power {power_mw:.3f} mW, sign-off's {report_mw:.3f} mW and {added_mw:.3f} mW added, "
          f"in {arguments.out}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"gated_power: pass, the plain run within {arguments.tolerance:g}% of sign-off's table and only the cells "
          f"of the raised nets changed")


if __name__ == "__main__":
    main()
