#!/usr/bin/env python3
"""Power, cell area and cell count of one level's sign-off, by unit and by class of cell."""

import argparse
import collections
import json
import math
import pathlib
import re
import sys

GENERATOR = "scripts/power_split.py"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLOCK_TREE = "clock-tree buffers and inverters"
CLOCK_GATES = "clock gates and switches"
REGISTERS = "registers"
HOLD = "hold cells"
LOGIC = "other logic"
MACROS = "macros"
CLASSES = [CLOCK_TREE, CLOCK_GATES, REGISTERS, HOLD, LOGIC, MACROS]
SHORT = {CLOCK_TREE: "tree", CLOCK_GATES: "gates", REGISTERS: "registers", HOLD: "hold", LOGIC: "logic",
         MACROS: "macros"}
PHYSICAL = "fillers, taps and decaps"

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
SPARE = re.compile(r"^spare_\d+_")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
DELAY = re.compile(r"^HB\d+xp\d+_")
HOLD_NAME = re.compile(r"^hold\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

# relative tolerances against the report's figures
POWER_TOLERANCE = 1e-3
AREA_TOLERANCE = 1e-6


class Failure(Exception):
    pass


class Master:
    def __init__(self, name, kind, area):
        self.name = name
        self.kind = kind
        self.area = area
        self.pins = {}

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def signals(self):
        return [pin for pin, (_, use) in self.pins.items() if use not in ("POWER", "GROUND")]

    @property
    def physical(self):
        return self.kind.startswith("CORE") and not self.signals

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"]


def read_text(path, what):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"can't read the {what} {path}: {error.strerror}")
    if not text.strip():
        raise Failure(f"the {what} {path} is empty")
    return text


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        found = 0
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = Master(words[1], "", None)
                found += 1
            elif macro is None:
                continue
            elif words[0] == "PIN" and pin is None and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = ["", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin][0] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro.pins[pin][1] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY" or not NUMBER.fullmatch(words[1]) or not NUMBER.fullmatch(words[3]):
                    raise Failure(f"{path} line {number}: can't read the SIZE of {macro.name}")
                macro.area = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None and words[1] == macro.name:
                    known = masters.get(macro.name)
                    if known and (known.area, known.kind) != (macro.area, macro.kind):
                        raise Failure(f"{path} line {number}: {macro.name} is defined again with another size or class")
                    masters[macro.name] = macro
                    macro = None
        if found == 0:
            raise Failure(f"the LEF {path} defines no cell")
    return masters


TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|([.,(){}\[\]:=]))")


def tokens(text, where):
    found = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{where}: can't read the netlist at '{text[position:position + 40].strip()}'")
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            found.append(("name", escaped))
        elif word is not None:
            found.append(("name", word))
        elif constant is not None:
            found.append(("constant", constant))
        elif number is not None:
            found.append(("number", number))
        else:
            found.append(("mark", mark))
        position = match.end()
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        self.read(read_text(path, "netlist"))

    def where(self, line):
        return f"{self.path} line {line}"

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        line = 1
        for statement in text.split(";"):
            start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            body = statement.strip()
            while body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
            if body:
                self.statement(tokens(body, self.where(start)), self.where(start))
        if self.module is None:
            raise Failure(f"{self.path} holds no module")
        if self.alias:
            loads = collections.defaultdict(list)
            for net, pins in self.loads.items():
                loads[self.net(net)] += pins
            self.loads = loads
        if not self.instances:
            raise Failure(f"{self.path} holds no instance")

    def statement(self, found, where):
        keyword = found[0][1] if found[0][0] == "name" else None
        if keyword == "module":
            if self.module is not None:
                raise Failure(f"{where}: a second module {found[1][1]}; only a flat netlist can be split")
            self.module = found[1][1]
        elif keyword in ("input", "output", "inout", "wire"):
            width, names = self.declaration(found[1:], where)
            for name in names:
                if width:
                    self.buses[name] = width
                if keyword != "wire":
                    for bit in self.bits(name, width):
                        self.ports[bit] = keyword
        elif keyword == "assign":
            equals = [index for index, token in enumerate(found) if token == ("mark", "=")]
            if len(equals) != 1:
                raise Failure(f"{where}: can't read the assign statement")
            left = self.expression(found[1:equals[0]], where)
            right = self.expression(found[equals[0] + 1:], where)
            if len(left) != len(right):
                raise Failure(f"{where}: the assign statement joins {len(left)} bits to {len(right)}")
            for one, other in zip(left, right):
                if one is not None and other is not None:
                    self.join(one, other)
        elif keyword is not None and len(found) >= 3 and found[1][0] == "name" and found[2] == ("mark", "("):
            self.instance(found, where)
        else:
            raise Failure(f"{where}: can't read the statement starting '{' '.join(token[1] for token in found[:4])}'")

    def declaration(self, found, where):
        width = None
        if found and found[0] == ("mark", "["):
            if len(found) < 5 or found[2] != ("mark", ":") or found[4] != ("mark", "]"):
                raise Failure(f"{where}: can't read the range of a declaration")
            width = (int(found[1][1]), int(found[3][1]))
            found = found[5:]
        names = [value for kind, value in found if kind == "name"]
        if not names or any(token[0] not in ("name", "mark") or token[0] == "mark" and token[1] != ","
                            for token in found):
            raise Failure(f"{where}: can't read a declaration")
        return width, names

    @staticmethod
    def bits(name, width):
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, found, where):
        """Bits of a connection, most significant first; None stands for a constant."""
        if not found:
            return []
        if found[0] == ("mark", "{"):
            if found[-1] != ("mark", "}"):
                raise Failure(f"{where}: can't read a concatenation")
            bits = []
            depth = 0
            item = []
            for token in found[1:-1]:
                if token == ("mark", ",") and depth == 0:
                    bits += self.expression(item, where)
                    item = []
                    continue
                depth += {("mark", "{"): 1, ("mark", "}"): -1}.get(token, 0)
                item.append(token)
            return bits + self.expression(item, where)
        if len(found) == 1 and found[0][0] in ("constant", "number"):
            return [None]
        if found[0][0] == "name":
            name = found[0][1]
            if len(found) == 1:
                return self.bits(name, self.buses.get(name))
            if len(found) == 4 and found[1] == ("mark", "[") and found[2][0] == "number" and found[3] == ("mark", "]"):
                return [f"{name}[{found[2][1]}]"]
        raise Failure(f"{where}: can't read the connection '{' '.join(token[1] for token in found)}'")

    def instance(self, found, where):
        master, name = found[0][1], found[1][1]
        if found[-1] != ("mark", ")"):
            raise Failure(f"{where}: the instance {name} is not closed")
        if name in self.instances:
            raise Failure(f"{where}: the instance {name} appears twice")
        pins = {}
        body = found[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ("mark", ","):
                index += 1
                continue
            if body[index] != ("mark", ".") or index + 2 >= len(body) or body[index + 2] != ("mark", "("):
                raise Failure(f"{where}: the instance {name} connects a pin by position, which can't be read")
            pin = body[index + 1][1]
            depth = 1
            end = index + 3
            while end < len(body) and depth:
                depth += {("mark", "("): 1, ("mark", ")"): -1}.get(body[end], 0)
                end += 1
            if depth:
                raise Failure(f"{where}: the pin {pin} of {name} is not closed")
            bits = self.expression(body[index + 3:end - 1], where)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is not None:
                self.loads[net].append((name, pin))

    def join(self, one, other):
        first, second = self.net(one), self.net(other)
        if first != second:
            self.alias[second] = first

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def clock_network(netlist, masters, clock_ports, switch):
    """Cells that the clocks pass through, from the clock ports to the register and macro pins."""
    roles = {}
    endpoints = collections.Counter()
    strays = []
    reached_pins = []
    queue = []
    for port in clock_ports:
        if netlist.ports.get(port) != "input":
            raise Failure(f"the clock port {port} is not an input of {netlist.module} in {netlist.path}")
        queue.append(netlist.net(port))
    seen = set(queue)
    while queue:
        for name, pin in netlist.loads.get(queue.pop(), []):
            master = masters[netlist.instances[name][0]]
            direction, use = master.pins.get(pin, ("", "SIGNAL"))
            if direction == "OUTPUT":
                continue
            if master.is_macro:
                endpoints["macro pins"] += 1
                continue
            if REGISTER.match(master.name):
                if use == "CLOCK":
                    endpoints["register clock pins"] += 1
                    reached_pins.append((name, pin))
                else:
                    strays.append(f"{name}/{pin}")
                continue
            if CLOCK_GATE.match(master.name):
                if use != "CLOCK":
                    strays.append(f"{name}/{pin}")
                    continue
                roles[name] = "gate"
            elif name.startswith(switch + "."):
                roles[name] = "switch"
            elif BUFFER.match(master.name) and len(master.signals) == 2:
                roles[name] = "buffer"
            else:
                strays.append(f"{name}/{pin}")
                continue
            for output in master.outputs():
                driven = netlist.instances[name][1].get(output)
                if driven is not None and netlist.net(driven) not in seen:
                    seen.add(netlist.net(driven))
                    queue.append(netlist.net(driven))

    # A register off the trace means a clock port or a clock source of the design is missing. Spare flops hold
    # their clock on a tie cell until a metal fix joins them to a clock.
    reached = set(reached_pins)
    unclocked = sorted(f"{name}/{pin}" for name, (cell, pins) in netlist.instances.items()
                       if REGISTER.match(cell) and not SPARE.match(name.split("/")[-1])
                       for pin, (_, use) in masters[cell].pins.items() if use == "CLOCK" and (name, pin) not in reached)
    if unclocked:
        raise Failure(f"{len(unclocked)} register clock pins lie off the clock network traced from "
                      f"{' '.join(clock_ports)}, first {', '.join(unclocked[:3])}")
    return roles, endpoints, strays


def read_power(path, text, netlist, masters):
    rows = []
    names = set()
    lines = text.splitlines()
    if lines[0].split("\t") != HEADER:
        raise Failure(f"{path} line 1: the header is '{lines[0]}', not '{chr(9).join(HEADER)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Failure(f"{path} line {number}: the instance or its cell is empty")
        values = []
        for column, field in zip(HEADER[2:], fields[2:]):
            if not NUMBER.fullmatch(field):
                raise Failure(f"{path} line {number}: {column} '{field}' is not a number")
            value = float(field)
            if not math.isfinite(value) or value < 0:
                raise Failure(f"{path} line {number}: {column} '{field}' is not a finite value of zero or more")
            values.append(value)
        if abs(values[3] - sum(values[:3])) > 1e-6 * values[3] + 1e-15:
            raise Failure(f"{path} line {number}: total_w {fields[5]} is not the sum of the three parts")
        if name in names:
            raise Failure(f"{path} line {number}: {name} is listed twice")
        names.add(name)
        if name not in netlist.instances:
            raise Failure(f"{path} line {number}: {name} is not an instance of the netlist {netlist.path}")
        if netlist.instances[name][0] != cell:
            raise Failure(f"{path} line {number}: {name} is a {cell} here but a {netlist.instances[name][0]} "
                          f"in the netlist {netlist.path}")
        if cell not in masters or masters[cell].area is None:
            raise Failure(f"{path} line {number}: the cell {cell} has no LEF size")
        rows.append((name, cell, values))
    if not rows:
        raise Failure(f"{path} lists no instance")
    missing = sorted(set(netlist.instances) - names)
    if missing:
        raise Failure(f"the netlist {netlist.path} has instances that {path} lacks ({len(missing)} in all, "
                      f"first {', '.join(missing[:3])}); is it the netlist that sign-off read?")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except ValueError as error:
        raise Failure(f"can't read the sign-off report {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"the sign-off report {path} has no figures")
    return report, figures


def figure(figures, key, path):
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        raise Failure(f"the sign-off report {path} has no figure {key}")
    return float(value)


def unit_of(name, master, module):
    if master.is_macro:
        return name
    if "." in name:
        return name.rsplit(".", 1)[0]
    if SYNTHESIS_NAME.match(name):
        return "(unnamed logic)"
    if "$" in name:
        return f"({module})"
    return "(layout)"


def class_of(name, master, roles):
    if master.is_macro:
        return MACROS
    if HOLD_NAME.match(name) or DELAY.match(master.name):
        return HOLD
    if roles.get(name) in ("gate", "switch") or CLOCK_GATE.match(master.name):
        return CLOCK_GATES
    if roles.get(name) == "buffer":
        return CLOCK_TREE
    if REGISTER.match(master.name):
        return REGISTERS
    return LOGIC


class Sum:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.power = [0.0] * 4

    def add(self, area, power):
        self.cells += 1
        self.area += area
        self.power = [total + value for total, value in zip(self.power, power)]


def split(rows, netlist, masters, roles, partitions):
    classes = {name: Sum() for name in CLASSES}
    units = collections.defaultdict(Sum)
    first_level = collections.defaultdict(Sum)
    unit_classes = collections.defaultdict(Sum)
    physical = Sum()
    physical_units = collections.Counter()
    for name, cell, values in rows:
        master = masters[cell]
        unit = unit_of(name, master, netlist.module)
        if master.physical:
            physical.add(master.area, values)
            physical_units[unit] += 1
            continue
        if not master.kind.startswith(("CORE", "BLOCK")):
            raise Failure(f"{name} is a {cell} of LEF class {master.kind}, neither a standard cell nor a block")
        power = [watts * 1e3 for watts in values]
        if cell in partitions:
            power = [mine + theirs for mine, theirs in zip(power, partitions[cell])]
        found = class_of(name, master, roles)
        classes[found].add(master.area, power)
        units[unit].add(master.area, power)
        first_level[unit.split(".")[0]].add(master.area, power)
        unit_classes[(unit, found)].add(master.area, power)
    return classes, units, first_level, unit_classes, physical, physical_units


def partition_power(paths, masters):
    partitions = {}
    for path in paths:
        report, figures = read_report(path)
        name = report.get("top")
        if name not in masters or not masters[name].is_macro:
            raise Failure(f"the partition {name} of {path} is no block of the LEFs given")
        parts = [figure(figures, f"{part}_power_mw", path) for part in ("internal", "switching", "leakage")]
        partitions[name] = parts + [figure(figures, "power_mw", path)]
    return partitions


def reconcile(classes, rows, partitions, figures, report_path):
    """Each figure that sign-off gives against this split's, as (name, sign-off, here, tolerance, ok)."""
    checks = []

    def compare(key, here, tolerance):
        theirs = figure(figures, key, report_path)
        ok = abs(here - theirs) <= tolerance * max(abs(theirs), 1e-12)
        checks.append((key, theirs, here, tolerance, ok))

    total = sum(found.power[3] for found in classes.values())
    compare("power_mw", total, POWER_TOLERANCE)
    compare("macro_power_mw", classes[MACROS].power[3], POWER_TOLERANCE)

    # sign-off's own parts leave out what each partition's run adds
    for index, part in enumerate(("internal", "switching", "leakage")):
        compare(f"{part}_power_mw", sum(values[index] for _, _, values in rows) * 1e3, POWER_TOLERANCE)

    standard = [found for name, found in classes.items() if name != MACROS]
    compare("cell_area_um2", sum(found.area for found in standard), AREA_TOLERANCE)
    compare("placed_cells", sum(found.cells for found in standard), 0)
    compare("macro_area_um2", classes[MACROS].area, AREA_TOLERANCE)
    unused = [name for name in partitions if not any(cell == name for _, cell, _ in rows)]
    if unused:
        raise Failure(f"the partition {', '.join(unused)} has no instance in this level")
    return checks


def share(part, whole):
    return 100 * part / whole if whole else 0.0


def class_table(classes, physical, physical_units):
    total = sum(found.power[3] for found in classes.values())
    lines = [f"{'class':<34}{'cells':>8}{'area um2':>12}{'internal mW':>13}{'switching mW':>14}"
             f"{'leakage mW':>12}{'total mW':>11}{'share':>8}"]
    rows = [(name, classes[name]) for name in CLASSES]
    all_classes = Sum()
    for found in classes.values():
        all_classes.cells += found.cells
        all_classes.area += found.area
        all_classes.power = [one + other for one, other in zip(all_classes.power, found.power)]
    for name, found in rows + [("total", all_classes)]:
        lines.append(f"{name:<34}{found.cells:>8}{found.area:>12.2f}{found.power[0]:>13.4f}{found.power[1]:>14.4f}"
                     f"{found.power[2]:>12.4f}{found.power[3]:>11.4f}{share(found.power[3], total):>7.1f}%")
    places = ", ".join(f"{count} in {unit}" for unit, count in physical_units.most_common())
    lines.append(f"{PHYSICAL + ' (no class)':<34}{physical.cells:>8}{physical.area:>12.2f}"
                 f"{'':>50}{physical.power[3] * 1e3:>11.4f}")
    if physical.cells:
        lines.append(f"  {PHYSICAL} lie {places}; they are kept out of the unit tables")
    return lines


def unit_table(title, units, unit_classes, total, depth):
    header = f"{title:<44}{'cells':>8}{'area um2':>11}" + "".join(f"{SHORT[name]:>10}" for name in CLASSES)
    lines = [header + f"{'total mW':>11}{'share':>8}"]
    for unit, found in sorted(units.items(), key=lambda item: (-item[1].power[3], item[0])):
        by_class = [sum(sums.power[3] for (other, name), sums in unit_classes.items()
                        if name == wanted and depth(other) == unit) for wanted in CLASSES]
        lines.append(f"{unit:<44}{found.cells:>8}{found.area:>11.2f}" + "".join(f"{value:>10.4f}" for value in by_class)
                     + f"{found.power[3]:>11.4f}{share(found.power[3], total):>7.1f}%")
    return lines


def write_tsv(path, source, header, rows):
    with open(path, "w") as handle:
        handle.write(f"# generated by {GENERATOR} from {source}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(f"{value:.10g}" if isinstance(value, float) else str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="the level's power/instances.tsv from sign-off; report.json is read beside power/")
    parser.add_argument("--netlist", required=True, help="the routed Verilog netlist that sign-off read")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro of the level")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--switch", required=True, help="instance of the clock switch, whose cells on the tree are gates")
    parser.add_argument("--partition-report", nargs="*", default=[],
                        help="each partition's own report.json, whose power sign-off adds to each copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    outputs = [out / name for name in ("by_unit.tsv", "by_class.tsv", "by_unit_class.tsv", "summary.txt")]
    for path in outputs:
        path.unlink(missing_ok=True)

    power_path = pathlib.Path(args.power)
    report_path = power_path.parent.parent / "report.json"
    try:
        power_text = read_text(power_path, "power report")
        masters = read_lefs(args.lef)
        netlist = Netlist(args.netlist)
        report, figures = read_report(report_path)
        partitions = partition_power(args.partition_report, masters)
        rows = read_power(power_path, power_text, netlist, masters)
        roles, endpoints, strays = clock_network(netlist, masters, args.clock_ports, args.switch)
        classes, units, first_level, unit_classes, physical, physical_units = split(
            rows, netlist, masters, roles, partitions)
        checks = reconcile(classes, rows, partitions, figures, report_path)
    except Failure as failure:
        print(f"FAIL power split: {failure}")
        sys.exit(1)

    level = netlist.module
    reconciliation = []
    failed = [check for check in checks if not check[4]]
    reconciliation.append("reconciliation with sign-off's figures (sign-off, this split, relative tolerance):")
    for key, theirs, here, tolerance, ok in checks:
        reconciliation.append(f"  {key:<22}{theirs:>14.4f}{here:>14.4f}{tolerance:>8g}  {'ok' if ok else 'MISMATCH'}")
    if failed:
        print("\n".join(reconciliation))
        print(f"FAIL power split: {level} does not reconcile with {report_path} on "
              f"{', '.join(check[0] for check in failed)}")
        sys.exit(1)

    total = sum(found.power[3] for found in classes.values())
    hold_on_tree = sum(1 for name, role in roles.items()
                       if class_of(name, masters[netlist.instances[name][0]], {}) == HOLD)
    text = [f"generated by {GENERATOR}",
            f"{level}: power, cell area and cell count from {power_path}",
            f"netlist {args.netlist}, figures from {report_path} (verdict {report.get('verdict')})", ""]
    text += class_table(classes, physical, physical_units)
    text.append("")
    standard = [classes[name] for name in CLASSES if name != MACROS]
    text.append(f"standard cells of the level (all classes but macros): {sum(found.cells for found in standard)} cells, "
                f"{sum(found.area for found in standard):.2f} um2, {sum(found.power[3] for found in standard):.4f} mW")
    text.append("sign-off's cell_area_um2 and placed_cells count exactly these: every standard cell with a signal pin, "
                "so no fillers, taps or decaps")
    for name, milliwatts in sorted((name, parts[3]) for name, parts in partitions.items()):
        text.append(f"each {name} counts with the {milliwatts:.4f} mW of its own sign-off run, "
                    f"as sign-off adds it")
    clock = classes[CLOCK_TREE].power[3] + classes[CLOCK_GATES].power[3]
    if "clock_power_mw" in figures:
        text.append(f"clock network here {clock:.4f} mW, sign-off's clock group {figures['clock_power_mw']:.4f} mW "
                    f"(the cells with a clock on an output pin in sign-off's power mode)")
    text.append(f"clock trace from {' '.join(args.clock_ports)}: {len(roles)} cells, "
                + ", ".join(f"{count} {kind}" for kind, count in sorted(endpoints.items()))
                + f", {len(strays)} other pins reached" + (f" (e.g. {', '.join(sorted(strays)[:3])})" if strays else "")
                + (f", {hold_on_tree} hold cells on it" if hold_on_tree else ""))
    text += [""] + reconciliation + [""]
    text += unit_table("first level", first_level, unit_classes, total, lambda unit: unit.split(".")[0])
    text.append("")
    text += unit_table("unit", units, unit_classes, total, lambda unit: unit)
    report_text = "\n".join(text) + "\n"

    out.mkdir(parents=True, exist_ok=True)
    power_header = ["internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    write_tsv(out / "by_class.tsv", power_path, ["class", "cells", "area_um2"] + power_header + ["share_pct"],
              [[name, classes[name].cells, classes[name].area, *classes[name].power,
                share(classes[name].power[3], total)] for name in CLASSES]
              + [[PHYSICAL, physical.cells, physical.area, *[value * 1e3 for value in physical.power], 0.0]])
    unit_rows = []
    for kind, table in (("unit", units), ("first level", first_level)):
        for unit, found in sorted(table.items(), key=lambda item: (-item[1].power[3], item[0])):
            unit_rows.append([kind, unit, found.cells, found.area, *found.power, share(found.power[3], total)])
    write_tsv(out / "by_unit.tsv", power_path, ["kind", "unit", "cells", "area_um2"] + power_header + ["share_pct"],
              unit_rows)
    write_tsv(out / "by_unit_class.tsv", power_path, ["unit", "class", "cells", "area_um2"] + power_header,
              [[unit, name, found.cells, found.area, *found.power]
               for (unit, name), found in sorted(unit_classes.items(),
                                                 key=lambda item: (-units[item[0][0]].power[3], item[0][0],
                                                                   CLASSES.index(item[0][1])))])
    (out / "summary.txt").write_text(report_text)
    print(report_text, end="")
    print(f"power_split: {level} split into {len(units)} units, tables in {out}")


if __name__ == "__main__":
    main()
