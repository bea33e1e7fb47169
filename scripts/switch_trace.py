#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# switch_trace.py : high-phase change along a clock path from SDF
# ---------------------------------------------------------------------------
"""Walks a clock path back from a net to an input port through a netlist
and adds up the rise and fall delays that its SDF gives, stage by stage.

    python3 scripts/switch_trace.py NETLIST.v NETLIST.sdf NET

Each line names a stage, its cell, the input followed, its rise and fall
delays and the change of the high phase so far (ps), for a clock of exactly
50% duty at the port. The input followed is the one on the clock path: A,
or B of an sg13g2_nand2b, whose A_N is the select. Wire delays are left out.
"""

import re
import sys

OUTPUTS = ("X", "Y", "Q")
INVERTING = ("sg13g2_inv", "sg13g2_nand", "sg13g2_nor")


def read_netlist(path):
    """Maps each net to its driving (instance, cell, pins)."""
    text = open(path).read()
    drivers = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, instance, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (instance, cell, pin, pins)
    return drivers


def sdf_name(instance):
    return re.sub(r"([.\[\]$])", r"\\\1", instance.lstrip("\\"))


def iopath(sdf, instance, source, target):
    start = sdf.find("(INSTANCE %s)" % sdf_name(instance))
    if start < 0:
        raise SystemExit("switch_trace.py: %s is not in the SDF file" % instance)
    block = sdf[start:sdf.find("\n )", start)]
    match = re.search(r"\(IOPATH %s %s \(([\d.]+)::[\d.]+\) \(([\d.]+)::[\d.]+\)\)" % (source, target), block)
    if match is None:
        raise SystemExit("switch_trace.py: no IOPATH %s %s for %s" % (source, target, instance))
    return float(match.group(1)), float(match.group(2))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    drivers = read_netlist(sys.argv[1])
    sdf = open(sys.argv[2]).read()

    stages = []
    net = sys.argv[3]
    while net in drivers:
        instance, cell, output, pins = drivers[net]
        source = "B" if cell.startswith("sg13g2_nand2b") else "A"
        rise, fall = iopath(sdf, instance, source, output)
        stages.append((instance, cell, source, rise, fall, cell.startswith(INVERTING)))
        net = pins[source]
    if not stages:
        raise SystemExit("switch_trace.py: no driver of %s" % sys.argv[3])

    # Arrival of the edges that make the output rise and fall
    rise_arrival = 0.0
    fall_arrival = 0.0
    print("from port %s" % net)
    for instance, cell, source, rise, fall, inverting in reversed(stages):
        if inverting:
            rise_arrival, fall_arrival = fall_arrival + rise, rise_arrival + fall
        else:
            rise_arrival, fall_arrival = rise_arrival + rise, fall_arrival + fall
        print("%-44s %-16s %-2s rise %.4f fall %.4f high %+6.1f" % (
            instance, cell, source, rise, fall, 1000.0 * (fall_arrival - rise_arrival)))


if __name__ == "__main__":
    main()
