#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_clock_drop import clock_cells, plain, read_def  # noqa: E402

# supply of each corner's libraries in volts
CORNER_VOLTS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ("INVBUF", "SEQ", "AO", "OA", "SIMPLE")
# clock input and output of the cells that pass a clock on
ARCS = [(re.compile(r"^ICG"), "CLK", "GCLK"), (re.compile(r"^(BUF|HB|INV|CKINV)"), "A", "Y")]
SLEW_PS = 20.0
LOAD_STEP = 2


def fail(text, code=1):
    print(f"FAIL {text}")
    sys.exit(code)


def block(text, start):
    """The text between the brace after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in a library", 2)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", text)]


class Libraries:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.texts = {}

    def text(self, corner, threshold, group):
        key = (corner, threshold, group)
        if key not in self.texts:
            found = sorted(self.folder.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*"))
            if not found:
                fail(f"no {group} {threshold} library at {corner} in {self.folder}", 2)
            opener = gzip.open if found[0].suffix == ".gz" else open
            with opener(found[0], "rt") as stream:
                self.texts[key] = stream.read()
        return self.texts[key]

    def delay(self, master, corner):
        """Mean of the rising and falling delay of the clock arc at SLEW_PS and the LOAD_STEP-th load, in ps."""
        suffix = master.rsplit("_", 1)[-1]
        if suffix not in THRESHOLDS:
            fail(f"{master}: no threshold in its name", 2)
        arc = next(((clock_in, clock_out) for pattern, clock_in, clock_out in ARCS if pattern.match(master)), None)
        if arc is None:
            fail(f"{master} is no clock buffer, inverter or gate", 2)
        for group in GROUPS:
            text = self.text(corner, THRESHOLDS[suffix], group)
            found = re.search(rf"\bcell \({re.escape(master)}\)", text)
            if found:
                break
        else:
            fail(f"{master} is in no library at {corner}", 2)
        cell = block(text, found.start())
        pin = re.search(rf"\bpin \({arc[1]}\)", cell)
        if not pin:
            fail(f"{master} at {corner}: no pin {arc[1]}", 2)
        pin_text = block(cell, pin.start())
        delays = []
        for timing in re.finditer(r"\btiming \(\)", pin_text):
            timing_text = block(pin_text, timing.start())
            if not re.search(rf'related_pin : "{arc[0]}"', timing_text):
                continue
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(rf"\b{kind} \(", timing_text)
                if not table:
                    continue
                table_text = block(timing_text, table.start())
                slews = numbers(re.search(r"index_1 \(([^)]*)\)", table_text).group(1))
                loads = numbers(re.search(r"index_2 \(([^)]*)\)", table_text).group(1))
                values = numbers(re.search(r"values \((.*)\)", table_text, re.S).group(1))
                if len(values) != len(slews) * len(loads) or SLEW_PS not in slews:
                    fail(f"{master} at {corner}: unparsed {kind} table", 2)
                delays.append(values[slews.index(SLEW_PS) * len(loads) + LOAD_STEP])
        if not delays:
            fail(f"{master} at {corner}: no delay from {arc[0]} to {arc[1]}", 2)
        return sum(delays) / len(delays)


def worst_drop(path, reference):
    drops = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or not {"Instance", "Voltage"} <= set(reader.fieldnames):
            fail(f"{path} is no voltage file", 2)
        for row in reader:
            try:
                drop = abs(float(row["Voltage"]) - reference)
            except ValueError:
                fail(f"{path} line {reader.line_num}: unparsed voltage", 2)
            name = plain(row["Instance"])
            drops[name] = max(drops.get(name, 0.0), drop)
    if not drops:
        fail(f"{path} holds no voltage", 2)
    return drops


def main():
    parser = argparse.ArgumentParser(description="delay derates of the clock cells for their own supply drop")
    parser.add_argument("--voltages", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock-port", action="append", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True, help="derates, a line an instance")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + [f"{arguments.voltages}/{rail}.voltage.csv" for rail in ("VDD", "VSS")]:
        if not Path(path).is_file():
            fail(f"no file {path}", 2)
    masters, net_of, loads, port_nets, clock_nets = read_def(arguments.def_file)
    clocks = clock_cells(masters, net_of, loads, port_nets, clock_nets, arguments.clock_port)
    if not clocks:
        fail("no clock cell found")
    vdd = worst_drop(f"{arguments.voltages}/VDD.voltage.csv", arguments.supply)
    vss = worst_drop(f"{arguments.voltages}/VSS.voltage.csv", 0.0)

    # relative delay change for each volt of supply lost, below TT towards SS and below FF towards TT
    libraries = Libraries(arguments.lib_dir)
    slopes = {}
    # a slope of k a volt is k% for each 10 mV
    print(f"{'master':24s} {'TT ps':>7s} {'SS ps':>7s} {'FF ps':>7s} {'SS %/10mV':>10s} {'FF %/10mV':>10s}")
    for master in sorted({masters[name] for name in clocks}):
        typical, slow, fast = (libraries.delay(master, corner) for corner in ("TT", "SS", "FF"))
        slopes[master] = {
            "SS": (slow / typical - 1) / (CORNER_VOLTS["TT"] - CORNER_VOLTS["SS"]),
            "FF": (typical / fast - 1) / (CORNER_VOLTS["FF"] - CORNER_VOLTS["TT"]),
        }
        print(f"{master:24s} {typical:7.2f} {slow:7.2f} {fast:7.2f} {slopes[master]['SS']:10.2f} "
              f"{slopes[master]['FF']:10.2f}")

    rows = []
    for name in sorted(clocks):
        if name not in vdd or name not in vss:
            fail(f"clock cell {name} has no voltage on {'VDD' if name not in vdd else 'VSS'}", 2)
        lost = vdd[name] + vss[name]
        master = masters[name]
        rows.append((name, master, 1e3 * lost, 1 + slopes[master]["SS"] * lost, 1 + slopes[master]["FF"] * lost))
    with open(arguments.out, "w") as out:
        for name, master, lost_mv, slow, fast in rows:
            out.write(f"{name}\t{master}\t{lost_mv:.3f}\t{slow:.5f}\t{fast:.5f}\n")
    worst = max(rows, key=lambda row: row[2])
    mean = sum(row[2] for row in rows) / len(rows)
    print(f"ir_skew: {len(rows)} clock cells, supply lost (VDD drop + VSS rise) mean {mean:.2f} mV, "
          f"largest {worst[2]:.2f} mV at {worst[0]} (x {worst[3]:.4f} at SS, x {worst[4]:.4f} at FF)")


if __name__ == "__main__":
    main()
