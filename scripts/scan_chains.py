#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py : trace scan chains through gate-level netlists
# ---------------------------------------------------------------------------
"""Trace every scan chain of a netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

# longest chain (Tralee-RX requirements, Modes)
CHAIN_LIMIT = 500

# An assign statement is kept as a buffer of this name
ASSIGN = "$assign"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# ===========================================================================
# Netlist reading
# ===========================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []

    def bits(self, name):
        """Bits of a declared bus, MSB first, or the name itself."""
        if name in self.width:
            high, low = self.width[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def read_expression(stream, position, module):
    """One connection expression; returns its bits (MSB first) and the next position."""
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            part, position = read_expression(stream, position, module)
            bits += part
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        base = token.split("'")[1][0].lower()
        size = int(token.split("'")[0])
        digits = token.split("'")[1][1:].replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)], position + 1
    name = token
    position += 1
    if stream[position] == "[" and not name.startswith("\\"):
        high = int(stream[position + 1])
        if stream[position + 2] == ":":
            low = int(stream[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read_netlist(path, modules):
    with open(path) as handle:
        stream = tokens(handle.read())
    position = 0
    module = None
    while position < len(stream):
        token = stream[position]
        if token == "module":
            module = Module(stream[position + 1])
            modules[module.name] = module
            position += 2
            while stream[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            kind = token
            position += 1
            width = None
            if stream[position] == "[":
                width = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while stream[position] != ";":
                if stream[position] != ",":
                    name = stream[position]
                    if width:
                        module.width[name] = width
                    if kind != "wire":
                        module.direction[name] = kind
                        module.ports.append(name)
                position += 1
            position += 1
        elif token == "assign":
            targets, position = read_expression(stream, position + 1, module)
            sources, position = read_expression(stream, position + 1, module)
            if len(targets) != len(sources):
                raise SystemExit(f"{path}: assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                module.instances.append((ASSIGN, f"{ASSIGN}{len(module.instances)}", {"A": [source], "X": [target]}))
            position += 1
        else:
            cell, name = token, stream[position + 1]
            position += 2
            if stream[position] == "#":
                raise SystemExit(f"{path}: parameterized instance {name}")
            position += 1
            connections = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                pin = stream[position + 1]
                bits, position = read_expression(stream, position + 3, module)
                connections[pin] = bits
                position += 1
            module.instances.append((cell, name, connections))
            position += 2
    return modules


def read_cell_directions(paths):
    """Output pins of every library cell, from the kit's Verilog models."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(2), flags=re.S)
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", body):
                pins.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = pins
    return outputs


# ===========================================================================
# Connectivity
# ===========================================================================
class Level:
    """One module's nets: the driver and the loads of each bit."""

    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.loads = defaultdict(list)
        self.driver = {}
        for cell, name, connections in module.instances:
            if cell in modules:
                outputs = {port for port in modules[cell].ports if modules[cell].direction[port] == "output"}
                child = modules[cell]
            elif cell in cell_outputs:
                outputs = cell_outputs[cell]
                child = None
            else:
                raise SystemExit(f"{module.name}: no model for cell {cell} ({name})")
            for pin, bits in connections.items():
                pin_bits = child.bits(pin) if child else ([pin] if len(bits) == 1 else
                                                          [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)])
                if len(pin_bits) != len(bits):
                    raise SystemExit(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    if pin in outputs:
                        self.driver[net] = (cell, name, pin_bit)
                    else:
                        self.loads[net].append((cell, name, pin_bit))
        self.connections = {name: connections for cell, name, connections in module.instances}
        self.cells = {name: cell for cell, name, connections in module.instances}

    def pin_net(self, instance, pin_bit):
        bits = self.connections[instance]
        match = re.match(r"(.*)\[(\d+)\]$", pin_bit)
        if pin_bit in bits:
            return bits[pin_bit][0]
        pin, index = match.group(1), int(match.group(2))
        return bits[pin][len(bits[pin]) - 1 - index]


def is_buffer(cell):
    return cell == ASSIGN or re.match(r"sg13g2_(buf_|dlygate)", cell) is not None


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_latch(cell):
    return re.match(r"sg13g2_dl[lh]", cell) is not None


def is_plain_flop(cell):
    return re.match(r"sg13g2_df", cell) is not None


# ===========================================================================
# Tracing
# ===========================================================================
class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.levels = {}
        self.chains = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cell_outputs)
        return self.levels[name]

    def next_stops(self, level, net):
        """Scan loads reached from a net through buffers and inverters."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if level.module.direction.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
                stops.append(("port", net, None, inverted))
            for cell, instance, pin in level.loads.get(net, []):
                if is_buffer(cell) and pin == "A":
                    pending.append((level.pin_net(instance, "X"), inverted))
                elif is_inverter(cell) and pin == "A":
                    pending.append((level.pin_net(instance, "Y"), not inverted))
                elif is_scan_flop(cell) and pin == "SCD":
                    stops.append(("flop", instance, cell, inverted))
                elif is_latch(cell) and pin == "D":
                    stops.append(("latch", instance, cell, inverted))
                elif cell in self.modules and pin.startswith("scan_in"):
                    stops.append(("partition", instance, pin, inverted))
        return stops

    def trace_module(self, name):
        """Every chain of one module, keyed by its scan_in bit."""
        if name in self.chains:
            return self.chains[name]
        level = self.level(name)
        chains = {}
        visited = set()
        for port_bit in level.module.bits("scan_in"):
            net = port_bit
            members = []
            latches = []
            partitions = []
            inverted = False
            while True:
                stops = self.next_stops(level, net)
                if len(stops) != 1:
                    where = members[-1] if members else port_bit
                    kinds = ", ".join(f"{kind} {what}" for kind, what, _, _ in stops) or "nothing"
                    raise ChainError(f"{name}: chain from {port_bit} reaches {kinds} after {where}")
                kind, what, extra, flip = stops[0]
                inverted ^= flip
                if kind == "port":
                    chains[port_bit] = {"out": what, "members": members, "latches": latches,
                                        "partitions": partitions, "inverted": inverted}
                    break
                if kind == "flop":
                    if what in visited:
                        raise ChainError(f"{name}: flop {what} is passed twice")
                    visited.add(what)
                    members.append(what)
                    q_net = level.pin_net(what, "Q") if "Q" in level.connections[what] else None
                    if q_net is None:
                        net = level.pin_net(what, "Q_N")
                        inverted = not inverted
                    else:
                        net = q_net
                elif kind == "latch":
                    latches.append(what)
                    net = level.pin_net(what, "Q")
                else:
                    inner = self.trace_module(level.cells[what])
                    chain = inner[extra]
                    partitions.append((what, extra))
                    members += [f"{what}/{member}" for member in chain["members"]]
                    latches += [f"{what}/{latch}" for latch in chain["latches"]]
                    inverted ^= chain["inverted"]
                    net = level.pin_net(what, chain["out"])
        flops = {instance for cell, instance, _ in level.module.instances if is_scan_flop(cell)}
        plain = [instance for cell, instance, _ in level.module.instances if is_plain_flop(cell)]
        if plain:
            raise ChainError(f"{name}: {len(plain)} flops without scan, first {plain[0]}")
        left = sorted(flops - visited)
        if left:
            raise ChainError(f"{name}: {len(left)} scan flops on no chain, first {left[0]}")
        self.chains[name] = chains
        return chains


class ChainError(Exception):
    pass


# ===========================================================================
# Test controls and shift-time pins
# ===========================================================================
def source_port(level, net):
    """The port behind a net, through buffers and inverters, with its polarity."""
    inverted = False
    for _ in range(64):
        if net in level.module.direction or net.split("[")[0] in level.module.direction:
            return net, inverted
        if net not in level.driver:
            return None, inverted
        cell, instance, pin = level.driver[net]
        if is_buffer(cell):
            net = level.pin_net(instance, "A")
        elif is_inverter(cell):
            net = level.pin_net(instance, "A")
            inverted = not inverted
        else:
            return f"{cell} {instance}", inverted
    return None, inverted


def check_controls(tracer, name, problems):
    """Flops' SCE from scan_en and clock gates' SCE from scan_mode."""
    level = tracer.level(name)
    counts = defaultdict(int)
    for cell, instance, connections in level.module.instances:
        if is_scan_flop(cell):
            wanted, pin = "scan_en", "SCE"
        elif cell == "sg13g2_slgcp_1":
            wanted, pin = "scan_mode", "SCE"
        else:
            continue
        source, inverted = source_port(level, level.pin_net(instance, pin))
        if source != wanted or inverted:
            problems.append(f"{name}: {instance}.{pin} comes from {source}{' inverted' if inverted else ''}, not {wanted}")
        counts[cell] += 1
    return counts


def escape(name):
    """A netlist name as a SystemVerilog identifier."""
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name.lstrip("\\") + " "


def reference(scope, net):
    """Hierarchical reference to a net bit of a netlist module."""
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", net)
    if match:
        return f"{scope}.{match.group(1)}[{match.group(2)}]"
    return f"{scope}.{escape(net)}"


def shift_pins(tracer, name, scope):
    """Flop reset nets (must be 1 in shift) and SRAM enables (must be 0)."""
    level = tracer.level(name)
    resets = {}
    enables = {}
    for cell, instance, connections in level.module.instances:
        if cell in tracer.modules:
            inner_resets, inner_enables = shift_pins(tracer, cell, f"{scope}.{escape(instance)}")
            resets.update(inner_resets)
            enables.update(inner_enables)
        elif (is_scan_flop(cell) or is_plain_flop(cell) or is_latch(cell)) and "RESET_B" in connections:
            net = level.pin_net(instance, "RESET_B")
            if not net.startswith("1'b"):
                resets.setdefault(reference(scope, net), instance)
        elif cell.startswith("RM_IHPSG13"):
            for pin in connections:
                if re.match(r"^[AB]_(MEN|WEN|REN|BIST_EN|BIST_MEN|BIST_WEN|BIST_REN)$", pin):
                    net = level.pin_net(instance, pin)
                    if net.startswith("1'b"):
                        if net != "1'b0":
                            raise ChainError(f"{name}: {instance}.{pin} tied to {net}")
                        continue
                    enables[f"{scope}.{escape(instance)}.{pin}"] = net
    return resets, enables


# ===========================================================================
# Outputs
# ===========================================================================
def port_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def write_include(path, name, chains, resets, enables):
    """Chain parameters, unless chains is None, and the reset and enable watch."""
    reset_refs = sorted(resets)
    enable_refs = sorted(enables)
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from the {name} netlist\n")
        if chains is not None:
            ordered = sorted(chains.items(), key=lambda item: port_index(item[0]))
            lengths = ", ".join(str(len(chain["members"])) for _, chain in ordered)
            outputs = ", ".join(str(port_index(chain["out"])) for _, chain in ordered)
            inverted = ", ".join(str(int(chain["inverted"])) for _, chain in ordered)
            handle.write(f"localparam int CHAINS = {len(ordered)};\n")
            handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam int OUTPUT [CHAINS] = '{{{outputs}}};\n")
            handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write(f"localparam int RESET_NETS = {len(reset_refs)};\n")
        handle.write(f"localparam int ENABLE_PINS = {len(enable_refs)};\n")
        names = ", ".join(f'"{ref} at {resets[ref]}"'.replace("\\", "\\\\") for ref in reset_refs)
        handle.write(f"localparam string RESET_NAME [RESET_NETS] = '{{{names}}};\n")
        names = ", ".join(f'"{ref}"'.replace("\\", "\\\\") for ref in enable_refs)
        handle.write(f"localparam string ENABLE_NAME [ENABLE_PINS] = '{{{names}}};\n")
        handle.write("wire [RESET_NETS-1:0] reset_nets;\n")
        for index, ref in enumerate(reset_refs):
            handle.write(f"assign reset_nets[{index}] = {ref};\n")
        handle.write("wire [ENABLE_PINS-1:0] enable_pins;\n")
        for index, ref in enumerate(enable_refs):
            handle.write(f"assign enable_pins[{index}] = {ref};\n")


def package_value(path, name):
    with open(path) as handle:
        match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise SystemExit(f"{path}: no {name}")
    return int(match.group(1))


def check_partition_ports(chains, package, problems):
    """Top chains first, then DET_CHAINS bits for each partition u_det<k>."""
    top_chains = package_value(package, "TOP_CHAINS")
    det_chains = package_value(package, "DET_CHAINS")
    for port_bit, chain in chains.items():
        index = port_index(port_bit)
        if index < top_chains:
            wanted = []
        else:
            partition, inner = divmod(index - top_chains, det_chains)
            wanted = [(f"u_det{partition}", f"scan_in[{inner}]")]
        if chain["partitions"] != wanted:
            passed = ", ".join(f"{instance}.{pin}" for instance, pin in chain["partitions"]) or "no partition"
            problems.append(f"{port_bit} passes {passed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of library cells and macros")
    parser.add_argument("--report", help="table of chains")
    parser.add_argument("--include", help="SystemVerilog include for the testbench")
    parser.add_argument("--scope", default="dut", help="testbench path of the traced module")
    parser.add_argument("--package", help="package with TOP_CHAINS and DET_CHAINS, for a level with partitions")
    parser.add_argument("--pins-only", action="store_true",
                        help="no chains: only the reset nets and SRAM enables, for a netlist without scan")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cell_outputs = read_cell_directions(arguments.cells)
    cell_outputs[ASSIGN] = {"X"}
    modules = {}
    for path in arguments.netlists:
        read_netlist(path, modules)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {' '.join(arguments.netlists)}")

    tracer = Tracer(modules, cell_outputs)
    if arguments.pins_only:
        resets, enables = shift_pins(tracer, arguments.top, arguments.scope)
        print(f"{arguments.top}: {len(resets)} reset nets, {len(enables)} SRAM enable pins")
        if arguments.include:
            write_include(arguments.include, arguments.top, None, resets, enables)
        return 0

    problems = []
    try:
        chains = tracer.trace_module(arguments.top)
        resets, enables = shift_pins(tracer, arguments.top, arguments.scope)
    except ChainError as error:
        print(f"scan chains: FAIL {error}")
        return 1
    for name in tracer.chains:
        counts = check_controls(tracer, name, problems)
        print(f"{name}: {counts.get('sg13g2_slgcp_1', 0)} clock gates, "
              f"{sum(value for key, value in counts.items() if is_scan_flop(key))} scan flops")

    lines = []
    for port_bit, chain in sorted(chains.items(), key=lambda item: port_index(item[0])):
        length = len(chain["members"])
        lines.append(f"{port_bit:14} {chain['out']:15} {length:6} {len(chain['latches']):8} "
                     f"{'yes' if chain['inverted'] else 'no':9}")
        if port_index(port_bit) != port_index(chain["out"]):
            problems.append(f"{port_bit} ends at {chain['out']}")
        if length > CHAIN_LIMIT:
            problems.append(f"{port_bit} holds {length} flops, over {CHAIN_LIMIT}")
        if length == 0:
            problems.append(f"{port_bit} holds no flop")
    if arguments.package:
        check_partition_ports(chains, arguments.package, problems)
    lengths = [len(chain["members"]) for chain in chains.values()]
    header = f"{'scan_in':14} {'scan_out':15} {'flops':>6} {'latches':>8} inverted"
    summary = (f"{arguments.top}: {len(chains)} chains, {sum(lengths)} flops, "
               f"lengths {min(lengths)} to {max(lengths)}, {len(resets)} reset nets, {len(enables)} SRAM enable pins")
    text = "\n".join([header] + lines + [summary]) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(summary)
    if arguments.include:
        write_include(arguments.include, arguments.top, chains, resets, enables)

    for problem in problems:
        print(f"scan chains: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
