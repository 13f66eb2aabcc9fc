#!/usr/bin/env python3
"""BIST description of a hardened level, read from its RTL, the TAP map and the final netlists."""

import argparse
import json
import re
import sys

from tap_map import (RtlError, declarations, guarded, instances, localparams, module_text, need, normal,
                     procedural_blocks, strip_comments, tokens, width)


# Expressions
# A small evaluator for the operators that the controller and the signature register use.
# Values are (value, width) pairs, and an unsized fill ('0, '1) takes the width it meets.

class Expression:
    def __init__(self, text):
        self.words = tokens(text)
        self.index = 0
        self.tree = self.ternary()
        if self.index != len(self.words):
            raise RtlError(f"cannot read the expression {text.strip()}")

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise RtlError(f"expected {expected}, found {word}")
        self.index += 1
        return word

    def ternary(self):
        condition = self.binary(0)
        if self.peek() == "?":
            self.take()
            then = self.ternary()
            self.take(":")
            return ("?", condition, then, self.ternary())
        return condition

    levels = [["||"], ["&&"], ["|"], ["^"], ["&"], ["==", "!="], ["+", "-"]]

    def binary(self, level):
        if level == len(self.levels):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in self.levels[level]:
            operator = self.take()
            left = (operator, left, self.binary(level + 1))
        return left

    def unary(self):
        if self.peek() in ("~", "!"):
            return (self.take(), self.unary())
        return self.primary()

    def primary(self):
        word = self.take()
        if word == "(":
            inner = self.ternary()
            self.take(")")
            return inner
        if word == "{":
            parts = [self.ternary()]
            while self.peek() == ",":
                self.take()
                parts.append(self.ternary())
            self.take("}")
            return ("{}", parts)
        if re.fullmatch(r"'[01]", word):
            return ("fill", int(word[1]))
        if "'" in word:
            size, rest = word.split("'")
            base = {"b": 2, "d": 10, "h": 16}[rest[0].lower()]
            return ("const", int(rest[1:].replace("_", ""), base), int(size))
        if word.isdigit():
            return ("const", int(word), 32)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return ("select", word, high, low)
        return ("name", word)


def evaluate(tree, lookup, context=1):
    kind = tree[0]
    if kind == "const":
        return tree[1] & ((1 << tree[2]) - 1), tree[2]
    if kind == "fill":
        return ((1 << context) - 1) if tree[1] else 0, context
    if kind == "name":
        return lookup(tree[1])
    if kind == "select":
        value, _ = lookup(tree[1])
        size = tree[2] - tree[3] + 1
        return (value >> tree[3]) & ((1 << size) - 1), size
    if kind == "{}":
        value, size = 0, 0
        for part in tree[1]:
            part_value, part_size = evaluate(part, lookup)
            value, size = (value << part_size) | part_value, size + part_size
        return value, size
    if kind == "?":
        condition, _ = evaluate(tree[1], lookup)
        return evaluate(tree[2] if condition else tree[3], lookup, context)
    if kind in ("~", "!"):
        value, size = evaluate(tree[1], lookup, context)
        if kind == "!":
            return int(value == 0), 1
        return value ^ ((1 << size) - 1), size
    left, left_size = evaluate(tree[1], lookup, context)
    right, right_size = evaluate(tree[2], lookup, context)
    size = max(left_size, right_size)
    mask = (1 << size) - 1
    if kind == "==":
        return int(left == right), 1
    if kind == "!=":
        return int(left != right), 1
    if kind == "&&":
        return int(bool(left) and bool(right)), 1
    if kind == "||":
        return int(bool(left) or bool(right)), 1
    operations = {"&": left & right, "|": left | right, "^": left ^ right, "+": left + right, "-": left - right}
    return operations[kind] & mask, size


class Machine:
    """Clock-by-clock interpreter of chosen registers of one RTL module."""

    def __init__(self, body, registers, inputs):
        self.decls = declarations(body)
        self.params = {name: value for name, value in localparams(body).items()}
        # Assigns are read when first needed, since the wide ones use forms the evaluator lacks.
        self.assigns = dict(re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body))
        self.rules = []
        for _, tree in procedural_blocks(body, "always_ff"):
            for guards, target, value in guarded(tree):
                if target in registers:
                    self.rules.append(([(Expression(condition), taken) for condition, taken in guards],
                                       target, Expression(value)))
        missing = set(registers) - {target for _, target, _ in self.rules}
        if missing:
            raise RtlError(f"no always_ff assigns {', '.join(sorted(missing))}")
        self.state = {name: 0 for name in registers}
        self.inputs = dict(inputs)

    def size(self, name):
        if name in self.params:
            return self.params[name][1]
        if name not in self.decls:
            raise RtlError(f"{name} is not declared")
        return width(self.decls[name])

    def lookup(self, name, cache):
        if name in self.state:
            return self.state[name], self.size(name)
        if name in self.inputs:
            return self.inputs[name], self.size(name)
        if name in self.params:
            return self.params[name]
        if name not in cache:
            if name not in self.assigns:
                raise RtlError(f"{name} is neither a register, an input nor an assign")
            if isinstance(self.assigns[name], str):
                self.assigns[name] = Expression(self.assigns[name])
            cache[name] = evaluate(self.assigns[name].tree, lambda inner: self.lookup(inner, cache), self.size(name))
        return cache[name]

    def value(self, name):
        cache = {}
        return self.lookup(name, cache)[0]

    def clock(self):
        cache = {}
        lookup = lambda name: self.lookup(name, cache)
        updates = {}
        for guards, target, expression in self.rules:
            if all(bool(evaluate(condition.tree, lookup)[0]) == taken for condition, taken in guards):
                size = self.size(target)
                updates[target] = evaluate(expression.tree, lookup, size)[0] & ((1 << size) - 1)
        self.state.update(updates)


# RTL facts

def read_controller(files, mbist_module, misr_module):
    """March elements, address ranges, cycle counts and signature of the controller's RTL."""
    body = module_text(files, mbist_module)
    registers = ["running", "element", "address", "second", "check", "check_rf", "finish", "bist_done"]
    machine = Machine(body, registers, {"rst_n": 1, "bist_mode": 1, "bist_start": 1})
    machine.clock()
    if machine.value("running") != 1:
        raise RtlError("the controller does not start on bist_start")
    machine.inputs["bist_start"] = 0

    trace = []
    cycle = 0
    done_cycle = None
    valid_cycles = 0
    while done_cycle is None:
        if machine.value("running"):
            operation = "r" if machine.value("read_op") else "w"
            value = machine.value("read_value") if operation == "r" else machine.value("write_value")
            trace.append((machine.value("element"), machine.value("address"), f"{operation}{value}",
                          machine.value("rf_active")))
        cycle += 1
        machine.clock()
        check = machine.state["check"] >> 1 & 1
        check_rf = machine.state["check_rf"] >> 1 & 1
        valid_cycles += check | check_rf
        if machine.state["bist_done"]:
            done_cycle = cycle
        if cycle > 1_000_000:
            raise RtlError("the controller never sets bist_done")

    elements = []
    for element in sorted({entry[0] for entry in trace}):
        steps = [entry for entry in trace if entry[0] == element]
        addresses = []
        for entry in steps:
            if not addresses or addresses[-1] != entry[1]:
                addresses.append(entry[1])
        per_address = [entry[2] for entry in steps if entry[1] == addresses[0]]
        order = "up" if len(addresses) == 1 or addresses[1] > addresses[0] else "down"
        rf_addresses = sorted({entry[1] for entry in steps if entry[3]})
        elements.append({
            "element": element,
            "march": f"{order}({', '.join(per_address)})",
            "order": order,
            "operations": per_address,
            "addresses": [addresses[0], addresses[-1]],
            "register_file_addresses": [rf_addresses[0], rf_addresses[-1]] if rf_addresses else None,
            "cycles": len(steps),
        })

    # The element list in the controller's own comment must match what the logic does.
    for path in files:
        with open(path) as handle:
            source = handle.read()
        if re.search(r"\bmodule\s+%s\b" % mbist_module, source):
            break
    comment = re.search(r"//\s*March elements\s*\n\s*//\s*(.+)", source)
    if comment:
        listed = re.findall(r"(\d+)\s+(up|down)\(([^)]*)\)", comment.group(1))
        from_comment = [(int(number), f"{order}({operations})") for number, order, operations in listed]
        if from_comment != [(entry["element"], entry["march"]) for entry in elements]:
            raise RtlError(f"the March comment in {mbist_module} disagrees with its logic: {comment.group(1)}")

    backgrounds = sorted({int(entry[2][1]) for entry in trace})
    reads = sum(1 for entry in trace if entry[2][0] == "r")
    rf_operations = sum(1 for entry in trace if entry[3])

    # Signature register
    misr = module_text(files, misr_module)
    signature_width = width(declarations(misr)["signature"])
    feedback_name = need(r"signature\[%d\]\s*\?\s*(\w+)" % (signature_width - 1), misr, "the feedback term").group(1)
    feedback, _ = localparams(misr)[feedback_name]
    polynomial = (1 << signature_width) | feedback
    terms = [f"x^{power}" if power > 1 else ("x" if power == 1 else "1")
             for power in range(signature_width, -1, -1) if polynomial >> power & 1]
    # A good read of a solid background folds to zero, because every word holds an even number
    # of equal slices. The expected signature is then the register stepped once a read cycle.
    signature = Machine(misr, ["load", "signature"], {"clear": 1, "sram_valid": 0, "rf_valid": 0, "mix_q": 0})
    signature.clock()
    seed = signature.state["signature"]
    signature.inputs["clear"] = 0
    signature.inputs["sram_valid"] = 1
    for _ in range(valid_cycles):
        signature.clock()
    signature.inputs["sram_valid"] = 0
    signature.clock()
    signature.clock()

    return {
        "elements": elements,
        "backgrounds": [{"bit": value, "word": "all zeros" if value == 0 else "all ones"} for value in backgrounds],
        "operations": len(trace),
        "reads": reads,
        "register_file_operations": rf_operations,
        "start_to_done_cycles": done_cycle,
        "signature": {
            "width": signature_width,
            "polynomial": " + ".join(terms),
            "feedback": f"0x{feedback:0{signature_width // 4}X}",
            "seed": f"0x{seed:0{signature_width // 4}X}",
            "updates": valid_cycles,
            "expected": f"0x{signature.state['signature']:0{signature_width // 4}X}",
        },
    }


def controllers_in(files, top_module, mbist_module):
    """Instance path of every controller below a level's top, with its parameters."""
    known = set()
    for path in files:
        known |= set(re.findall(r"\bmodule\s+(\w+)", strip_comments(open(path).read())))

    found = []

    def walk(module, path):
        for child, name, parameters, connections in instances(module_text(files, module), known):
            if child == mbist_module:
                found.append((".".join(path + [name]), parameters, connections))
            else:
                walk(child, path + [name])

    walk(top_module, [])
    return found


# Netlists

class Netlist:
    def __init__(self, path, cell_models, macro_models, blocks=()):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        header = need(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, f"the module line of {path}")
        self.module = header.group(1)
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.cells = cell_models
        self.macros = macro_models
        self.blocks = {block.module: block for block in blocks}

        for statement in text[header.end():].split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if declaration:
                if declaration.group(1) != "wire":
                    high = int(declaration.group(2)) if declaration.group(2) else None
                    self.ports[declaration.group(4)] = (declaration.group(1), high)
                continue
            instance = re.match(r"(\S+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise RtlError(f"cannot read this statement of {path}: {statement[:80]}")
            master, name, body = instance.groups()
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if nets.startswith("{"):
                    pins[pin] = [net.strip() for net in nets[1:-1].split(",")]
                else:
                    pins[pin] = [nets] if nets else []
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                if self.direction(master, pin) == "output":
                    for position, net in enumerate(nets):
                        if net:
                            self.driver[net] = (name, pin, len(nets) - 1 - position)

        self.registers = {}
        for name, (master, _) in self.instances.items():
            if self.kind(master) == "register":
                self.registers.setdefault(name.split("$")[0], []).append(name)

    def model(self, master):
        if master in self.macros:
            return self.macros[master]
        if master in self.blocks:
            block = self.blocks[master]
            return {"pins": {port: kind for port, (kind, _) in block.ports.items()}, "register": False}
        kit = re.sub(r"_ASAP7_75t_(L|R|SL)$", "_ASAP7_75t_R", master)
        if kit in self.cells:
            return self.cells[kit]
        raise RtlError(f"{self.path}: no model of {master}")

    def direction(self, master, pin):
        return self.model(master)["pins"].get(pin)

    def kind(self, master):
        if master in self.macros:
            return "macro"
        if master in self.blocks:
            return "block"
        return "register" if self.model(master)["register"] else "logic"

    def register(self, name):
        """The one flop that holds an RTL register bit, by name."""
        flops = self.registers.get(name, [])
        if len(flops) != 1:
            raise RtlError(f"{self.path}: {len(flops)} flops hold {name}")
        return flops[0]

    def output_pin(self, instance):
        master, pins = self.instances[instance]
        outputs = [pin for pin in pins if self.direction(master, pin) == "output"]
        if len(outputs) != 1:
            raise RtlError(f"{instance} has {len(outputs)} outputs")
        return outputs[0]

    def cone(self, net, limit=200_000):
        """Registers, macros, block pins and ports that a net depends on through logic."""
        sources = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                raise RtlError(f"the cone of {net} passes {limit} nets")
            if current not in self.driver:
                sources.add(("port", current, None))
                continue
            name, pin, bit = self.driver[current]
            master, pins = self.instances[name]
            kind = self.kind(master)
            if kind == "logic":
                for input_pin, nets in pins.items():
                    if self.direction(master, input_pin) == "input":
                        pending += [item for item in nets if item]
            else:
                sources.add((kind, name, (pin, bit)))
        return sources

    def data_cone(self, register):
        master, pins = self.instances[self.register(register)]
        if "D" not in pins or len(pins["D"]) != 1:
            raise RtlError(f"{register} has no single D pin")
        return self.cone(pins["D"][0])


def read_models(paths):
    """Pin directions of every module in the given Verilog files, and whether it stores."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            header = re.match(r"\s*\((.*?)\)\s*;", body, re.S)
            if header and re.search(r"\b(input|output)\b", header.group(1)):
                for kind, item in re.findall(r"\b(input|output)\s+(?:logic\s*)?(?:\[[^]]*\]\s*)?(\w+)",
                                             header.group(1)):
                    pins[item] = kind
            else:
                for kind, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                    for item in re.split(r"\s*,\s*", names):
                        pins[item.split()[-1]] = kind
            register = bool(re.search(r"\baltos_(dff|latch)\w*\s", body))
            models[name] = {"pins": pins, "register": register}
    return models


def bus_bit(net):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    return (match.group(1), int(match.group(2))) if match else (net, None)


# Level descriptions

def partition_facts(netlist, controller, n_macros):
    """Fail flags, signature rotations and port bits of one controller in a netlist."""
    macros = {}
    for flag in range(n_macros):
        feeding = {name for kind, name, _ in netlist.data_cone(f"{controller}.bist_fail[{flag}]") if kind == "macro"}
        if len(feeding) != 1:
            raise RtlError(f"fail flag {flag} of {controller} depends on {len(feeding)} macros: {sorted(feeding)}")
        macro = feeding.pop()
        if macro in macros:
            raise RtlError(f"{macro} drives fail flags {macros[macro]['fail_flag']} and {flag}")
        macros[macro] = {"fail_flag": flag, "rotations": set()}

    signature_width = len([name for name in netlist.registers if name.startswith(f"{controller}.u_misr.signature[")])
    for bit in range(signature_width):
        for kind, name, (pin, macro_bit) in [source for source in netlist.data_cone(
                f"{controller}.u_misr.mix_q[{bit}]") if source[0] == "macro"]:
            if name not in macros:
                raise RtlError(f"{name} feeds {controller}'s signature but no fail flag")
            macros[name]["rotations"].add((bit - macro_bit) % signature_width)
    for name, entry in macros.items():
        if len(entry["rotations"]) != 1:
            raise RtlError(f"{name} enters the signature at rotations {sorted(entry['rotations'])}")
        entry["rotation"] = entry.pop("rotations").pop()
    return macros, signature_width


def port_registers(netlist, port, register):
    """Bit of a level's output port bus -> bit of the register that drives it."""
    _, high = netlist.ports[port]
    mapping = {}
    for bit in range(high + 1):
        held = [name for kind, name, _ in netlist.cone(f"{port}[{bit}]") if kind == "register"]
        if len(held) != 1 or not held[0].startswith(f"{register}["):
            raise RtlError(f"{port}[{bit}] is not driven by one bit of {register}: {held}")
        mapping[bit] = int(held[0].split("$")[0][len(register) + 1:-1])
    return mapping


def tap_sequence(tap, wait_cycles):
    """TMS and TDI bits, one per TCK cycle from Run-Test/Idle, that run BIST and read the results."""
    length = tap["instruction_register"]["length"]
    to_reset = tap["controller"]["tms_high_cycles_to_reset"]
    codes = {entry["name"]: entry["code"] for entry in tap["instructions"] if "code" in entry}

    def load(name):
        shifted = codes[name][::-1]
        return {"step": f"load {name}", "tms": "1100" + "0" * (length - 1) + "1" + "10",
                "tdi": "0000" + shifted + "00"}

    def read(name):
        bits = tap["data_registers"][name]["length"]
        return {"step": f"read {name} ({bits} bits, bit 0 first on tap_tdo at each Shift-DR cycle)",
                "tms": "100" + "0" * (bits - 1) + "1" + "10", "tdi": "0" * (bits + 5)}

    return [
        {"step": "reset the TAP to Test-Logic-Reset and go to Run-Test/Idle", "tms": "1" * to_reset + "0",
         "tdi": "0" * (to_reset + 1)},
        load("BIST_RUN"),
        {"step": f"stay in Run-Test/Idle for at least {wait_cycles} clk cycles with clk at speed",
         "tms": "0", "tdi": "0"},
        load("BIST_STATUS"),
        read("BIST_STATUS"),
        load("BIST_SIGNATURE"),
        read("BIST_SIGNATURE"),
        {"step": "reset the TAP, which clears bist_mode, then assert rst_n before functional use",
         "tms": "1" * to_reset, "tdi": "0" * to_reset},
    ]


def read_cycles(path, controller_cycles):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^BIST CYCLES PASS", text, re.M):
        raise RtlError(f"{path} has no BIST CYCLES PASS")
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M)}
    wanted = ["bist_cycles_partition", "bist_cycles_top", "bist_controller_cycles_partition",
              "bist_controller_cycles_top", "bist_cycles_status"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise RtlError(f"{path} gives no {', '.join(missing)}")
    for level in ("partition", "top"):
        if figures[f"bist_controller_cycles_{level}"] != controller_cycles:
            raise RtlError(f"the {level} controller took {figures[f'bist_controller_cycles_{level}']} cycles "
                           f"on the netlist and {controller_cycles} in the RTL")
    return {name: figures[name] for name in wanted}


def describe(args):
    cells = read_models(args.cell_models)
    macro_models = read_models(args.macro_models)
    with open(args.tap_map) as handle:
        tap = json.load(handle)
    with open(args.design) as handle:
        design = json.load(handle)
    files = design["files"]

    controllers = controllers_in(files, design["top"], args.mbist_module)
    if not controllers:
        raise RtlError(f"no {args.mbist_module} below {design['top']}")
    facts = read_controller(files, args.mbist_module, args.misr_module)
    mbist_body = module_text(files, args.mbist_module)
    misr_ports = [connections for module, _, _, connections in
                  instances(mbist_body, {args.misr_module}) if module == args.misr_module]
    if len(misr_ports) != 1 or normal(misr_ports[0].get("signature", "")) != "bist_signature":
        raise RtlError(f"{args.mbist_module} does not drive bist_signature from its signature register")
    misr_instance = [name for module, name, _, _ in instances(mbist_body, {args.misr_module})][0]

    status_bits = {bit["signal"]: bit["bit"] for bit in tap["data_registers"]["BIST_STATUS"]["bits"]
                   if "signal" in bit}
    signature_bits = {bit["signal"]: bit["bit"] for bit in tap["data_registers"]["BIST_SIGNATURE"]["bits"]
                      if "signal" in bit}

    partition = Netlist(args.partition_netlist, cells, macro_models)
    top = None
    if args.level != partition.module:
        top = Netlist(args.top_netlist, cells, macro_models, [partition])
        if top.module != args.level:
            raise RtlError(f"{args.top_netlist} holds {top.module}, not {args.level}")
    copies = sorted(name for name, (master, _) in (top.instances.items() if top else [])
                    if master == partition.module)

    partition_design = design if top is None else None
    if top is not None:
        with open(args.partition_design) as handle:
            partition_design = json.load(handle)
    partition_controllers = controllers_in(partition_design["files"], partition_design["top"], args.mbist_module)
    if len(partition_controllers) != 1:
        raise RtlError(f"{partition.module} has {len(partition_controllers)} controllers")

    def n_macros(parameters):
        return sum(int(parameters[name]) for name in ("N_SRAM", "N_RF"))

    def controller_entry(path, parameters, netlist, level, prefix=""):
        done = netlist.register(f"{path}.bist_done")
        entry = {
            "instance": prefix + path,
            "level": level,
            "macros": n_macros(parameters),
            "parameters": {name: int(value) for name, value in parameters.items()},
            "algorithm": "March C-",
            "elements": [element["march"] for element in facts["elements"]],
            "element_detail": facts["elements"],
            "backgrounds": facts["backgrounds"],
            "address_range": {},
            "operations": facts["operations"],
            "reads": facts["reads"],
            "start_to_done_cycles": facts["start_to_done_cycles"],
            "done_register": {"instance": prefix + done, "pin": netlist.output_pin(done)},
            "signature_register": f"{prefix}{path}.{misr_instance}.signature",
        }
        return entry

    def macro_entries(netlist, path, parameters, level, prefix, copy):
        mapping, signature_width = partition_facts(netlist, path, n_macros(parameters))
        fail_port = {}
        signature_port = {}
        if netlist is partition:
            fail_port = port_registers(partition, "bist_fail", f"{path}.bist_fail")
            signature_port = port_registers(partition, "bist_signature", f"{path}.{misr_instance}.signature")
        entries = []
        for name, entry in sorted(mapping.items(), key=lambda item: item[1]["fail_flag"]):
            master = netlist.instances[name][0]
            flag = entry["fail_flag"]
            if netlist is partition:
                port_bit = [bit for bit, register_bit in fail_port.items() if register_bit == flag][0]
                status_signal = f"{copy}.bist_fail[{port_bit}]" if copy else None
                signature_signals = [f"{copy}.bist_signature[{bit}]" for bit in sorted(signature_port)] if copy else []
            else:
                status_signal = f"{path}.bist_fail[{flag}]"
                signature_signals = [f"{path}.bist_signature[{bit}]" for bit in range(signature_width)]
            item = {
                "instance": prefix + name,
                "master": master,
                "level": level,
                "controller": prefix + path,
                "fail_flag": flag,
                "signature_register": f"{prefix}{path}.{misr_instance}.signature",
                "signature_rotation": entry["rotation"],
            }
            if status_signal:
                item["status_bit"] = status_bits[status_signal]
                bits = sorted(signature_bits[signal] for signal in signature_signals)
                item["signature_bits"] = [bits[-1], bits[0]]
            entries.append(item)
        return entries

    partition_path, partition_parameters, _ = partition_controllers[0]
    macros = []
    controllers_out = []
    if top is None:
        controllers_out.append(controller_entry(partition_path, partition_parameters, partition, partition.module))
        entries = macro_entries(partition, partition_path, partition_parameters, partition.module, "", None)
        # The copies are the partition's instances whose fail flags reach the TAP.
        status_copies = sorted({bit["signal"].split(".")[0] for bit in tap["data_registers"]["BIST_STATUS"]["bits"]
                                if bit.get("module") == partition.module})
        fail_port = port_registers(partition, "bist_fail", f"{partition_path}.bist_fail")
        _, signature_high = partition.ports["bist_signature"]
        for entry in entries:
            entry["status_bit"] = {}
            entry["signature_bits"] = {}
            port_bit = [bit for bit, register_bit in fail_port.items() if register_bit == entry["fail_flag"]][0]
            for copy in status_copies:
                entry["status_bit"][copy] = status_bits[f"{copy}.bist_fail[{port_bit}]"]
                bits = sorted(signature_bits[f"{copy}.bist_signature[{bit}]"] for bit in range(signature_high + 1))
                entry["signature_bits"][copy] = [bits[-1], bits[0]]
        macros += entries
    else:
        for copy in copies:
            controllers_out.append(controller_entry(partition_path, partition_parameters, partition,
                                                    partition.module, f"{copy}/"))
            macros += macro_entries(partition, partition_path, partition_parameters, partition.module,
                                    f"{copy}/", copy)
        for path, parameters, _ in controllers:
            if path.split(".")[0] in copies:
                continue
            controllers_out.append(controller_entry(path, parameters, top, top.module))
            macros += macro_entries(top, path, parameters, top.module, "", None)
        check_status_register(top, tap, copies, [path for path, _, _ in controllers if path.split(".")[0]
                                                 not in copies], misr_instance)

    # Address range of each kind of macro, checked against the depth in its name
    sram_range = [min(element["addresses"][0] for element in facts["elements"]),
                  max(element["addresses"][1] for element in facts["elements"])]
    rf_ranges = [element["register_file_addresses"] for element in facts["elements"]
                 if element["register_file_addresses"]]
    rf_range = [min(low for low, _ in rf_ranges), max(high for _, high in rf_ranges)] if rf_ranges else None
    for controller in controllers_out:
        for macro in macros:
            if macro["controller"] != controller["instance"]:
                continue
            master = macro["master"]
            master_range = rf_range if macro_models[master]["pins"].get("rdata_out") else sram_range
            depth = re.search(r"_(\d+)x\d+$", master)
            if master_range is None or (depth and master_range[1] + 1 != int(depth.group(1))):
                raise RtlError(f"{controller['instance']} covers {master_range} of {master}")
            controller["address_range"][master] = master_range

    description = {
        "level": args.level,
        "netlists": [args.partition_netlist] + ([args.top_netlist] if top else []),
        "hierarchy_separator": "/",
        "macros": macros,
        "controllers": controllers_out,
        "signature": facts["signature"],
        "tap": {
            "instance": f"{tap['level']}/{tap['instance']}",
            "instruction_length": tap["instruction_register"]["length"],
            "instructions": {entry["name"]: entry["code"] for entry in tap["instructions"] if "code" in entry},
            "sequence": tap_sequence(tap, args.wait_cycles),
            "pass": {"status_done_bit": 0, "fail_bits": "all 0",
                     "signatures": f"every 32-bit field equal to {facts['signature']['expected']}"},
        },
    }
    if args.cycles:
        description["measured"] = read_cycles(args.cycles, facts["start_to_done_cycles"])
        description["measured"]["from"] = "the tap_tck edge that leaves Update-IR with BIST_RUN (bist_mode_tck set)"
        description["measured"]["log"] = args.cycles
    return description


def check_status_register(top, tap, copies, top_controllers, misr_instance):
    """The TAP's capture logic in the netlist must read the bits that the TAP map gives."""
    for register, name in (("BIST_STATUS", "bist_fail"), ("BIST_SIGNATURE", "bist_signature")):
        for bit in tap["data_registers"][register]["bits"]:
            expected = bit.get("signal")
            found = set()
            for kind, source, pin in top.data_cone(f"u_tap.data_shift[{bit['bit']}]"):
                if kind == "block" and source in copies and pin[0] == name:
                    found.add(f"{source}.{pin[0]}[{pin[1]}]")
                elif kind == "register":
                    register_name = source.split("$")[0]
                    for path in top_controllers:
                        held = {f"{path}.bist_fail": "bist_fail",
                                f"{path}.{misr_instance}.signature": "bist_signature"}
                        stem, index = bus_bit(register_name)
                        if stem in held and held[stem] == name:
                            found.add(f"{path}.{name}[{index}]")
            if found != ({expected} if expected else set()):
                raise RtlError(f"{register} bit {bit['bit']}: the netlist reads {sorted(found)}, "
                               f"the TAP map {expected}")


# Probe signals

def probe_signals(args):
    cells = read_models(args.cell_models)
    macro_models = read_models(args.macro_models)
    with open(args.tap_map) as handle:
        tap = json.load(handle)
    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.partition_design) as handle:
        partition_design = json.load(handle)
    facts = read_controller(design["files"], args.mbist_module, args.misr_module)
    partition = Netlist(args.partition_netlist, cells, macro_models)
    top = Netlist(args.top_netlist, cells, macro_models, [partition])
    copies = sorted(name for name, (master, _) in top.instances.items() if master == partition.module)
    partition_path = controllers_in(partition_design["files"], partition_design["top"], args.mbist_module)[0][0]
    top_paths = [path for path, _, _ in controllers_in(design["files"], design["top"], args.mbist_module)
                 if path.split(".")[0] not in copies]
    if len(top_paths) != 1 or len(copies) != 4:
        raise RtlError(f"expected four partition copies and one top controller, found {copies} and {top_paths}")

    def reference(netlist, register, scope):
        flop = netlist.register(register)
        pin = netlist.output_pin(flop)
        inverted = {"QN": 1, "Q": 0}.get(pin)
        if inverted is None:
            raise RtlError(f"{flop} drives {pin}")
        return f"{scope}.\\{flop} .{pin}", inverted

    lines = []
    define = lambda name, value: lines.append(f"`define {name} {value}")
    for index, copy in enumerate(copies):
        path, inverted = reference(partition, f"{partition_path}.bist_done", f"dut.{copy}")
        define(f"BIST_PARTITION_DONE_{index}", f"({'~' if inverted else ''}{path})")
        path, inverted = reference(partition, f"{partition_path}.running", f"dut.{copy}")
        define(f"BIST_PARTITION_RUNNING_{index}", f"({'~' if inverted else ''}{path})")
        define(f"BIST_PARTITION_NAME_{index}", f'"{copy}"')
    for name, register in (("TOP_DONE", f"{top_paths[0]}.bist_done"), ("TOP_RUNNING", f"{top_paths[0]}.running"),
                           ("UPDATE", "u_tap.bist_mode_tck"), ("DONE_ALL", "bist_done_all")):
        path, inverted = reference(top, register, "dut")
        define(f"BIST_{name}", f"({'~' if inverted else ''}{path})")
    codes = {entry["name"]: entry["code"] for entry in tap["instructions"] if "code" in entry}
    define("BIST_IR_LENGTH", tap["instruction_register"]["length"])
    for name in ("BIST_RUN", "BIST_STATUS", "BIST_SIGNATURE"):
        define(f"BIST_IR_{name}", f"{len(codes[name])}'b{codes[name]}")
    define("BIST_STATUS_LENGTH", tap["data_registers"]["BIST_STATUS"]["length"])
    define("BIST_SIGNATURE_LENGTH", tap["data_registers"]["BIST_SIGNATURE"]["length"])
    define("BIST_EXPECTED_SIGNATURE", f"32'h{facts['signature']['expected'][2:]}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["describe", "signals"],
                        help="describe writes LEVEL_bist.json, signals the probe's defines")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--level", help="level to describe")
    parser.add_argument("--design", required=True, help="designs/TOP.json for signals, designs/LEVEL.json else")
    parser.add_argument("--partition-design", help="designs/PARTITION.json, when the level holds the partition")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--tap-map", required=True, help="the TAP map JSON")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--cycles", help="log of the gate-level BIST cycle probe")
    parser.add_argument("--wait-cycles", type=int, default=3000)
    parser.add_argument("--mbist-module", default="arran_mbist")
    parser.add_argument("--misr-module", default="arran_misr")
    args = parser.parse_args()

    try:
        if args.command == "signals":
            probe_signals(args)
            return 0
        description = describe(args)
    except (RtlError, KeyError, OSError, ValueError) as error:
        print(f"BIST DESCRIPTION FAILED: {error}")
        return 1

    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    for controller in description["controllers"]:
        print(f"BIST controller {controller['instance']}: {controller['macros']} macros, "
              f"{' '.join(controller['elements'])}, {controller['operations']} operations, "
              f"done {controller['start_to_done_cycles']} cycles after the start")
    signature = description["signature"]
    print(f"BIST signature {signature['polynomial']}, seed {signature['seed']}, "
          f"{signature['updates']} updates, expected {signature['expected']}")
    print(f"BIST DESCRIPTION {args.level}: {len(description['macros'])} macros written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
