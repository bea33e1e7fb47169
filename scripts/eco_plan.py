#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_plan.py : changed registers and their new logic for an ECO
# ---------------------------------------------------------------------------
"""Compare the flat synthesis of a level before and after an RTL change,
find the registers whose next state changed or that are new, and write the
edit of the routed netlist as Tcl for OpenROAD's database: the cells of each
changed register's old cone that nothing else reads go, and the new cone
from the changed synthesis comes in, wired to the routed design's nets.

Only registers whose names start with one of the --prefix values may change.
Anything else that differs stops the script, as does any name that the
routed design lacks.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

SEGMENT = 1024
SEED = 7
REUSE_MINIMUM = 16


# Bias of each segment: the depth of the AND (negative) or OR chain of
# random words, the same for every leaf, or None for a depth of each leaf's
# own. Shared biases reach conditions that need many bits alike, such as a
# metric at or above a 16-bit threshold.
# In the segments of None each bus (the name up to its index) draws a depth
# of its own, which all its bits share.
SEGMENT_DEPTHS = (1, -5, -3, 3, 5) + (None,) * 11
PATTERNS = SEGMENT * len(SEGMENT_DEPTHS)
BUS_DEPTHS = {}


def draw(name=""):
    """Random leaf value of PATTERNS bits, one segment after another."""
    value = 0
    bus = re.sub(r"\[\d+\]", "", name)
    for segment, shared_depth in enumerate(SEGMENT_DEPTHS):
        depth = shared_depth
        if depth is None:
            depth = BUS_DEPTHS.setdefault((bus, segment), random.choice((-5, -3, 1, 3, 5)))
        bits = random.getrandbits(SEGMENT)
        for _ in range(abs(depth) - 1):
            if depth < 0:
                bits &= random.getrandbits(SEGMENT)
            else:
                bits |= random.getrandbits(SEGMENT)
        value |= bits << (SEGMENT * segment)
    return value


# ===========================================================================
# Cell library
# ===========================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> function text
        self.flop = None         # dict of next_state, clocked_on, clear
        self.gate = False        # integrated clock gate
        self.buses = {}          # bus -> direction

    def direction(self, pin):
        base = pin.split("[", 1)[0]
        if pin in self.outputs or self.buses.get(base) == "output":
            return "output"
        return "input"

    def sequential(self):
        return self.flop is not None or self.gate


def liberty_groups(text, keyword):
    """(name, body) of each top-level group 'keyword (name) { ... }'."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for name, body in liberty_groups(text, "cell"):
        cell = Cell(name)
        cell.gate = "clock_gating_integrated_cell" in body
        for flop_name, flop_body in liberty_groups(body, "ff"):
            fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", flop_body))
            cell.flop = fields
        for bus, bus_body in liberty_groups(body, "bus"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
            if direction:
                cell.buses[bus] = direction.group(1)
        for pin, pin_body in liberty_groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin)
            elif direction.group(1) == "output":
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                cell.outputs[pin] = function.group(1) if function else None
        cells[name] = cell
    return cells


def compile_function(text):
    """Python expression over pin names for a Liberty function, on integers
    used as bit vectors of PATTERNS bits."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), text, "eval")


# ===========================================================================
# Netlists
# ===========================================================================
CONSTANTS = {"1'b0": 0, "1'b1": 1}


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.instances = {}      # name -> (cell, {pin: net})
        self.ports = set()
        self.alias = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                self.ports.update(self.declared(statement[len(word):]))
                continue
            if word == "wire":
                continue
            if word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.alias[clean(left)] = clean(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: unread statement: {statement[:80]}")
            cell, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins.strip(), re.S):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            if cell not in cells:
                if connections:
                    raise SystemExit(f"{path}: cell {cell} of {clean(name)} is not in the library")
                continue
            self.instances[clean(name)] = (cell, connections)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                connections[pin] = self.resolve(net)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            library = cells[cell]
            for pin, net in connections.items():
                if library.direction(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def declared(text):
        text = text.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = []
        if bus:
            high, low, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            for name in rest.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{clean(name)}[{bit}]")
        else:
            names = [clean(name) for name in text.split(",")]
        return names

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net


# ===========================================================================
# Registers and their next state
# ===========================================================================
def clock_gate_of(netlist, cells, clock_net):
    """Instance of the clock gate whose output clocks this net, through
    clock buffers, or None."""
    net = clock_net
    for _ in range(32):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        cell = cells[netlist.instances[name][0]]
        if cell.gate:
            return name
        if not re.match(r"sg13g2_(buf|clkbuf|dlygate)", cell.name):
            return None
        net = netlist.instances[name][1]["A"]
    return None


def registers(netlist, cells):
    """name -> dict of cell, d, q, clock, reset, gate enable nets."""
    found = {}
    for name, (cell_name, connections) in netlist.instances.items():
        cell = cells[cell_name]
        if cell.flop is None:
            continue
        gate = clock_gate_of(netlist, cells, connections["CLK"])
        enable = None
        if gate is not None:
            enable = netlist.instances[gate][1]["GATE"]
        found[name] = {"cell": cell_name, "d": connections.get("D"), "q": connections.get("Q"),
                       "clock": connections["CLK"], "reset": connections.get("RESET_B"),
                       "gate": gate, "enable": enable}
    return found


class Simulator:
    """Bit-parallel evaluation of a netlist's logic from given leaf values."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.code = {}
        self.values = {}

    def value(self, net, leaves):
        if net in CONSTANTS:
            return -CONSTANTS[net] & MASK
        if net in leaves:
            return leaves[net]
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values or top in leaves or top in CONSTANTS:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(top)
            if driver is None:
                raise KeyError(top)
            name, pin = driver
            cell_name, connections = self.netlist.instances[name]
            cell = self.cells[cell_name]
            if cell.sequential():
                raise KeyError(top)
            missing = [connections[p] for p in cell.inputs
                       if p in connections and connections[p] not in self.values
                       and connections[p] not in leaves and connections[p] not in CONSTANTS]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            scope = {}
            for p in cell.inputs:
                source = connections.get(p)
                if source is None:
                    scope[p] = 0
                elif source in CONSTANTS:
                    scope[p] = -CONSTANTS[source] & MASK
                elif source in leaves:
                    scope[p] = leaves[source]
                else:
                    scope[p] = self.values[source]
            key = (cell_name, pin)
            if key not in self.code:
                self.code[key] = compile_function(cell.outputs[pin])
            self.values[top] = eval(self.code[key], {}, scope) & MASK
        return self.values[net]


MASK = (1 << PATTERNS) - 1


def leaves_of(netlist, cells, regs, shared):
    """Net -> value of every leaf of this netlist."""
    leaves = {}
    for name, reg in regs.items():
        if reg["q"] is not None:
            leaves[reg["q"]] = shared.setdefault(("reg", name), draw(name))
    for port in netlist.ports:
        leaves[netlist.resolve(port)] = shared.setdefault(("port", port), draw(port))
    for name, (cell_name, connections) in netlist.instances.items():
        cell = cells[cell_name]
        if cell_name.startswith("RM_"):
            for pin, net in connections.items():
                if cell.direction(pin) == "output":
                    leaves[net] = shared.setdefault(("macro", name, pin), draw(name + "/" + pin))
    return leaves


def next_state(simulator, reg, leaves):
    d = simulator.value(reg["d"], leaves) if reg["d"] else 0
    if reg["enable"] is None:
        return d
    enable = simulator.value(reg["enable"], leaves)
    q = leaves[reg["q"]]
    return (enable & d) | (~enable & q & MASK)


# ===========================================================================
# Cones
# ===========================================================================
def fanin_cone(netlist, cells, nets, stop):
    """Combinational instances that drive the nets, up to leaves in stop or
    sequential cells, ports and constants."""
    cone = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in stop or net in CONSTANTS:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        name, _ = driver
        cell_name, connections = netlist.instances[name]
        cell = cells[cell_name]
        if cell.sequential() or cell_name.startswith("RM_"):
            continue
        cone.add(name)
        for pin in cell.inputs:
            if pin in connections:
                stack.append(connections[pin])
    return cone


def exclusive_cone(netlist, cells, sinks):
    """Cells of the fanin cones of the (instance, pin) sinks whose every load
    lies in the cone or is one of the sinks."""
    sink_set = set(sinks)
    nets = [netlist.instances[name][1][pin] for name, pin in sinks if pin in netlist.instances[name][1]]
    cone = fanin_cone(netlist, cells, nets, set())
    removable = set()
    changed = True
    while changed:
        changed = False
        for name in cone - removable:
            cell_name, connections = netlist.instances[name]
            cell = cells[cell_name]
            ok = True
            for pin in cell.outputs:
                net = connections.get(pin)
                if net is None:
                    continue
                if net in netlist.ports:
                    ok = False
                    break
                for load, load_pin in netlist.loads.get(net, []):
                    if (load, load_pin) in sink_set or load in removable:
                        continue
                    ok = False
                    break
                if not ok:
                    break
            if ok:
                removable.add(name)
                changed = True
    return removable


# ===========================================================================
# Main
# ===========================================================================
def tcl_name(name):
    return "{" + name + "}"


def db_name(name):
    """Name of an instance in the database, whose brackets are escaped as
    the flow's netlist reader stores them."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old", required=True, help="flat synthesis of the frozen RTL")
    parser.add_argument("--new", required=True, help="flat synthesis of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed start database")
    parser.add_argument("--prefix", action="append", required=True,
                        help="name prefix of the registers that may change")
    parser.add_argument("--changed", action="append", default=[], metavar="REGEX",
                        help="registers that the RTL change assigns anew, taken as changed "
                             "whether or not the random patterns reach the difference")
    parser.add_argument("--scan-twin", action="append", default=[], metavar="PLAIN=SCAN")
    parser.add_argument("--name", default="eco1", help="prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    random.seed(SEED)

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    routed = Netlist(args.routed, cells)
    old_regs = registers(old, cells)
    new_regs = registers(new, cells)
    routed_regs = registers(routed, cells)
    twins = dict(item.split("=", 1) for item in args.scan_twin)
    lines = []

    # changed, new and removed registers
    shared = {}
    old_leaves = leaves_of(old, cells, old_regs, shared)
    new_leaves = leaves_of(new, cells, new_regs, shared)
    old_sim = Simulator(old, cells)
    new_sim = Simulator(new, cells)
    changed = []
    added = sorted(set(new_regs) - set(old_regs))
    removed = sorted(set(old_regs) - set(new_regs))
    named = []
    for name in sorted(set(new_regs) & set(old_regs)):
        difference = next_state(old_sim, old_regs[name], old_leaves) ^ next_state(new_sim, new_regs[name], new_leaves)
        if difference or any(re.fullmatch(pattern, name) for pattern in args.changed):
            changed.append(name)
            named.append(f"{name} differs in {bin(difference).count('1')} of {PATTERNS} patterns")
    outputs = sorted(port for port in new.ports if new.resolve(port) in new.drivers)
    for port in outputs:
        if old_sim.value(old.resolve(port), old_leaves) != new_sim.value(new.resolve(port), new_leaves):
            raise SystemExit(f"output {port} changed: only registers may change")
    for name in changed + added + removed:
        if not any(name.startswith(prefix) for prefix in args.prefix):
            raise SystemExit(f"register {name} changed outside {args.prefix}")
    if removed:
        raise SystemExit(f"registers removed, which this ECO does not handle: {removed[:5]}")
    lines.append(f"changed registers {len(changed)}")
    lines.extend(f"  {text}" for text in named)
    lines.append(f"new registers {len(added)}: {' '.join(added)}")
    if not changed and not added:
        raise SystemExit("no register changed")

    # new registers take the clock, reset and scan enable of a register that
    # shares their clock gate in the changed synthesis and exists already
    # (a register of the frozen design whose clock gate has the same enable);
    # without one they take an ungated register's clock and hold their value
    # through a multiplexer on D
    partners = {}
    held = {}
    old_enables = {}
    for other, reg in old_regs.items():
        if other in routed_regs and reg["enable"] is not None:
            old_enables.setdefault(old_sim.value(reg["enable"], old_leaves), other)
    ungated = sorted(other for other, reg in old_regs.items()
                     if other in routed_regs and reg["enable"] is None
                     and any(other.startswith(p) for p in args.prefix))
    for name in added:
        reg = new_regs[name]
        mate = None
        if reg["enable"] is not None:
            mate = old_enables.get(new_sim.value(reg["enable"], new_leaves))
        if mate is None and reg["enable"] is not None:
            if not ungated:
                raise SystemExit(f"new register {name} has no clock mate in the routed design")
            mate = ungated[0]
            held[name] = reg["enable"]
        elif mate is None:
            mate = ungated[0]
        partners[name] = mate
    for name, mate in partners.items():
        lines.append(f"clock mate of {name}: {mate}" + (" (enable held by a multiplexer)" if name in held else ""))

    # old logic that only the changed registers read
    sinks = [(name, "D") for name in changed]
    old_cone = exclusive_cone(routed, cells, sinks)
    going = set()
    for name in old_cone:
        cell_name, connections = routed.instances[name]
        going |= {net for pin, net in connections.items() if cells[cell_name].direction(pin) == "output"}

    # Nets of the routed design by their values on the patterns. A net of
    # the new logic with the value of one of them, with enough ones and
    # zeros to tell, is taken from the routed design instead of being built.
    routed_leaves = leaves_of(routed, cells, routed_regs, shared)
    routed_sim = Simulator(routed, cells)
    known = {}
    for net, (name, pin) in routed.drivers.items():
        cell = cells[routed.instances[name][0]]
        if cell.sequential() or routed.instances[name][0].startswith("RM_") or net in going:
            continue
        try:
            value = routed_sim.value(net, routed_leaves)
        except KeyError:
            continue
        ones = bin(value).count("1")
        if ones < REUSE_MINIMUM or PATTERNS - ones < REUSE_MINIMUM:
            continue
        if value not in known or known[value].startswith("net"):
            known[value] = net

    # the new logic: cones of the changed and new registers' D pins
    stop = {reg["q"] for reg in new_regs.values() if reg["q"]}
    stop |= {new.resolve(port) for port in new.ports}
    targets = [new_regs[name]["d"] for name in changed + added] + list(held.values())
    reused = {}
    for net, (name, pin) in new.drivers.items():
        if net in stop or net in targets or net in CONSTANTS:
            continue
        cell = cells[new.instances[name][0]]
        if cell.sequential() or new.instances[name][0].startswith("RM_"):
            continue
        try:
            value = new_sim.value(net, new_leaves)
        except KeyError:
            continue
        if value in known:
            reused[net] = known[value]
    cone = fanin_cone(new, cells, targets, stop | set(reused))
    cone_inputs = set()
    for name in cone:
        cell_name, connections = new.instances[name]
        cone_inputs |= {net for pin, net in connections.items() if cells[cell_name].direction(pin) == "input"}
    cone_inputs |= set(targets)
    used = {net: reused[net] for net in cone_inputs if net in reused}
    lines.append(f"nets of the routed design taken for the new logic {len(used)}")

    # leaves of the new logic in the routed design
    routed_q = {name: reg["q"] for name, reg in routed_regs.items()}
    def routed_net(net):
        if net in CONSTANTS:
            return None
        if net in used:
            return used[net]
        driver = new.drivers.get(net)
        if driver is not None:
            name, pin = driver
            if name in cone:
                return None
            cell = cells[new.instances[name][0]]
            if cell.flop is not None:
                if name in added:
                    return f"{args.name}_q:{name}"
                if name not in routed_q:
                    raise SystemExit(f"register {name} is not in the routed design")
                return routed_q[name]
            if new.instances[name][0].startswith("RM_"):
                if name not in routed.instances:
                    raise SystemExit(f"macro {name} is not in the routed design")
                return routed.instances[name][1][pin]
            raise SystemExit(f"leaf {net} is driven by {name}, neither register nor macro")
        for port in new.ports:
            if new.resolve(port) == net:
                if port not in routed.ports:
                    raise SystemExit(f"port {port} is not in the routed design")
                routed_port = routed.resolve(port)
                loads = routed.loads.get(routed_port, [])
                if len(loads) == 1:
                    buffer_name, _ = loads[0]
                    buffer = routed.instances[buffer_name]
                    if re.match(r"sg13g2_buf_", buffer[0]):
                        return buffer[1]["X"]
                return routed_port
        raise SystemExit(f"leaf {net} has no driver")

    # Tcl edit
    out = []
    out.append("# generated by scripts/eco_plan.py; do not edit")
    out.append("set eco_block [ord::get_db_block]")
    out.append("set eco_db [ord::get_db]")
    out.append("set eco_new_insts {}")
    out.append("set eco_new_nets {}")
    out.append("set eco_removed 0")
    out.append("proc eco_net {name} {")
    out.append("    set net [$::eco_block findNet $name]")
    out.append("    if {$net eq \"NULL\"} { error \"ECO: net $name is not in the database\" }")
    out.append("    return $net")
    out.append("}")
    out.append("proc eco_inst {name} {")
    out.append("    set inst [$::eco_block findInst $name]")
    out.append("    if {$inst eq \"NULL\"} { error \"ECO: instance $name is not in the database\" }")
    out.append("    return $inst")
    out.append("}")

    # removal of the old cone, and the changed D pins freed
    for name in sorted(old_cone):
        out.append(f"odb::dbInst_destroy [eco_inst {tcl_name(name)}]; incr eco_removed")
    for name in changed:
        out.append(f"[[eco_inst {tcl_name(name)}] findITerm D] disconnect")

    # nets of the new logic
    net_names = {}
    counter = 0
    def new_net(net):
        nonlocal counter
        if net not in net_names:
            counter += 1
            net_names[net] = f"{args.name}_net{counter}"
            out.append(f"lappend eco_new_nets [set n [odb::dbNet_create $eco_block {net_names[net]}]]")
        return net_names[net]
    def connect(inst_var, pin, net):
        if net in CONSTANTS:
            tie = "sg13g2_tiehi" if CONSTANTS[net] else "sg13g2_tielo"
            tie_pin = "L_HI" if CONSTANTS[net] else "L_LO"
            name = new_net(f"const:{inst_var}:{pin}")
            tie_inst = f"{args.name}_tie{counter}"
            out.append(f"set t [odb::dbInst_create $eco_block [$eco_db findMaster {tie}] {tie_inst}]")
            out.append(f"lappend eco_new_insts $t")
            out.append(f"[$t findITerm {tie_pin}] connect [eco_net {name}]")
            out.append(f"[{inst_var} findITerm {pin}] connect [eco_net {name}]")
            return
        target = routed_net(net)
        if target is None:
            target = new_net(net)
        elif target.startswith(f"{args.name}_q:"):
            target = new_net(f"q:{target.split(':', 1)[1]}")
        out.append(f"[{inst_var} findITerm {pin}] connect [eco_net {tcl_name(target)}]")

    cell_names = {}
    for index, name in enumerate(sorted(cone)):
        cell_name, connections = new.instances[name]
        cell_names[name] = f"{args.name}_c{index}"
        out.append(f"set i [odb::dbInst_create $eco_block [$eco_db findMaster {cell_name}] {cell_names[name]}]")
        out.append("lappend eco_new_insts $i")
        for pin, net in sorted(connections.items()):
            connect("$i", pin, net)

    # new registers as scan flops in the clock mate's place
    for name in added:
        reg = new_regs[name]
        mate = partners[name]
        twin = twins.get(reg["cell"])
        if twin is None:
            raise SystemExit(f"no scan twin for {reg['cell']}")
        out.append(f"set i [odb::dbInst_create $eco_block [$eco_db findMaster {twin}] {tcl_name(db_name(name))}]")
        out.append("lappend eco_new_insts $i")
        out.append(f"set eco_mate [eco_inst {tcl_name(mate)}]")
        for pin in ("CLK", "RESET_B", "SCE"):
            out.append(f"[$i findITerm {pin}] connect [[$eco_mate findITerm {pin}] getNet]")
        q_net = new_net('q:' + name)
        if name in held:
            hold = f"{args.name}_hold{len(out)}"
            out.append(f"set h [odb::dbInst_create $eco_block [$eco_db findMaster sg13g2_mux2_1] {hold}]")
            out.append("lappend eco_new_insts $h")
            connect("$h", "A1", reg["d"])
            out.append(f"[$h findITerm A0] connect [eco_net {q_net}]")
            connect("$h", "S", held[name])
            d_net = new_net(f"held:{name}")
            out.append(f"[$h findITerm X] connect [eco_net {d_net}]")
            out.append(f"[$i findITerm D] connect [eco_net {d_net}]")
        else:
            connect("$i", "D", reg["d"])
        out.append(f"[$i findITerm Q] connect [eco_net {q_net}]")
        out.append(f"dict set eco_scan_mates {tcl_name(db_name(name))} {tcl_name(db_name(mate))}")

    # changed registers take the new logic
    for name in changed:
        connect(f"[eco_inst {tcl_name(name)}]", "D", new_regs[name]["d"])

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(out) + "\n")
    lines.append(f"old cells removed {len(old_cone)}")
    lines.append(f"new cells {len(cone) + len(added)} ({len(cone)} logic, {len(added)} registers)")
    lines.append(f"new nets {counter}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
