#!/usr/bin/env python3
"""Map of an ECO's cell changes: the start and final DEF of a level, drawn around the changed
cells. Unchanged cells are grey, removed ones blue (where they stood), added ones red and
moved ones orange, and macros dark.

usage: change_map.py START.def FINAL.def OUT.png [--width PIXELS] [--area X0 Y0 X1 Y1]
"""

import argparse
import re
import struct
import zlib


def components(path):
    """Instance name to (master, x, y) in DEF units, and the units per micron."""
    cells = {}
    units = 1000
    die = (0, 0)
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x), int(y))
    return cells, units, die


def sizes(masters):
    """Cell widths and heights from the kit's LEFs, in microns."""
    import glob
    import os
    result = {}
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
    for path in glob.glob(platform + "*.lef") + os.environ.get("EXTRA_LEFS", "").split():
        if not path:
            continue
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                result[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return {master: result.get(master, (0.2, 0.27)) for master in masters}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in microns; the whole die by default")
    args = parser.parse_args()

    start, units, die = components(args.start)
    final, _, _ = components(args.final)
    skip = ("FILLER", "TAPCELL")
    start = {name: cell for name, cell in start.items() if not cell[0].startswith(skip)}
    final = {name: cell for name, cell in final.items() if not cell[0].startswith(skip)}
    removed = set(start) - set(final)
    added = set(final) - set(start)
    moved = {name for name in set(start) & set(final) if start[name][1:] != final[name][1:]}
    changed = [start[name] for name in removed] + [final[name] for name in added | moved]
    if not changed:
        raise SystemExit("no cell changed")

    if args.area:
        box = list(args.area)
    else:
        box = [0.0, 0.0, die[0] / units, die[1] / units]
    scale = args.width / (box[2] - box[0])
    height = max(1, int((box[3] - box[1]) * scale))
    pixels = bytearray([255] * (args.width * height * 3))
    size = sizes({cell[0] for cell in list(start.values()) + list(final.values())})

    def draw(cell, colour, least=1):
        master, x, y = cell
        width, tall = size[master]
        left = int((x / units - box[0]) * scale)
        right = max(int((x / units + width - box[0]) * scale), left + least)
        top = height - int((y / units + tall - box[1]) * scale)
        bottom = max(height - int((y / units - box[1]) * scale), top + least)
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, args.width)):
                offset = (row * args.width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)
        for row in (top, bottom - 1):
            if 0 <= row < height:
                for column in range(max(left, 0), min(right, args.width)):
                    offset = (row * args.width + column) * 3
                    pixels[offset:offset + 3] = bytes(min(value, 120) for value in colour)

    for name, cell in final.items():
        if name in added or name in moved:
            continue
        inside = box[0] - 300 <= cell[1] / units <= box[2] and box[1] - 300 <= cell[2] / units <= box[3]
        if inside:
            macro = size[cell[0]][1] > 1.0
            draw(cell, (70, 70, 90) if macro else (215, 215, 215))
    mark = max(1, args.width // 300)
    for name in removed:
        draw(start[name], (40, 110, 230), mark)
    for name in moved:
        draw(final[name], (240, 150, 30), mark)
    for name in added:
        draw(final[name], (220, 30, 30), mark)
    write_png(args.png, args.width, height, pixels)
    print(f"removed {len(removed)} added {len(added)} moved {len(moved)}; "
          f"area {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um")


if __name__ == "__main__":
    main()
