#!/usr/bin/env python3
# ============================================================================
# lower_clock_net.py   Bad input for the clock-trunk report
# ============================================================================

# Copies a routed DEF with the wire of one clock trunk net moved from the
# trunk layers to the two layers below them. The net is the first that runs
# from the tree buffer below a clock gate to further buffers, so the copy
# shows that the report follows the clock through gates.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--trunk", nargs=2, default=["M5", "M6"])
    parser.add_argument("--lower", nargs=2, default=["M3", "M4"])
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"lower_clock_net: no NETS section in {arguments.def_file}")

    # Gate outputs, then the buffer each one drives
    section = text[start:end]
    statements = section.split(";")
    gated_buffers = set()
    for statement in statements:
        if re.search(r"\(\s*clockgate\S*\s+GCLK\s*\)", statement):
            gated_buffers.update(re.findall(r"\(\s*(clkbuf\S+)\s+A\s*\)", statement))
    chosen = None
    for index, statement in enumerate(statements):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        drivers = [inst for inst, pin in pins if pin == "Y"]
        sinks = [inst for inst, pin in pins if pin != "Y"]
        if (len(drivers) == 1 and drivers[0] in gated_buffers and sinks
                and all(inst.startswith("clkbuf") for inst in sinks)
                and re.search(rf"\b{arguments.trunk[0]}\b", statement)):
            chosen = index
            break
    if chosen is None:
        sys.exit("lower_clock_net: no routed net below a clock gate on the trunk layers")

    # Only the straight pieces are kept, on the lower layers, so that no via
    # is left between layers it does not join
    head, routing = statements[chosen].split("+ ROUTED", 1)
    lowered = []
    for item in re.split(r"\bNEW\b", routing):
        found = re.match(r"\s*(\S+)\s+(\(\s*\S+\s+\S+\s*\)\s*\(\s*\S+\s+\S+\s*\))\s*$", item)
        if found and found.group(1) in arguments.trunk:
            layer = arguments.lower[arguments.trunk.index(found.group(1))]
            lowered.append(f"{layer} {found.group(2)}")
    if not lowered:
        sys.exit("lower_clock_net: the chosen net has no straight piece on the trunk layers")
    statements[chosen] = head + "+ ROUTED " + "\n      NEW ".join(lowered) + "\n"
    name = head.split()[1]
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + ";".join(statements) + text[end:])
    print(f"lower_clock_net: {name} moved from {'/'.join(arguments.trunk)} to {'/'.join(arguments.lower)}")


if __name__ == "__main__":
    main()
