#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
# ---------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys
import tomllib

# ===========================================================================
# Targets
# ===========================================================================
PARTITION = "det_group"
TOP = "tralee_rx"

SRAM_HALO = {"det_group": 10.0, "tralee_rx": 5.0}
# The strip's SRAMs face each other in pairs, one of each pair mirrored
SRAM_ORIENTATIONS = {"det_group": ("N",), "tralee_rx": ("N", "FS")}
SRAM_GAP = (35.0, 45.0)
CHANNEL_MAX = 40.0
CHAIN_MAX = 500
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
LOCKUP_LATCH = "sg13g2_dllrq_1"

# Pin sides of the top, by port name
TOP_SIDES = [
    ("west", re.compile(r"^(clk_hs|clk_ls|clk_scan|mode_nonly|rst_core_n|rst_ls_n|s868_.*|s169_.*)$")),
    ("north", re.compile(r"^(m_frame_.*|s_axil_.*|clk_core_out|clk_ctl_out)$")),
    ("south", re.compile(r"^(scan_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")),
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# The outline follows the flow's settings, so that the layout is held to the
# floorplan that the plan derives and the flow builds.
def flow_setting(level, name):
    text = open(os.path.join("flow", level, "setup.tcl")).read()
    return float(re.search(rf"^set\s+{name}\s+([\d.]+)", text, re.M).group(1))


DIE = {level: (flow_setting(level, "die_width"), flow_setting(level, "die_height")) for level in (PARTITION, TOP)}
STRIP_WIDTH = flow_setting(TOP, "strip_width")


# ===========================================================================
# Readers
# ===========================================================================
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "blockages": [], "supply_layers": set()}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(1)) / units if placed else None,
            "y": float(placed.group(2)) / units if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for item in statements(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    for item in statements(text, "SPECIALNETS"):
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    for match in re.finditer(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        design["blockages"].append([float(value) / units for value in match.groups()])
    return design


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def layer_index(name):
    return LAYERS.index(name)


def signal_layers(setup):
    match = re.search(r"^set\s+signal_layers\s+(\S+)-(\S+)", open(setup).read(), re.M)
    return match.group(1), match.group(2)


# ===========================================================================
# Checks
# ===========================================================================
class Findings:
    def __init__(self, level):
        self.level = level
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def check_outline(design, level, found):
    width, height = DIE[level]
    die = design["die"]
    if abs(die[2] - die[0] - width) > 0.01 or abs(die[3] - die[1] - height) > 0.01:
        found.fault(f"die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, not {width} x {height}")


def check_placed(design, found):
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    if unplaced:
        found.fault(f"{len(unplaced)} components are not placed, first {unplaced[0]}")


def macros_of(design, sizes, block_masters):
    return {name: component for name, component in design["components"].items() if component["master"] in block_masters}


def check_macros(design, sizes, macros, found, orientations=("N",)):
    for name, component in macros.items():
        if component["orient"] not in orientations:
            found.fault(f"{name} is in orientation {component['orient']}, not {' or '.join(orientations)}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            found.fault(f"{name} is not fixed")
        rect = box(component, sizes)
        die = design["die"]
        if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
            found.fault(f"{name} lies outside the die")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(box(macros[first], sizes), box(macros[second], sizes)):
                found.fault(f"{first} overlaps {second}")


def check_keepouts(design, sizes, srams, found, halo, strip=None):
    keepouts = [grow(box(component, sizes), halo) for component in srams.values()]
    cells = [(name, component) for name, component in design["components"].items()
             if name not in srams and component["master"] in sizes and component["x"] is not None]
    inside = 0
    outside_strip = 0
    for name, component in cells:
        rect = box(component, sizes)
        if any(overlap(rect, keepout) for keepout in keepouts):
            inside += 1
            if inside == 1:
                found.fault(f"{name} lies within {halo} um of an SRAM")
        if strip is not None and rect[2] > strip + 1e-6 and sizes[component["master"]][1] < 10.0:
            outside_strip += 1
            if outside_strip == 1:
                found.fault(f"{name} lies outside the top strip, in a channel or over a partition")
    if inside > 1:
        found.fault(f"{inside} cells in all lie within SRAM keep-outs")
    if outside_strip > 1:
        found.fault(f"{outside_strip} cells in all lie outside the top strip")


def check_partition_floorplan(design, sizes, srams, found):
    die = design["die"]
    row = sorted(srams.values(), key=lambda component: component["x"])
    if len(row) != 3:
        found.fault(f"{len(row)} SRAMs, not three")
        return
    tops = [box(component, sizes)[3] for component in row]
    if max(die[3] - top for top in tops) > 10.0 or max(tops) - min(tops) > 0.01:
        found.fault("the SRAMs do not stand in one row along the north edge")
    for left, right in zip(row, row[1:]):
        gap = right["x"] - box(left, sizes)[2]
        if not SRAM_GAP[0] <= gap <= SRAM_GAP[1]:
            found.fault(f"SRAMs {gap:.1f} um apart, not about 40")
    row_bottom = min(component["y"] for component in row)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None or abs(pin["x"] - die[0]) > 1.0:
            found.fault(f"pin {name} is not on the west edge")
        elif pin["y"] > row_bottom - SRAM_HALO[PARTITION]:
            found.fault(f"pin {name} is not below the SRAM row")


def side_of(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(die[2] - pin["x"]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def check_top_floorplan(design, sizes, partitions, found):
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for side, pattern in TOP_SIDES if pattern.match(name)), None)
        if wanted is None:
            found.fault(f"pin {name} has no side in the plan")
        elif pin["x"] is None or side_of(pin, die) != wanted:
            found.fault(f"pin {name} is not on the {wanted} edge")
        elif wanted in ("north", "south") and pin["x"] > STRIP_WIDTH:
            found.fault(f"pin {name} is not within the top strip")
    stack = sorted((box(component, sizes) for component in partitions.values()), key=lambda rect: rect[1])
    if len(stack) != 4:
        found.fault(f"{len(stack)} partitions, not four")
    for lower, upper in zip(stack, stack[1:]):
        channel = upper[1] - lower[3]
        if channel > CHANNEL_MAX + 1e-6:
            found.fault(f"channel of {channel:.1f} um between partitions")
    for rect in stack:
        if rect[0] - STRIP_WIDTH > CHANNEL_MAX + 1e-6:
            found.fault(f"channel of {rect[0] - STRIP_WIDTH:.1f} um between the strip and a partition")
        if rect[0] < STRIP_WIDTH:
            found.fault("a partition reaches into the top strip")
    if stack:
        found.note("channels " + ", ".join(f"{upper[1] - lower[3]:.1f}" for lower, upper in zip(stack, stack[1:])) + " um")


def check_layers(design, level, setup, limits, found):
    routing = tomllib.load(open(limits, "rb"))["routing"]
    low, high = signal_layers(setup)
    if high != routing["top_layer"]:
        found.fault(f"the flow routes signals up to {high}, the limit is {routing['top_layer']}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_index(pin["layer"]) > layer_index(routing["top_layer"]):
            found.fault(f"pin {name} is on {pin['layer']}, above {routing['top_layer']}")
    supply = [layer for layer in design["supply_layers"] if layer in LAYERS]
    if not supply:
        found.fault("no supply wiring")
    elif max(supply, key=layer_index) != routing["top_supply_layer"]:
        found.fault(f"the grid reaches {max(supply, key=layer_index)}, not {routing['top_supply_layer']}")


def check_chains(design, found):
    flops = {name for name, component in design["components"].items() if SCAN_FLOPS.match(component["master"])}
    latches = {name for name, component in design["components"].items() if component["master"] == LOCKUP_LATCH}
    loads = {}
    driver_of = {}
    buffers = {name for name, component in design["components"].items() if re.match(r"^sg13g2_(buf|dlygate)", component["master"])}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("Q", "X"):
                driver_of[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))

    # Loads of a net, seen through the buffers that repair put in
    def reached(net, depth=0):
        pins = []
        for instance, pin in loads.get(net, []):
            if instance in buffers and pin == "A" and depth < 64:
                pins += reached(driver_of.get((instance, "X")), depth + 1)
            else:
                pins.append((instance, pin))
        return pins

    # A scan output at the end of a net, through buffers
    def reaches_port(net, depth=0):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN" and pin.startswith("scan_out["):
                return True
            if instance in buffers and pin == "A" and depth < 64 and reaches_port(driver_of.get((instance, "X")), depth + 1):
                return True
        return False

    port_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port_nets[pin] = net
    visited = set()
    chains = 0
    for port in sorted(name for name in port_nets if name.startswith("scan_in[")):
        net = port_nets[port]
        length = 0
        for step in range(len(flops) + len(latches) + 2):
            nexts = [(instance, pin) for instance, pin in reached(net)
                     if (pin == "SCD" and instance in flops) or (pin == "D" and instance in latches)]
            if not nexts:
                break
            instance, pin = nexts[0]
            if instance in flops:
                if instance in visited:
                    found.fault(f"{instance} lies on two chains")
                    break
                visited.add(instance)
                length += 1
            net = driver_of.get((instance, "Q"))
            if net is None:
                break
        if length == 0:
            continue
        chains += 1
        if not reaches_port(net):
            found.fault(f"chain from {port} does not reach a scan output")
        if length > CHAIN_MAX:
            found.fault(f"chain from {port} holds {length} flops, over {CHAIN_MAX}")
    missing = len(flops) - len(visited)
    if missing:
        found.fault(f"{missing} of {len(flops)} scan flops are on no chain")
    found.note(f"{chains} chains, {len(flops)} scan flops")
    return flops


def area(design, sizes, masters=None):
    total = 0.0
    for component in design["components"].values():
        if component["master"] in sizes and (masters is None or component["master"] in masters):
            width, height = sizes[component["master"]]
            total += width * height
    return total


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="placed DEF of the partition")
    parser.add_argument("--top", help="placed DEF of the top level")
    parser.add_argument("--partition-lef", help="the partition's abstract LEF, for the top")
    parser.add_argument("--root", default=".", help="the repository")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name) for name in sorted(os.listdir(os.path.join(kit, "sg13g2_sram", "lef")))]
    if arguments.partition_lef:
        lefs.append(arguments.partition_lef)
    sizes = read_lef_sizes(lefs)
    sram_masters = {name for name in sizes if name.startswith("RM_IHPSG13_")}
    reports = []

    partition = read_def(arguments.partition)
    found = Findings(PARTITION)
    check_outline(partition, PARTITION, found)
    check_placed(partition, found)
    srams = macros_of(partition, sizes, sram_masters)
    check_macros(partition, sizes, srams, found)
    check_keepouts(partition, sizes, srams, found, SRAM_HALO[PARTITION])
    check_partition_floorplan(partition, sizes, srams, found)
    check_layers(partition, PARTITION, os.path.join(arguments.root, "flow", PARTITION, "setup.tcl"),
                 os.path.join(arguments.root, "signoff", f"{PARTITION}.limits.toml"), found)
    check_chains(partition, found)
    partition_content = area(partition, sizes)
    reports.append(found)

    if arguments.top:
        top = read_def(arguments.top)
        found = Findings(TOP)
        check_outline(top, TOP, found)
        check_placed(top, found)
        srams = macros_of(top, sizes, sram_masters)
        partitions = macros_of(top, sizes, {PARTITION})
        check_macros(top, sizes, srams, found, SRAM_ORIENTATIONS[TOP])
        check_macros(top, sizes, partitions, found)
        check_keepouts(top, sizes, srams, found, SRAM_HALO[TOP], strip=STRIP_WIDTH)
        check_top_floorplan(top, sizes, partitions, found)
        check_layers(top, TOP, os.path.join(arguments.root, "flow", TOP, "setup.tcl"),
                     os.path.join(arguments.root, "signoff", f"{TOP}.limits.toml"), found)
        check_chains(top, found)
        die = top["die"]
        content = area(top, sizes, set(sizes) - {PARTITION}) + len(partitions) * partition_content
        utilization = 100.0 * content / ((die[2] - die[0]) * (die[3] - die[1]))
        # The 56% is the starting utilization, which check_layout.py holds
        # at the floorplan; the placed figure includes repair buffers.
        found.note(f"utilization of the placed die {utilization:.1f}%, both levels")
        reports.append(found)

    failed = 0
    for found in reports:
        for note in found.notes:
            print(f"{found.level}: {note}")
        for fault in found.faults:
            print(f"{found.level}: FAIL {fault}")
        failed += len(found.faults)
    print(f"{sum(len(found.faults) == 0 for found in reports)} passed, {sum(len(found.faults) > 0 for found in reports)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
