"""Write the top's bump feed points into [power] of signoff/arran_bpu.toml.

With --check, exit 1 if the file's points differ from those that the settings give.
"""

import re
import sys

SETTINGS = "flow/settings/arran_bpu.tcl"
CONFIG = "signoff/arran_bpu.toml"

# We take a 16 um square pad, which errs on the small side for a 50 um pitch, and feed each
# bump on a 4 um grid over the pad, each point moved onto the nearest M9 strap of its net.
PAD_SIZE = 16.0
POINT_STEP = 4.0


def setting(text, name):
    match = re.search(rf"^set {name} ([0-9.]+)\s*$", text, re.M)
    if not match:
        sys.exit(f"{SETTINGS}: no value for {name}")
    return float(match[1])


def feed_points():
    text = open(SETTINGS).read()
    die_width = setting(text, "die_width")
    die_height = setting(text, "die_height")
    margin = setting(text, "core_margin")
    pitch = setting(text, "bump_pitch")
    width = setting(text, "mesh_width")
    spacing = setting(text, "mesh_spacing")
    offset = setting(text, "mesh_offset")

    # M9 straps, VSS first and then VDD in turn (flow/pdn.tcl)
    straps = {"VSS": [], "VDD": []}
    step = width + spacing
    index = 0
    while margin + offset + index * step + width / 2 <= die_width - margin:
        net = "VSS" if index % 2 == 0 else "VDD"
        straps[net].append(margin + offset + index * step)
        index += 1

    # Bumps, VDD where the column and row numbers add up to an even number
    points = {"VDD": [], "VSS": []}
    steps = round(PAD_SIZE / POINT_STEP)
    column = 0
    while pitch / 2 + column * pitch < die_width:
        bump_x = pitch / 2 + column * pitch
        row = 0
        while pitch / 2 + row * pitch < die_height:
            bump_y = pitch / 2 + row * pitch
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            for i in range(steps + 1):
                x = bump_x - PAD_SIZE / 2 + i * POINT_STEP
                strap_x = min(straps[net], key=lambda strap: abs(strap - x))
                if abs(strap_x - bump_x) > PAD_SIZE / 2:
                    continue
                for j in range(steps + 1):
                    y = bump_y - PAD_SIZE / 2 + j * POINT_STEP
                    if margin <= y <= die_height - margin:
                        point = (round(strap_x, 3), round(y, 3))
                        if point not in points[net]:
                            points[net].append(point)
            row += 1
        column += 1
    return points


def toml_lines(points):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        entries = [f'["M9", {x:g}, {y:g}]' for x, y in points[net]]
        for first in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[first:first + 4]) + ",")
        lines.append("]")
    return lines


def main():
    text = open(CONFIG).read()
    block = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.M | re.S)
    if len(block.findall(text)) != 1:
        sys.exit(f"{CONFIG}: expected one sources.VDD and sources.VSS block")
    new = "\n".join(toml_lines(feed_points())) + "\n"
    if "--check" in sys.argv[1:]:
        if block.search(text)[0] != new:
            sys.exit(f"{CONFIG}: the feed points differ from those of {SETTINGS}")
        return
    open(CONFIG, "w").write(block.sub(lambda _: new, text))


if __name__ == "__main__":
    main()
