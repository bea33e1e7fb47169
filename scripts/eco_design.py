#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_design.py : design file of an ECO on its patched sources
# ---------------------------------------------------------------------------
"""Write a copy of a sign-off design file whose RTL and bench files are the
patched copies under --source. Data folders stay the repository's own, and
--plusarg adds bench runs."""

import argparse
import json
import os
import sys


def moved(path, source):
    if path.startswith("rtl/") or (path.startswith("tests/") and not path.startswith("tests/cases")):
        copy = os.path.join(source, path)
        if not os.path.exists(copy):
            raise SystemExit(f"{copy} is missing")
        return copy
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched rtl/ and tests/")
    parser.add_argument("--plusarg", action="append", default=[], help="bench run to add")
    parser.add_argument("design")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path, args.source) for path in bench["files"]]
        for plusarg in args.plusarg:
            if plusarg not in bench["plusargs"]:
                bench["plusargs"].append(plusarg)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
