#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clk_duty.py : clk_hs duty distortion through the clock muxes
# ---------------------------------------------------------------------------
"""Propagate a rising and a falling clk_hs edge through the clock-mux cells
with the Liberty delay and slew tables, and print the high-phase change.

usage: clk_duty.py [--slew NS ...] [--wire PF] [--load PF]
"""
import argparse
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
CORNERS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "typ":  "sg13g2_stdcell_typ_1p20V_25C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}


# liberty reading

def block(text, start):
    depth = 0
    for pos in range(start, len(text)):
        if text[pos] == "{":
            depth += 1
        elif text[pos] == "}":
            depth -= 1
            if depth == 0:
                return text[start:pos + 1]
    raise ValueError("unbalanced liberty block")


def numbers(text):
    return [float(v) for v in re.findall(r"[-+0-9.eE]+", text)]


def table(text, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{", text)
    body = block(text, match.end() - 1)
    index_1 = numbers(re.search(r'index_1\s*\("([^"]*)"\)', body).group(1))
    index_2 = numbers(re.search(r'index_2\s*\("([^"]*)"\)', body).group(1))
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\);", body, re.S).group(1))
    values = [numbers(row) for row in rows]
    return index_1, index_2, values


def lookup(tab, slew, load):
    index_1, index_2, values = tab

    def bracket(axis, x):
        for k in range(len(axis) - 2):
            if x <= axis[k + 1]:
                return k
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    u = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


class Library:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r"cell\s*\(\s*\"?" + name + r"\"?\s*\)\s*\{", self.text)
            self.cells[name] = block(self.text, match.end() - 1)
        return self.cells[name]

    def pin_cap(self, cell, pin):
        body = self.cell(cell)
        match = re.search(r"pin\s*\(\s*\"?" + pin + r"\"?\s*\)\s*\{", body)
        pin_body = block(body, match.end() - 1)
        return float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_body).group(1))

    def arc(self, cell, pin_in, pin_out):
        body = self.cell(cell)
        match = re.search(r"pin\s*\(\s*\"?" + pin_out + r"\"?\s*\)\s*\{", body)
        out_body = block(body, match.end() - 1)
        for start in [m.end() - 1 for m in re.finditer(r"timing\s*\(\s*\)\s*\{", out_body)]:
            timing = block(out_body, start)
            if re.search(r'related_pin\s*:\s*"' + pin_in + '"', timing):
                sense = re.search(r"timing_sense\s*:\s*(\w+)", timing).group(1)
                return sense, {name: table(timing, name) for name in
                               ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        raise KeyError(cell + " " + pin_in + "->" + pin_out)


# path propagation

def propagate(lib, stages, edge, slew):
    """Return the total delay of one edge through the stages."""
    delay = 0.0
    for index, (cell, pin_in, pin_out, load) in enumerate(stages):
        sense, tabs = lib.arc(cell, pin_in, pin_out)
        if sense == "negative_unate":
            edge = "fall" if edge == "rise" else "rise"
        delay += lookup(tabs["cell_" + edge], slew, load)
        slew = lookup(tabs[edge + "_transition"], slew, load)
    return delay, slew


def path(lib, cells, wire, final_load):
    stages = []
    for k, (cell, pin_in, pin_out) in enumerate(cells):
        if k + 1 < len(cells):
            next_cell, next_pin, _ = cells[k + 1]
            load = lib.pin_cap(next_cell, next_pin) + wire
        else:
            load = final_load
        stages.append((cell, pin_in, pin_out, load))
    return stages


CANDIDATES = {
    "and2_1, or2_1, mux2_1": [
        ("sg13g2_and2_1", "A", "X"), ("sg13g2_or2_1", "A", "X"), ("sg13g2_mux2_1", "A0", "X")],
    "nand2_2, nand2_2, mux2_2": [
        ("sg13g2_nand2_2", "A", "Y"), ("sg13g2_nand2_2", "A", "Y"), ("sg13g2_mux2_2", "A0", "X")],
    "nand2_2, nand2_2, nand2b_2, nand2_2": [
        ("sg13g2_nand2_2", "A", "Y"), ("sg13g2_nand2_2", "A", "Y"),
        ("sg13g2_nand2b_2", "B", "Y"), ("sg13g2_nand2_2", "A", "Y")],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slew", type=float, nargs="+", default=[0.05, 0.15, 0.30])
    parser.add_argument("--wire", type=float, default=0.004)
    parser.add_argument("--load", type=float, default=0.015)
    args = parser.parse_args()

    libs = {corner: Library(os.path.join(LIB_DIR, name)) for corner, name in CORNERS.items()}
    print("wire %.3f pF per node, root load %.3f pF" % (args.wire, args.load))
    print("%-38s %-5s %6s %9s %9s %9s %8s" % ("cells", "corner", "slew", "rise", "fall",
                                                "high", "out"))
    for name, cells in CANDIDATES.items():
        for corner, lib in libs.items():
            stages = path(lib, cells, args.wire, args.load)
            for slew in args.slew:
                rise, out_slew = propagate(lib, stages, "rise", slew)
                fall, _ = propagate(lib, stages, "fall", slew)
                print("%-38s %-5s %6.3f %9.4f %9.4f %+9.4f %8.4f" % (
                    name, corner, slew, rise, fall, fall - rise, out_slew))
    return 0


if __name__ == "__main__":
    sys.exit(main())
