#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def fail(text, code=1):
    print(f"FAIL {text}")
    sys.exit(code)


def read_log(path, start_figure, end_figure):
    if not Path(path).is_file():
        fail(f"no file {path}", 2)
    lines = Path(path).read_text(errors="replace").splitlines()
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        fail(f"the bench failed: {failed[0]}")
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        fail(f"{path} does not end in BENCH PASS (last line {last!r})")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    window = []
    for name in (start_figure, end_figure):
        if name not in figures:
            fail(f"{path} gives no figure {name}")
        try:
            window.append(float(figures[name]))
        except ValueError:
            fail(f"{path}: figure {name} is {figures[name]!r}, not a time")
    if window[1] <= window[0]:
        fail(f"the window from {window[0]} to {window[1]} ns is empty")
    return window


def header(stream, scope, clocks):
    """Header lines, the VCD time unit in ns and the id of each clock port at the scope."""
    lines = []
    unit = None
    ids = {}
    path = []
    text = ""
    for raw in stream:
        lines.append(raw)
        text += raw.decode(errors="replace")
        if "$end" not in text:
            continue
        words = text.split()
        text = ""
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", "".join(words[1:-1]))
            if not match:
                fail(f"unparsed timescale {' '.join(words)!r}")
            unit = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and "/".join(path) == scope and words[4] in clocks and words[2] == "1":
            ids[words[3]] = words[4]
        elif words[0] == "$enddefinitions":
            break
    else:
        fail("the VCD has no $enddefinitions")
    if unit is None:
        fail("the VCD has no $timescale")
    missing = sorted(set(clocks) - set(ids.values()))
    if missing:
        fail(f"the VCD has no clock {', '.join(missing)} at {scope}")
    return lines, unit, ids


def main():
    parser = argparse.ArgumentParser(description="cut a dump of the bench's run to the window the bench reports")
    parser.add_argument("--log", required=True, help="the simulation log with the bench's figures")
    parser.add_argument("--vcd", required=True, help="the dump, opened at the window's start")
    parser.add_argument("--out", required=True, help="the dump of the window")
    parser.add_argument("--name", required=True, help="name of the run in the window line")
    parser.add_argument("--scope", required=True, help="the design's scope in the dump, with '/'")
    parser.add_argument("--start-figure", required=True)
    parser.add_argument("--end-figure", required=True)
    parser.add_argument("--clock", action="append", required=True, help="a clock port whose cycles are counted")
    parser.add_argument("--align-ps", type=float, required=True,
                        help="largest distance of the dump's start from the window's start")
    arguments = parser.parse_args()

    start_ns, end_ns = read_log(arguments.log, arguments.start_figure, arguments.end_figure)
    if not Path(arguments.vcd).is_file():
        fail(f"no file {arguments.vcd}", 2)

    with open(arguments.vcd, "rb") as stream, open(arguments.out, "wb") as out:
        lines, unit, ids = header(stream, arguments.scope, arguments.clock)
        out.writelines(lines)
        end = round(end_ns / unit)
        rises = {f"1{id}\n".encode(): name for id, name in ids.items()}
        edges = dict.fromkeys(arguments.clock, 0)
        first = None
        last = None
        beyond = False
        initial = False
        unknown_at_start = 0
        for line in stream:
            if line.startswith(b"#"):
                time = int(line[1:])
                if first is None:
                    first = time
                    if abs(first * unit - start_ns) * 1e3 > arguments.align_ps:
                        fail(f"the dump opens at {first * unit:.3f} ns, {1e3 * (first * unit - start_ns):+.1f} ps "
                             f"from the window's start at {start_ns:.3f} ns (bar {arguments.align_ps} ps)")
                if time > end:
                    beyond = True
                    break
                last = time
            elif line.startswith(b"$dumpvars"):
                initial = True
            elif line.startswith(b"$end"):
                initial = False
            elif initial:
                unknown_at_start += line[:1] in (b"x", b"X") or line[:2] in (b"bx", b"bX")
            elif line in rises:
                edges[rises[line]] += 1
            out.write(line)
        if last is None:
            fail(f"{arguments.vcd} holds no time up to the window's end")
        if not beyond and last < end:
            fail(f"the dump ends at {last * unit:.3f} ns, before the window's end at {end_ns:.3f} ns")
        if last < end:
            out.write(f"#{end}\n".encode())

    cycles = " and ".join(f"{count} {name}" for name, count in edges.items())
    window = (f"{arguments.name}: window from {start_ns:.3f} to {end_ns:.3f} ns, {cycles} cycles, "
              f"dumped to {arguments.out}")
    print(window)
    print(f"{arguments.name}: {unknown_at_start} variables unknown at the window's start")


if __name__ == "__main__":
    main()
