#!/usr/bin/env python3
"""Add the starvation guard's hold rule as gates to the released 2.0 synthesis of dpc_cluster."""
import argparse
import re
import sys


def fail(message):
    print(f"guard_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def cell(text, name):
    match = re.search(r"\n  (\w+) " + re.escape(name) + r" \((.*?)\);\n", text, flags=re.S)
    if not match:
        fail(f"no cell {name}")
    return match


def pins(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the synthesized netlist of the released 2.0 RTL")
    parser.add_argument("output", help="the netlist with the hold rule")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    start = text.find("\nmodule dpc_drain(")
    if start < 0:
        fail("no module dpc_drain")
    end = text.find("\nendmodule", start)
    module = text[start:end]

    # the output starved is an inverter of the full count's register
    inverter = re.search(r"\n  (INVx\w+) (\S+) \(\n    \.Y\(starved\),\n    \.A\((\w+)\)\n  \);\n", module)
    if not inverter:
        fail("starved is not an inverter of one net")
    count_n = inverter.group(3)
    count = cell(module, r"\denied[4]$_SDFFE_PP0P_ ")
    if pins(count.group(2)).get("QN") != count_n:
        fail(f"starved inverts {count_n}, not the QN of denied[4]")

    # the count's next state: its enable term holds the waiting beat, and its increment the
    # denial by an operand read or a result write
    next_state = pins(count.group(2))["D"]
    driver = re.search(r"\n  (AO32x\w+) (\S+) \(\n    \.Y\(" + re.escape(next_state) + r"\),(.*?)\);\n", module, flags=re.S)
    if not driver:
        fail(f"denied[4]'s next state {next_state} is not an AO32")
    terms = pins(driver.group(3))
    waiting = terms["A1"]
    if terms["B1"] != waiting or terms["B2"] != "starved":
        fail("denied[4]'s next state is not waiting & (increment | starved)")
    # the increment's denial: the one NAND2 of the full count's QN and a net of the
    # operand reads' and result writes' banks
    denial = None
    for nand in re.finditer(r"\n  NAND2x\w+ \S+ \(\n    \.Y\((\w+)\),\n    \.A\((\w+)\),\n    \.B\((\w+)\)\n  \);\n", module):
        inputs = {nand.group(2), nand.group(3)}
        if count_n not in inputs or len(inputs) != 2:
            continue
        if denial is not None:
            fail(f"two NAND2 gates take {count_n}")
        denial = (inputs - {count_n}).pop()
    if denial is None:
        fail("no net found for the denial by an operand read or a result write")
    source = module.find(".Y(" + denial + ")")
    if "dot_access" not in module[max(source - 2000, 0):source]:
        fail(f"{denial} is not formed from dot_access")

    # the count's own logic keeps the inverter, on a net of its own, and the output
    # starved takes the full count only while the beat waited on a denial
    uses = len(re.findall(r"\.\w+\(starved\)", module))
    module = re.sub(r"\.(\w+)\(starved\)", lambda match: match.group(0) if match.group(1) == "Y" else f".{match.group(1)}(guard_count)", module)
    module = module.replace(inverter.group(0), inverter.group(0).replace(".Y(starved)", ".Y(guard_count)"), 1)
    added = (
        f"  AND2x2_ASAP7_75t_R guard_hold_and (\n    .Y(guard_hold_d),\n    .A({waiting}),\n    .B({denial})\n  );\n"
        f"  DFFHQNx1_ASAP7_75t_R \\dot_waiting$_DFF_P_  (\n    .QN(guard_hold_n),\n    .CLK(clk),\n    .D(guard_hold_d)\n  );\n"
        f"  NOR2x1_ASAP7_75t_R guard_hold_starved (\n    .Y(starved),\n    .A({count_n}),\n    .B(guard_hold_n)\n  );\n")
    anchor = inverter.group(0).replace(".Y(starved)", ".Y(guard_count)")
    module = module.replace(anchor, anchor + added[:-1] + "\n", 1)
    module = module.replace("\n  wire ", "\n  wire guard_count;\n  wire guard_hold_d;\n  wire guard_hold_n;\n  wire ", 1)
    open(arguments.output, "w").write(text[:start] + module + text[end:])
    print(f"guard_netlist: dot_waiting takes {waiting} & {denial}, starved is NOR2 of {count_n} and its QN, {uses - 1} loads of the count moved to guard_count")


if __name__ == "__main__":
    main()
