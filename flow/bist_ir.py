"""Inputs and verdict of the static IR check with the BIST workload (flow/bist_ir.mk)."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUP_HEAD = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
DIRECTION_OUT = re.compile(r"\bdirection\s*:\s*(output|inout)\b")
LEAKAGE_UNITS = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0}


def cannot_run(message):
    print(f"BIST IR CANNOT RUN: {message}")
    sys.exit(1)


def write_if_changed(path, text):
    # An unchanged file keeps its time, so make does not rerun the analysis behind it.
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def toml_value(path, *keys):
    try:
        with open(path, "rb") as source:
            value = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        cannot_run(f"{path}: {error}")
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            cannot_run(f"{path}: no {'.'.join(keys)}")
        value = value[key]
    return value


# Liberty
# Groups are found by their heads and matched braces. Comments and strings are blanked in a
# copy of the text first, so that a brace inside them is never counted.
def blank_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match[0])
    return re.sub(r'/\*.*?\*/|"(?:\\.|[^"\\])*"', blank, text, flags=re.S)


def groups(masked, start, end, text=None):
    """The groups directly inside masked[start:end], as (name, argument, head, open, close).

    The argument is read from text, the unmasked copy, where it is given."""
    found = []
    position = start
    while True:
        match = GROUP_HEAD.search(masked, position, end)
        if not match:
            return found
        depth = 0
        for index in range(match.end() - 1, end):
            if masked[index] == "{":
                depth += 1
            elif masked[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            cannot_run(f"unbalanced braces in the Liberty group {match[1]} ({match[2]})")
        argument = (text or masked)[match.start(2):match.end(2)]
        found.append((match[1], argument.strip().strip('"'), match.start(), match.end() - 1, index))
        position = index + 1


def own_text(masked, open_brace, close_brace):
    """A group's body without its inner groups."""
    body = masked[open_brace + 1:close_brace]
    for _, _, head, _, close in reversed(groups(masked, open_brace + 1, close_brace)):
        body = body[:head - open_brace - 1] + body[close - open_brace:]
    return body


def pin_cuts(masked, open_brace, close_brace, output):
    """Internal power and, on outputs, timing groups inside a pin, bus or bundle."""
    cuts = []
    output = output or bool(DIRECTION_OUT.search(own_text(masked, open_brace, close_brace)))
    for name, _, head, inner_open, close in groups(masked, open_brace + 1, close_brace):
        if name == "internal_power" or (output and name == "timing"):
            cuts.append((head, close + 1))
        elif name == "pin":
            cuts += pin_cuts(masked, inner_open, close, output)
    return cuts


def power_view(source, output, cell_name, power_mw):
    """A copy of a cell's Liberty whose power is the given figure, as leakage alone.

    Internal and state-dependent leakage power go, so the figure is the cell's whole power.
    The timing arcs into its outputs go too. Activity propagation starts only at the roots of
    the timing graph and at registers, and a macro's outputs hang on clock-to-output arcs of
    a cell that is no register, so every pin behind them would keep an unknown activity,
    whatever the VCD gives them."""
    try:
        text = open(source).read()
    except OSError as error:
        cannot_run(f"{source}: {error}")
    masked = blank_comments(text)
    library = groups(masked, 0, len(masked))
    if len(library) != 1 or library[0][0] != "library":
        cannot_run(f"{source}: no single library group")
    unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([a-zA-Z]+)', text)
    if not unit or unit[2].lower() not in LEAKAGE_UNITS:
        cannot_run(f"{source}: no leakage_power_unit")
    scale = float(unit[1]) * LEAKAGE_UNITS[unit[2].lower()]
    cells = [group for group in groups(masked, library[0][3] + 1, library[0][4], text)
             if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        cannot_run(f"{source}: no cell {cell_name}")
    _, _, _, cell_open, cell_close = cells[0]

    cuts = []
    for name, _, head, open_brace, close in groups(masked, cell_open + 1, cell_close):
        if name in ("internal_power", "leakage_power"):
            cuts.append((head, close + 1))
        elif name in ("pin", "bus", "bundle"):
            cuts += pin_cuts(masked, open_brace, close, False)

    body = text[cell_open + 1:cell_close]
    masked_body = masked[cell_open + 1:cell_close]
    for begin, finish in sorted(cuts, reverse=True):
        body = body[:begin - cell_open - 1] + body[finish - cell_open - 1:]
        masked_body = masked_body[:begin - cell_open - 1] + masked_body[finish - cell_open - 1:]
    value = f"cell_leakage_power : {power_mw * 1e-3 / scale:.6g};"
    place = re.search(r"\bcell_leakage_power\s*:\s*[^;]*;", masked_body)
    if place:
        body = body[:place.start()] + value + body[place.end():]
    else:
        body = body + f"  {value}\n"
    write_if_changed(output, text[:cell_open + 1] + body + text[cell_close:])
    return len(cuts)


def views(args):
    figures = toml_value(args.limits, "power", "macro_mw")
    out = Path(args.out) / "views"
    out.mkdir(parents=True, exist_ok=True)
    powers = {}
    for entry in args.macro:
        master, _, lib = entry.partition("=")
        if master not in figures:
            cannot_run(f"{args.limits}: no [power] macro_mw for {master}")
        powers[master] = (float(figures[master]), lib)
    for entry in args.block:
        master, lib, figure_file = entry.split("=")
        try:
            figure = float(open(figure_file).read().split()[0])
        except (OSError, IndexError, ValueError) as error:
            cannot_run(f"no power of {master} in {figure_file}: {error}")
        powers[master] = (figure, lib)
    if not powers:
        cannot_run("no macros")
    lines = []
    for master, (figure, lib) in powers.items():
        if not figure > 0:
            cannot_run(f"{master} has no power")
        cut = power_view(lib, out / f"{master}.lib", master, figure)
        print(f"{out / master}.lib: {master} at {figure:g} mW, {cut} power and output timing groups taken out")
        lines.append(f"{master} {figure:.6g}")
    write_if_changed(Path(args.out) / "macro_mw.txt", "\n".join(lines) + "\n")


# Feed points
def feed_points(args):
    points = toml_value(args.toml, "power", "sources", args.net)
    if not isinstance(points, list) or not points:
        cannot_run(f"{args.toml}: no feed points in [power] sources.{args.net}")
    try:
        layers = {str(layer) for layer, _, _ in points}
        rows = [f"{float(x):.3f},{float(y):.3f},{args.size:.3f},{args.voltage:.3f}" for _, x, y in points]
    except (TypeError, ValueError):
        cannot_run(f"{args.toml}: sources.{args.net} is not a list of [layer, x, y]")
    if layers != {args.layer}:
        cannot_run(f"{args.toml}: sources.{args.net} on {', '.join(sorted(layers))}, "
                   f"but the grid ends on {args.layer}")
    write_if_changed(args.output, "\n".join(rows) + "\n")
    print(f"{args.output}: {len(rows)} feed points of {args.net} on {args.layer}")


# Checks of an analysis
def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"no analysis log: {error}")
    if not any(line.startswith("BIST IR DONE") for line in lines):
        cannot_run(f"{path} stops before the end of the analysis")
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        cannot_run(f"the analysis reported an error: {errors[0]}")
    return lines


def marked(lines, tag):
    """The words of the lines that the analysis writes as 'BIST IR <tag> ...'."""
    prefix = f"BIST IR {tag} "
    return [line[len(prefix):].split() for line in lines if line.startswith(prefix)]


def read_json(path):
    # Instance names keep the escapes of their brackets, which JSON does not allow.
    try:
        text = open(path).read()
        return json.loads(re.sub(r'\\(?!["\\/bfnrtu])', "", text))
    except (OSError, ValueError) as error:
        cannot_run(f"power report {path} unreadable: {error}")


def check_power(lines, out, unknown_share):
    """Activity, macro and total power of an analysis. Returns the total in watts."""
    origins = {words[0]: int(words[1]) for words in marked(lines, "activity")}
    pins = sum(origins.values())
    if origins.get("vcd", 0) == 0:
        cannot_run("no pin took its activity from the VCD")
    unknown = origins.get("unknown", 0)
    if unknown > unknown_share * pins:
        cannot_run(f"{unknown} of {pins} pins have no activity")

    macros = marked(lines, "macros")
    if not macros:
        cannot_run("the analysis names no macros")
    for master, count, figure, report in macros:
        rows = read_json(report)
        if int(count) == 0 or len(rows) != int(count):
            cannot_run(f"power of {len(rows)} {master} macros, {count} placed")
        for row in rows:
            try:
                leakage_mw = float(row["leakage"]) * 1e3
            except (KeyError, TypeError, ValueError):
                cannot_run(f"unparsed power row in {report}: {row}")
            if not leakage_mw > 0:
                cannot_run(f"macro {row.get('name')} has no power")
            if abs(leakage_mw - float(figure)) > 1e-3 * float(figure):
                cannot_run(f"macro {row.get('name')} draws {leakage_mw:.4f} mW, not {figure} mW")

    try:
        total = float(read_json(Path(out) / "power.json")["Total"]["total"])
    except (KeyError, TypeError, ValueError):
        cannot_run("no total in the design's power report")
    if not (math.isfinite(total) and total > 0):
        cannot_run("the design has no power")
    return total, macros


def power(args):
    lines = read_log(args.log)
    total, _ = check_power(lines, args.out, args.unknown_share)
    write_if_changed(args.output, f"{total * 1e3:.4f}\n")
    print(f"{args.output}: {total * 1e3:.4f} mW")


IR_FIELDS = {
    "Net": "net",
    "Corner": "corner",
    "Total power": "power_w",
    "Supply voltage": "supply_v",
    "Worstcase voltage": "worst_v",
    "Average voltage": "average_v",
    "Average IR drop": "average_drop_v",
    "Worstcase IR drop": "worst_drop_v",
    "Percentage drop": "percent",
}


def ir_reports(lines):
    reports = {}
    current = None
    for line in lines:
        if line.startswith("########## IR report"):
            current = {}
        elif current is not None and line.startswith("######"):
            missing = set(IR_FIELDS.values()) - set(current)
            if missing:
                cannot_run(f"IR report without {', '.join(sorted(missing))}")
            reports[current["net"]] = current
            current = None
        elif current is not None:
            match = re.match(r"^([A-Za-z ]+?)\s*:\s*(\S+)\s*(V|W|%)?\s*$", line)
            if not match or match[1] not in IR_FIELDS:
                cannot_run(f"unparsed line in an IR report: {line!r}")
            key = IR_FIELDS[match[1]]
            if key in ("net", "corner"):
                current[key] = match[2]
                continue
            try:
                current[key] = float(match[2])
            except ValueError:
                cannot_run(f"unparsed value in an IR report: {line!r}")
            if not math.isfinite(current[key]):
                cannot_run(f"value out of range in an IR report: {line!r}")
    if current is not None:
        cannot_run("an IR report is cut short")
    return reports


def worst_point(path, ground):
    """The terminal with the worst voltage in the analysis's voltage file."""
    worst = None
    try:
        with open(path) as table:
            rows = csv.reader(table)
            if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                cannot_run(f"{path} has an unknown header")
            for row in rows:
                voltage = float(row[5])
                if worst is None or (voltage > worst[0] if ground else voltage < worst[0]):
                    worst = (voltage, row)
    except (OSError, IndexError, ValueError) as error:
        cannot_run(f"voltage file {path} unreadable: {error}")
    if worst is None:
        cannot_run(f"{path} lists no terminal")
    return worst[1]


def verdict(args):
    lines = read_log(args.log)
    total, macros = check_power(lines, args.out, args.unknown_share)
    limit = args.limit if args.limit is not None else float(toml_value(args.limits, "limits", "ir_drop_pct"))

    reports = ir_reports(lines)
    nets = [words[0] for words in marked(lines, "net")]
    if not nets or sorted(nets) != sorted(reports):
        cannot_run(f"IR reports of {', '.join(sorted(reports)) or 'no net'}, analysed {', '.join(nets) or 'none'}")
    feeds = {words[0]: " ".join(words[1:]) for words in marked(lines, "feed")}
    parasitics = " ".join(" ".join(words) for words in marked(lines, "parasitics"))
    scope = " ".join(" ".join(words) for words in marked(lines, "scope"))
    blocks = ", ".join(f"{count} {master} at {figure} mW" for master, count, figure, _ in macros)

    summary = [
        f"BIST IR {args.level}: {total * 1e3:.2f} mW at the typical corner with {blocks}, "
        f"activity of {scope}, parasitics {parasitics}",
    ]
    worst = 0.0
    for net in nets:
        report = reports[net]
        drop = report["worst_drop_v"]
        if not drop >= 0:
            cannot_run(f"negative drop on {net}")
        percent = 100.0 * drop / args.supply
        worst = max(worst, percent)
        instance, _, layer, x, y, _ = worst_point(Path(args.out) / f"{net}.voltage.csv", report["supply_v"] == 0)
        summary.append(f"BIST IR {args.level} {net}: worst drop {drop * 1e3:.2f} mV, {percent:.3f}% of "
                       f"{args.supply:g} V, worst cell pin at ({float(x):.1f}, {float(y):.1f}) on {layer} "
                       f"({instance.replace(chr(92), '')}), fed from {feeds.get(net, 'nowhere')}, {report['power_w'] * 1e3:.2f} mW analysed")
    passed = worst <= limit
    summary.append(f"BIST IR {'PASS' if passed else 'FAIL'} {args.level}: worst drop {worst:.3f}% "
                   f"against the level's share of {limit:g}%{'' if passed else ', over the limit'}")
    Path(args.output).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("views", help="power views of the macros")
    command.add_argument("out")
    command.add_argument("--limits", required=True)
    command.add_argument("--macro", action="append", default=[], metavar="MASTER=LIB")
    command.add_argument("--block", action="append", default=[], metavar="MASTER=LIB=POWER_FILE")
    command.set_defaults(run=views)

    command = commands.add_parser("feed-points", help="voltage source file of a net")
    command.add_argument("toml")
    command.add_argument("output")
    command.add_argument("--net", required=True)
    command.add_argument("--layer", required=True)
    command.add_argument("--voltage", type=float, required=True)
    command.add_argument("--size", type=float, required=True)
    command.set_defaults(run=feed_points)

    for name, run in (("power", power), ("verdict", verdict)):
        command = commands.add_parser(name)
        command.add_argument("log")
        command.add_argument("--out", required=True)
        command.add_argument("--output", required=True)
        command.add_argument("--unknown-share", type=float, default=0.001)
        command.set_defaults(run=run)
    command.add_argument("--level", required=True)
    command.add_argument("--supply", type=float, required=True)
    command.add_argument("--limits", required=True)
    command.add_argument("--limit", type=float)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
