#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INDEX = re.compile(r'^\s*(index_1|index_2)\s*\(\s*"([^"]*)"\s*\)')
TOKEN = re.compile(r"\s*(!|'|\(|\)|\*|&|\+|\||\^|[A-Za-z_]\w*|[01])")

# nominal input slew (ps) and load (fF) for the corner delay tables
NOMINAL_SLEW = 20.0
NOMINAL_LOAD = 2.88


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.direction = {}
        self.function = {}
        self.storage = None
        self.clock_gate = None
        self.delay = {}


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def interpolate(axis, value):
    position = bisect.bisect_left(axis, value)
    position = min(max(position, 1), len(axis) - 1)
    low, high = axis[position - 1], axis[position]
    return position - 1, (value - low) / (high - low)


def table_value(index_1, index_2, values):
    row, row_weight = interpolate(index_1, NOMINAL_SLEW)
    column, column_weight = interpolate(index_2, NOMINAL_LOAD)
    near = values[row][column] * (1 - column_weight) + values[row][column + 1] * column_weight
    far = values[row + 1][column] * (1 - column_weight) + values[row + 1][column + 1] * column_weight
    return near * (1 - row_weight) + far * row_weight


def read_library(path, cells):
    stack = []
    cell = None
    pin = None
    storage = None
    timing = None
    arc = None
    values = None
    with open_text(path) as handle:
        for line in handle:
            if values is not None:
                values.append(line)
                if ");" in line:
                    rows = re.findall(r'"([^"]*)"', "".join(values))
                    arc["values"] = [[float(item) for item in row.split(",")] for row in rows]
                    values = None
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("/*"):
                continue

            match = CELL.match(line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                stack.append("cell")
                continue
            match = GROUP.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if cell is None:
                    continue
                if kind == "pin" and len(stack) == 3:
                    pin = argument
                elif kind in ("ff", "latch"):
                    storage = {"kind": kind, "names": [item.strip() for item in argument.split(",")]}
                    cell.storage = storage
                elif kind == "timing" and pin is not None:
                    timing = {"related": None, "type": "", "arcs": {}}
                    cell.delay.setdefault(pin, []).append(timing)
                elif kind in ("cell_rise", "cell_fall") and timing is not None:
                    arc = timing["arcs"][kind] = {}
                continue
            if arc is not None:
                if stripped.startswith("values"):
                    values = [line]
                    if ");" in line:
                        rows = re.findall(r'"([^"]*)"', line)
                        arc["values"] = [[float(item) for item in row.split(",")] for row in rows]
                        values = None
                    continue
                match = INDEX.match(line)
                if match:
                    arc[match.group(1)] = [float(item) for item in match.group(2).split(",")]
                    continue
            match = ATTRIBUTE.match(line)
            if match and cell is not None:
                key, value = match.group(1), match.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = value
                elif stack and stack[-1] == "pin" and len(stack) == 3:
                    if key == "direction" and value in ("input", "output", "inout"):
                        cell.pins.append(pin)
                        cell.direction[pin] = value
                    elif key in ("function", "state_function"):
                        cell.function[pin] = value
                elif stack and stack[-1] in ("ff", "latch"):
                    storage[key] = value
                elif stack and stack[-1] == "timing":
                    if key == "related_pin":
                        timing["related"] = value
                    elif key == "timing_type":
                        timing["type"] = value

            if stripped.endswith("}"):
                closed = stack.pop() if stack else None
                if closed == "cell":
                    cell = None
                elif closed == "pin":
                    pin = None
                elif closed in ("cell_rise", "cell_fall"):
                    arc = None
                elif closed == "timing":
                    timing = None
    return cells


def expression(function):
    text = function.strip()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]\w*$", previous)):
            output.append("&")
        if token == "'":
            output[-1] = f"~({output[-1]})"
        elif token == "!":
            output.append("~")
        elif token == "*":
            output.append("&")
        elif token == "+":
            output.append("|")
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        else:
            output.append(token)
        previous = token
    return " ".join(output).replace("~ ", "~")


def cell_delays(cell):
    delays = {}
    for pin, tables in cell.delay.items():
        if cell.direction.get(pin) != "output":
            continue
        rise = []
        fall = []
        for table in tables:
            if table["type"] and table["type"] not in ("combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge"):
                continue
            for kind, bucket in (("cell_rise", rise), ("cell_fall", fall)):
                arc = table["arcs"].get(kind)
                if arc and "values" in arc:
                    bucket.append(table_value(arc["index_1"], arc["index_2"], arc["values"]))
        if rise and fall:
            delays[pin] = (max(rise), max(fall))
    return delays


def delay_text(cell, pin, mode, delays):
    if mode == "none":
        return ""
    if mode.startswith("unit"):
        gate, flop = (mode.split(":") + ["1", "20"])[1:3]
        value = flop if cell.storage is not None and cell.storage["kind"] == "ff" else gate
        return f" #({value}, {value})"
    rise, fall = delays.get(pin, (None, None))
    if rise is None and cell.function.get(pin, "").strip() in ("0", "1"):
        return ""
    if rise is None:
        raise ValueError(f"{cell.name}: no delay table for {pin}")
    return f" #({round(rise)}, {round(fall)})"


def write_model(cell, mode, delays, out):
    ports = ", ".join(cell.pins)
    out.write(f"module {cell.name} ({ports});\n")
    for pin in cell.pins:
        out.write(f"  {cell.direction[pin]} {pin};\n")
    body = []

    # integrated clock gate: enable latched while the clock is low
    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate kind {cell.clock_gate}")
        enables = [pin for pin in cell.pins if cell.direction[pin] == "input" and pin != "CLK"]
        output = [pin for pin in cell.pins if cell.direction[pin] == "output"][0]
        body.append("  reg enable_latched;")
        body.append("  always @(CLK or " + " or ".join(enables) + ")")
        body.append("    if (!CLK) enable_latched = " + " | ".join(enables) + ";")
        body.append(f"  assign{delay_text(cell, output, mode, delays)} {output} = CLK & enable_latched;")
    elif cell.storage is not None:
        storage = cell.storage
        state, state_inverse = storage["names"][:2]
        body.append(f"  reg {state};")
        body.append(f"  wire {state_inverse} = ~{state};")
        if storage["kind"] == "ff":
            events = [f"posedge {clock}" for clock in [f"({expression(storage['clocked_on'])})"]]
            clear = expression(storage["clear"]) if "clear" in storage else None
            preset = expression(storage["preset"]) if "preset" in storage else None
            if clear:
                body.append(f"  wire clear = {clear};")
                events.append("posedge clear")
            if preset:
                body.append(f"  wire preset = {preset};")
                events.append("posedge preset")
            body.append(f"  always @({' or '.join(events)})")
            steps = []
            if clear and preset:
                both = {"L": "1'b0", "H": "1'b1"}.get(storage.get("clear_preset_var1", "L"), "1'bx")
                steps.append(f"if (clear && preset) {state} <= {both};")
            if clear:
                steps.append(f"if (clear) {state} <= 1'b0;")
            if preset:
                steps.append(f"if (preset) {state} <= 1'b1;")
            steps.append(f"{state} <= {expression(storage['next_state'])};")
            body.append("    " + "\n    else ".join(steps))
        else:
            enable = expression(storage["enable"])
            inputs = [pin for pin in cell.pins if cell.direction[pin] == "input"]
            body.append(f"  always @({' or '.join(inputs)})")
            body.append(f"    if ({enable}) {state} = {expression(storage['data_in'])};")
        for pin in cell.pins:
            if cell.direction[pin] == "output":
                body.append(f"  assign{delay_text(cell, pin, mode, delays)} {pin} = {expression(cell.function[pin])};")
    else:
        for pin in cell.pins:
            if cell.direction[pin] == "output":
                if pin not in cell.function:
                    raise ValueError(f"{cell.name}: output {pin} has no function")
                body.append(f"  assign{delay_text(cell, pin, mode, delays)} {pin} = {expression(cell.function[pin])};")
    out.write("\n".join(body) + "\n")
    out.write("endmodule\n\n")


def lef_macros(paths):
    names = []
    for path in paths:
        with open(path) as handle:
            names += re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE)
    return names


def main():
    parser = argparse.ArgumentParser(description="Verilog cell models from Liberty functions")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the cells that have no logic")
    parser.add_argument("--physical", nargs="*", default=[], help="patterns of LEF cells without logic, as empty modules")
    parser.add_argument("--write", nargs="+", required=True, metavar="DELAY=FILE",
                        help="delay none, unit[:GATE:FLOP] (ps) or table (Liberty at nominal slew and load)")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_library(path, cells)
    if not cells:
        sys.exit("cell_models: no cells read")
    physical = sorted({name for name in lef_macros(args.lef) if name not in cells
                       and any(fnmatch.fnmatch(name, pattern) for pattern in args.physical)})

    for item in args.write:
        mode, _, out = item.partition("=")
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        with open(out + ".tmp", "w") as handle:
            handle.write(f"// generated by scripts/cell_models.py from the kit's Liberty, delays: {mode}\n")
            handle.write("`timescale 1ps/1ps\n\n")
            for name in sorted(cells):
                cell = cells[name]
                write_model(cell, mode, cell_delays(cell) if mode == "table" else {}, handle)
            for name in physical:
                handle.write(f"module {name} ();\nendmodule\n\n")
        Path(out + ".tmp").rename(out)
        print(f"cell_models: {len(cells)} cells and {len(physical)} without logic, delays {mode}, {out}")


if __name__ == "__main__":
    main()
