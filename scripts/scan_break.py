#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_break.py : netlist copy with a broken scan chain
# ---------------------------------------------------------------------------
"""Write a copy of a netlist with a broken scan chain or a tied pin.

--swap A B POSITION trades the scan inputs of the flops at POSITION in
chains A and B, so that both keep their length but end at each other's
scan_out.
"""

import argparse
import re
import sys

import scan_chains


def pin_span(text, instance, pin_name="SCD"):
    """Span of the net on one pin of an instance."""
    name = re.escape(instance[1:] if instance.startswith("\\") else instance)
    opening = re.compile(r"(?:\\" + name + r" |\b" + name + r"\b)\s*\(")
    match = opening.search(text)
    if not match:
        raise SystemExit(f"instance {instance} not found")
    pin = re.compile(r"\." + pin_name + r"\(\s*(\\\S+ |[^)\s]+)\s*\)")
    found = pin.search(text, match.end())
    end = text.find(";", match.end())
    if not found or found.start() > end:
        raise SystemExit(f"instance {instance} has no pin {pin_name}")
    return found.start(1), found.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--swap", nargs=3, type=int, metavar=("A", "B", "POSITION"))
    parser.add_argument("--cut", nargs=2, type=int, metavar=("A", "POSITION"))
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"))
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    modules = scan_chains.read_netlist(arguments.netlist, {})
    cell_outputs = scan_chains.read_cell_directions(arguments.cells)
    cell_outputs[scan_chains.ASSIGN] = {"X"}
    tracer = scan_chains.Tracer(modules, cell_outputs)
    chains = tracer.trace_module(arguments.top)

    def flop(chain, position):
        members = chains[f"scan_in[{chain}]"]["members"]
        if position >= len(members):
            raise SystemExit(f"chain {chain} has {len(members)} flops")
        return members[position]

    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.swap:
        first, second, position = arguments.swap
        spans = sorted([pin_span(text, flop(first, position)), pin_span(text, flop(second, position))])
        nets = [text[start:end] for start, end in spans]
        (start_a, end_a), (start_b, end_b) = spans
        text = text[:start_a] + nets[1] + text[end_a:start_b] + nets[0] + text[end_b:]
        print(f"scan break: chains {first} and {second} trade scan inputs at flop {position}: "
              f"{flop(first, position)} and {flop(second, position)}")
    elif arguments.cut:
        chain, position = arguments.cut
        start, end = pin_span(text, flop(chain, position))
        text = text[:start] + "1'b0" + text[end:]
        print(f"scan break: chain {chain} cut at flop {position}: {flop(chain, position)}")
    elif arguments.tie:
        instance, pin, value = arguments.tie
        start, end = pin_span(text, instance, pin)
        text = text[:start] + f"1'b{value}" + text[end:]
        print(f"scan break: {instance}.{pin} tied to {value}")
    else:
        raise SystemExit("give --swap, --cut or --tie")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
