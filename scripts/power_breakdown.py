#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py : sign-off power by unit, kind and clock gate
# ---------------------------------------------------------------------------
"""Break a sign-off power result down by unit and kind, and report idle clocking."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

LEVELS = {
    "det_group": {
        "units": ["u_front", "u_hist", "u_corr", "u_pick", "u_pool", "u_cfg"],
        "core_clock": "clk_core",
    },
    "tralee_rx": {
        "units": ["u_clk", "u_in868", "u_in169", "u_chan_a", "u_chan_b", "u_chan_out", "u_sched",
                  "u_vit0", "u_vit1", "u_crc", "u_frame", "u_regs"],
        "core_clock": "clk_core_out",
    },
}

CLOCK_TREE = "clock tree"
OTHER = "other"
PARTITIONS = "partitions"
CLOCK_PORTS = "clock ports"
KINDS = ["clock_tree", "clock_gates", "clock_pins", "register_data", "logic", "sram", "leakage", "partition"]
KIND_TITLES = {
    "clock_tree": "clk tree", "clock_gates": "clk gates", "clock_pins": "clk pins", "register_data": "reg data",
    "logic": "logic", "sram": "SRAM", "leakage": "leakage", "partition": "partition",
}
POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_COLUMNS = ["source", "fate", "instance", "pin", "polarity", "detail"]

# coarse-gating candidates
CANDIDATE_CLOCKED = 0.10
CANDIDATE_CHANGES = 0.05
CANDIDATE_COUNT = 15


NOTES = """
Rows. Registers, SRAMs and other cells with a hierarchical name belong to
the unit that the name starts with. Flat cells of the clock network, as
the check's clock session lists them, form the clock tree row. A clock
gate and every other flat cell is shared among the units of the loads on
its output nets, in equal parts per load pin, and a flat load passes its
own shares on (output cone). A cell whose output cone reaches only ports
or partitions takes the shares of the cells that drive its inputs (input
cone). A cell that reaches no unit either way is in the other row. Each
partition counts with the power of its own sign-off run.

Kinds. Clock tree and clock gates hold the internal and switching power
of the clock network's cells, which includes the switching power of the
clock nets. A register's internal power is split by a second session on
the same netlist, parasitics and activity, in which every register pin
except the clock stops toggling but keeps its static probability. The
register's internal power in that session is its clock-pin part. The
rest of its internal power and its switching power are register data.
Leakage stands apart from every other kind.
"""

IDLE_NOTES = """
Clocked is the rate of rising edges per clk_core cycle: at the gate's
output for a clock-gate group, else the mean over the registers' clock
pins. Data mean and max are the toggles of each register's output per
clk_core cycle, averaged and at most over the group. Per edge is data
mean over clocked. Pins is the clock-pin part of the registers' internal
power, gate the power of the clock gate, subtree that of the clock
buffers between the gate and its registers.
"""

TREE_NOTES = """
Rule. The sinks of the clock network are the clock pins of registers,
SRAMs, clock gates and partitions, and the clock output ports. A register
or SRAM counts for the unit of its row in the units table, a clock gate
for the units of the registers behind it, shared by their number, a
partition for the partitions row and a port for the clock ports row.
Each clock-tree cell's internal and switching power, which includes the
clock net that it drives, is shared among the units in proportion to the
number of sinks of each unit in its fan-out. The fan-out is followed
through clock buffers and the clock-source logic (the source switch's
gates and muxes) and ends at every sink, so a clock gate counts once for
the cells above it. Sinks counts every sink pin that a clock-tree cell
drives, those behind a clock gate included.

Own cells feed the sinks of one unit only, so a coarse clock gate at the
top of that unit's subtrees would stop them. Subtrees counts the own
cells fed by the trunk or the clock source, which is the number of
coarse gates that stop every own cell of the unit in the tree as built.
Own cells behind a clock gate are not counted there. Trunk cells feed
more than one unit, and the trunk column holds each unit's part of their
power.
"""


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    return path


def close(value, reference, relative=1e-6, absolute=1e-9):
    return abs(value - reference) <= max(absolute, relative * abs(reference))


# ===========================================================================
# Sign-off results
# ===========================================================================
def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        fail(f"{path}: no checks.power section")
    figures = power.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: checks.power has no figures")
    values = {}
    for name in POWER_FIGURES:
        entry = figures.get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fail(f"{path}: checks.power has no figure {name}")
        values[name] = float(entry["value"])
    total = next((item for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        fail(f"{path}: checks.power has no item 'total'")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total.get("text", ""))
    if not match:
        fail(f"{path}: cannot read the run, mode and corner from '{total.get('text')}'")
    run = {"workload": match.group(1), "mode": match.group(2), "corner": match.group(3),
           "status": power.get("status"), "notes": power.get("notes", [])}
    return values, run


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in INSTANCE_COLUMNS:
            if column not in header:
                fail(f"{path}: no column '{column}' in the header")
        index = [header.index(column) for column in INSTANCE_COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except ValueError:
                fail(f"{path}:{number}: a power field is not a number")
            if not close(internal + switching + leakage, total, 1e-6, 1e-15):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if name in rows:
                fail(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_run_log(path, command_path):
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("SIGNOFF"):
                continue
            line = line.rstrip("\n")
            if match := re.fullmatch(r"SIGNOFF clock (\S+) (\S+) (\d+)", line):
                clocks[match.group(1)] = (float(match.group(2)), int(match.group(3)))
            elif not re.fullmatch(r"SIGNOFF (netlist|place \S+|reset \S+ \S+)", line):
                fail(f"{path}:{number}: unparsed line '{line}'")
    if not clocks:
        fail(f"{path}: no 'SIGNOFF clock' line")
    window = {}
    with open(command_path) as handle:
        command = handle.read()
    for edge in ("from", "to"):
        if match := re.search(rf"\+so_{edge}_ns=(\S+)", command):
            window[edge] = float(match.group(1))
    return clocks, window


def read_power_script(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for name in ("odb", "spef", "annotate"):
        match = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.M)
        if not match:
            fail(f"{path}: no setting ::so::{name}")
        settings[name] = match.group(1)
    match = re.search(r"^set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]$", text, re.M)
    if not match:
        fail(f"{path}: no setting ::so::libs")
    settings["libs"] = re.findall(r'"([^"]*)"', match.group(1))
    settings["sdc"] = [os.path.join(os.path.dirname(path), name)
                       for name in re.findall(r"^source (\S+\.sdc)$", text, re.M)]
    if not settings["sdc"]:
        fail(f"{path}: sources no SDC")
    return settings


def read_clock_groups(path):
    groups = defaultdict(set)
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
                groups[fields[1]].add(fields[2])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                pass
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
            elif not re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", line):
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not finished:
        fail(f"{path}: the clock session did not finish")
    return groups


def read_activity(path):
    activity = {}
    setter = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    trailer = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer:
                continue
            if match := setter.match(line):
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: activity is not a number")
            elif line.startswith("foreach {objects setter}"):
                trailer = True
            else:
                fail(f"{path}:{number}: unparsed line '{line[:80]}'")
    if not trailer:
        fail(f"{path}: the lines that apply the activity are missing")
    return activity


# ===========================================================================
# Liberty
# ===========================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.kind = "logic"

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    item = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^;{}"]*?)"?\s*;')
    for path in paths:
        with open(need_file(path, "Liberty file")) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        for match in item.finditer(text):
            group, argument, closing, attribute, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = cells[argument] = Cell(argument)
                elif cell is None:
                    continue
                elif group in ("ff", "ff_bank") and cell.kind == "logic":
                    cell.kind = "flop"
                elif group in ("latch", "latch_bank") and cell.kind == "logic":
                    cell.kind = "latch"
                elif group == "memory":
                    cell.kind = "sram"
                continue
            if closing:
                if not stack:
                    fail(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell" and len(stack) == 1:
                    cell = None
                continue
            if cell is None:
                continue
            owner, name = stack[-1]
            if owner in ("pin", "bus") and attribute == "direction":
                bus = next((argument for group, argument in stack if group == "bus"), None)
                base = bus if bus else re.sub(r"\[.*$", "", name)
                cell.pins[base] = value
            elif owner in ("pin", "bus") and attribute == "clock" and value == "true":
                bus = next((argument for group, argument in stack if group == "bus"), None)
                cell.clocks.add(bus if bus else re.sub(r"\[.*$", "", name))
            elif owner == "cell" and attribute == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif owner == "cell" and attribute == "is_macro_cell" and value == "true" and cell.kind == "logic":
                cell.kind = "block"
        if stack:
            fail(f"{path}: unbalanced braces")
    return cells


# ===========================================================================
# Netlist
# ===========================================================================
NET_TOKEN = re.compile(r"\\(\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([{},])|(\S)")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def connection_nets(text, where):
    nets = []
    for match in NET_TOKEN.finditer(text):
        escaped, index, plain, constant, punctuation, other = match.groups()
        if other:
            fail(f"{where}: unparsed connection '{text.strip()}'")
        if escaped:
            nets.append(escaped + (index.strip() if index else ""))
        elif plain:
            nets.append(plain)
    return nets


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text), flags=re.S)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path}: the netlist must hold exactly one (flat) module")
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        fail(f"{path}: no module header or endmodule")
    ports = {}
    instances = {}
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not match:
                fail(f"{path}: unparsed declaration '{statement[:80]}'")
            for name in (part.strip().lstrip("\\") for part in match.group(4).split(",")):
                if match.group(2) is None:
                    ports[name] = match.group(1)
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
        elif word == "wire":
            continue
        else:
            match = INSTANCE.fullmatch(statement)
            if not match:
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            name = match.group(2).lstrip("\\")
            body = match.group(3)
            if CONNECTION.sub("", body).replace(",", "").strip():
                fail(f"{path}: unparsed connections of {name}")
            pins = [(pin, connection_nets(nets, f"{path}: {name}.{pin}")) for pin, nets in CONNECTION.findall(body)]
            if name in instances:
                fail(f"{path}: instance {name} twice")
            instances[name] = (match.group(1), pins)
    return header.group(1), ports, instances


def read_registers(path):
    gates = {}
    listed = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = next((line for line in lines if line.startswith("# source")), None)
    if header is None:
        fail(f"{path}: no '# source' header")
    columns = header[2:].split("\t")
    for column in REGISTER_COLUMNS:
        if column not in columns:
            fail(f"{path}: no column '{column}' in the header")
    index = {column: columns.index(column) for column in REGISTER_COLUMNS}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(columns)}")
        fate, instance, detail = fields[index["fate"]], fields[index["instance"]], fields[index["detail"]]
        if fate == "removed":
            continue
        if fate != "kept":
            fail(f"{path}:{number}: unknown fate '{fate}'")
        listed.add(instance)
        if match := re.fullmatch(r"behind the clock gate (\S+)", detail):
            gates[instance] = match.group(1)
        elif detail != "-":
            fail(f"{path}:{number}: unparsed detail '{detail}'")
    return listed, gates


# ===========================================================================
# Attribution by connectivity
# ===========================================================================
class Design:
    def __init__(self, ports, instances, cells, units, instance_power):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.unit_index = {unit: number for number, unit in enumerate(units)}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for port, direction in ports.items():
            (self.drivers if direction == "input" else self.loads)[port].append(None)
        for name, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"cell {cell_name} of instance {name} is in no Liberty file")
            if instance_power[name][0] != cell_name:
                fail(f"instance {name} is a {cell_name} in the netlist, a {instance_power[name][0]} in the power table")
            for pin, nets in pins:
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"instance {name}: {cell_name} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.drivers[net].append(name)
                        self.outputs[name].append(net)
                    elif direction == "input":
                        self.loads[net].append(name)
                        self.inputs[name].append(net)
                    else:
                        fail(f"instance {name}: pin {pin} is {direction}")

    def named_unit(self, name):
        """Unit of a hierarchical instance name, or None for a flat one."""
        if "." not in name:
            return None
        first = name.split(".", 1)[0]
        if first not in self.unit_index:
            fail(f"instance {name} names no unit of this level")
        return self.unit_index[first]

    def fanout_shares(self, boundary):
        """Share of each flat instance's loads in each unit, through flat logic, by load pin."""
        shares = {}
        busy = set()
        for start in self.instances:
            if start in shares:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in shares:
                    continue
                unit = self.named_unit(name)
                if unit is not None:
                    shares[name] = {unit: 1.0}
                    continue
                if name in boundary:
                    shares[name] = {}
                    continue
                loads = [load for net in self.outputs[name] for load in self.loads[net]]
                if not expanded:
                    busy.add(name)
                    stack.append((name, True))
                    stack.extend((load, False) for load in loads
                                 if load is not None and load not in shares and load not in busy)
                    continue
                busy.discard(name)
                total = defaultdict(float)
                for load in loads:
                    for unit, weight in (shares.get(load, {}) if load is not None else {}).items():
                        total[unit] += weight / len(loads)
                mass = sum(total.values())
                shares[name] = {unit: weight / mass for unit, weight in total.items()} if mass > 0 else {}
        return shares

    def attribute(self, boundary):
        """Units of each flat instance: its output cone, else its input cone."""
        fanout = self.fanout_shares(boundary)
        result = {}
        busy = set()
        for start in self.instances:
            if start in result:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in result:
                    continue
                unit = self.named_unit(name)
                if unit is not None:
                    result[name] = ({unit: 1.0}, "name")
                    continue
                if name in boundary:
                    result[name] = ({}, "boundary")
                    continue
                if fanout[name]:
                    result[name] = (fanout[name], "output cone" if len(fanout[name]) == 1 else "output cone, shared")
                    continue
                drivers = [driver for net in self.inputs[name] for driver in self.drivers[net]]
                if not expanded:
                    busy.add(name)
                    stack.append((name, True))
                    stack.extend((driver, False) for driver in drivers
                                 if driver is not None and driver not in result and driver not in busy)
                    continue
                busy.discard(name)
                total = defaultdict(float)
                for driver in drivers:
                    for unit, weight in (result.get(driver, ({}, ""))[0] if driver is not None else {}).items():
                        total[unit] += weight
                mass = sum(total.values())
                if mass > 0:
                    result[name] = ({unit: weight / mass for unit, weight in total.items()}, "input cone")
                else:
                    result[name] = ({}, "none")
        return result

    def clock_roots(self, gates, clock_cells):
        """The clock gate above each net of the clock tree, through buffers and inverters; None where none is."""
        memo = {}

        def walk(net):
            path = []
            found = None
            while True:
                if net in memo:
                    found = memo[net]
                    break
                path.append(net)
                drivers = self.drivers.get(net, [])
                driver = drivers[0] if len(drivers) == 1 else None
                if driver is None:
                    break
                if driver in gates:
                    found = driver
                    break
                cell = self.cells[self.instances[driver][0]]
                if driver not in clock_cells or len(cell.inputs()) != 1 or len(self.inputs[driver]) != 1:
                    break
                net = self.inputs[driver][0]
            for step in path:
                memo[step] = found
            return found

        return walk

    def clock_fanout(self, tree):
        """Clock sinks below each clock-tree cell, clock gate and logic cell on the clock path, as bit sets."""
        sinks = {}
        below = {}

        def sink(key):
            return 1 << sinks.setdefault(key, len(sinks))

        def load_pins(load, net):
            return [pin for pin, nets in self.instances[load][1] if net in nets
                    and self.cells[self.instances[load][0]].pins.get(pin) == "input"]

        def children(name):
            found = []
            for net in self.outputs[name]:
                for load in dict.fromkeys(self.loads[net]):
                    if load is None:
                        found.append(("sink", ("port", net)))
                        continue
                    cell = self.cells[self.instances[load][0]]
                    for pin in load_pins(load, net):
                        if load in tree or cell.kind == "logic":
                            found.append(("through", load))
                        elif pin not in cell.clocks:
                            fail(f"the clock net {net} of {name} reaches {load}.{pin}, which is no clock pin")
                        elif cell.kind == "gate":
                            found.append(("gate", load))
                            found.append(("sink", ("gate", load)))
                        else:
                            found.append(("sink", (cell.kind, load, pin)))
            return found

        busy = set()
        for start in sorted(tree):
            stack = [(start, None)]
            while stack:
                name, steps = stack.pop()
                if name in below:
                    continue
                if steps is None:
                    steps = children(name)
                    busy.add(name)
                    stack.append((name, steps))
                    for step, item in steps:
                        if step == "sink" or item in below:
                            continue
                        if item in busy:
                            fail(f"the clock network loops through {item}")
                        stack.append((item, None))
                    continue
                busy.discard(name)
                mask = 0
                for step, item in steps:
                    if step == "through":
                        mask |= below[item]
                    elif step == "sink":
                        mask |= sink(item)
                below[name] = mask
        return sinks, below


# ===========================================================================
# Clock-pin share of register internal power
# ===========================================================================
SPLIT_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {{{odb}}}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {{{spef}}}] 1]
read_spef {{{spef}}}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach sdc {{{sdc}}} {{ source $sdc }}
namespace eval ::so {{}}
source {{{annotate}}}

# registers and their clock pins
set list [open {{{registers}}}]
while {{[gets $list line] >= 0}} {{
    lassign [split $line \\t] name clock
    set clock_pin($name) $clock
}}
close $list

set registers {{}}
foreach inst [sta::network_leaf_instances] {{
    set name [string map {{\\\\ {{}}}} [get_full_name $inst]]
    if {{[info exists clock_pin($name)]}} {{ lappend registers [list $inst $name $clock_pin($name)] }}
}}
if {{[llength $registers] != [array size clock_pin]}} {{
    puts "Error: [array size clock_pin] registers listed, [llength $registers] found"
    exit 1
}}

set scene [sta::cmd_scene]
foreach register $registers {{
    lassign $register inst name clock
    set full($name) [lindex [sta::instance_power $inst $scene] 0]
}}

# Data pins stop toggling but keep their static probabilities, so that the
# state conditions of the clock pin's power tables still weigh as before.
# Every setting is read before the first is changed, because a change makes
# the next read propagate the activity again.
set frozen {{}}
foreach register $registers {{
    lassign $register inst name clock
    foreach pin [get_pins -of_objects $inst] {{
        if {{[$pin is_pwr_gnd] || [$pin net] eq "NULL"}} continue
        if {{[get_property $pin direction] eq "internal"}} continue
        if {{[get_property $pin lib_pin_name] eq $clock}} continue
        lappend frozen $pin [lindex [get_property $pin activity] 1]
    }}
}}
foreach {{pin duty}} $frozen {{ sta::set_power_pin_activity $pin 0 $duty }}

set table [open {{{table}}} w]
puts $table "instance\\tinternal_w\\tclock_internal_w"
foreach register $registers {{
    lassign $register inst name clock
    puts $table "$name\\t$full($name)\\t[lindex [sta::instance_power $inst $scene] 0]"
}}
close $table
puts "SPLIT FINISHED"
"""


def run_clock_split(settings, registers, out):
    tool = shutil.which("openroad")
    if tool is None:
        fail("openroad is not on PATH, and no --clock-split table was given")
    for path in [settings["odb"], settings["spef"], settings["annotate"], *settings["libs"], *settings["sdc"]]:
        need_file(path, "input of the power session")
    register_list = os.path.join(out, "clock_split_registers.txt")
    with open(register_list, "w") as handle:
        for name, clock in sorted(registers.items()):
            handle.write(f"{name}\t{clock}\n")
    table = os.path.join(out, "clock_split.tsv")
    script = os.path.join(out, "clock_split.tcl")
    with open(script, "w") as handle:
        handle.write(SPLIT_SCRIPT.format(libs=" ".join(settings["libs"]), odb=settings["odb"], spef=settings["spef"],
                                         sdc=" ".join(settings["sdc"]), annotate=settings["annotate"],
                                         registers=register_list, table=table))
    log = os.path.join(out, "clock_split.log")
    with open(log, "w") as handle:
        status = subprocess.run([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                cwd=out, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        finished = "SPLIT FINISHED" in handle.read()
    if status != 0 or not finished:
        fail(f"the clock-pin power session failed (exit {status}), see {log}")
    return table


def read_clock_split(path, registers, power):
    split = {}
    with open(need_file(path, "clock-pin power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "internal_w", "clock_internal_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields where 3 are expected")
            try:
                full, clock = float(fields[1]), float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: a power field is not a number")
            split[fields[0]] = (full, clock)
    missing = set(registers) - set(split)
    if missing:
        fail(f"{path}: {len(missing)} registers missing, such as {sorted(missing)[0]}")
    astray = [name for name in registers if not close(split[name][0], power[name][1], 1e-5, 1e-13)]
    if astray:
        name = astray[0]
        fail(f"{path}: the re-run gives other internal power than the check for {len(astray)} registers, "
             f"such as {name} ({split[name][0]:.6g} W against {power[name][1]:.6g} W)")
    # A few power tables hold negative energies, so the data part of a quiet
    # register can come out a little below zero.
    for name in registers:
        full, clock = split[name]
        if clock < -1e-15 or clock > full * 1.01 + 1e-15:
            fail(f"{path}: clock-pin power of {name} ({clock:.6g} W) lies outside 0 to {full:.6g} W and 1%")
    return {name: split[name][1] for name in registers}


# ===========================================================================
# Tables
# ===========================================================================
def table(headers, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    text_rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(headers[i])), *(len(row[i]) for row in text_rows)) for i in range(len(headers))]
    lines = ["  ".join(f"{str(headers[i]):{aligns[i]}{widths[i]}}" for i in range(len(headers))).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in text_rows:
        lines.append("  ".join(f"{row[i]:{aligns[i]}{widths[i]}}" for i in range(len(headers))).rstrip())
    return "\n".join(lines) + "\n"


def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def percent(value, digits=1):
    return f"{100 * value:.{digits}f}"


def fraction(value):
    return percent(value, 2)


def register_stem(name):
    stem = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", stem)


# ===========================================================================
# Main
# ===========================================================================
def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder of one level")
    parser.add_argument("--netlist", required=True, help="routed netlist of that level")
    parser.add_argument("--registers", required=True, help="register report of synthesis")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--partition-signoff", help="sign-off run folder of the hardened partition (top only)")
    parser.add_argument("--instances", help="instance power table (default: the run's power/instances.tsv)")
    parser.add_argument("--clock-split", help="clock-pin power table of an earlier run, instead of a new session")
    parser.add_argument("--core-clock", help="pin or port whose rising edges count the clk_core cycles")
    options = parser.parse_args()
    # The clock-pin session runs in the output folder, so every path is made
    # absolute here.
    for name in ("signoff", "netlist", "registers", "out", "partition_signoff", "instances", "clock_split"):
        if getattr(options, name):
            setattr(options, name, os.path.abspath(getattr(options, name)))
    return options


def main():
    options = arguments()
    started = time.time()
    level = LEVELS[options.level]
    units = level["units"]
    core_clock = options.core_clock or level["core_clock"]

    # inputs
    signoff = options.signoff
    files = {
        "report": need_file(os.path.join(signoff, "report.json"), "sign-off report"),
        "instances": need_file(options.instances or os.path.join(signoff, "power", "instances.tsv"),
                               "instance power table"),
        "power": need_file(os.path.join(signoff, "power", "power.tcl"), "power script"),
        "clocks": need_file(os.path.join(signoff, "power", "clocks.log"), "clock groups"),
        "activity": need_file(os.path.join(signoff, "activity", "activity.tcl"), "activity"),
        "run": need_file(os.path.join(signoff, "activity", "run.log"), "workload log"),
        "command": need_file(os.path.join(signoff, "activity", "run.log.cmd"), "workload command"),
        "netlist": need_file(options.netlist, "netlist"),
        "registers": need_file(options.registers, "register report"),
    }
    if options.partition_signoff:
        files["partition"] = need_file(os.path.join(options.partition_signoff, "report.json"),
                                       "partition sign-off report")
    if options.clock_split:
        need_file(options.clock_split, "clock-pin power table")
    os.makedirs(options.out, exist_ok=True)

    power = read_instances(files["instances"])
    figures, run = read_report(files["report"])
    clocks, window = read_run_log(files["run"], files["command"])
    settings = read_power_script(files["power"])
    groups = read_clock_groups(files["clocks"])
    cells = read_liberty(settings["libs"])
    top, ports, instances = read_netlist(files["netlist"])
    if top != options.level:
        fail(f"{files['netlist']}: module {top}, not {options.level}")
    listed, report_gates = read_registers(files["registers"])
    activity = read_activity(files["activity"])

    only_power = set(power) - set(instances)
    only_netlist = set(instances) - set(power)
    if only_power or only_netlist:
        example = sorted(only_power or only_netlist)[0]
        fail(f"the netlist and the power table differ: {len(only_power)} instances only in the power table, "
             f"{len(only_netlist)} only in the netlist, such as {example}")

    # instance classes
    design = Design(ports, instances, cells, units, power)
    kind_of = {name: cells[cell].kind for name, (cell, _) in instances.items()}
    blocks = sorted(name for name, kind in kind_of.items() if kind == "block")
    gates = {name for name, kind in kind_of.items() if kind == "gate"}
    registers = {name for name, kind in kind_of.items() if kind in ("flop", "latch")}
    clock_cells = groups["clock"]
    for name in groups["clock"] | groups["sequential"]:
        if name not in instances:
            fail(f"{files['clocks']}: instance {name} is not in the netlist")
    sequential_group = {name for name in groups["sequential"] if kind_of[name] in ("flop", "latch")}
    if sequential_group != registers:
        fail(f"{files['clocks']}: its sequential group and the Liberty registers differ by "
             f"{len(sequential_group ^ registers)} instances")
    if registers & clock_cells:
        fail(f"{files['clocks']}: {len(registers & clock_cells)} registers drive clocks")

    # partitions
    partition_mw = 0.0
    partitions_outside = False
    block_listed = 0.0
    if blocks:
        if "partition" not in files:
            fail(f"the netlist holds hardened blocks ({', '.join(blocks)}): give --partition-signoff")
        partition_figures, partition_run = read_report(files["partition"])
        partition_mw = partition_figures["power_mw"]
        quoted = [float(value) for note in run["notes"]
                  for value in re.findall(r"counts with the (\S+) mW of its own run", note)]
        if quoted and not all(abs(value - partition_mw) < 0.01 for value in quoted):
            fail(f"the top's report counts each partition with {quoted[0]} mW, its run gives {partition_mw:.4f} mW")
        # The check adds a partition's own run only where that run passed in
        # full; otherwise its figure is the top's own, and the partitions'
        # runs are added here.
        liberty_only = any("is only what Liberty and power.macro_mw state" in note for note in run["notes"])
        if not quoted and not liberty_only:
            fail("the top's report does not say how it counts the partitions")
        partitions_outside = liberty_only and not quoted

    # attribution
    attribution = design.attribute(set(blocks))
    rows = units + [CLOCK_TREE, OTHER] + blocks
    breakdown = {row: defaultdict(float) for row in rows}
    methods = defaultdict(lambda: [0, 0.0])
    check_groups = defaultdict(float)
    row_of = {}
    method_of = {}

    # clock-pin split
    clock_pins = {name: next(iter(cells[instances[name][0]].clocks), None) for name in registers}
    for name, pin in clock_pins.items():
        if pin is None:
            fail(f"register {name} ({instances[name][0]}) has no clock pin in its Liberty cell")
    if options.clock_split:
        split_table = options.clock_split
    else:
        split_table = run_clock_split(settings, clock_pins, options.out)
    clock_internal = read_clock_split(split_table, clock_pins, power)

    for name, (cell, internal, switching, leakage) in power.items():
        kind = kind_of[name]
        if kind == "block":
            share, method = {name: 1.0}, "partition"
        elif name in clock_cells and kind != "gate" and design.named_unit(name) is None:
            share, method = {CLOCK_TREE: 1.0}, "clock tree"
        else:
            weights, method = attribution[name]
            if weights:
                share = {units[unit]: weight for unit, weight in weights.items()}
            else:
                share = {OTHER: 1.0}
                method = "no pins" if not instances[name][1] else "other"
        row_of[name] = share
        method_of[name] = method

        parts = defaultdict(float)
        if kind == "block":
            parts["partition"] = partition_mw * 1e-3
            block_listed += internal + switching + leakage
        elif kind == "sram":
            parts["sram"] = internal + switching
        elif kind == "gate":
            parts["clock_gates"] = internal + switching
        elif name in clock_cells:
            parts["clock_tree"] = internal + switching
        elif kind in ("flop", "latch"):
            parts["clock_pins"] = clock_internal[name]
            parts["register_data"] = internal - clock_internal[name] + switching
        else:
            parts["logic"] = internal + switching
        parts["leakage"] += leakage
        total = sum(parts.values())

        for row, weight in share.items():
            for part, value in parts.items():
                breakdown[row][part] += weight * value
        methods[method][0] += 1
        methods[method][1] += total

        if kind == "block":
            check_groups["macro"] += total
        elif name in clock_cells:
            check_groups["clock"] += total
        elif kind == "sram":
            check_groups["macro"] += total
        elif kind in ("flop", "latch"):
            check_groups["sequential"] += total
        else:
            check_groups["combinational"] += total

    # totals against the check
    grand = sum(sum(parts.values()) for parts in breakdown.values())
    tolerance = 1e-6 * figures["power_mw"] + 1e-6
    added = len(blocks) * partition_mw * 1e-3 - block_listed if partitions_outside else 0.0
    comparisons = [
        ("power_mw", grand - added), ("clock_power_mw", check_groups["clock"]),
        ("sequential_power_mw", check_groups["sequential"]), ("macro_power_mw", check_groups["macro"] - added),
        ("combinational_power_mw", check_groups["combinational"]),
        ("internal_power_mw", sum(value[1] for value in power.values())),
        ("switching_power_mw", sum(value[2] for value in power.values())),
        ("leakage_power_mw", sum(value[3] for value in power.values())),
    ]
    for figure, value in comparisons:
        if abs(value * 1e3 - figures[figure]) > tolerance:
            fail(f"rows add to {value * 1e3:.6f} mW of {figure}, the check gives {figures[figure]:.6f} mW")

    # idle clocking
    core = activity.get(core_clock)
    if core is None or core[0] <= 0:
        fail(f"no clock activity at {core_clock}")
    core_rate = core[0] / 2
    cycles = core_rate * figures["workload_ns"] * 1e-9
    root_of = design.clock_roots(gates, clock_cells)
    register_info = {}
    mismatched = []
    for name in registers:
        cell = cells[instances[name][0]]
        clock_net = next((nets[0] for pin, nets in instances[name][1] if pin == clock_pins[name] and nets), None)
        if clock_net is None:
            fail(f"register {name} has no clock net")
        gate = root_of(clock_net)
        if name in report_gates and report_gates[name] != gate:
            mismatched.append(name)
        clock_key = f"{name}.{clock_pins[name]}"
        outputs = [f"{name}.{pin}" for pin, nets in instances[name][1] if cell.pins.get(pin) == "output" and nets]
        if clock_key not in activity or not outputs or any(key not in activity for key in outputs):
            fail(f"register {name} has no activity at its clock or output pins")
        clocked = activity[clock_key][0] / 2 / core_rate
        changes = max(activity[key][0] for key in outputs) / core_rate
        unit = max(row_of[name], key=row_of[name].get)
        register_info[name] = (unit, gate, clocked, changes)
    if mismatched:
        name = mismatched[0]
        fail(f"{len(mismatched)} registers sit behind another clock gate than the register report states "
             f"(a report of another synthesis?), "
             f"such as {name} ({report_gates[name]} in the report)")
    gate_subtree = defaultdict(float)
    for name in clock_cells:
        if kind_of[name] == "gate":
            continue
        gate = next((root_of(net) for net in design.inputs[name]), None) if len(design.inputs[name]) == 1 else None
        if gate is not None:
            gate_subtree[gate] += sum(power[name][1:])

    def summarize(members):
        clocked = [register_info[name][2] for name in members]
        changes = [register_info[name][3] for name in members]
        mean_clocked = sum(clocked) / len(members)
        mean_changes = sum(changes) / len(members)
        pins = sum(clock_internal[name] for name in members)
        return {"registers": len(members), "clocked": mean_clocked, "changes": mean_changes, "max": max(changes),
                "per_edge": mean_changes / mean_clocked if mean_clocked > 0 else 0.0, "pins": pins}

    by_gate = defaultdict(list)
    by_stem = defaultdict(list)
    by_unit = defaultdict(list)
    for name, (unit, gate, clocked, changes) in register_info.items():
        by_unit[unit].append(name)
        if gate is not None:
            by_gate[gate].append(name)
        else:
            by_stem[register_stem(name)].append(name)
    unit_rows = []
    for unit in rows:
        members = by_unit.get(unit)
        if not members:
            continue
        figures_unit = summarize(members)
        unit_gates = {register_info[name][1] for name in members} - {None}
        gated = sum(1 for name in members if register_info[name][1] is not None)
        gate_power = sum(sum(power[gate][1:]) for gate in unit_gates)
        subtree = sum(gate_subtree[gate] for gate in unit_gates)
        unit_rows.append([unit, figures_unit["registers"], gated, len(unit_gates), fraction(figures_unit["clocked"]),
                          fraction(figures_unit["changes"]), fraction(figures_unit["max"]),
                          fraction(figures_unit["per_edge"]), milliwatts(figures_unit["pins"]),
                          milliwatts(gate_power), milliwatts(subtree)])
    group_rows = []
    for gate, members in by_gate.items():
        entry = summarize(members)
        gate_power = sum(power[gate][1:])
        gate_cell = cells[instances[gate][0]]
        gate_outputs = [pin for pin, nets in instances[gate][1] if nets and gate_cell.pins.get(pin) == "output"]
        if len(gate_outputs) != 1 or f"{gate}.{gate_outputs[0]}" not in activity:
            fail(f"clock gate {gate} has no single output with activity")
        gate_clocked = activity[f"{gate}.{gate_outputs[0]}"][0] / 2 / core_rate
        units_of = sorted({register_info[name][0] for name in members})
        entry.update(name=gate, unit="+".join(units_of), clocked=gate_clocked, gate=gate_power,
                     subtree=gate_subtree[gate])
        entry["per_edge"] = entry["changes"] / gate_clocked if gate_clocked > 0 else 0.0
        entry["clock"] = entry["pins"] + gate_power + entry["subtree"]
        group_rows.append(entry)
    stem_rows = []
    for stem, members in by_stem.items():
        entry = summarize(members)
        entry.update(name=stem + " (ungated)", unit=register_info[members[0]][0], gate=0.0, subtree=0.0)
        entry["clock"] = entry["pins"]
        stem_rows.append(entry)

    def group_table(entries):
        return table(["group", "unit", "regs", "clocked %", "data mean %", "data max %", "per edge %",
                      "pins mW", "gate mW", "subtree mW", "clock mW"],
                     [[entry["name"], entry["unit"], entry["registers"], fraction(entry["clocked"]),
                       fraction(entry["changes"]), fraction(entry["max"]), fraction(entry["per_edge"]),
                       milliwatts(entry["pins"]), milliwatts(entry["gate"]), milliwatts(entry["subtree"]),
                       milliwatts(entry["clock"])] for entry in entries],
                     ["<", "<"] + [">"] * 9)

    candidates = sorted((entry for entry in group_rows + stem_rows
                         if entry["clocked"] >= CANDIDATE_CLOCKED and entry["per_edge"] < CANDIDATE_CHANGES),
                        key=lambda entry: -entry["clock"])

    # Fine gates that seldom open still take the clock on every cycle.
    closed_rows = []
    for unit in rows:
        closed = [entry for entry in group_rows if entry["unit"] == unit and entry["clocked"] < CANDIDATE_CLOCKED]
        if not closed:
            continue
        registers_closed = sum(entry["registers"] for entry in closed)
        clocked_closed = sum(entry["clocked"] * entry["registers"] for entry in closed) / registers_closed
        closed_rows.append([unit, len(closed), registers_closed, fraction(clocked_closed),
                            milliwatts(sum(entry["gate"] for entry in closed)),
                            milliwatts(sum(entry["subtree"] for entry in closed)),
                            milliwatts(sum(entry["pins"] for entry in closed))])
    closed_text = table(["unit", "gates", "regs", "clocked %", "gates mW", "subtree mW", "pins mW"], closed_rows)
    ungrouped_gates = sorted(gates - set(by_gate))
    subtree_total = sum(gate_subtree.values())

    # units by kinds
    kinds = [kind for kind in KINDS if kind != "partition" or blocks]
    kind_rows = []
    for row in rows:
        parts = breakdown[row]
        total = sum(parts.values())
        kind_rows.append([row] + [milliwatts(parts[kind]) for kind in kinds]
                         + [milliwatts(total), percent(total / grand)])
    column_totals = [sum(breakdown[row][kind] for row in rows) for kind in kinds]
    kind_rows.append(["total"] + [milliwatts(value) for value in column_totals]
                     + [milliwatts(grand), percent(1.0)])
    units_text = table(["row"] + [KIND_TITLES[kind] for kind in kinds] + ["total", "%"], kind_rows)

    method_order = ["name", "output cone", "output cone, shared", "input cone", "clock tree", "partition", "other",
                    "no pins"]
    method_rows = [[method, methods[method][0], milliwatts(methods[method][1]),
                    percent(methods[method][1] / grand)]
                   for method in method_order if method in methods]
    unknown = set(methods) - set(method_order)
    if unknown:
        fail(f"unexpected attribution methods {sorted(unknown)}")
    method_text = table(["attributed by", "instances", "mW", "%"], method_rows)

    unit_idle_text = table(["unit", "regs", "gated", "gates", "clocked %", "data mean %", "data max %",
                            "per edge %", "pins mW", "gates mW", "subtree mW"], unit_rows)
    groups_text = group_table(sorted(group_rows, key=lambda entry: -entry["clock"]))
    stems_text = group_table(sorted(stem_rows, key=lambda entry: -entry["clock"]))
    candidates_text = group_table(candidates[:CANDIDATE_COUNT])

    # clock tree by unit
    tree = {name for name, method in method_of.items() if method == "clock tree"}
    sinks, below = design.clock_fanout(tree)
    sink_keys = sorted(sinks, key=sinks.get)
    sink_weights = {}

    def members(mask):
        while mask:
            low = mask & -mask
            yield sink_keys[low.bit_length() - 1]
            mask ^= low

    def weights_of(key):
        if key in sink_weights:
            return sink_weights[key]
        if key[0] == "port":
            result = {CLOCK_PORTS: 1.0}
        elif key[0] == "block":
            result = {PARTITIONS: 1.0}
        elif key[0] == "gate":
            total = defaultdict(float)
            for member in members(below[key[1]]):
                for unit, weight in weights_of(member).items():
                    total[unit] += weight
            mass = sum(total.values())
            if mass <= 0:
                fail(f"clock gate {key[1]} drives no clock sink")
            result = {unit: weight / mass for unit, weight in total.items()}
        else:
            result = row_of[key[1]]
            if set(result) - set(units):
                fail(f"clock sink {key[1]}.{key[2]} is in no unit (row {', '.join(sorted(result))})")
        sink_weights[key] = result
        return result

    classes = defaultdict(int)
    for key, index in sinks.items():
        classes[tuple(sorted(weights_of(key).items()))] |= 1 << index
    tree_rows = list(units)
    if blocks:
        tree_rows.append(PARTITIONS)
    if any(key[0] == "port" for key in sinks):
        tree_rows.append(CLOCK_PORTS)
    tree_units = {row: {"sinks": 0.0, "share": 0.0, "own": 0, "own_power": 0.0, "subtrees": 0} for row in tree_rows}
    for key in sinks:
        for unit, weight in weights_of(key).items():
            tree_units[unit]["sinks"] += weight

    tree_cells = []
    trunk = [0, 0.0]
    for name in sorted(tree):
        counts = defaultdict(float)
        for signature, mask in classes.items():
            number = (below[name] & mask).bit_count()
            if not number:
                continue
            for unit, weight in signature:
                counts[unit] += number * weight
        mass = sum(counts.values())
        if mass <= 0:
            fail(f"clock-tree cell {name} reaches no clock sink")
        cell_power = power[name][1] + power[name][2]
        for unit, count in counts.items():
            tree_units[unit]["share"] += cell_power * count / mass
        if len(counts) == 1:
            unit = next(iter(counts))
            tree_units[unit]["own"] += 1
            tree_units[unit]["own_power"] += cell_power
        else:
            trunk[0] += 1
            trunk[1] += cell_power
        tree_cells.append((name, power[name][0], mass, cell_power, counts))
    owner = {name: next(iter(counts)) for name, _, _, _, counts in tree_cells if len(counts) == 1}
    for name, unit in owner.items():
        drivers = {driver for net in design.inputs[name] for driver in design.drivers[net]}
        if not any(driver in gates or owner.get(driver) == unit for driver in drivers):
            tree_units[unit]["subtrees"] += 1

    # tree rows against the clock tree row
    tree_power = breakdown[CLOCK_TREE]["clock_tree"]
    share_total = sum(entry["share"] for entry in tree_units.values())
    own_total = sum(entry["own_power"] for entry in tree_units.values())
    for what, value in (("shares", share_total), ("own and trunk cells", own_total + trunk[1])):
        if abs(value - tree_power) * 1e3 > tolerance:
            fail(f"the clock tree by unit adds to {value * 1e3:.6f} mW in its {what}, "
                 f"the clock tree row holds {tree_power * 1e3:.6f} mW")

    def sink_count(value):
        return f"{value:.0f}" if abs(value - round(value)) < 1e-9 else f"{value:.2f}"

    tree_table = []
    for row in tree_rows:
        entry = tree_units[row]
        tree_table.append([row, sink_count(entry["sinks"]), entry["subtrees"], entry["own"],
                           milliwatts(entry["own_power"]),
                           milliwatts(entry["share"] - entry["own_power"]), milliwatts(entry["share"]),
                           percent(entry["share"] / tree_power if tree_power > 0 else 0.0)])
    tree_table.append(["total", sink_count(sum(entry["sinks"] for entry in tree_units.values())),
                       sum(entry["subtrees"] for entry in tree_units.values()), len(tree) - trunk[0], milliwatts(own_total), milliwatts(share_total - own_total),
                       milliwatts(share_total), percent(share_total / tree_power if tree_power > 0 else 0.0)])
    tree_text = table(["unit", "sinks", "subtrees", "own cells", "own mW", "trunk mW", "clk tree mW", "%"],
                      tree_table)
    tree_leakage = sum(power[name][3] for name in tree)

    # outputs
    clock_text = ", ".join(f"{name} {period:.3f} ns ({count} cycles)" for name, (period, count) in sorted(clocks.items()))
    window_text = (f"{window.get('from', 0):.0f} ns to {window['to']:.0f} ns" if "to" in window
                   else f"the whole run, {figures['workload_ns']:.0f} ns")
    header = (f"Level {options.level}, run {run['workload']}, mode {run['mode']}, corner {run['corner']}, "
              f"power check {run['status']}.\n"
              f"Workload clocks: {clock_text}. Window: {window_text}.\n"
              f"clk_core cycles counted at {core_clock}: {core_rate:.4g} per second, {cycles:.0f} in the window.\n")
    with open(os.path.join(options.out, "units.txt"), "w") as handle:
        handle.write(header + "\nPower by row and kind, mW.\n\n" + units_text)
        handle.write(f"\nThe rows add to {grand * 1e3:.4f} mW; the check gives power_mw {figures['power_mw']:.4f} mW")
        if partitions_outside:
            handle.write(f" for the top's own cells, since the partition's run of this mode was not a full\n"
                         f"sign-off, and the {len(blocks)} partitions add {len(blocks)} x {partition_mw:.4f} mW "
                         f"from that run's power check")
        handle.write(".\n")
        handle.write("\nPower by attribution method.\n\n" + method_text)
        handle.write(NOTES)
    with open(os.path.join(options.out, "idle_units.txt"), "w") as handle:
        handle.write(header + "\nClocking and data changes of each row's registers, as shares of clk_core cycles.\n\n"
                     + unit_idle_text + IDLE_NOTES)
    with open(os.path.join(options.out, "idle_groups.txt"), "w") as handle:
        handle.write(header + "\nClock-gate groups, by clock power.\n\n" + groups_text)
        handle.write("\nUngated registers, by RTL register, by clock power.\n\n" + stems_text + IDLE_NOTES)
    with open(os.path.join(options.out, "candidates.txt"), "w") as handle:
        handle.write(header + f"\nGroups clocked on at least {percent(CANDIDATE_CLOCKED)}% of cycles whose registers "
                     f"change on fewer than {percent(CANDIDATE_CHANGES)}% of their clock edges, by clock power.\n\n"
                     + candidates_text)
        handle.write(f"\nClock gates that open on fewer than {percent(CANDIDATE_CLOCKED)}% of cycles, by unit. "
                     "Their clock pins and the tree ahead of them toggle on every cycle.\n\n" + closed_text + IDLE_NOTES)
    with open(os.path.join(options.out, "clock_tree.txt"), "w") as handle:
        handle.write(header + "\nClock-tree power by the unit of the sinks that each cell feeds, mW.\n\n" + tree_text)
        handle.write(f"\nThe units add to {share_total * 1e3:.4f} mW; the clock tree row holds "
                     f"{tree_power * 1e3:.4f} mW of internal and switching power in {len(tree)} cells. "
                     f"The shared trunk holds {trunk[0]} cells and {trunk[1] * 1e3:.3f} mW. "
                     f"The row's leakage, {tree_leakage * 1e3:.4f} mW, is not shared.\n")
        handle.write(TREE_NOTES)
    with open(os.path.join(options.out, "clock_tree.tsv"), "w") as handle:
        handle.write("instance\tcell\tsinks\tpower_w\tunits\n")
        for name, cell, mass, cell_power, counts in tree_cells:
            served = ",".join(f"{unit}:{count:g}" for unit, count in sorted(counts.items()))
            handle.write(f"{name}\t{cell}\t{mass:g}\t{cell_power:.6g}\t{served}\n")
    with open(os.path.join(options.out, "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tkind\trow\tshare\tmethod\ttotal_w\tclock_internal_w\n")
        for name, (cell, internal, switching, leakage) in sorted(power.items()):
            for row, weight in sorted(row_of[name].items()):
                handle.write(f"{name}\t{cell}\t{kind_of[name]}\t{row}\t{weight:.4f}\t{method_of[name]}\t"
                             f"{internal + switching + leakage:.6g}\t{clock_internal.get(name, 0.0):.6g}\n")

    ranked_rows = sorted(((sum(breakdown[row].values()), row) for row in rows), reverse=True)[:5]
    ranked_cells = sorted(((breakdown[row][kind], row, kind) for row in rows for kind in kinds), reverse=True)[:5]
    not_listed = sorted(registers - listed)
    summary = [header,
               (f"Total {grand * 1e3:.3f} mW: the check's power_mw {figures['power_mw']:.3f} mW of the top's own "
                f"cells plus {len(blocks)} partitions of {partition_mw:.3f} mW from their own run's power check "
                if partitions_outside else
                f"Total {grand * 1e3:.3f} mW, equal to the check's power_mw {figures['power_mw']:.3f} mW ")
               + 
               f"(clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
               f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}).",
               "Largest rows: " + ", ".join(f"{row} {value * 1e3:.3f} mW" for value, row in ranked_rows) + ".",
               "Largest row and kind: " + ", ".join(f"{row} {KIND_TITLES[kind]} {value * 1e3:.3f} mW"
                                                   for value, row, kind in ranked_cells) + ".",
               f"Registers: {len(registers)}, {sum(len(members) for members in by_gate.values())} behind "
               f"{len(by_gate)} clock gates; {len(not_listed)} not in the register report"
               + (f" (such as {not_listed[0]})" if not_listed else "") + ".",
               f"Clock-pin power of the registers: {sum(clock_internal.values()) * 1e3:.3f} mW of "
               f"{sum(power[name][1] for name in registers) * 1e3:.3f} mW of register internal power; "
               f"{sum(1 for name in registers if clock_internal[name] > power[name][1])} registers have a data part "
               "below zero.",
               f"Clock tree row: {breakdown[CLOCK_TREE]['clock_tree'] * 1e3:.3f} mW, of which "
               f"{subtree_total * 1e3:.3f} mW below the clock gates; {len(ungrouped_gates)} clock gates without "
               "registers" + (f" (such as {ungrouped_gates[0]})" if ungrouped_gates else "") + ".",
               f"Clock tree by unit: shared trunk {trunk[1] * 1e3:.3f} mW in {trunk[0]} cells, own subtrees "
               + ", ".join(f"{unit} {tree_units[unit]['own_power'] * 1e3:.3f} mW"
                           for unit in sorted(tree_rows, key=lambda unit: -tree_units[unit]["own_power"])[:3])
               + ".",
               f"Coarse-gating candidates: {len(candidates)}"
               + (", largest " + ", ".join(f"{entry['name']} ({entry['clock'] * 1e3:.3f} mW)"
                                           for entry in candidates[:3]) if candidates else "") + ".",
               f"Run time {time.time() - started:.0f} s."]
    text = "\n".join(summary) + "\n"
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
