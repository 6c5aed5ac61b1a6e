#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
PASS_LINE = f"scan shift: pass, {CHAINS} chains"


def fail(text, code=1):
    print(f"FAIL {text}")
    sys.exit(code)


def run(command, log):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"{command[0]} did not start: {error}", 2)


def chain_lengths(report):
    lengths = {}
    with open(report) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = re.match(r"^chain (\d+): (\d+) flops, from \S+ to \S+$", line.strip())
            if not match:
                fail(f"{report} line {number}: unparsed: {line.strip()}", 2)
            chain, length = int(match.group(1)), int(match.group(2))
            if chain in lengths:
                fail(f"{report} lists chain {chain} twice", 2)
            lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def group_end(text, start):
    """Index just past the brace that closes the group whose body starts at start."""
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.end()
    fail("a Liberty group is not closed", 2)


def groups(text, kind):
    """(name, body) of each group of one kind in a Liberty text, nested ones left inside their body."""
    found = []
    position = 0
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?(\w+)\"?\s*\)\s*\{{")
    while match := pattern.search(text, position):
        end = group_end(text, match.end())
        found.append((match.group(1), text[match.end():end - 1]))
        position = end
    return found


def clock_gates(libraries):
    """Clock gates of the libraries as {cell: (clock, enable, test, output)}, from their pin attributes."""
    gates = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as stream:
            text = stream.read()
        if "clock_gating_integrated_cell" not in text:
            continue
        for cell, body in groups(text, "cell"):
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if not kind:
                continue
            if not kind.group(1).startswith("latch_posedge"):
                fail(f"{cell} in {library} is a clock gate of kind {kind.group(1)}, which has no model here")
            roles = {}
            for pin, attributes in groups(body, "pin"):
                own = re.sub(r"\{[^{}]*\}", "", attributes)
                while "{" in own:
                    own = re.sub(r"\{[^{}]*\}", "", own)
                for role, attribute in (("clock", r"\bclock\s*:\s*true"), ("enable", r"clock_gate_enable_pin\s*:\s*true"),
                                        ("test", r"clock_gate_test_pin\s*:\s*true"),
                                        ("output", r"clock_gate_out_pin\s*:\s*true")):
                    if re.search(attribute, own):
                        roles[role] = pin
            if set(roles) != {"clock", "enable", "test", "output"}:
                fail(f"the pins of clock gate {cell} in {library} are not all known: {roles}")
            gates[cell] = (roles["clock"], roles["enable"], roles["test"], roles["output"])
    return gates


def gate_model(name, clock, enable, test, output):
    """A latch open while the clock is low, holding the enable or the test enable, and an AND with the clock."""
    return (f"module {name} ({clock}, {enable}, {test}, {output});\n"
            f"  input {clock}, {enable}, {test};\n"
            f"  output {output};\n"
            f"  reg open;\n"
            f"  always @({clock} or {enable} or {test})\n"
            f"    if (!{clock})\n"
            f"      open = {enable} | {test};\n"
            f"  assign {output} = {clock} & open;\n"
            f"endmodule\n")


def scan_flops(netlist, pattern, spare_prefix):
    cell = re.compile(rf"^\s*({pattern}\w*)\s+\\?(\S+)\s*\(")
    flops = 0
    spares = 0
    with open(netlist) as stream:
        for line in stream:
            match = cell.match(line)
            if not match:
                continue
            if spare_prefix and match.group(2).startswith(spare_prefix):
                spares += 1
            else:
                flops += 1
    return flops, spares


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching report, one line a chain")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="models of the macros")
    parser.add_argument("--liberty", action="append", default=[], help="cell libraries, each read for its functions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan-cell", default="SDFH")
    parser.add_argument("--spare-prefix", default="", help="spare flops, which stand in no chain")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    files = [arguments.netlist, arguments.chains, arguments.bench] + arguments.model + arguments.liberty
    for path in files:
        if not Path(path).is_file():
            fail(f"no file {path}", 2)
    if not arguments.liberty:
        fail("no cell library given", 2)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # every scan flop of the netlist sits on one chain, and the chains are balanced
    lengths = chain_lengths(arguments.chains)
    flops, spares = scan_flops(arguments.netlist, arguments.scan_cell, arguments.spare_prefix)
    print(f"chains {' '.join(str(length) for length in lengths)}, {flops} scan flops in {arguments.netlist}"
          + (f", {spares} spare scan flops apart" if arguments.spare_prefix else ""))
    if flops == 0:
        fail(f"no {arguments.scan_cell} flop in {arguments.netlist}")
    if sum(lengths) != flops:
        fail(f"the chains hold {sum(lengths)} flops and the netlist {flops}")
    if max(lengths) - min(lengths) > 1:
        fail(f"the chains are {min(lengths)} to {max(lengths)} flops long, more than one apart")

    # cell models from the libraries' functions, which leave out the clock gates
    cells = work / "cells.v"
    reads = " ".join(f"read_liberty -ignore_miss_func {library};" for library in arguments.liberty)
    if run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], work / "cells.log") != 0:
        fail(f"cell models not written, see {work / 'cells.log'}")
    gates = clock_gates(arguments.liberty)
    if not gates:
        fail("the libraries hold no clock gate")
    gate_models = work / "clock_gates.v"
    gate_models.write_text("".join(gate_model(name, *pins) for name, pins in sorted(gates.items())))
    print(f"cell models in {cells}, {len(gates)} clock gates in {gate_models}")

    # the stitched netlist with every register starting at a random value
    binary = work / "obj" / "scan_sim"
    binary.unlink(missing_ok=True)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(arguments.threads),
        "--top-module", "scan_shift_tb", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--Mdir", str(work / "obj"), "-o", "scan_sim",
        arguments.bench, arguments.netlist, str(cells), str(gate_models), *arguments.model,
    ]
    print(f"building the shift simulation in {work / 'obj'}")
    if run(command, work / "build.log") != 0 or not binary.is_file():
        fail(f"the shift simulation did not build, see {work / 'build.log'}")

    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    log = work / "scan_shift.log"
    status = run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}", *plusargs], log)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("scan shift:") or "%Fatal" in line or "%Error" in line:
            print(line)
    if status != 0 or PASS_LINE not in lines:
        fail(f"scan shift failed (exit {status}), see {log}")


if __name__ == "__main__":
    main()
