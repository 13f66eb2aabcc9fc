"""Print the top's bump feed points for [power] in signoff/arran_bpu.toml."""

import re
import sys

SETTINGS = "flow/settings/arran_bpu.tcl"

# Each M9 strap pair is centred on a bump column or halfway between two, VSS 3 um west of
# the centre and VDD 3 um east (1.6 um straps 4.4 um apart, flow/pdn.tcl).
PAIR_HALF_SPACING = 3.0
STRAP_HALF_WIDTH = 0.8

# We take a 16 um square pad, which errs on the small side for a 50 um pitch, and feed each
# bump at points 4 um apart along the straps of its net under the pad.
PAD_SIZE = 16.0
POINT_STEP = 4.0


def setting(text, name):
    match = re.search(rf"^set {name} ([0-9.]+)\s*$", text, re.M)
    if not match:
        sys.exit(f"{SETTINGS}: no value for {name}")
    return float(match[1])


def main():
    text = open(SETTINGS).read()
    die_width = setting(text, "die_width")
    die_height = setting(text, "die_height")
    margin = setting(text, "core_margin")
    pitch = setting(text, "bump_pitch")

    # Straps
    offsets = {"VSS": -PAIR_HALF_SPACING, "VDD": PAIR_HALF_SPACING}
    straps = {net: [] for net in offsets}
    centre = pitch / 2
    while centre + PAIR_HALF_SPACING + STRAP_HALF_WIDTH <= die_width - margin:
        for net, offset in offsets.items():
            straps[net].append(centre + offset)
        centre += pitch / 2
    strap_bottom = margin
    strap_top = die_height - margin

    # Bumps, VDD where the column and row numbers add up to an even number
    points = {net: [] for net in offsets}
    steps = round(PAD_SIZE / POINT_STEP)
    column = 0
    while pitch / 2 + column * pitch < die_width:
        bump_x = pitch / 2 + column * pitch
        row = 0
        while pitch / 2 + row * pitch < die_height:
            bump_y = pitch / 2 + row * pitch
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            for strap_x in straps[net]:
                if abs(strap_x - bump_x) > PAD_SIZE / 2:
                    continue
                for step in range(steps + 1):
                    y = bump_y - PAD_SIZE / 2 + step * POINT_STEP
                    if strap_bottom <= y <= strap_top:
                        points[net].append((strap_x, y))
            row += 1
        column += 1

    # TOML
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        entries = [f'["M9", {x:.1f}, {y:.1f}]' for x, y in points[net]]
        for first in range(0, len(entries), 4):
            print("    " + ", ".join(entries[first:first + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
