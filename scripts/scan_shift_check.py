#!/usr/bin/env python3
# ============================================================================
# scan_shift_check.py   Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CELL_MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
THRESHOLD_SUFFIXES = ["R", "L", "SL"]
PROJECT_MODELS = ["sim/models/ICGx1_ASAP7_75t_R.v", "sim/models/fakeram_256x64.v",
                  "sim/models/fakeram_256x128.v"]
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
RESET_PORTS = {"rst_n", "axil_rst_n", "frame_rst_n"}
CLOCK_PORTS = {"clk", "axil_clk"}
HEADER_LENGTH = 12


class Miss(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 5:
                raise Miss(f"{path}:{number}: unparsed chain line: {line}")
            match = re.fullmatch(r"scan_in\[(\d+)\]", fields[1])
            if not match or fields[2] != f"scan_out[{match.group(1)}]":
                raise Miss(f"{path}:{number}: unparsed chain ports: {line}")
            current = {"index": int(match.group(1)), "length": int(fields[3]),
                       "tail": fields[4], "flops": []}
            chains[current["index"]] = current
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip().replace("\\", ""))
        else:
            raise Miss(f"{path}:{number}: unparsed line: {line}")
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            raise Miss(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops "
                       f"against a stated length of {chain['length']}")
    if not chains:
        raise Miss(f"{path}: no chains")
    return chains


def read_module(netlist, name):
    text = Path(netlist).read_text()
    match = re.search(rf"^module {re.escape(name)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Miss(f"{netlist}: no module {name}")
    body = match.group(1)
    ports = []
    for direction, width, port in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                                             body, re.M):
        msb = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
        ports.append((direction, msb, port))
    instances = {}
    for master, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        instances[instance.lstrip("\\")] = master
    return ports, instances


def tail_inverts(tail):
    if re.match(r"^BUF", tail):
        return False
    if re.match(r"^INV", tail):
        return True
    raise Miss(f"chain tail cell {tail} is neither a buffer nor an inverter")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def write_cell_models(out_dir):
    """Copies the kit's RVT models under the LVT and SLVT names at run time."""
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for suffix in THRESHOLD_SUFFIXES:
        for name in CELL_MODEL_FILES:
            source = CELL_MODEL_DIR / name
            if not source.is_file():
                raise Miss(f"cell model {source} is missing")
            text = source.read_text()
            # The project's own clock gate model replaces the kit's.
            text = re.sub(r"^module ICGx1_ASAP7_75t_R\b.*?^endmodule\s*$", "", text,
                          flags=re.S | re.M)
            if suffix != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\s*$", "", text, flags=re.S | re.M)
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            target = out_dir / f"{suffix}_{name}"
            target.write_text(text)
            written.append(target)
    return written


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def stream(chain_position, chain_count, length):
    """A lone one at a place of its own per chain, then 0011 repeated."""
    bits = [0] * (4 + chain_position) + [1] + [0] * (4 + chain_count - chain_position)
    while len(bits) < length:
        bits.extend([0, 0, 1, 1])
    return bits[:length]


def write_testbench(path, top, ports, chains, cycles, probes):
    width = max(chain["index"] for chain in chains) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  logic clk = 1'b0;",
             f"  logic [{width - 1}:0] scan_in = '0;",
             f"  wire  [{width - 1}:0] scan_out;",
             f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;", ""]
    connections = []
    for direction, bits, port in ports:
        if port in CLOCK_PORTS:
            connections.append(f".{port}(clk)")
        elif port == "scan_en" or port in RESET_PORTS:
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({bits}'d0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    $readmemb(\"pattern.txt\", pattern);")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #4;")
    lines.append("      $display(\"OUT %0d %b\", cycle, scan_out);")
    lines.append("      #1 clk = 1'b1;")
    lines.append("      #5 clk = 1'b0;")
    lines.append("    end")
    lines.append("    #4;")
    lines.append(f"    $display(\"OUT %0d %b\", {cycles}, scan_out);")
    for number, reference in enumerate(probes):
        lines.append(f"    $display(\"FLOP {number} %b\", {reference});")
    lines.append("    $display(\"DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["port_group", "switch_core"])
    parser.add_argument("--build", default="build", help="build root holding each level")
    parser.add_argument("--netlist", help="stitched netlist, by default LEVEL/placed.v")
    parser.add_argument("--chains", help="chain order, by default LEVEL/scan_chains.txt")
    parser.add_argument("--partition-netlist", help="the partition's stitched netlist")
    parser.add_argument("--partition-chains", help="the partition's chain order")
    parser.add_argument("--work", help="folder for the run, by default BUILD/scan_shift/LEVEL")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    netlist = Path(arguments.netlist or build / arguments.level / "placed.v")
    chain_file = Path(arguments.chains or build / arguments.level / "scan_chains.txt")
    work = Path(arguments.work or build / "scan_shift" / arguments.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    for item in (netlist, chain_file):
        if not item.is_file():
            raise Miss(f"{item} is missing")
    ports, instances = read_module(netlist, arguments.level)
    chains = read_chains(chain_file)
    sources = [netlist]

    # Chains of each level
    # Chains 0 to 7 of the top run through partition g as its chain i mod 2.
    judged = []
    probes = []
    flop_census = {name for name, master in instances.items() if FLOP_MASTER.match(master)}
    listed = set()
    for chain in chains.values():
        masters = [instances.get(flop) for flop in chain["flops"]]
        for flop, master in zip(chain["flops"], masters):
            if master is None or not FLOP_MASTER.match(master):
                raise Miss(f"chain {chain['index']}: {flop} is not a flop of {netlist}")
        listed.update(chain["flops"])
        judged.append({"index": chain["index"], "length": chain["length"], "tail": chain["tail"],
                       "names": chain["flops"],
                       "flops": [f"dut.\\{flop} .QN" for flop in chain["flops"]]})

    if arguments.level == "switch_core":
        partition_netlist = Path(arguments.partition_netlist or build / "port_group" / "placed.v")
        partition_chain_file = Path(arguments.partition_chains
                                    or build / "port_group" / "scan_chains.txt")
        for item in (partition_netlist, partition_chain_file):
            if not item.is_file():
                raise Miss(f"{item} is missing")
        _, partition_instances = read_module(partition_netlist, "port_group")
        partition_chains = read_chains(partition_chain_file)
        partition_flops = {name for name, master in partition_instances.items()
                           if FLOP_MASTER.match(master)}
        listed_partition = {flop for chain in partition_chains.values() for flop in chain["flops"]}
        if listed_partition != partition_flops:
            raise Miss(f"partition: {len(partition_flops - listed_partition)} flops on no chain, "
                       f"{len(listed_partition - partition_flops)} chain entries that are no flop")
        sources.append(partition_netlist)
        for group in range(4):
            instance = f"u_port_group{group}"
            if instances.get(instance) != "port_group":
                raise Miss(f"{netlist}: no partition instance {instance}")
            for local, chain in partition_chains.items():
                index = 2 * group + local
                if index in chains:
                    raise Miss(f"chain {index} is listed at the top and in {instance}")
                judged.append({"index": index, "length": chain["length"], "tail": chain["tail"],
                               "names": [f"{instance}/{flop}" for flop in chain["flops"]],
                               "flops": [f"dut.{instance}.\\{flop} .QN" for flop in chain["flops"]]})

    missing = flop_census - listed
    if missing:
        raise Miss(f"{len(missing)} flops of {netlist} on no chain, for example {sorted(missing)[0]}")

    judged.sort(key=lambda chain: chain["index"])
    indices = [chain["index"] for chain in judged]
    scan_width = next(bits for direction, bits, port in ports if port == "scan_in")
    if indices != list(range(scan_width)):
        raise Miss(f"chains {indices} do not cover scan_in[{scan_width - 1}:0]")

    # Stimulus and testbench
    longest = max(chain["length"] for chain in judged)
    cycles = longest + HEADER_LENGTH + len(judged) + 32
    streams = {chain["index"]: stream(position, len(judged), cycles)
               for position, chain in enumerate(judged)}
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(indices)) + "\n")
    for chain in judged:
        chain["first_probe"] = len(probes)
        probes.extend(chain["flops"])
    write_testbench(work / "scan_shift_tb.sv", arguments.level, ports, judged, cycles, probes)

    model_files = write_cell_models(work / "cells")
    root = Path(__file__).resolve().parent.parent
    file_list = [str(path) for path in model_files]
    file_list += [str(root / model) for model in PROJECT_MODELS]
    file_list += [str(Path(source).resolve()) for source in sources]
    file_list.append(str(work / "scan_shift_tb.sv"))
    (work / "files.f").write_text("\n".join(file_list) + "\n")

    # Simulation
    simulator = str(root / arguments.simulator)
    with open(work / "simulation.log", "w") as log:
        result = subprocess.run([simulator, "scan_shift_tb", str(work / "files.f")],
                                cwd=work, stdout=log, stderr=subprocess.STDOUT)
    simulated = time.time() - started
    log_text = (work / "simulation.log").read_text()
    if result.returncode != 0 or "\nDONE" not in log_text:
        tail = "\n".join(log_text.splitlines()[-15:])
        raise Miss(f"simulation failed with exit {result.returncode}:\n{tail}")

    outputs = {}
    flops = {}
    for line in log_text.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            outputs[int(fields[1])] = fields[2][::-1].lower()
        elif len(fields) == 3 and fields[0] == "FLOP":
            flops[int(fields[1])] = fields[2].lower()
    if len(outputs) != cycles + 1 or len(flops) != len(probes):
        raise Miss(f"simulation log holds {len(outputs)} of {cycles + 1} cycles "
                   f"and {len(flops)} of {len(probes)} flops")

    # Judgement per chain
    # A scan flop holds SI and shows it inverted on QN, so every stage inverts.
    misses = 0
    print(f"{'chain':>5}  {'length':>7}  {'first data':>10}  {'out':>5}  {'flops':>7}  result")
    for chain in judged:
        index = chain["index"]
        length = chain["length"]
        bits = streams[index]
        inverted = (length % 2 == 1) != tail_inverts(chain["tail"])
        faults = []
        for cycle in range(cycles + 1):
            seen = outputs[cycle][index]
            if cycle < length:
                expected = "x"
            else:
                expected = str(bits[cycle - length] ^ inverted)
            if seen != expected:
                faults.append(f"scan_out[{index}] after {cycle} shifts is {seen}, expected {expected}")
        first_data = next((cycle for cycle in range(cycles + 1)
                           if outputs[cycle][index] in "01"), None)
        flop_faults = 0
        first_fault = None
        for position in range(length):
            expected = str(bits[cycles - 1 - position] ^ ((position + 1) % 2))
            seen = flops[chain["first_probe"] + position]
            if seen != expected:
                flop_faults += 1
                if first_fault is None:
                    first_fault = (position, seen, expected)
        if first_fault:
            position, seen, expected = first_fault
            faults.insert(0, f"{flop_faults} flops hold a wrong value, the first at place {position} "
                             f"({chain['names'][position]}: {seen}, expected {expected})")
        status = "pass" if not faults else "MISS"
        print(f"{index:>5}  {length:>7}  {str(first_data):>10}  {'inv' if inverted else 'true':>5}  "
              f"{length - flop_faults:>7}  {status}")
        for fault in faults[:4]:
            print(f"       {fault}")
        if faults:
            misses += 1

    total = sum(chain["length"] for chain in judged)
    print(f"scan_shift_check: {arguments.level}, {len(judged)} chains, {total} flops, "
          f"{cycles} shift cycles, {simulated:.0f} s")
    print(f"scan_shift_check: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        print(f"scan_shift_check: MISS {miss}")
        sys.exit(1)
