#!/usr/bin/env python3
"""Write the TAP instruction map of arran_bpu as JSON, read from the TAP's RTL."""

import argparse
import json
import re
import sys


class RtlError(Exception):
    pass


# Source text

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_text(files, name):
    for path in files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(name), text, re.S)
        if match:
            return match.group(1)
    raise RtlError(f"module {name} is in none of {', '.join(files)}")


def need(pattern, text, what, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        raise RtlError(f"cannot read {what}")
    return match


def literal(text):
    """Value and width of a sized literal such as 4'b0011 or 32'h1A7B_0001."""
    match = re.fullmatch(r"\s*(\d+)'([bdh])([0-9a-fA-F_]+)\s*", text)
    if not match:
        raise RtlError(f"not a sized literal: {text.strip()}")
    base = {"b": 2, "d": 10, "h": 16}[match.group(2)]
    return int(match.group(3).replace("_", ""), base), int(match.group(1))


def packed_dims(text):
    return [(int(high), int(low)) for high, low in re.findall(r"\[(\d+):(\d+)\]", text)]


def declarations(body):
    """Packed dimensions of every port and variable declared in a module body."""
    found = {}
    pattern = (r"(?:^|[;,(])\s*(?:input|output|inout)?\s*(?:logic|wire|reg|bit)\s*((?:\[\d+:\d+\]\s*)*)"
               r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*(?=[;,)])")
    for dims, names in re.findall(pattern, body):
        for name in re.split(r"\s*,\s*", names):
            found[name] = packed_dims(dims)
    for dims, name in re.findall(r"(?:input|output)\s+logic\s*((?:\[\d+:\d+\]\s*)*)(\w+)", body):
        found[name] = packed_dims(dims)
    return found


def width(dims):
    size = 1
    for high, low in dims:
        size *= high - low + 1
    return size


def localparams(body):
    values = {}
    for dims, name, value in re.findall(r"localparam\s+logic\s*((?:\[\d+:\d+\]\s*)*)(\w+)\s*=\s*([^;]+);", body):
        number, _ = literal(value)
        values[name] = (number, width(packed_dims(dims)))
    return values


def balanced(text, start):
    """Index just past the bracket that closes the one at text[start]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for index in range(start, len(text)):
        char = text[index]
        if char in pairs:
            stack.append(pairs[char])
        elif stack and char == stack[-1]:
            stack.pop()
            if not stack:
                return index + 1
    raise RtlError("unbalanced brackets")


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def instances(body, known_modules):
    """Instances of known modules: list of (module, name, parameters, connections)."""
    found = []
    for match in re.finditer(r"\b([A-Za-z_]\w*)\s*(#\s*\()?", body):
        module = match.group(1)
        if module not in known_modules:
            continue
        position = match.end()
        parameters = {}
        if match.group(2):
            end = balanced(body, position - 1)
            for item in split_top(body[position:end - 1]):
                item_match = need(r"\.(\w+)\s*\((.*)\)", item, f"a parameter of {module}")
                parameters[item_match.group(1)] = item_match.group(2).strip()
            position = end
        name_match = re.match(r"\s*([A-Za-z_]\w*)\s*\(", body[position:])
        if not name_match:
            continue
        start = position + name_match.end() - 1
        end = balanced(body, start)
        connections = {}
        for item in split_top(body[start + 1:end - 1]):
            item_match = need(r"\.(\w+)\s*\((.*)\)", item, f"a connection of {name_match.group(1)}")
            connections[item_match.group(1)] = item_match.group(2).strip()
        found.append((module, name_match.group(1), parameters, connections))
    return found


# Procedural blocks
# A block becomes a tree of ("if", condition, then, else), ("case", subject, [(labels, body)])
# and ("assign", target, value) nodes, with every expression kept as text.

def tokens(text):
    pattern = r"\s*(<=|==|!=|&&|\|\||[A-Za-z_][\w$]*|\d*'[sS]?[bdhBDH][0-9a-fA-F_xXzZ]+|'[01]|\d+|\S)"
    return [match.group(1) for match in re.finditer(pattern, text) if match.group(1)]


class Statements:
    def __init__(self, text):
        self.words = tokens(text)
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise RtlError(f"expected {expected} in a procedural block, found {word}")
        self.index += 1
        return word

    def until(self, stops):
        depth, taken = 0, []
        while True:
            word = self.peek()
            if word is None:
                raise RtlError("unterminated expression")
            if depth == 0 and word in stops:
                return " ".join(taken)
            if word in "([{":
                depth += 1
            elif word in ")]}":
                depth -= 1
            taken.append(self.take())

    def parenthesized(self):
        self.take("(")
        text = self.until([")"])
        self.take(")")
        return text

    def statement(self):
        word = self.peek()
        if word == "begin":
            self.take()
            if self.peek() == ":":
                self.take()
                self.take()
            body = []
            while self.peek() != "end":
                body.append(self.statement())
            self.take("end")
            return ("block", body)
        if word == "if":
            self.take()
            condition = self.parenthesized()
            then = self.statement()
            otherwise = None
            if self.peek() == "else":
                self.take()
                otherwise = self.statement()
            return ("if", condition, then, otherwise)
        if word == "case":
            self.take()
            subject = self.parenthesized()
            items = []
            while self.peek() != "endcase":
                labels = self.until([":"])
                self.take(":")
                items.append(([label.strip() for label in labels.split(",")], self.statement()))
            self.take("endcase")
            return ("case", subject, items)
        if word == "for":
            raise RtlError("a for loop in a procedural block is not read")
        target = self.until(["<=", "="])
        self.take()
        value = self.until([";"])
        self.take(";")
        return ("assign", target.replace(" ", ""), value)


def procedural_blocks(body, kind):
    """Every block of a kind (always_ff, always_comb): (sensitivity, statement tree)."""
    blocks = []
    for match in re.finditer(r"\b%s\b" % kind, body):
        position = match.end()
        sensitivity = ""
        event = re.match(r"\s*@\s*\(", body[position:])
        if event:
            start = position + event.end() - 1
            end = balanced(body, start)
            sensitivity = body[start + 1:end - 1].strip()
            position = end
        parser = Statements(body[position:])
        blocks.append((sensitivity, parser.statement()))
    return blocks


def guarded(tree, guards=()):
    """Flatten a tree into (guards, target, value), each guard (condition, taken)."""
    kind = tree[0]
    if kind == "block":
        result = []
        for item in tree[1]:
            result += guarded(item, guards)
        return result
    if kind == "if":
        result = guarded(tree[2], guards + ((tree[1], True),))
        if tree[3] is not None:
            result += guarded(tree[3], guards + ((tree[1], False),))
        return result
    if kind == "case":
        result = []
        for labels, item in tree[2]:
            result += guarded(item, guards + ((f"{tree[1]} in {'|'.join(labels)}", True),))
        return result
    return [(guards, tree[1], tree[2])]


def block_assigning(blocks, target):
    for sensitivity, tree in blocks:
        for _, assigned, _ in guarded(tree):
            if assigned == target:
                return sensitivity, tree
    raise RtlError(f"no block assigns {target}")


def normal(text):
    return re.sub(r"\s+", "", text)


def register_stages(files, module):
    """Registers of a small synchronizer module, which is its stage count."""
    body = module_text(files, module)
    targets = set()
    for _, tree in procedural_blocks(body, "always_ff"):
        targets |= {target for _, target, _ in guarded(tree)}
    return len(targets)


# Signal resolution in the instantiating module

def resolve_bit(body, known_modules, signal, bit):
    """Instance pin behind bit `bit` of a signal: (module, instance, port, bit)."""
    decls = declarations(body)
    assign = re.search(r"\bassign\s+%s\s*=\s*([^;]+);" % re.escape(signal), body)
    if assign:
        value = assign.group(1).strip()
        parts = split_top(value[1:-1]) if value.startswith("{") else [value]
        offset = 0
        for part in reversed(parts):
            part_width = width(decls[part]) if part in decls else None
            if part_width is None:
                raise RtlError(f"cannot size {part} in the value of {signal}")
            if bit < offset + part_width:
                return resolve_bit(body, known_modules, part, bit - offset)
            offset += part_width
        raise RtlError(f"bit {bit} is past the end of {signal}")
    dims = decls.get(signal)
    if dims is None:
        raise RtlError(f"{signal} is not declared")
    element_width = width(dims[1:]) if len(dims) > 1 else width(dims)
    for module, name, _, connections in instances(body, known_modules):
        for port, expression in connections.items():
            expression = normal(expression)
            if expression == signal and len(dims) <= 1:
                return (module, name, port, bit)
            if len(dims) > 1 and expression == f"{signal}[{bit // element_width + dims[0][1]}]":
                return (module, name, port, bit % element_width)
    raise RtlError(f"no instance pin drives {signal}[{bit}]")


# TAP

def read_tap(tap_files, top_files, tap_module, top_module):
    known = set()
    for path in tap_files + top_files:
        with open(path) as handle:
            known |= set(re.findall(r"\bmodule\s+(\w+)", strip_comments(handle.read())))
    body = module_text(tap_files, tap_module)
    top = module_text(top_files, top_module)
    decls = declarations(body)
    params = localparams(body)
    ff_blocks = procedural_blocks(body, "always_ff")
    comb_blocks = procedural_blocks(body, "always_comb")

    ir_length = width(decls["instruction"])
    opcodes = {name: value for name, (value, size) in params.items() if size == ir_length}
    code_text = {value: name for name, value in opcodes.items()}

    def bits(value, length):
        return format(value, f"0{length}b")

    # TAP controller
    _, next_tree = block_assigning(comb_blocks, "state_next")
    states = {}
    for guards, _, value in guarded(next_tree):
        state = guards[0][0].split(" in ")[1]
        choice = need(r"tap_tms\s*\?\s*(\w+)\s*:\s*(\w+)", value, f"the next state of {state}")
        states[state] = {"tms_0": choice.group(2), "tms_1": choice.group(1)}
    state_sensitivity, state_tree = block_assigning(ff_blocks, "state")
    state_reset = [value for guards, _, value in guarded(state_tree)
                   if guards and (normal(guards[0][0]), guards[0][1]) == ("!tap_trst_n", True)]
    if len(states) != 16 or state_reset != ["TEST_LOGIC_RESET"]:
        raise RtlError("the TAP controller is not a 16-state controller reset by tap_trst_n")

    # TMS high for this many cycles reaches Test-Logic-Reset from every state.
    tms_reset = 0
    current = set(states)
    while current != {"TEST_LOGIC_RESET"}:
        current = {states[state]["tms_1"] for state in current}
        tms_reset += 1
        if tms_reset > 16:
            raise RtlError("TMS high never reaches Test-Logic-Reset")

    # Instruction register
    capture_ir = need(r"state\s*==\s*CAPTURE_IR\s*\)\s*begin\s*instruction_shift\s*<=\s*([^;]+);", body,
                      "the Capture-IR value")
    capture_value, _ = literal(capture_ir.group(1))
    need(r"instruction_shift\s*<=\s*\{\s*tap_tdi\s*,\s*instruction_shift\[%d:1\]\s*\}" % (ir_length - 1), body,
         "the Shift-IR shift toward bit 0")
    instruction_sensitivity, instruction_tree = block_assigning(ff_blocks, "instruction")
    instruction_reset = []
    instruction_update = None
    for guards, _, value in guarded(instruction_tree):
        condition = normal(guards[-1][0])
        if value in opcodes:
            instruction_reset.append({"when": condition, "value": value})
        elif normal(value) == "instruction_shift":
            instruction_update = condition
    if normal(instruction_update or "") != "state==UPDATE_IR":
        raise RtlError("the instruction is not updated in Update-IR")

    # Data registers
    _, capture_tree = block_assigning(comb_blocks, "data_capture")
    shift_width = width(decls["data_shift"])
    shared = [(target, normal(value)) for guards, target, value in guarded(capture_tree) if not guards]
    if ("data_shifted", "{tap_tdi,data_shift[%d:1]}" % (shift_width - 1)) not in shared:
        raise RtlError("the data registers do not shift toward bit 0 from one shift register")
    registers = {}
    for guards, target, value in guarded(capture_tree):
        if not guards:
            continue
        label = guards[0][0].split(" in ")[1]
        entry = registers.setdefault(label, {"length": shift_width, "capture": []})
        if target.startswith("data_shifted["):
            if normal(value) != "tap_tdi":
                raise RtlError(f"{label}: {target} takes {value}")
            entry["length"] = int(target[len("data_shifted["):-1]) + 1
        elif target.startswith("data_capture"):
            entry["capture"].append((target, value))
        else:
            raise RtlError(f"{label}: unexpected assignment to {target}")

    idcode_value, _ = params["IDCODE_VALUE"]

    def port_source(bit_signal, index):
        module, instance, port, bit = resolve_bit(top, known, bit_signal, index)
        return f"{instance}.{port}[{bit}]", module

    def capture_bits(name, entry):
        """Each bit of a register at Capture-DR, with the condition for a nonzero capture."""
        if not entry["capture"]:
            return None, [{"bit": index, "value": 0} for index in range(entry["length"])]
        if len(entry["capture"]) != 1:
            raise RtlError(f"{name} has more than one capture assignment")
        target, value = entry["capture"][0]
        condition = None
        choice = re.fullmatch(r"\s*(\w+)\s*\?\s*(.+?)\s*:\s*'0\s*", value)
        if choice:
            condition, value = choice.group(1), choice.group(2)
        parts = split_top(normal(value)[1:-1]) if normal(value).startswith("{") else [normal(value)]
        result = []
        for part in reversed(parts):
            if part in params or re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", part):
                number, size = params[part] if part in params else literal(part)
                base = len(result)
                result += [{"bit": base + index, "value": (number >> index) & 1} for index in range(size)]
            elif part in decls:
                top_net = normal(instance_port(top, known, "u_tap", part))
                for index in range(width(decls[part])):
                    signal, module = port_source(top_net, index)
                    result.append({"bit": len(result), "source": f"{part}[{index}]", "signal": signal,
                                   "module": module})
            else:
                raise RtlError(f"{name} captures {part}, which is not read")
        if len(result) != entry["length"]:
            raise RtlError(f"{name} captures {len(result)} bits into a {entry['length']}-bit register")
        return condition, result

    data_registers = {}
    instructions = []
    for name, value in sorted(opcodes.items(), key=lambda item: item[1]):
        if name in registers:
            condition, captured = capture_bits(name, registers[name])
            data_registers[name] = {"length": registers[name]["length"], "capture_when": condition,
                                    "capture_otherwise": 0 if condition else None, "bits": captured}
            register = name
        else:
            register = "BYPASS"
        instructions.append({"name": name, "code": bits(value, ir_length), "data_register": register})

    default = registers.get("default")
    if default is None or default["length"] != 1 or default["capture"]:
        raise RtlError("unlisted instructions do not select a 1-bit bypass register that captures 0")
    data_registers["BYPASS"] = {"length": 1, "capture_when": None, "capture_otherwise": None,
                                "bits": [{"bit": 0, "value": 0}]}
    if "IDCODE" in data_registers:
        data_registers["IDCODE"]["fields"] = {
            "version": idcode_value >> 28, "part": f"0x{(idcode_value >> 12) & 0xFFFF:04X}",
            "manufacturer": (idcode_value >> 1) & 0x7FF, "marker": idcode_value & 1}
    bypass_codes = [bits(code, ir_length) for code in range(1 << ir_length) if code not in code_text]
    instructions.append({"name": "BYPASS", "codes": bypass_codes, "data_register": "BYPASS"})

    # Mode register and Update-IR
    mode_targets = set()
    mode_sensitivity = None
    mode_clears = []
    update_effects = {}
    for sensitivity, tree in ff_blocks:
        flat = guarded(tree)
        if not any(normal(guards[-1][0]).startswith("instruction_shift==") for guards, _, _ in flat if guards):
            continue
        mode_sensitivity = sensitivity
        for guards, target, value in flat:
            mode_targets.add(target)
            last = normal(guards[-1][0])
            if last.startswith("instruction_shift=="):
                if normal(guards[-2][0]) != "state==UPDATE_IR" or normal(value) != "1'b1":
                    raise RtlError(f"{target} is not set at Update-IR")
                update_effects.setdefault(last.split("==")[1], []).append(target)
            elif normal(value) == "1'b0" and guards[-1][1]:
                if last not in [clear["when"] for clear in mode_clears]:
                    mode_clears.append({"when": last})
    if mode_sensitivity is None:
        raise RtlError("no mode register is set at Update-IR")
    for entry in instructions:
        entry["update_ir_sets"] = update_effects.get(entry["name"], [])
    mode_clear = need(r"assign\s+mode_clear_n\s*=\s*([^;]+);", body, "the mode register's clear")
    release = [(module, name, connections) for module, name, _, connections in instances(body, known)
               if normal(connections.get("rst_out_n", "")) == "mode_reset_n"]
    if len(release) != 1:
        raise RtlError("no synchronizer releases the mode register")
    done_sync = [(module, name, connections) for module, name, _, connections in instances(body, known)
                 if normal(connections.get("q", "")) == "bist_done_tck"]
    if len(done_sync) != 1:
        raise RtlError("no synchronizer brings the done flag to tap_tck")
    all_files = tap_files + top_files

    # Test data out
    tdo_sensitivity, tdo_tree = block_assigning(ff_blocks, "tap_tdo")
    tdo = []
    for guards, _, value in guarded(tdo_tree):
        taken = guards[-1][1] if guards else True
        tdo.append({"when": normal(guards[-1][0]) if taken else "otherwise", "value": normal(value)})

    # The shift registers hold no reset, so a register is known only after its capture.
    for target in ("instruction_shift", "data_shift"):
        for guards, assigned, _ in guarded(block_assigning(ff_blocks, target)[1]):
            if assigned == target and any("rst" in condition for condition, _ in guards):
                raise RtlError(f"{target} has a reset, which the map does not describe")

    # Where the mode bits go at the top
    mode_outputs = {}
    for target in sorted(mode_targets - {"tap_tdo"}):
        tap_net = normal(instance_port(top, known, "u_tap", target))
        users = [f"{name} ({module})" for module, name, _, connections in instances(top, known)
                 if name != "u_tap" and tap_net in [normal(value) for value in connections.values()]]
        mode_outputs[target] = {"top_signal": tap_net, "read_by": users}

    return {
        "module": tap_module,
        "instance": "u_tap",
        "level": top_module,
        "standard": "IEEE 1149.1",
        "boundary_scan_register": False,
        "controller": {
            "states": states,
            "clocked_by": state_sensitivity,
            "tap_trst_n": "asynchronous reset to TEST_LOGIC_RESET",
            "tms_high_cycles_to_reset": tms_reset,
        },
        "instruction_register": {
            "length": ir_length,
            "capture_ir": bits(capture_value, ir_length),
            "shift_order": "bit 0 first",
            "update": "Update-IR",
            "reset": instruction_reset,
            "clocked_by": instruction_sensitivity,
        },
        "instructions": instructions,
        "data_registers": data_registers,
        "data_register_shift_order": "bit 0 first, tap_tdi entering at the selected register's top bit",
        "update_dr": "No data register has an update stage, so Update-DR changes nothing.",
        "mode_register": {
            "bits": mode_outputs,
            "clocked_by": mode_sensitivity,
            "set": "at Update-IR of the instruction that sets it, and held over later instructions",
            "clear": mode_clears,
            "asynchronous_clear": normal(mode_clear.group(1)),
            "release_synchronizer": {"instance": release[0][1], "module": release[0][0],
                                     "stages": register_stages(all_files, release[0][0])},
        },
        "done_synchronizer": {"instance": done_sync[0][1], "module": done_sync[0][0],
                              "stages": register_stages(all_files, done_sync[0][0]),
                              "from": normal(done_sync[0][2]["d"])},
        "tdo": {"clocked_by": tdo_sensitivity, "drive_in_priority": tdo},
        "shift_register_reset": "none, a register is known after its Capture-IR or Capture-DR",
    }


def instance_port(body, known, instance, port):
    for _, name, _, connections in instances(body, known):
        if name == instance and port in connections:
            return connections[port]
    raise RtlError(f"no connection {instance}.{port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="JSON file to write")
    parser.add_argument("--tap", nargs="+", required=True, help="the TAP's RTL and the modules it instantiates")
    parser.add_argument("--top", nargs="+", required=True, help="RTL of the level that holds the TAP")
    parser.add_argument("--tap-module", default="bpu_tap")
    parser.add_argument("--top-module", default="arran_bpu")
    args = parser.parse_args()

    try:
        tap = read_tap(args.tap, args.top, args.tap_module, args.top_module)
    except (RtlError, KeyError, OSError) as error:
        print(f"TAP MAP FAILED: {error}")
        return 1

    tap["sources"] = sorted(set(args.tap + args.top))
    with open(args.output, "w") as handle:
        json.dump(tap, handle, indent=1)
        handle.write("\n")
    for entry in tap["instructions"]:
        register = tap["data_registers"][entry["data_register"]]
        codes = entry.get("code") or ",".join(entry["codes"])
        sets = " sets " + ", ".join(entry["update_ir_sets"]) if entry["update_ir_sets"] else ""
        print(f"TAP {entry['name']} {codes} {entry['data_register']} {register['length']} bits{sets}")
    print(f"TAP MAP written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
