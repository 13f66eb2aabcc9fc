#!/usr/bin/env python3
"""Targets that sign-off does not measure, read from the routed layouts and scan descriptions."""

import argparse
import os
import re
import sys

SLVT_SHARE_MAX = 25.0
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_MAX_UM = 12.0
CHAINS_MAX = 32
CHAIN_LENGTH_MAX = 1500
CHAIN_SPREAD_MAX = 0.05
PARTITION_TOP_LAYER = 6
TOP_SIGNAL_TOP_LAYER = 7
TOP_SUPPLY_TOP_LAYER = 9

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL_OR_DECAP = re.compile(r"^(FILLER|DECAP)")


class InputError(Exception):
    pass


def metal_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match[1]) if match else None


# LEF: macro sizes and the metals of each via
def read_lef(path, sizes, vias):
    if not os.path.isfile(path):
        raise InputError(f"missing LEF {path}")
    macro = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "VIA" and macro is None and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif words[0] == "LAYER" and via:
                level = metal_level(words[1].rstrip(";"))
                if level:
                    vias[via].add(level)
            elif words[0] == "END" and len(words) >= 2 and words[1] in (macro, via):
                macro = via = None


# DEF: components, rows, pins and wiring, one pass
class Layout:
    def __init__(self, path, vias):
        if not os.path.isfile(path):
            raise InputError(f"missing DEF {path}")
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pin_levels = {"signal": set(), "supply": set()}
        self.wire_levels = {"signal": set(), "supply": set()}
        self.vias = dict(vias)
        self._read()
        if self.design is None or self.units is None or self.die is None:
            raise InputError(f"{path} lacks DESIGN, UNITS or DIEAREA")
        if not self.components:
            raise InputError(f"{path} has no components")

    def _read(self):
        section = None
        statement = []
        with open(self.path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        self._statement(section, statement)
                    section = None
                    statement = []
                    continue
                if words[0] == "-" and statement:
                    self._statement(section, statement)
                    statement = []
                statement.extend(words)
        if section is not None:
            raise InputError(f"{self.path} ends inside {section}")

    def _statement(self, section, words):
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{self.path}: {section} entry not understood: {' '.join(words[:8])}")
        if section == "VIAS":
            levels = set()
            for index, word in enumerate(words):
                if word in ("LAYERS", "RECT", "POLYGON"):
                    for layer in words[index + 1:index + 4] if word == "LAYERS" else words[index + 1:index + 2]:
                        if metal_level(layer):
                            levels.add(metal_level(layer))
            self.vias[words[1]] = levels
        elif section == "COMPONENTS":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                self.components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            else:
                self.components.append((words[1], words[2], None, None, None))
        elif section == "PINS":
            kind = "supply" if any(words[index + 1] in ("POWER", "GROUND") for index, word in enumerate(words[:-1])
                                   if word == "USE") else "signal"
            for index, word in enumerate(words[:-1]):
                if word == "LAYER" and metal_level(words[index + 1]):
                    self.pin_levels[kind].add(metal_level(words[index + 1]))
        else:
            uses = [words[index + 1] for index, word in enumerate(words[:-1]) if word == "USE"]
            kind = "supply" if uses and uses[0] in ("POWER", "GROUND") else "signal"
            levels = self.wire_levels[kind]
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    level = metal_level(words[index + 1])
                    if level:
                        levels.add(level)
                elif word in self.vias:
                    levels.update(self.vias[word])
            if words[-1] in self.vias:
                levels.update(self.vias[words[-1]])

    def microns(self, value):
        return value / self.units

    def row_boxes(self):
        if not self.rows:
            raise InputError(f"{self.path} has no rows")
        boxes = []
        for row in self.rows:
            # ROW name site x y orient DO nx BY ny STEP sx sy
            x, y = int(row[3]), int(row[4])
            count_x, count_y = int(row[7]), int(row[9])
            step_x = int(row[11]) if len(row) > 11 else 0
            step_y = int(row[12]) if len(row) > 12 else 0
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x, y + max(count_y - 1, 0) * step_y, row[2]))
        return boxes


def site_size(lef_sites, name):
    if name not in lef_sites:
        raise InputError(f"site {name} is in no LEF")
    return lef_sites[name]


def read_sites(path):
    sites = {}
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            # A macro names its site as "SITE name ;", which is no definition.
            if words[:1] == ["SITE"] and len(words) == 2:
                site = words[1]
            elif words[:1] == ["SIZE"] and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and site and words[1:2] == [site]:
                site = None
    return sites


# Scan descriptions
def read_scan(path, level):
    if not os.path.isfile(path):
        raise InputError(f"missing scan description {path}")
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if words[:1] == ["level"] and len(words) == 2:
                if words[1] != level:
                    raise InputError(f"{path} describes {words[1]}, not {level}")
            elif words[:1] == ["chain"] and len(words) == 6:
                current = int(words[1])
                chains[current] = {"length": int(words[4]), "lockups": int(words[5]), "flops": 0, "latches": 0}
            elif words[:1] in (["flop"], ["lockup"]) and len(words) == 4 and current is not None \
                    and int(words[1]) == current:
                chains[current]["flops" if words[0] == "flop" else "latches"] += 1
            else:
                raise InputError(f"{path} line {number} is not understood: {line.strip()}")
    if not chains:
        raise InputError(f"{path} lists no chain")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"] or chain["latches"] != chain["lockups"]:
            raise InputError(f"{path}: chain {index} lists {chain['flops']} flops and {chain['latches']} lockups "
                             f"against its header")
    return [chain["flops"] for chain in chains.values()]


# Report
results = []


def report(name, measured, passed):
    results.append(passed)
    print(f"{name:<28} {measured:<58} {'PASS' if passed else 'FAIL'}")


def check_slvt(level, layout, sizes):
    cells = [master for _, master, *_ in layout.components
             if not PHYSICAL_ONLY.match(master) and master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))]
    others = [master for _, master, *_ in layout.components
              if not PHYSICAL_ONLY.match(master) and master not in sizes]
    if others:
        raise InputError(f"{layout.path}: no LEF for {sorted(set(others))[:5]}")
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    share = 100.0 * slvt / len(cells)
    report(f"slvt_share {level}", f"{share:.1f}% ({slvt} of {len(cells)} cells)", share <= SLVT_SHARE_MAX)


def check_utilization(layout, sizes, sites):
    rows = layout.row_boxes()
    x0 = min(box[0] for box in rows)
    y0 = min(box[1] for box in rows)
    x1 = max(box[2] + layout.units * site_size(sites, box[4])[0] for box in rows)
    y1 = max(box[3] + layout.units * site_size(sites, box[4])[1] for box in rows)
    core = layout.microns(x1 - x0) * layout.microns(y1 - y0)
    used = 0.0
    for _, master, *_ in layout.components:
        if FILL_OR_DECAP.match(master):
            continue
        if master not in sizes:
            raise InputError(f"{layout.path}: no LEF for {master}")
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core
    report(f"utilization {layout.design}", f"{utilization:.1f}% ({used:.1f} of {core:.1f} um2, target 54%)",
           abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)


def check_channels(top, partition):
    width = partition.microns(partition.die[2] - partition.die[0])
    height = partition.microns(partition.die[3] - partition.die[1])
    boxes = []
    for name, master, x, y, orientation in top.components:
        if master != partition.design:
            continue
        if x is None:
            raise InputError(f"{top.path}: partition {name} is not placed")
        w, h = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, top.microns(x), top.microns(y), top.microns(x) + w, top.microns(y) + h))
    if len(boxes) < 2:
        raise InputError(f"{top.path} places {len(boxes)} instances of {partition.design}")
    die_x0, die_y0, die_x1, die_y1 = (top.microns(value) for value in top.die)
    middle = (die_y0 + die_y1) / 2
    north = sorted((box for box in boxes if (box[2] + box[4]) / 2 > middle), key=lambda box: box[1])
    south = sorted((box for box in boxes if (box[2] + box[4]) / 2 <= middle), key=lambda box: box[1])

    # Between the partitions of one edge, and between each partition and the die's edges.
    # The spine between the north and south rows is the one channel left free.
    pairs = []
    margins = []
    for edge, side in (("north", north), ("south", south)):
        for west, east in zip(side, side[1:]):
            pairs.append((f"{west[0]}-{east[0]}", east[1] - west[3]))
        if side:
            margins.append((f"west of {side[0][0]}", side[0][1] - die_x0))
            margins.append((f"east of {side[-1][0]}", die_x1 - side[-1][3]))
        for box in side:
            margins.append((f"{edge} of {box[0]}", die_y1 - box[4] if edge == "north" else box[2] - die_y0))
    channels = pairs + margins
    widest_name, widest = max(channels, key=lambda channel: channel[1])
    measured = f"widest {widest:.2f} um ({widest_name}); pairs {', '.join(f'{width:.2f}' for _, width in pairs)}"
    if north and south:
        measured += f"; spine {min(box[2] for box in north) - max(box[4] for box in south):.1f} um"
    report("top_channels", measured, widest <= CHANNEL_MAX_UM and min(width for _, width in channels) >= 0)


def check_chains(partition_lengths, top_lengths, copies):
    total = copies * len(partition_lengths) + len(top_lengths)
    report("scan_chains", f"{total} ({copies} x {len(partition_lengths)} + {len(top_lengths)}), at most {CHAINS_MAX}",
           total <= CHAINS_MAX)
    for level, lengths in (("partition", partition_lengths), ("top", top_lengths)):
        longest, shortest = max(lengths), min(lengths)
        spread = (longest - shortest) / longest if longest else 1.0
        report(f"chain_length {level}", f"{shortest} to {longest} flops, at most {CHAIN_LENGTH_MAX}",
               longest <= CHAIN_LENGTH_MAX)
        report(f"chain_spread {level}", f"{100 * spread:.1f}%, at most {100 * CHAIN_SPREAD_MAX:.0f}%",
               spread <= CHAIN_SPREAD_MAX)


def check_layers(layout, signal_top, supply_top):
    signal = layout.wire_levels["signal"] | layout.pin_levels["signal"]
    supply = layout.wire_levels["supply"] | layout.pin_levels["supply"]
    if not signal:
        raise InputError(f"{layout.path} has no routed signal wires")
    def names(levels):
        return ",".join(f"M{level}" for level in sorted(levels)) or "none"

    report(f"routing_layers {layout.design}", f"signal {names(signal)}; supply {names(supply)}",
           max(signal) <= signal_top and (not supply or max(supply) <= supply_top))


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="arran_cam")
    parser.add_argument("--top", default="arran_bpu")
    parser.add_argument("--partition-def")
    parser.add_argument("--top-def")
    parser.add_argument("--partition-scan")
    parser.add_argument("--top-scan")
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef"))
    args = parser.parse_args()
    partition_def = args.partition_def or f"build/{args.partition}/final.def"
    top_def = args.top_def or f"build/{args.top}/final.def"
    partition_scan = args.partition_scan or f"build/{args.partition}/{args.partition}.scan"
    top_scan = args.top_scan or f"build/{args.top}/{args.top}.scan"

    try:
        sizes, vias = {}, {}
        tech = os.path.join(args.lef_dir, "asap7_tech_1x_201209.lef")
        read_lef(tech, sizes, vias)
        for vt in ("L", "R", "SL"):
            read_lef(os.path.join(args.lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), sizes, vias)
        sites = read_sites(tech)
        sites.update(read_sites(os.path.join(args.lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef")))

        partition = Layout(partition_def, vias)
        top = Layout(top_def, vias)
        if partition.design != args.partition or top.design != args.top:
            raise InputError(f"layouts are of {partition.design} and {top.design}")

        # Macros' sizes come from their own LEFs; the partition's from its layout.
        for layout in (partition, top):
            for _, master, *_ in layout.components:
                if master not in sizes and master != partition.design:
                    read_lef(os.path.join(args.lef_dir, f"{master}.lef"), sizes, vias)
        sizes[partition.design] = (partition.microns(partition.die[2] - partition.die[0]),
                                   partition.microns(partition.die[3] - partition.die[1]))

        check_slvt(args.partition, partition, sizes)
        check_slvt(args.top, top, sizes)
        check_utilization(partition, sizes, sites)
        check_channels(top, partition)
        copies = sum(master == partition.design for _, master, *_ in top.components)
        check_chains(read_scan(partition_scan, args.partition), read_scan(top_scan, args.top), copies)
        check_layers(partition, PARTITION_TOP_LAYER, PARTITION_TOP_LAYER)
        check_layers(top, TOP_SIGNAL_TOP_LAYER, TOP_SUPPLY_TOP_LAYER)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print("TARGETS FAILED")
        return 1

    if all(results):
        print("TARGETS PASSED")
        return 0
    print(f"TARGETS FAILED: {results.count(False)} of {len(results)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
