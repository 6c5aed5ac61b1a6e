#!/usr/bin/env python3
"""Prove a gate netlist equal to the RTL with eqcheck, against a reference written by gatesyn."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

UNSURE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def read_list(path):
    """Sources and their reading options, from a file list with +incdir+ and +define+ lines."""
    sources, options = [], []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        include = re.fullmatch(r"\+incdir\+(.+?)\+?", line)
        define = re.fullmatch(r"\+define\+(.+?)\+?", line)
        if include:
            options += ["-I", include[1]]
        elif define:
            options += ["-D", define[1]]
        else:
            sources.append(line)
    return sources, options


def without_ports(text, top, ports):
    """The netlist with the named outputs of the top turned into inner wires."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"equiv: the top of the netlist lacks one of {', '.join(ports)}")
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", body)
        if count != 1:
            sys.exit(f"equiv: no single output declaration of {port}")
    return text[:header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", required=True, help="file list of the RTL")
    parser.add_argument("--libs", required=True, help="file that lists the Liberty files, macros last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="dpc_cluster")
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as NAME=VALUE")
    parser.add_argument("--drop", action="append", default=[], help="output left out of the comparison")
    parser.add_argument("--hints", help="folder of the synthesis stages")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    # eqcheck refuses links in its path and inputs beside the job
    work = Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for old in ("job.yaml", "report.json", "eqcheck.log"):
        (work / old).unlink(missing_ok=True)

    libs = [str(Path(line).resolve()) for line in Path(args.libs).read_text().split() if line]
    sources, read_options = read_list(args.files)

    # reference
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads),
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for param in args.param:
        command += ["-G", param]
    command += read_options
    for port in args.drop:
        command += ["--remove-port", port]
    print(" ".join(command), flush=True)
    subprocess.run(command + sources, check=True)

    # a copy of the netlist without the dropped outputs
    netlist = Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(without_ports(netlist, args.top, args.drop) if args.drop else netlist)

    findings = (inputs / "ref.findings").read_text().splitlines()
    unsure = [line for line in findings if line.split()[:1] and line.split()[0] in UNSURE_FINDINGS]
    for line in unsure:
        print(f"equiv: the reference leaves a value open: {line}")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if unsure else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
    ]
    # with several clocks the pulse rule would refuse the crossings, which the crossing check covers
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if args.hold:
        job.append("constants: {" + ", ".join(hold.replace("=", ": ") for hold in args.hold) + "}")
    if args.hints:
        shutil.copytree(args.hints, inputs / "stages")
        job.append("hints: ['in/stages']")
        # hints of clock gates or moved registers name the job keys that they need
        lec = Path(args.hints) / "hints.lec"
        if lec.exists():
            for line in lec.read_text().splitlines():
                needed = re.match(r"# the job needs (.+)$", line)
                if needed:
                    job += [item.strip() for item in re.split(r"[,;]\s*(?=\w+:)", needed.group(1))]
    job += [f"threads: {args.threads}", f"budget_wall_s: {args.wall}", "report_json: report.json", "log_file: eqcheck.log"]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, f"refused or failed (exit {result.returncode})")
    print(f"equiv: {args.netlist} against the RTL: {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
