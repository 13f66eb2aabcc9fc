#!/usr/bin/env python3
"""Functional difference between two synthesized netlists of one level.

Registers, macros and ports match by name. Every input pin of a register or macro and
every output port is an endpoint, and its fan-in cone is hashed down to registers, macros
and ports, by cell function alone: drive strengths and threshold flavours differ between
runs of synthesis and are changed again by the layout's repair, and buffers and inverter
pairs are skipped. An endpoint whose hash differs, or that only the new netlist has, is changed.
For each changed endpoint the new cone's cells are listed, and a cell whose own cone
already exists in the old netlist is taken from there by name instead.

usage: netlist_diff.py OLD.v NEW.v LIB... -o PATCH.json (PATCH.tcl is written beside it)
"""

import argparse
import gzip
import hashlib
import json
import re
import sys


def read_directions(paths):
    """Output pins and sequential cells from Liberty files."""
    outputs = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if direction and direction.group(1) == "output":
                    pins.add(pin.group(2))
                    body_end = re.search(r"\n\s*(pin|bus)\s*\(", body[pin.end():])
                    pin_body = body[pin.end():pin.end() + body_end.start()] if body_end \
                        else body[pin.end():]
                    logic = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if logic:
                        functions[(name, pin.group(2))] = compile_function(logic.group(1))
            outputs[name] = pins
            if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body) or re.search(
                    r"\bis_macro_cell\s*:\s*true", body):
                sequential.add(name)
    return outputs, functions, sequential


def compile_function(text):
    """A Liberty function as a function of a dict of bit-parallel pin values."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"\b([01])\b", lambda bit: "MASK" if bit.group(1) == "1" else "0",
                        expression)
    return eval("lambda pins, MASK: (" + expression + ") & MASK")


def parse_netlist(path):
    """Ports, instances and their pin connections, one bit a pin."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    widths = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)]
            else:
                bits = [name]
            widths[name] = bits
            for bit in bits:
                ports[bit] = kind
    instances = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"\n\s*([A-Za-z_]\w*)\s+" + token + r"\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body, re.S):
            expression = expression.strip()
            if expression.startswith("{"):
                parts = [part.strip().lstrip("\\") for part in expression[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = part
            elif expression:
                pins[pin] = expression.lstrip("\\")
        instances[name] = (cell, pins)
    return ports, widths, instances


def function(cell):
    """A cell's logic function, without its drive strength and threshold flavour."""
    return re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_\w+$", "", cell)


# Random patterns for the signals at the cone boundaries, the same for both netlists
PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


def pattern(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERN_BITS:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERN_BITS // 8], "little")


class Netlist:
    def __init__(self, path, outputs, functions, sequential):
        self.ports, self.widths, self.instances = parse_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.sequential = sequential
        self.values = {}
        self.driver = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port, None)
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                sys.exit(f"no Liberty view of cell {cell} ({name})")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    self.driver[net] = ("cell", name, pin)
        self.memo = {}

    def is_boundary(self, name):
        cell = self.instances[name][0]
        return cell in self.sequential or not re.search(r"_ASAP7_75t_\w+$", cell)

    def net_hash(self, net):
        if net in self.memo:
            return self.memo[net]
        source = self.driver.get(net)
        if source is None:
            value = "undriven"
        elif source[0] == "port":
            value = "port:" + source[1]
        elif self.is_boundary(source[1]):
            value = f"boundary:{source[1]}:{source[2]}"
        else:
            cell, pins = self.instances[source[1]]
            family = function(cell)
            inputs = [(pin, self.net_hash(net)) for pin, net in sorted(pins.items())
                      if pin.split("[")[0] not in self.outputs[cell]]
            if family.startswith("TIE"):
                value = family
            elif family == "BUF":
                value = inputs[0][1]
            elif family == "INV":
                value = inputs[0][1]
                value = value[4:] if value.startswith("not:") else "not:" + value
            else:
                value = hashlib.sha1(repr((family, source[2], inputs)).encode()).hexdigest()
        self.memo[net] = value
        return value

    def net_value(self, net):
        """The net's value under the boundary patterns."""
        if net in self.values:
            return self.values[net]
        source = self.driver.get(net)
        if source is None:
            value = 0
        elif source[0] == "port":
            value = pattern("port:" + source[1])
        elif self.is_boundary(source[1]):
            value = pattern(f"boundary:{source[1]}:{source[2]}")
        else:
            cell, pins = self.instances[source[1]]
            logic = self.functions.get((cell, source[2]))
            if logic is None:
                sys.exit(f"no Liberty function for {cell} pin {source[2]}")
            inputs = {pin: self.net_value(pin_net) for pin, pin_net in pins.items()
                      if pin.split("[")[0] not in self.outputs[cell]}
            value = logic(inputs, MASK)
        self.values[net] = value
        return value

    def endpoints(self):
        """Endpoint key to the net that reaches it."""
        result = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] not in self.outputs[cell]:
                    result[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                result[("port", port)] = port
        return result


def tcl(value):
    """A value as a Tcl word: dicts and lists as lists, strings braced."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--routed", required=True,
                        help="netlist of the routed layout, whose cells may be reused")
    args = parser.parse_args()

    # Cells of the routed layout: repair removed or replaced some of synthesis's cells
    routed = {}
    pattern_line = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for cell, name in pattern_line.findall(open(args.routed).read()):
        if not cell.startswith(("FILLER", "TAPCELL")):
            routed[name.lstrip("\\")] = cell

    outputs, functions, sequential = read_directions(args.libs)
    old = Netlist(args.old, outputs, functions, sequential)
    new = Netlist(args.new, outputs, functions, sequential)

    old_boundary = {name for name in old.instances if old.is_boundary(name)}
    new_boundary = {name for name in new.instances if new.is_boundary(name)}
    removed = sorted(old_boundary - new_boundary)
    added = sorted(new_boundary - old_boundary)
    for name in added:
        if new.instances[name][0].startswith(("fakeram", "fakeregfile", "arran_cam")):
            sys.exit(f"a macro is added: {name}")

    # Old cells by the hash of the signal they drive
    old_cells = {}
    for name, (cell, pins) in old.instances.items():
        if old.is_boundary(name):
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[cell]:
                if name in routed and function(routed[name]) == function(cell):
                    old_cells.setdefault(old.net_hash(net), (name, pin, cell))

    # Changed endpoints
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key in old_endpoints and (old.net_hash(old_endpoints[key]) == new.net_hash(net)
                                     or old.net_value(old_endpoints[key]) == new.net_value(net)):
            continue
        changed.append((key, net))
    for key in old_endpoints:
        if key[0] == "port" and key not in new_endpoints:
            sys.exit(f"an output port is removed: {key[1]}")

    # New cones, reusing old cells with the same function of the same signals
    cells = {}
    reused = {}

    def reference(net):
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"net {net} of the new netlist has no driver")
        if source[0] == "port":
            return {"kind": "port", "name": source[1]}
        name, pin = source[1], source[2]
        if new.is_boundary(name):
            kind = "register" if name in old_boundary or name in added else "macro"
            return {"kind": kind, "inst": name, "pin": pin}
        match = old_cells.get(new.net_hash(net))
        if match is not None:
            reused[match[0]] = match[2]
            return {"kind": "old", "inst": match[0], "pin": match[1], "cell": match[2]}
        if name not in cells:
            cell, pins = new.instances[name]
            cells[name] = {"name": "eco_" + name.strip("_")}
            inputs = {pin_name: reference(pin_net) for pin_name, pin_net in sorted(pins.items())
                      if pin_name.split("[")[0] not in outputs[cell]}
            used = [pin_name for pin_name in pins if pin_name.split("[")[0] in outputs[cell]]
            cells[name].update({"cell": cell, "inputs": inputs, "outputs": sorted(used)})
        return {"kind": "new", "cell": cells[name]["name"], "pin": pin}

    sys.setrecursionlimit(100000)
    endpoints = []
    for (inst, pin), net in changed:
        if inst == "port":
            sys.exit(f"output port {pin} changes, which the layout step does not handle")
        endpoints.append({"inst": inst, "pin": pin, "source": reference(net),
                          "added": inst in added})

    registers = []
    for name in added:
        cell, pins = new.instances[name]
        clock = pins.get("CLK")
        twins = [other for other in sorted(old_boundary)
                 if old.instances[other][1].get("CLK") is not None
                 and old.net_hash(old.instances[other][1]["CLK"]) == new.net_hash(clock)
                 and old.instances[other][0] == cell]
        prefix = name.rsplit(".", 1)[0]
        near = [other for other in twins if other.startswith(prefix + ".")] or twins
        if not near:
            sys.exit(f"no register of the old netlist shares the clock of {name}")
        registers.append({"name": name, "cell": cell, "clock_like": near[0]})

    patch = {
        "removed_registers": removed,
        "added_registers": registers,
        "endpoints": endpoints,
        "cells": [cells[name] for name in sorted(cells)],
        "reused": sorted(reused),
    }
    with open(args.output, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(args.output.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write("set patch " + tcl(patch) + "\n")
    print(f"registers removed {len(removed)}")
    print(f"registers added {len(added)}")
    print(f"endpoints changed {len(endpoints)}")
    print(f"cells new {len(cells)}")
    print(f"cells reused {len(reused)}")


if __name__ == "__main__":
    main()
