#!/usr/bin/env python3
# ============================================================================
# cell_report.py   Cell count and threshold shares of a netlist
# ============================================================================

import argparse
import collections
import re
import sys

VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "reg", "supply0", "supply1", "tri", "wand", "wor"}


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        instances = collections.Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1)] += 1
        modules[name] = instances
    return modules


def read_layout(path):
    """Masters of a DEF's components, physical-only cells apart."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if section is None:
        sys.exit(f"cell_report: no COMPONENTS section in {path}")
    counts = collections.Counter()
    physical = collections.Counter()
    listed = 0
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        found = re.match(r"\s*-\s+\S+\s+(\S+)", statement)
        if found is None:
            sys.exit(f"cell_report: unparsed component in {path}: {statement.strip()[:80]}")
        listed += 1
        master = found.group(1)
        if PHYSICAL_ONLY.match(master):
            physical[master] += 1
        else:
            counts[master] += 1
    if listed != int(section.group(1)):
        sys.exit(f"cell_report: {path} declares {section.group(1)} components and lists {listed}")
    return counts, physical


def flatten(modules, name, cache):
    if name in cache:
        return cache[name]
    counts = collections.Counter()
    for cell, number in modules[name].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell, cache).items():
                counts[leaf] += inner * number
        else:
            counts[cell] += number
    cache[name] = counts
    return counts


def threshold(cell):
    if "_ASAP7_75t" not in cell:
        return None
    for suffix, name in VT_SUFFIXES.items():
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Count cells and the SLVT share of a netlist or layout.")
    parser.add_argument("netlist", help="Verilog netlist, or a DEF with --layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", action="store_true",
                        help="read the placed cells of a DEF, leaving out taps, fillers and decaps")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    physical = collections.Counter()
    if args.layout:
        counts, physical = read_layout(args.netlist)
    else:
        modules = read_modules(args.netlist)
        if args.top not in modules:
            sys.exit(f"cell_report: module {args.top} not found in {args.netlist}")
        counts = flatten(modules, args.top, {})

    by_vt = collections.Counter()
    other = collections.Counter()
    for cell, number in counts.items():
        vt = threshold(cell)
        if vt:
            by_vt[vt] += number
        else:
            other[cell] += number
    standard = sum(by_vt.values())
    if standard == 0:
        sys.exit(f"cell_report: no standard cell found in {args.netlist}")
    slvt_share = 100.0 * by_vt["SLVT"] / standard

    print(f"level             {args.top}")
    print(f"netlist           {args.netlist}")
    print(f"standard cells    {standard}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"  {vt:<15} {by_vt[vt]:>7}  {100.0 * by_vt[vt] / standard:5.1f}%")
    for cell, number in sorted(other.items()):
        print(f"other {cell:<11} {number:>7}")
    print(f"all instances     {standard + sum(other.values())}")
    if args.layout:
        print(f"physical only     {sum(physical.values())} (taps, fillers and decaps, not counted)")
    verdict = "within" if slvt_share <= args.slvt_limit else "over"
    print(f"SLVT share        {slvt_share:.1f}% ({verdict} the {args.slvt_limit:g}% limit)")
    if slvt_share > args.slvt_limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
