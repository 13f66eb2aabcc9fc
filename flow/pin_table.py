#!/usr/bin/env python3
"""Signal pins of a level's abstract, grouped by bus, as a reStructuredText table."""

import re
import sys
from collections import defaultdict


def read_pins(path):
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
                pins[pin] = []
            elif pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pins[pin].append((layer, numbers))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    del pins[pin]
                pin = None
    if size is None or not pins:
        sys.exit(f"{path}: no SIZE or no signal pins")
    return size, pins


def edge(size, box):
    x0, y0, x1, y1 = box
    distances = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py LEVEL.lef")
    size, pins = read_pins(sys.argv[1])
    groups = defaultdict(list)
    for name, shapes in pins.items():
        if not shapes:
            sys.exit(f"pin {name} has no shape")
        groups[re.sub(r"\[\d+\]$", "", name)].append(shapes)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cell in ("Pins", "Count", "Edge", "Layers", "Position along the edge (um)"):
        print(f"   {'*' if cell == 'Pins' else ' '} - {cell}")
    for group in sorted(groups, key=lambda name: min(shape[1][1] for shapes in groups[name] for shape in shapes)):
        boxes = [box for shapes in groups[group] for _, box in shapes]
        layers = sorted({layer for shapes in groups[group] for layer, _ in shapes})
        edges = sorted({edge(size, box) for box in boxes})
        if edges in (["east"], ["west"]) or edges == ["east", "west"]:
            low, high = min(box[1] for box in boxes), max(box[3] for box in boxes)
        else:
            low, high = min(box[0] for box in boxes), max(box[2] for box in boxes)
        count = len(groups[group])
        print(f"   * - ``{group}``" if count == 1 else f"   * - ``{group}[{count - 1}:0]``")
        print(f"     - {count}")
        print(f"     - {', '.join(edges)}")
        print(f"     - {', '.join(layers)}")
        print(f"     - {(low + high) / 2:.2f}" if count == 1 else f"     - {low:.2f} to {high:.2f}")


if __name__ == "__main__":
    main()
