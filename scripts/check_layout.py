#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_layout.py : partition channels and die utilization of the layout
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ===========================================================================
# Targets
# ===========================================================================
# Tralee-RX requirements, Floorplan and Targets. The starting utilization is
# given to a whole percent, so a start that rounds to 56% meets it.
CHANNEL_MAX = 40.0
START_UTILIZATION = (55.5, 56.5)
COPIES = 4

# Fill and decap cells only fill rows and count as free area
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")


# ===========================================================================
# Areas
# ===========================================================================
def core_box(design, text):
    origins = [(float(x), float(y)) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    if not origins:
        raise ValueError("no rows, so no core")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = design["die"]
    margin_x = min(x for x, _ in origins) / units - die[0]
    margin_y = min(y for _, y in origins) / units - die[1]
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def rect_area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def content(design, sizes, floorplan, leave_out=()):
    missing = sorted({component["master"] for component in design["components"].values()} - set(sizes) - set(leave_out))
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
    masters = {name for name in sizes if not PHYSICAL_ONLY.match(name)} - set(leave_out)
    return floorplan.area(design, sizes, masters)


def utilization(top_path, partition_path, sizes, floorplan):
    top_text = open(top_path).read()
    top = floorplan.read_def(top_path)
    partition = floorplan.read_def(partition_path)
    copies = floorplan.macros_of(top, sizes, {floorplan.PARTITION})
    if len(copies) != COPIES:
        raise ValueError(f"{top_path} holds {len(copies)} partitions, not {COPIES}")
    core = core_box(top, top_text)
    top_area = content(top, sizes, floorplan, leave_out={floorplan.PARTITION})
    partition_area = content(partition, sizes, floorplan)
    total = top_area + len(copies) * partition_area
    return {
        "top_um2": top_area,
        "partition_um2": partition_area,
        "core_um2": rect_area(core),
        "die_um2": rect_area(top["die"]),
        "pct": 100.0 * total / rect_area(core),
    }, top, partition


# ===========================================================================
# Channels
# ===========================================================================
# Two partitions are adjacent where they face each other across a gap that
# no third partition enters. The gap is measured across the facing edges.
def facing(a, b):
    if a[0] < b[2] and b[0] < a[2]:
        low, high = (a, b) if a[1] <= b[1] else (b, a)
        return (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1]), high[1] - low[3]
    if a[1] < b[3] and b[1] < a[3]:
        low, high = (a, b) if a[0] <= b[0] else (b, a)
        return (low[2], max(low[1], high[1]), high[0], min(low[3], high[3])), high[0] - low[2]
    return None, None


def channels(boxes):
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            gap, width = facing(boxes[first], boxes[second])
            if gap is None:
                continue
            others = [boxes[name] for name in names if name not in (first, second)]
            if not any(other[0] < gap[2] and gap[0] < other[2] and other[1] < gap[3] and gap[1] < other[3] for other in others):
                found.append((first, second, width))
    return found


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="final DEF of the top level")
    parser.add_argument("--partition", required=True, help="final DEF of the partition")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract LEF")
    parser.add_argument("--start-top", required=True, help="DEF of the top at its floorplan")
    parser.add_argument("--start-partition", required=True, help="DEF of the partition at its floorplan")
    arguments = parser.parse_args()
    paths = {name: os.path.abspath(value) for name, value in vars(arguments).items()}

    lines = []
    faults = []

    def line(name, value, note=""):
        lines.append(f"{name:<30} {value:>12}  {note}".rstrip())

    def fault(text):
        faults.append(text)
        lines.append(f"FAIL {text}")

    try:
        # The floorplan check reads the flow's settings from the repository
        os.chdir(ROOT)
        sys.path.insert(0, os.path.join(ROOT, "scripts"))
        import check_floorplan as floorplan

        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        sram_lefs = os.path.join(kit, "sg13g2_sram", "lef")
        lefs += [os.path.join(sram_lefs, name) for name in sorted(os.listdir(sram_lefs))]
        lefs.append(paths["partition_lef"])
        sizes = floorplan.read_lef_sizes(lefs)
        if floorplan.PARTITION not in sizes:
            raise ValueError(f"{paths['partition_lef']} has no macro {floorplan.PARTITION}")

        # Utilization
        final, top, partition = utilization(paths["top"], paths["partition"], sizes, floorplan)
        start, _, _ = utilization(paths["start_top"], paths["start_partition"], sizes, floorplan)

        # Partition outline
        die = partition["die"]
        outline = (die[2] - die[0], die[3] - die[1])
        line("partition_lef_um", "{:.2f} x {:.2f}".format(*sizes[floorplan.PARTITION]))
        if any(abs(left - right) > 0.01 for left, right in zip(outline, sizes[floorplan.PARTITION])):
            fault("the partition's LEF size differs from its DEF die {:.2f} x {:.2f} um".format(*outline))

        line("core_um2", f"{final['core_um2']:.0f}", f"die {final['die_um2']:.0f}")
        line("start_top_cells_um2", f"{start['top_um2']:.0f}", "with SRAMs")
        line("start_partition_cells_um2", f"{start['partition_um2']:.0f}", "with SRAMs, each of four")
        line("start_utilization_pct", f"{start['pct']:.1f}", "target 56, {:.1f} to {:.1f}".format(*START_UTILIZATION))
        line("final_top_cells_um2", f"{final['top_um2']:.0f}", "with SRAMs")
        line("final_partition_cells_um2", f"{final['partition_um2']:.0f}", "with SRAMs, each of four")
        line("final_utilization_pct", f"{final['pct']:.1f}", "reported")
        if not START_UTILIZATION[0] <= start["pct"] < START_UTILIZATION[1]:
            fault(f"starting utilization {start['pct']:.1f}% is not the target of 56%")

        # Channels
        copies = floorplan.macros_of(top, sizes, {floorplan.PARTITION})
        boxes = {name: floorplan.box(component, sizes) for name, component in copies.items()}
        for name in sorted(boxes):
            line(f"{name}_at_um", "{:.2f} {:.2f}".format(*boxes[name][:2]))
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                if floorplan.overlap(boxes[first], boxes[second]):
                    fault(f"{first} overlaps {second}")
        adjacent = set()
        for first, second, gap in channels(boxes):
            adjacent.update((first, second))
            line(f"channel_{first}_{second}_um", f"{gap:.2f}", f"limit {CHANNEL_MAX:.0f}")
            if gap > CHANNEL_MAX + 1e-6:
                fault(f"channel of {gap:.2f} um between {first} and {second}, over {CHANNEL_MAX:.0f} um")
        for name in names:
            if name not in adjacent:
                fault(f"{name} faces no other partition")
    except (OSError, ValueError, KeyError, AttributeError, ImportError) as error:
        fault(f"cannot check the layout: {error}")

    print("\n".join(lines))
    print(f"{'result':<30} {'FAIL' if faults else 'PASS':>12}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
