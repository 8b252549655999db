#!/usr/bin/env python3
# ============================================================================
# strip_ports.py   Copy of a netlist with top-level outputs made internal
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py NETLIST TOP [PORT...]")
    path, top, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(path) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"strip_ports: module {top} not found in {path}")
    end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(sorted(missing))}")

    # The ports become wires, so the logic that drives them stays in place.
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: output {port} of {top} not declared once")
    sys.stdout.write(text[:header.start()] + f"module {top}({kept});" + body + text[end:])


if __name__ == "__main__":
    main()
