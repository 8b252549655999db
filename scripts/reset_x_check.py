#!/usr/bin/env python3
# ============================================================================
# reset_x_check.py   Four-state power-up reset run of one level
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift_check import Miss, write_cell_models

DESIGNS = {"switch_core": "design.json", "port_group": "designs/port_group.json"}
MODELS = ["sim/models/ICGx1_ASAP7_75t_R.v", "sim/models/fakeram_256x64.v",
          "sim/models/fakeram_256x128.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--work", help="folder for the run, by default build/reset_x/LEVEL")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlist to simulate in place of the RTL, once a level")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    work = Path(arguments.work or root / "build" / "reset_x" / arguments.level).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # File list
    design = json.loads((root / DESIGNS[arguments.level]).read_text())
    files = [root / name for name in design["files"]]
    if arguments.level == "switch_core":
        # The top's list leaves the partition out, because layout takes it
        # as a hardened block.
        partition = json.loads((root / DESIGNS["port_group"]).read_text())
        files += [root / name for name in partition["files"] if root / name not in files]
    for item in arguments.replace:
        original, _, copy = item.partition("=")
        target = (root / original).resolve()
        if target not in [path.resolve() for path in files] or not Path(copy).is_file():
            print(f"reset_x_check: MISS cannot replace {original} by {copy}")
            return 1
        files = [Path(copy).resolve() if path.resolve() == target else path for path in files]
    if arguments.netlist:
        files = [Path(netlist).resolve() for netlist in arguments.netlist]
        files = write_cell_models(work / "cells") + files
    files = [root / model for model in MODELS] + files
    files.append(root / "tests" / "reset_x" / f"{arguments.level}_reset_x_tb.sv")
    for path in files:
        if not path.is_file():
            print(f"reset_x_check: MISS {path} is missing")
            return 1
    (work / "files.f").write_text("\n".join(str(path) for path in files) + "\n")

    # Simulation
    started = time.time()
    log_path = work / "simulation.log"
    with open(log_path, "w") as log:
        result = subprocess.run([str(root / arguments.simulator), f"{arguments.level}_reset_x_tb",
                                 str(work / "files.f")], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT)
    seconds = time.time() - started
    text = log_path.read_text()
    report = [line for line in text.splitlines()
              if re.match(r"^(output|mac_|s_axil_|pol_|arb_|xbar_|evt_|readies|reset_x:)", line)]
    print("\n".join(report))
    summary = re.search(r"^reset_x: \S+, (\d+) cycles, (\d+) misses$", text, re.M)
    if summary is None:
        print("\n".join(text.splitlines()[-15:]))
        print(f"reset_x_check: MISS no summary line, simulation exit {result.returncode}")
        return 1
    misses = int(summary.group(2))
    print(f"reset_x_check: {arguments.level}, {seconds:.1f} s, exit {result.returncode}")
    if misses or result.returncode != 0:
        print(f"reset_x_check: {misses} misses")
        return 1
    print("reset_x_check: 0 misses")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        print(f"reset_x_check: MISS {miss}")
        sys.exit(1)
