#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path


def fail(text, code=2):
    print(f"FAIL {text}")
    sys.exit(code)


def figure(figures, path, name):
    if name not in figures:
        fail(f"{path} has no figure {name}")
    value = figures[name]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        fail(f"{path}: figure {name} is {value!r}, not a power")
    return float(value)


def workload(path):
    """Standard cells' workload power of a sign-off report, total less macros, in mW."""
    if not Path(path).is_file():
        fail(f"no file {path}")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    total = figure(figures, path, "power_mw")
    macros = figure(figures, path, "macro_power_mw")
    if macros > total:
        fail(f"{path}: macro power {macros:.3f} mW is more than the total {total:.3f} mW")
    name = report.get("name", "?")
    print(f"{name}: workload {total:.3f} mW, macros {macros:.3f} mW, standard cells {total - macros:.3f} mW ({path})")
    return total - macros


def idle(path):
    """Run name, window cycles and standard cells' power of an idle run's summary."""
    if not Path(path).is_file():
        fail(f"no file {path}")
    lines = Path(path).read_text().splitlines()
    found = {}
    patterns = {
        "run": r"power run (\S+) of (\S+)$",
        "window": r"window [\d.]+ to [\d.]+ ns, [\d.]+ ns, (\d+) core_clk and (\d+) reg_clk cycles$",
        "total": r"total_mw (\d+(?:\.\d+)?)$",
        "macros": r"macros_mw (\d+(?:\.\d+)?)$",
        "cells": r"standard_cells_mw (\d+(?:\.\d+)?)$",
    }
    for line in lines:
        if line.startswith("FAIL"):
            fail(f"{path} records a failed run: {line}")
        for key, pattern in patterns.items():
            match = re.match(pattern, line)
            if match:
                if key in found:
                    fail(f"{path} gives its {key} line twice")
                found[key] = match.groups()
    for key in patterns:
        if key not in found:
            fail(f"{path} has no {key} line")
    total, macros, cells = (float(found[key][0]) for key in ("total", "macros", "cells"))
    if abs(total - macros - cells) > 0.002:
        fail(f"{path}: standard cells {cells:.3f} mW are not the total {total:.3f} less the macros {macros:.3f}")
    run, final = found["run"]
    cycles = int(found["window"][0])
    print(f"{run} of {final}: {cycles} core_clk cycles, total {total:.3f} mW, macros {macros:.3f} mW, "
          f"standard cells {cells:.3f} mW ({path})")
    return run, cycles, cells


def parasitics(path):
    """Whether an estimate's power rests on extracted parasitics or on the placement's estimate."""
    lines = [line for line in Path(path).read_text().splitlines() if line.startswith("parasitics: ")]
    if len(lines) != 1:
        fail(f"{path} has {len(lines)} parasitics lines, not one")
    return "placement" if lines[0] == "parasitics: estimated from the placement" else "extracted"


def main():
    parser = argparse.ArgumentParser(description="standard cells' power of a new release against an old one")
    parser.add_argument("kind", choices=["workload", "idle", "estimate"])
    parser.add_argument("--old", required=True,
                        help="the old release's report.json (workload), idle summary or workload estimate's summary")
    parser.add_argument("--new", required=True, help="the new release's, of the same kind")
    parser.add_argument("--bar", type=float, required=True, help="largest new power as a share of the old")
    arguments = parser.parse_args()
    if not 0 < arguments.bar <= 10:
        fail(f"bar {arguments.bar} is not a share")

    if arguments.kind == "workload":
        old = workload(arguments.old)
        new = workload(arguments.new)
        what = "workload"
    else:
        old_run, old_cycles, old = idle(arguments.old)
        new_run, new_cycles, new = idle(arguments.new)
        if old_run != new_run:
            fail(f"the summaries are of two runs, {old_run} and {new_run}")
        if old_cycles != new_cycles:
            fail(f"the {old_run} windows differ, {old_cycles} and {new_cycles} core_clk cycles")
        what = f"{old_run} run's"
        if arguments.kind == "estimate":
            old_kind, new_kind = parasitics(arguments.old), parasitics(arguments.new)
            if old_kind != new_kind:
                fail(f"the estimates rest on two kinds of parasitics, {old_kind} and {new_kind}")
            what = f"estimated {old_run}"
    if old <= 0:
        fail(f"the old release's standard cells draw {old:.3f} mW")

    ratio = new / old
    limit = arguments.bar * old
    line = (f"standard cells' {what} power {new:.3f} mW, {ratio:.4f} of the old release's {old:.3f} mW "
            f"(bar {arguments.bar} x = {limit:.3f} mW)")
    if new > limit:
        print(f"FAIL {line}")
        sys.exit(1)
    print(f"pass {line}")


if __name__ == "__main__":
    main()
