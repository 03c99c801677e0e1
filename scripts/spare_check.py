#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import pathlib
import re
import sys

SPARE = re.compile(r"^spare_(\d{2,})_\w+$")
TIE = re.compile(r"^TIE(HI|LO)")
REVISION = re.compile(r"^u_regs\.u_revision\.u_(high|low)_(\d+)$")
REVISION_BITS = 8
REVISION_GAP = 1.0
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")
ROTATED = {"E", "W", "FE", "FW"}

# top-level statements that carry nothing measured here
OTHER_SECTIONS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                  "VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                  "FILLS", "STYLES", "SCANCHAINS", "HISTORY", "TECHNOLOGY", "PINPROPERTIES", "COMPONENTMASKSHIFT",
                  "COMPONENTS", "PINS", "NETS", "END"}


def fail(reason):
    sys.exit(f"spare_check: {reason}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_text(path, kind):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the {kind} {path}: {error.strerror}")


class Macro:
    def __init__(self, name, body, path):
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not kind or not size:
            fail(f"{path}: macro {name} gives no {'CLASS' if not kind else 'SIZE'}")
        self.kind = " ".join(kind.group(1).split())
        self.width, self.height = float(size.group(1)), float(size.group(2))
        self.pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            self.pins[unescape(pin)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
        if len(self.pins) != len(re.findall(r"^\s*PIN\s", body, re.M)):
            fail(f"{path}: a pin of macro {name} does not parse")

    def signal_pins(self, direction=None):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if use not in ("POWER", "GROUND") and direction in (None, pin_direction)]


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        found = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
        if len(found) != len(re.findall(r"^\s*MACRO\s", text, re.M)):
            fail(f"{path}: a macro does not parse")
        for name, body in found:
            macros[name] = Macro(name, body, path)
    return macros


def statements(text, path, name):
    heads = list(re.finditer(rf"^{name}\s+(\d+)\s*;", text, re.M))
    if len(heads) != 1:
        fail(f"{path} has {len(heads)} {name} sections")
    end = re.compile(rf"^END {name}\s*$", re.M).search(text, heads[0].end())
    if not end:
        fail(f"{path}: the {name} section has no END")
    body = text[heads[0].end():end.start()].split(";")
    if body[-1].strip():
        fail(f"{path}: {name} ends in an open statement: {body[-1].strip()[:80]}")
    body = body[:-1]
    if len(body) != int(heads[0].group(1)):
        fail(f"{path}: {name} declares {heads[0].group(1)} entries, {len(body)} read")
    return body


class Layout:
    def __init__(self, path, macros):
        self.path = path
        text = read_text(path, "DEF")
        if not text.rstrip().endswith("END DESIGN"):
            fail(f"{path} does not end with END DESIGN")
        unknown = set(re.findall(r"^([A-Za-z]\w*)", text, re.M)) - OTHER_SECTIONS
        if unknown:
            fail(f"{path}: section {sorted(unknown)[0]} is not read")
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not design or not units:
            fail(f"{path} gives no {'DESIGN' if not design else 'UNITS'}")
        self.design = design.group(1)
        scale = float(units.group(1))

        # components and their boxes in um
        self.cells = {}
        for statement in statements(text, path, "COMPONENTS"):
            fields = statement.split()
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: component does not parse: {' '.join(fields)[:80]}")
            name, master = unescape(fields[1]), fields[2]
            if name in self.cells:
                fail(f"{path}: component {name} is given twice")
            if master not in macros:
                fail(f"{path}: {name} is a {master}, which no LEF gives")
            macro = macros[master]
            place = PLACEMENT.search(statement)
            box = None
            if place:
                x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
                width, height = (macro.height, macro.width) if place.group(4) in ROTATED else (macro.width, macro.height)
                box = (x, y, x + width, y + height)
            self.cells[name] = {"master": master, "macro": macro, "box": box}

        ports = set()
        self.port_direction = {}
        for statement in statements(text, path, "PINS"):
            fields = statement.split()
            if len(fields) < 2 or fields[0] != "-":
                fail(f"{path}: pin does not parse: {' '.join(fields)[:80]}")
            ports.add(unescape(fields[1]))
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            self.port_direction[unescape(fields[1])] = direction.group(1) if direction else None

        # connections only; the wiring after the first + is left unread
        self.nets = {}
        self.net_of = {}
        for statement in statements(text, path, "NETS"):
            fields = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
            if len(fields) < 2 or fields[0] != "-" or (len(fields) - 2) % 4:
                fail(f"{path}: net does not parse: {' '.join(fields)[:80]}")
            net = unescape(fields[1])
            pins = []
            for index in range(2, len(fields), 4):
                opening, cell, pin, closing = fields[index:index + 4]
                cell, pin = unescape(cell), unescape(pin)
                if opening != "(" or closing != ")":
                    fail(f"{path}: net {net} does not parse near {' '.join(fields[index:index + 4])}")
                if cell == "*":
                    continue
                if cell == "PIN":
                    if pin not in ports:
                        fail(f"{path}: net {net} reaches port {pin}, which PINS does not give")
                elif cell not in self.cells:
                    fail(f"{path}: net {net} reaches {cell}, which COMPONENTS does not give")
                elif pin not in self.cells[cell]["macro"].pins:
                    fail(f"{path}: net {net} reaches {cell}/{pin}, which {self.cells[cell]['master']} does not have")
                if (cell, pin) in self.net_of:
                    fail(f"{path}: {cell}/{pin} is on nets {self.net_of[cell, pin]} and {net}")
                pins.append((cell, pin))
                self.net_of[cell, pin] = net
            self.nets[net] = pins

    def loads(self, cell, pin):
        net = self.net_of.get((cell, pin))
        return [] if net is None else [other for other in self.nets[net] if other != (cell, pin)]

    def drivers(self, net):
        found = []
        for cell, pin in self.nets.get(net, []):
            if cell == "PIN":
                if self.port_direction.get(pin) in ("INPUT", "INOUT"):
                    found.append((cell, pin))
            elif self.cells[cell]["macro"].pins[pin][0] in ("OUTPUT", "INOUT"):
                found.append((cell, pin))
        return found


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# farthest standard cell, center to group centroid, from the nearest of a set of groups
class Farthest:
    def __init__(self, standard, spares, groups, limit):
        self.limit = limit
        self.centroids = {}
        for group, names in groups.items():
            points = [center(standard[name]["box"]) for name in names]
            self.centroids[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        self.cells = sorted((center(cell["box"])[::-1], name) for name, cell in standard.items() if name not in spares)

    # a cell no farther from the last cell's group than the worst so far cannot raise the worst, so few cells need
    # every group
    def from_groups(self, chosen):
        centroids = {group: self.centroids[group] for group in chosen}
        worst = (0.0, None, None)
        beyond = 0
        nearest = next(iter(centroids))
        for (y, x), name in self.cells:
            if math.dist((x, y), centroids[nearest]) <= min(worst[0], self.limit):
                continue
            nearest = min(centroids, key=lambda group: math.dist((x, y), centroids[group]))
            distance = math.dist((x, y), centroids[nearest])
            beyond += distance > self.limit
            if distance > worst[0]:
                worst = (distance, name, nearest)
        return worst, beyond


def measure(level, layout, args, limit, changes=None):
    faults = []
    standard = {}
    physical = {"class": 0, "name": 0}
    for name, cell in layout.cells.items():
        macro = cell["macro"]
        if macro.kind.split()[0] != "CORE":
            continue
        if macro.kind in PHYSICAL_CLASSES:
            physical["class"] += 1
        elif PHYSICAL_NAMES.match(cell["master"]):
            physical["name"] += 1
        else:
            if cell["box"] is None:
                fail(f"{layout.path}: standard cell {name} is not placed")
            standard[name] = cell
    if not standard:
        fail(f"{layout.path} holds no standard cell")

    # spare groups
    groups = {}
    for name, cell in layout.cells.items():
        if name.startswith("spare_"):
            found = SPARE.match(name)
            if not found:
                fail(f"{layout.path}: {name} does not name its spare group")
            if name not in standard:
                fail(f"{layout.path}: spare {name} is a {cell['master']}, not a standard cell")
            groups.setdefault(found.group(1), []).append(name)
    spares = {name: group for group, names in groups.items() for name in names}

    area = sum(cell["macro"].width * cell["macro"].height for cell in standard.values())
    spare_area = sum(standard[name]["macro"].width * standard[name]["macro"].height for name in spares)
    figures = {"design": layout.design, "standard_cells": len(standard), "standard_cell_area_um2": round(area, 3),
               "physical_only_by_class": physical["class"], "physical_only_by_name": physical["name"],
               "spare_groups": len(groups), "spare_cells": len(spares), "spare_area_um2": None,
               "spare_share_pct": None, "farthest_um": None, "farthest_cell": None, "nearest_group": None,
               "distance_limit_um": limit, "spare_inputs": None, "spare_inputs_on_ties": None}

    # hold cells: the repair's own names and every delay cell, whatever its threshold flavor
    delay_cells = {re.sub(r"_(R|L|SL)$", "", master) for master in args.delay_cells}
    hold_names = re.compile(args.hold_names)
    figures["hold_cells"] = sum(1 for name, cell in standard.items() if name not in spares and
                                (hold_names.match(name) or re.sub(r"_(R|L|SL)$", "", cell["master"]) in delay_cells))

    if not groups:
        faults.append(f"{level}: no spare group, so no spare share, distance or tie figures")
        return figures, faults

    share = 100 * spare_area / area
    figures.update(spare_area_um2=round(spare_area, 3), spare_share_pct=round(share, 3))
    if share < args.min_share:
        faults.append(f"{level}: spares take {share:.2f}% of the standard-cell area, less than {args.min_share:g}%")

    farthest = Farthest(standard, spares, groups, limit)
    worst, beyond = farthest.from_groups(groups)
    figures.update(farthest_um=round(worst[0], 3), farthest_cell=worst[1], nearest_group=worst[2])
    if worst[0] > limit:
        faults.append(f"{level}: {worst[1]} is {worst[0]:.2f} um from the nearest spare group ({worst[2]}), "
                      f"more than {limit:g} um, with {beyond} cells beyond")

    # every input of a spare on a tie cell of its own group, and each group's tie nets on nothing else; with a
    # change list, the spares it names are judged as in use and every other one as before
    inputs = 0
    tied = 0
    pristine = {}
    for name, group in sorted(spares.items()):
        macro = standard[name]["macro"]
        if TIE.match(standard[name]["master"]):
            pristine[name] = True
            for pin in macro.signal_pins():
                for cell, cell_pin in layout.loads(name, pin):
                    if spares.get(cell) == group and not TIE.match(layout.cells[cell]["master"]):
                        continue
                    pristine[name] = False
                    if changes is None or (cell, cell_pin, layout.net_of[name, pin]) not in changes.connected:
                        faults.append(f"{level}: tie {name} of group {group} reaches {cell}/{cell_pin}")
            if changes is not None and name in changes.named and pristine[name]:
                faults.append(f"{level}: tie {name} is named in the change list but holds only its group's inputs")
            continue
        driving = [(pin, layout.net_of[name, pin]) for pin in macro.signal_pins("OUTPUT") if layout.loads(name, pin)]
        if changes is None:
            for pin, net in driving:
                faults.append(f"{level}: spare {name} output {pin} drives net {net}")
        moved = []
        floating = 0
        tied_here = 0
        for pin in macro.signal_pins("INPUT"):
            inputs += 1
            net = layout.net_of.get((name, pin))
            ties = [cell for cell, _ in layout.nets.get(net, []) if cell in spares and
                    TIE.match(layout.cells[cell]["master"])]
            if net is None and changes is not None:
                floating += 1
                faults.append(f"{level}: spare {name} input {pin} is floating, on no net")
            elif net is None:
                faults.append(f"{level}: spare {name} input {pin} is on no net")
            elif not ties and changes is not None and not layout.drivers(net):
                floating += 1
                faults.append(f"{level}: spare {name} input {pin} is floating, on net {net}, which nothing drives")
            elif not ties and changes is not None:
                moved.append((pin, net))
            elif not ties:
                faults.append(f"{level}: spare {name} input {pin} is on net {net}, not on a tie")
            elif len(ties) > 1:
                faults.append(f"{level}: spare {name} input {pin} is on net {net}, which {len(ties)} ties drive")
            elif spares[ties[0]] != group:
                faults.append(f"{level}: spare {name} input {pin} is on tie {ties[0]} of group {spares[ties[0]]}")
            else:
                tied_here += 1
        tied += tied_here
        pristine[name] = not driving and tied_here == len(macro.signal_pins("INPUT"))
        if changes is None:
            continue
        if name in changes.named:
            if not driving:
                faults.append(f"{level}: spare {name} is named in the change list but drives no load")
            if not moved and not floating:
                faults.append(f"{level}: spare {name} is named in the change list but still on its ties")
            continue
        for pin, net in driving:
            faults.append(f"{level}: spare {name} is not named in the change list, but its output {pin} drives net "
                          f"{net}")
        for pin, net in moved:
            faults.append(f"{level}: spare {name} is not named in the change list, but its input {pin} is on net {net}")
    figures.update(spare_inputs=inputs, spare_inputs_on_ties=tied)

    # the groups that the next fix can still take whole
    if changes is not None:
        free = [group for group, names in groups.items() if all(pristine[name] for name in names)]
        figures.update(named_spares=sorted(changes.named), free_groups=len(free), farthest_free_um=None,
                       farthest_free_cell=None, nearest_free_group=None)
        if not free:
            faults.append(f"{level}: no spare group is free")
            return figures, faults
        worst, beyond = farthest.from_groups(free)
        figures.update(farthest_free_um=round(worst[0], 3), farthest_free_cell=worst[1], nearest_free_group=worst[2])
        if worst[0] > limit:
            faults.append(f"{level}: {worst[1]} is {worst[0]:.2f} um from the nearest free spare group ({worst[2]}), "
                          f"more than {limit:g} um, with {beyond} cells beyond")
    return figures, faults


def revision(layout, expected):
    faults = []
    pairs = {}
    for name in layout.cells:
        found = REVISION.match(name)
        if found:
            pairs.setdefault(int(found.group(2)), {})[found.group(1)] = name
    extra = sorted(set(pairs) - set(range(REVISION_BITS)))
    if extra:
        faults.append(f"revision: cells for bit {extra[0]}, beyond bit {REVISION_BITS - 1}")
    masters = {"high": "TIEHIx1_", "low": "TIELOx1_"}
    drivers = []
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        missing = [f"u_{side}_{bit}" for side in masters if side not in pair]
        if missing:
            faults.append(f"revision bit {bit}: {' and '.join(missing)} missing")
            continue
        cells = {side: layout.cells[pair[side]] for side in masters}
        wrong = [f"{pair[side]} is a {cells[side]['master']}" for side in masters
                 if not cells[side]["master"].startswith(masters[side])]
        if wrong:
            faults.append(f"revision bit {bit}: {', '.join(wrong)}")
            continue
        driving = [side for side in masters
                   if any(layout.loads(pair[side], pin) for pin in cells[side]["macro"].signal_pins())]
        if len(driving) == 1:
            drivers.append(f"u_{driving[0]}_{bit}")
        else:
            faults.append(f"revision bit {bit}: {len(driving)} of u_high_{bit} and u_low_{bit} drive loads")

        # one wire moves between the pair, so they share a row and nearly touch
        high, low = cells["high"]["box"], cells["low"]["box"]
        if high is None or low is None:
            faults.append(f"revision bit {bit}: a cell is not placed")
        elif abs(high[1] - low[1]) > 1e-6 or abs(high[3] - low[3]) > 1e-6:
            faults.append(f"revision bit {bit}: u_high_{bit} and u_low_{bit} stand in different rows")
        else:
            gap = max(low[0] - high[2], high[0] - low[2])
            if gap < -1e-6:
                faults.append(f"revision bit {bit}: u_high_{bit} and u_low_{bit} overlap")
            elif gap > REVISION_GAP:
                faults.append(f"revision bit {bit}: u_high_{bit} and u_low_{bit} are {gap:.3f} um apart, "
                              f"more than {REVISION_GAP:.1f} um")
    if len(drivers) != REVISION_BITS:
        return None, drivers, faults
    value = sum(1 << bit for bit, driver in enumerate(drivers) if driver.startswith("u_high_"))
    if expected is not None and value != expected:
        faults.append(f"revision reads 0x{value:02X}, not 0x{expected:02X}")
    return f"0x{value:02X}", drivers, faults


# The change list runs as the metal ECO stage runs it, in a safe interpreter that knows only the stage's operations,
# and every spare that a pin operation names is noted. Queries are answered from the changed layout, whose cells stand
# where the release put them.
class ChangeList:
    COMMANDS = ("eco_create_net", "eco_disconnect", "eco_connect", "eco_move_loads", "eco_net", "eco_loads",
                "eco_nearest")

    def __init__(self, path, layout):
        import tkinter

        self.path = path
        self.layout = layout
        self.named = set()
        self.connected = set()
        self.error = None
        tie_nets = {layout.net_of.get((name, pin)) for name, cell in layout.cells.items()
                    if SPARE.match(name) and TIE.match(cell["master"]) for pin in cell["macro"].signal_pins()}
        self.tie_nets = tie_nets - {None}
        read_text(path, "change list")
        interpreter = tkinter.Tcl()
        for command in self.COMMANDS:
            interpreter.createcommand(command, getattr(self, command))
        interpreter.eval("interp create -safe changes")
        for command in self.COMMANDS:
            interpreter.call("interp", "alias", "changes", command, "", command)
        try:
            interpreter.call("interp", "invokehidden", "changes", "source", str(pathlib.Path(path).resolve()))
        except tkinter.TclError as error:
            where = re.search(r'\(file "[^"]*" line (\d+)\)', interpreter.eval("set ::errorInfo"))
            fail(f"change list {path} does not run{f' (line {where.group(1)})' if where else ''}: "
                 f"{self.error or error}")

    def refuse(self, reason):
        self.error = reason
        raise RuntimeError(reason)

    def pin(self, inst, pin):
        inst = unescape(inst)
        if inst not in self.layout.cells:
            self.refuse(f"no instance {inst}")
        if self.layout.cells[inst]["macro"].pins.get(pin, (None, "POWER"))[1] in ("POWER", "GROUND"):
            self.refuse(f"{inst} has no signal pin {pin}")
        if SPARE.match(inst):
            self.named.add(inst)
        return inst

    def eco_create_net(self, net):
        return ""

    def eco_disconnect(self, inst, pin):
        self.pin(inst, pin)
        return ""

    def eco_connect(self, inst, pin, net):
        self.connected.add((self.pin(inst, pin), pin, unescape(net)))
        return ""

    def eco_move_loads(self, from_net, to_net):
        if {unescape(from_net), unescape(to_net)} & self.tie_nets:
            self.refuse(f"eco_move_loads {from_net} {to_net} moves the loads of a spare tie net, which the check "
                        f"cannot name")
        return ""

    def eco_net(self, inst, pin):
        return self.layout.net_of.get((self.pin(inst, pin), pin), "")

    def eco_loads(self, net):
        layout = self.layout
        return tuple((cell, pin) for cell, pin in layout.nets.get(unescape(net), [])
                     if cell != "PIN" and layout.cells[cell]["macro"].pins[pin][0] == "INPUT")

    # the stage's own measure: the first instance by database order at the least sum of x and y distances
    def eco_nearest(self, inst, pattern):
        inst = unescape(inst)
        if inst not in self.layout.cells or self.layout.cells[inst]["box"] is None:
            self.refuse(f"no placed instance {inst}")
        x, y = center(self.layout.cells[inst]["box"])
        best = None
        for name, cell in self.layout.cells.items():
            if fnmatch.fnmatchcase(name, pattern) and cell["box"] is not None:
                other_x, other_y = center(cell["box"])
                distance = abs(other_x - x) + abs(other_y - y)
                if best is None or distance < best[0]:
                    best = (distance, name)
        if best is None:
            self.refuse(f"no instance matches {pattern}")
        return best[1]


def text_report(levels, hold, revision_value, drivers, faults, top_changes=None):
    def shown(value, digits=0):
        return "none" if value is None else f"{value:,.{digits}f}" if isinstance(value, float) else f"{value:,}"

    rows = [("standard cells", "standard_cells", 0), ("standard-cell area, um2", "standard_cell_area_um2", 1),
            ("spare groups", "spare_groups", 0), ("spare cells", "spare_cells", 0),
            ("spare area, um2", "spare_area_um2", 1), ("spare share, %", "spare_share_pct", 2),
            ("farthest cell from a group, um", "farthest_um", 2), ("distance limit, um", "distance_limit_um", 0),
            ("spare inputs", "spare_inputs", 0), ("spare inputs on their ties", "spare_inputs_on_ties", 0),
            ("hold cells", "hold_cells", 0)]
    if top_changes:
        rows[-1:-1] = [("free spare groups", "free_groups", 0),
                       ("farthest from a free group, um", "farthest_free_um", 2)]
    lines = ["generated by scripts/spare_check.py", f"{'':<32}{'partition':>12}{'top':>12}"]
    for label, key, digits in rows:
        lines.append(f"{label:<32}" + "".join(f"{shown(levels[level].get(key), digits):>12}"
                                              for level in ("partition", "top")))
    for level, figures in levels.items():
        if figures["farthest_cell"]:
            lines.append(f"{level} farthest cell: {figures['farthest_cell']}, nearest group {figures['nearest_group']}")
        if figures.get("farthest_free_cell"):
            lines.append(f"{level} farthest cell from a free group: {figures['farthest_free_cell']}, "
                         f"nearest free group {figures['nearest_free_group']}")
    if top_changes:
        named = levels["top"].get("named_spares") or []
        lines.append(f"change list {top_changes}: {len(named)} spares named{': ' if named else ''}{' '.join(named)}")
    lines.append(f"physical-only cells left out by LEF class (CORE SPACER, WELLTAP, ANTENNACELL): "
                 f"{levels['partition']['physical_only_by_class']:,} and {levels['top']['physical_only_by_class']:,}, "
                 f"by name (FILLER, TAPCELL, DECAP): {levels['partition']['physical_only_by_name']:,} and "
                 f"{levels['top']['physical_only_by_name']:,}")
    lines.append(f"hold cells over both levels: {hold['top']} + {hold['instances']} x {hold['partition']} = "
                 f"{hold['total']}, bound {hold['bound']}")
    lines.append(f"revision: {revision_value}, driven by {' '.join(drivers)}" if revision_value else
                 "revision: not read")
    lines += [f"FAIL spares: {fault}" for fault in faults]
    lines.append(f"spare_check: {len(faults)} faults" if faults else "spare_check: every check passes")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="kit, partition abstract and SRAM LEFs")
    parser.add_argument("--min-share", type=float, required=True, help="spares' share of standard-cell area, %%")
    parser.add_argument("--partition-distance", type=float, required=True, help="um")
    parser.add_argument("--top-distance", type=float, required=True, help="um")
    parser.add_argument("--max-hold", type=int, required=True, help="hold cells over the top and every partition")
    parser.add_argument("--delay-cells", nargs="+", required=True)
    parser.add_argument("--hold-names", default=r"^hold[0-9]+$")
    parser.add_argument("--revision", type=lambda value: int(value, 0), help="the value the pairs must give")
    parser.add_argument("--top-changes", help="the change list of the top's metal fix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    for name in ("spares.json", "spares.txt"):
        (out / name).unlink(missing_ok=True)

    macros = read_lefs(args.lef)
    partition = Layout(args.partition_def, macros)
    top = Layout(args.top_def, macros)
    levels = {}
    faults = []
    changes = ChangeList(args.top_changes, top) if args.top_changes else None
    for level, layout, limit, level_changes in (("partition", partition, args.partition_distance, None),
                                                ("top", top, args.top_distance, changes)):
        levels[level], found = measure(level, layout, args, limit, level_changes)
        faults += found

    instances = sum(1 for cell in top.cells.values() if cell["master"] == partition.design)
    if instances == 0:
        fail(f"{args.top_def} holds no instance of {partition.design}")
    hold = {"top": levels["top"]["hold_cells"], "partition": levels["partition"]["hold_cells"],
            "instances": instances, "bound": args.max_hold}
    hold["total"] = hold["top"] + instances * hold["partition"]
    if hold["total"] > args.max_hold:
        faults.append(f"{hold['total']} hold cells over both levels, {hold['total'] - args.max_hold} above the bound "
                      f"of {args.max_hold}")
    revision_value, drivers, found = revision(top, args.revision)
    faults += found

    result = {"generator": "scripts/spare_check.py", "partition_def": str(pathlib.Path(args.partition_def).resolve()),
              "top_def": str(pathlib.Path(args.top_def).resolve()), "levels": levels, "hold_cells": hold,
              "revision": revision_value, "revision_drivers": drivers, "faults": faults, "pass": not faults}
    if args.top_changes:
        result["top_changes"] = str(pathlib.Path(args.top_changes).resolve())
    report = text_report(levels, hold, revision_value, drivers, faults, args.top_changes)
    out.mkdir(parents=True, exist_ok=True)
    (out / "spares.json").write_text(json.dumps(result, indent=2) + "\n")
    (out / "spares.txt").write_text(report)
    print(report, end="")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
