#!/usr/bin/env python3
# ============================================================================
# stamp.py   Content stamp of a build stage's inputs
# ============================================================================

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the SHA-256 of a stage's inputs to its stamp.")
    parser.add_argument("stamp")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    lines = []
    for setting in args.setting:
        lines.append("setting " + setting)
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{digest}  {path}")
    text = "\n".join(lines) + "\n"

    # Rewritten only on a change, so make's dates follow the content
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)


if __name__ == "__main__":
    main()
