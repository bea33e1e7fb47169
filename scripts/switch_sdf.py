#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# switch_sdf.py : drop hardened partitions' cells from a top SDF
# ---------------------------------------------------------------------------
"""Copies an SDF file without the CELL entries of the named cell types.

    python3 scripts/switch_sdf.py IN.sdf OUT.sdf det_group --keep-wire clk_core

The top's SDF times each partition instance by its Liberty view. The
switching simulation runs the partition's own netlist with its own SDF, so
those entries would count the partition twice.

The wires into the partition instances are dropped too, except those to the
pins named by --keep-wire. The simulator ran out of memory while it read
them from one version of the top (836 wires of 132 ps at most), and the
clock pin's wire is the one that the phase measurement needs.
"""

import argparse
import re


def cell_blocks(text):
    """Yields (start, end) of every CELL entry at the top of DELAYFILE."""
    depth = 0
    start = None
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|\\.|[()]', text):
        token = match.group(0)
        if token == "(":
            depth += 1
            if depth == 2 and text.startswith("(CELL", match.start()) and not text.startswith(
                    "(CELLTYPE", match.start()):
                start = match.start()
        elif token == ")":
            if depth == 2 and start is not None:
                yield start, match.end()
                start = None
            depth -= 1
    if depth != 0:
        raise SystemExit("switch_sdf.py: unbalanced parentheses in the SDF file")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("celltypes", nargs="+")
    parser.add_argument("--keep-wire", action="append", default=[], metavar="PIN")
    options = parser.parse_args()
    with open(options.source) as handle:
        text = handle.read()

    # Cell entries of the partitions
    kept = []
    position = 0
    instances = set()
    cells = 0
    for start, end in cell_blocks(text):
        cells += 1
        entry = text[start:end]
        celltype = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', entry)
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", entry)
        if celltype is None or instance is None:
            raise SystemExit("switch_sdf.py: CELL entry without CELLTYPE or INSTANCE at offset %d" % start)
        if celltype.group(1) in options.celltypes:
            kept.append(text[position:start].rstrip(" "))
            position = end
            while position < len(text) and text[position] in " \n":
                position += 1
            instances.add(instance.group(1).strip())
    kept.append(text[position:])
    if cells == 0:
        raise SystemExit("switch_sdf.py: no CELL entry in %s" % options.source)
    if not instances:
        raise SystemExit("switch_sdf.py: no CELL entry of %s in %s" % (" ".join(options.celltypes), options.source))

    # Wires into the partitions
    wire = re.compile(r"^\s*\(INTERCONNECT\s+\S+\s+(\S+)\.([^.\s]+)\s")
    lines = []
    wires = 0
    for line in "".join(kept).splitlines(keepends=True):
        match = wire.match(line)
        if match and match.group(1) in instances and re.sub(r"\[.*", "", match.group(2)) not in options.keep_wire:
            wires += 1
            continue
        lines.append(line)

    with open(options.target, "w") as handle:
        handle.write("".join(lines))
    print("switch_sdf.py: %d of %d CELL entries and %d wires into %s dropped" % (
        len(instances), cells, wires, " ".join(sorted(instances))))


if __name__ == "__main__":
    main()
