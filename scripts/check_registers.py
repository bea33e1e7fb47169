#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_registers.py : no RTL register is removed whole as unused
# ---------------------------------------------------------------------------
"""Read the register table that synthesis writes beside its netlist and fail
where every bit of an RTL register was removed because nothing reads it.
Bits removed from a register that keeps others are counted and listed."""

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ["source", "fate", "instance", "pin", "polarity", "detail"]


def read_table(path):
    rows = []
    header_seen = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                fields = line[1:].strip().split("\t")
                if fields == COLUMNS:
                    header_seen = True
                continue
            fields = line.split("\t")
            if not header_seen:
                sys.exit(f"{path}:{number}: row before the column header")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(fields)} fields where the header has {len(COLUMNS)}")
            if fields[1] not in ("kept", "removed"):
                sys.exit(f"{path}:{number}: unknown fate '{fields[1]}'")
            rows.append(dict(zip(COLUMNS, fields)))
    if not header_seen:
        sys.exit(f"{path}: no column header")
    if not rows:
        sys.exit(f"{path}: no registers")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="register table of each level")
    args = parser.parse_args()

    failed = False
    for path in args.tables:
        registers = defaultdict(lambda: {"kept": 0, "removed": 0, "unused": 0})
        for row in read_table(path):
            name = re.sub(r"\[\d+\]$", "", row["source"])
            registers[name][row["fate"]] += 1
            if row["fate"] == "removed" and row["detail"] == "unused":
                registers[name]["unused"] += 1

        whole = sorted(name for name, bits in registers.items()
                       if bits["kept"] == 0 and bits["unused"] == bits["removed"] > 0)
        partial = sorted(name for name, bits in registers.items()
                         if bits["kept"] > 0 and bits["unused"] > 0)
        bits = sum(registers[name]["unused"] for name in partial)
        print(f"{path}: {len(registers)} registers, {len(whole)} removed whole as unused, "
              f"{bits} unused bits of {len(partial)} registers that keep others")
        for name in partial:
            print(f"  unused bits: {name} ({registers[name]['unused']} of "
                  f"{registers[name]['unused'] + registers[name]['kept']})")
        for name in whole:
            print(f"FAIL {name}: every bit removed, nothing reads it")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
