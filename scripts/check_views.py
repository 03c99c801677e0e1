#!/usr/bin/env python3
"""Read the hand-off views back: LEF against GDS and netlists, Liberty, parasitics and constraints in the timer."""

import argparse
import bisect
import concurrent.futures
import hashlib
import pathlib
import re
import subprocess
import sys

import klayout.db as db

SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"input": "input", "output": "output", "inout": "bidirect"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}

# Views agree with the timer on the routed netlist to about 1 ps. One written with all three modes loaded in a
# single session was 100 to 300 ps fast.
VIEW_TOLERANCE_PS = 2.0
VIEW_TOLERANCE_SHARE = 0.01


class Results:
    def __init__(self):
        self.failed = 0
        self.passed = 0
        self.failures = []

    def report(self, name, faults, summary):
        if faults:
            self.failed += 1
            self.failures.append(f"{name}: {faults[0]}")
            print(f"FAIL {name}: {summary}")
            for fault in faults[:12]:
                print(f"       {fault}")
            if len(faults) > 12:
                print(f"       and {len(faults) - 12} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def read_lef(path):
    """The macro's name, size and pins, each pin with its direction, use and shapes by layer."""
    macro = None
    size = None
    pins = {}
    unparsed = []
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if in_obs:
            in_obs = key != "END"
        elif pin is not None:
            if key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "DIRECTION":
                pins[pin]["direction"] = LEF_DIRECTIONS.get(words[1], words[1])
            elif key == "USE":
                pins[pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                corners = [float(value) for value in words[-4:]]
                pins[pin]["shapes"].append((layer, corners))
            elif key not in ("PORT", "END", "CLASS", "SHAPE"):
                unparsed.append(f"line {number}: {line.strip()}")
        elif key == "MACRO":
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif key == "OBS":
            in_obs = True
    return macro, size, pins, unparsed


def read_netlist_ports(path, module):
    """Port bits of one module and their directions, from its header and declarations."""
    text = pathlib.Path(path).read_text()
    header = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        return None, [f"{path} has no module {module}"]
    listed = {name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()}
    end = text.find("endmodule", header.end())
    ports = {}
    declared = set()
    for statement in text[header.end():end].split(";"):
        match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
        if match is None:
            continue
        direction = DIRECTIONS[match.group(1)]
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            declared.add(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    faults = [f"{path}: port {name} is listed but not declared" for name in sorted(listed - declared)]
    faults += [f"{path}: port {name} is declared but not listed" for name in sorted(declared - listed)]
    return ports, faults


def layer_map(lyt_path):
    """KLayout's layer map of the kit: layer name to (layer, datatype)."""
    text = pathlib.Path(lyt_path).read_text()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"check_views: no layer map in {lyt_path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def compare_sets(expected, found, what_expected, what_found):
    faults = [f"{item} of the {what_expected} is missing from the {what_found}" for item in sorted(expected - found)]
    faults += [f"{item} of the {what_found} is not in the {what_expected}" for item in sorted(found - expected)]
    return faults


def check_lef(results, level, path):
    macro, size, pins, unparsed = read_lef(path)
    faults = list(unparsed)
    if macro != level:
        faults.append(f"the LEF's macro is {macro}, not {level}")
    if size is None:
        faults.append("the LEF has no SIZE")
        size = (0.0, 0.0)
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
        for layer, (left, bottom, right, top) in pin["shapes"]:
            if left < 0 or bottom < 0 or right > size[0] or top > size[1]:
                faults.append(f"pin {name} on {layer} at {left} {bottom} {right} {top} reaches out of the SIZE")
    results.report(f"{level} LEF", faults, f"macro {macro}, {size[0]} x {size[1]} um, {len(pins)} pins")
    return size, pins


def check_gds_outline(results, level, layout, layers, size):
    top = layout.top_cell()
    dbu = layout.dbu
    faults = []
    if top.name != level:
        faults.append(f"the GDS's top cell is {top.name}, not {level}")
    outline_layer = layout.find_layer(*layers["DIEAREA"])
    outline = db.Region(top.shapes(outline_layer)) if outline_layer is not None else db.Region()
    if outline.is_empty():
        faults.append("the GDS has no outline on DIEAREA")
    else:
        box = outline.bbox()
        width, height = box.width() * dbu, box.height() * dbu
        if (box.left, box.bottom) != (0, 0):
            faults.append(f"the GDS outline starts at {box.left * dbu}, {box.bottom * dbu}, not at the origin")
        if abs(width - size[0]) > dbu or abs(height - size[1]) > dbu:
            faults.append(f"the GDS outline is {width:.3f} x {height:.3f} um, the LEF's SIZE {size[0]} x {size[1]}")
        if not top.bbox().inside(box):
            faults.append(f"the GDS reaches out of its outline, to {top.dbbox()}")
    results.report(f"{level} GDS outline", faults, f"top cell {top.name}, outline {outline.bbox().to_dtype(dbu)}")


def check_gds_cells(results, level, layout, lower_sizes, allow_empty):
    """Every placed cell has layout, and each block below is as large as its LEF says."""
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    empty = {name for name in placed if layout.cell(name).is_empty() or layout.cell(name).bbox().empty()}
    allowed = sorted(name for name in empty if re.fullmatch(allow_empty, name))
    faults = [f"cell {name} has no layout" for name in sorted(empty) if name not in allowed]
    for name, (width, height) in lower_sizes.items():
        if name not in placed:
            faults.append(f"block {name} is not placed in the GDS")
        elif name not in empty:
            box = layout.cell(name).dbbox()
            if abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
                faults.append(f"block {name} is {box.width():.3f} x {box.height():.3f} um in the GDS, "
                              f"{width} x {height} in its LEF")
    results.report(f"{level} GDS cells", faults, f"{len(placed)} kinds of cell placed, blocks "
                   f"{' '.join(lower_sizes) or 'none'}, without layout as allowed: {' '.join(allowed) or 'none'}")


def check_gds_pins(results, level, layout, layers, pins):
    """Each LEF pin shape over a GDS pin shape on its layer, and each GDS label inside its LEF pin."""
    top = layout.top_cell()
    dbu = layout.dbu
    labels = {}
    pin_regions = {}
    for metal in sorted({name.split(".")[0] for name in layers if name.endswith(".PIN")}):
        label_layer = layout.find_layer(*layers[f"{metal}.LABEL"])
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((metal, shape.text.trans.disp))
        pin_layer = layout.find_layer(*layers[f"{metal}.PIN"])
        pin_regions[metal] = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()

    def box(corners):
        return db.Box(*(round(value / dbu) for value in corners))

    faults = compare_sets(set(pins), set(labels), "LEF pins", "GDS labels")
    shapes = 0
    for name, pin in sorted(pins.items()):
        for layer, corners in pin["shapes"]:
            shapes += 1
            if layer not in pin_regions:
                faults.append(f"LEF pin {name} is on {layer}, which the GDS has no pin layer for")
            elif not (db.Region(box(corners)) - pin_regions[layer]).is_empty():
                where = " ".join(map(str, corners))
                faults.append(f"LEF pin {name} on {layer} at {where} has no GDS pin shape under it")
        for metal, point in labels.get(name, []):
            if not any(box(corners).contains(point) for layer, corners in pin["shapes"] if layer == metal):
                faults.append(f"GDS label {name} on {metal} lies outside the LEF pin")
    results.report(f"{level} LEF pins against GDS", faults, f"{len(labels)} labels, {shapes} LEF pin shapes")


def check_netlists(results, level, files, pins):
    """Ports of both netlists against the LEF pins, the plain netlist without the supplies."""
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    plain_ports = {}
    for kind, expected in (("v", signal_pins), ("pg.v", set(pins))):
        ports, faults = read_netlist_ports(files[kind], level)
        if ports is not None:
            faults += compare_sets(expected, set(ports), "LEF pins", f"{kind} netlist's ports")
            faults += [f"{name} is {ports[name]} in the {kind} netlist and {pins[name]['direction']} in the LEF"
                       for name in sorted(expected & set(ports)) if ports[name] != pins[name]["direction"]]
            if kind == "v":
                plain_ports = ports
        results.report(f"{level} {kind} netlist ports", faults, f"{len(ports or {})} port bits")
    return plain_ports


def liberty_views(directory, level, modes, corners):
    """The level's timing views by (mode, corner): one a corner for every mode, or one a mode and corner."""
    merged = {corner: directory / f"{level}.{corner}.lib" for corner in corners}
    by_mode = {(mode, corner): directory / f"{level}.{mode}.{corner}.lib" for mode in modes for corner in corners}
    has_merged = any(path.exists() for path in merged.values())
    has_by_mode = any(path.exists() for path in by_mode.values())
    if has_merged and has_by_mode:
        return None, "the level has views a corner and views a mode at once"
    if has_merged:
        return {(mode, corner): merged[corner] for mode in modes for corner in corners}, "one a corner for every mode"
    return by_mode, "one a mode and corner"


def library_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                return match.group(1)
    return None


def corner_conditions(path):
    text = pathlib.Path(path).read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if voltage is None or temperature is None:
        return None
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def sdc_clock_ports(path):
    ports = set()
    for line in open(path):
        if line.startswith("create_clock"):
            match = re.search(r"\[get_ports \{?([^\]}]+)\}?\]", line)
            if match:
                ports.update(match.group(1).split())
    return ports


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!\'-]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]')


def read_liberty_groups(path):
    """A Liberty file as nested groups of (name, arguments, attributes, children)."""
    text = pathlib.Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    items = LIBERTY_TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                values.append(items[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(name, args):
        nonlocal position
        attributes = {}
        children = []
        position += 1
        while items[position] != "}":
            key = items[position]
            position += 1
            if items[position] == ":":
                attributes[key] = items[position + 1].strip('"')
                while items[position] != ";":
                    position += 1
                position += 1
            elif items[position] == "(":
                values = arguments()
                if items[position] == "{":
                    children.append(group(key, values))
                else:
                    attributes.setdefault(key, values)
                    if items[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected {items[position]} after {key}")
        position += 1
        return (name, args, attributes, children)

    name = items[0]
    position = 1
    args = arguments()
    return group(name, args)


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def table_value(table, templates, slew, load):
    """A delay table at an input slew and output load, interpolated and extrapolated linearly."""
    template = templates.get(table[1][0], {})
    axes = []
    variables = []
    for number in (1, 2):
        index = table[2].get(f"index_{number}") or template.get(f"index_{number}")
        axes.append([float(value) for value in index[0].split(",")] if index else [0.0])
        variables.append(template.get(f"variable_{number}", ""))
    rows = [[float(value) for value in row.split(",")] for row in table[2]["values"]]
    if len(rows) == 1:
        axes = [[0.0], axes[0]]
        variables = ["", variables[0]]
    point = [load if "capacitance" in variable else slew for variable in variables]
    first, second, along_first = interpolate(axes[0], point[0])
    left, right, along_second = interpolate(axes[1], point[1])
    near = rows[first][left] + along_second * (rows[first][right] - rows[first][left])
    far = rows[second][left] + along_second * (rows[second][right] - rows[second][left])
    return near + along_first * (far - near)


def view_clock_to_output(path, loads):
    """Early and late clock-to-output of each output and clock, at no clock slew and the port's load.
    The view's own pin capacitance is the wire inside, which its tables count in the load."""
    library = read_liberty_groups(path)
    templates = {child[1][0]: child[2] for child in library[3] if child[0] == "lu_table_template"}
    pins = []
    for cell in (child for child in library[3] if child[0] == "cell"):
        for child in cell[3]:
            pins += [child] if child[0] == "pin" else [pin for pin in child[3] if pin[0] == "pin"]
    arcs = {}
    for pin in pins:
        load = loads.get(pin[1][0], 0.0) + float(pin[2].get("capacitance", 0.0))
        for timing in (child for child in pin[3] if child[0] == "timing"):
            if timing[2].get("timing_type") != "rising_edge":
                continue
            values = [table_value(table, templates, 0.0, load) for table in timing[3]
                      if table[0] in ("cell_rise", "cell_fall")]
            # the groups with an sdf_cond hold the early times
            early = "sdf_cond" in timing[2]
            key = (pin[1][0], timing[2]["related_pin"])
            times = arcs.setdefault(key, [None, None])
            times[0 if early else 1] = min(values) if early else max(values)
    return arcs


def run_timer(script_text, log, timeout):
    """One timer session; its exit code, log text and faults."""
    script = log.with_suffix(".tcl")
    script.write_text(script_text)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-exit", str(script)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, "", [f"the timer ran past {timeout} s, log {log}"]
    except OSError as error:
        return None, "", [f"the timer did not start: {error}"]
    text = log.read_text(errors="replace")
    faults = [] if status == 0 else [f"the timer exited with {status}, log {log}"]
    faults += [line for line in text.splitlines() if line.startswith("Error")]
    return status, text, faults


LIBERTY_SCRIPT = """
read_liberty {path}
set cell [get_lib_cells {{{library}/{level}}}]
puts "check: cell [get_name $cell]"
foreach pin [get_lib_pins {{{library}/{level}/*}}] {{
  if {{![$pin is_bus] && ![$pin is_bundle]}} {{
    puts "check: port [get_name $pin] [get_property $pin direction]"
  }}
}}
foreach arc_set [$cell timing_arc_sets] {{
  set from [$arc_set from]
  if {{$from eq "NULL"}} {{
    set from_name -
  }} else {{
    set from_name [$from name]
  }}
  puts "check: arc $from_name [[$arc_set to] name] [$arc_set role]"
}}
puts "check: end"
"""


def check_liberty(level, path, ports, clock_ports, out_dir, timeout):
    """Every port of the netlist present, with its direction; checks and arcs on the mode's clocks only."""
    library = library_name(path)
    if library is None:
        return [f"{path} names no library"], ""
    _, text, faults = run_timer(LIBERTY_SCRIPT.format(path=path, library=library, level=level),
                                     out_dir / f"{path.name}.log", timeout)
    if "check: end" not in text:
        return faults + [f"{path} was not read to the end"], ""
    lib_ports = {}
    roles = {}
    related = set()
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("check: port"):
            lib_ports[fields[2]] = fields[3]
        elif line.startswith("check: arc"):
            role = " ".join(fields[4:])
            roles[role] = roles.get(role, 0) + 1
            if role in ("setup", "hold", "Reg Clk to Q"):
                related.add(fields[2])
    faults += [f"{path.name} lacks the netlist's port {name}" for name in sorted(set(ports) - set(lib_ports))]
    faults += [f"{path.name} has port {name}, which the netlist lacks"
               for name in sorted(set(lib_ports) - set(ports))]
    faults += [f"{path.name} makes {name} {lib_ports[name]}, the netlist {ports[name]}"
               for name in sorted(set(ports) & set(lib_ports)) if lib_ports[name] != ports[name]]
    for role in ("setup", "hold", "Reg Clk to Q"):
        if not roles.get(role):
            faults.append(f"{path.name} has no {role} arc")
    faults += [f"{path.name} has arcs on {name}, which its constraints make no clock"
               for name in sorted(related - clock_ports)]
    summary = (f"{len(lib_ports)} ports, {roles.get('setup', 0)} setup, {roles.get('hold', 0)} hold, "
               f"{roles.get('Reg Clk to Q', 0)} clock-to-output arcs on {len(related)} clocks")
    return faults, summary


LINK_SCRIPT = """
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {level}
puts "check: linked"
read_spef {spef}
"""

READBACK_SCRIPT = """
# drivers without parasitics whose nets have loads; outputs that drive nothing have no wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing 0
set floating 0
foreach name [split $text "\\n"] {{
  set name [string trim $name]
  if {{$name eq "" || [string match "Found *" $name]}} {{
    continue
  }}
  set pin [get_pins -quiet $name]
  if {{[llength $pin] == 0}} {{
    set net [get_nets -quiet $name]
  }} else {{
    set net [get_nets -quiet -of_objects $pin]
  }}
  set loads 0
  if {{[llength $net]}} {{
    foreach other [get_pins -quiet -of_objects $net] {{
      if {{[get_property $other direction] eq "input"}} {{
        incr loads
      }}
    }}
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }}
  if {{$loads}} {{
    incr missing
    puts "check: unannotated $name"
  }} else {{
    incr floating
  }}
}}
puts "check: parasitics $missing missing, $floating floating"

puts "check: constraints begin"
read_sdc {sdc}
puts "check: constraints end"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "check: end"
"""

# the views were written without the ports' driving cells, so the timer leaves them out here too
ARRIVAL_SCRIPT = """
rename set_driving_cell {{}}
proc set_driving_cell {{args}} {{}}
read_sdc {sdc}
foreach port [all_outputs] {{
  puts "check: arrival [get_full_name $port]"
  report_arrival -digits 3 $port
}}
puts "check: end"
"""


def check_timing(level, mode, corner, libs, files, out_dir, timeout):
    """The plain netlist linked with the views below it, its parasitics and one mode's constraints."""
    script = (LINK_SCRIPT + READBACK_SCRIPT).format(libs=" ".join(map(str, libs)), netlist=files["v"], level=level,
                                                    spef=files[f"{corner}.spef"], sdc=files[f"{mode}.sdc"])
    _, text, faults = run_timer(script, out_dir / f"{level}.{mode}.{corner}.timing.log", timeout)
    if "check: end" not in text:
        return faults + ["the session did not reach its end"], ""
    faults += [f"module {module} is not linked" for module in re.findall(r"module (\S+) not found", text)]
    parasitics = re.search(r"check: parasitics (\d+) missing, (\d+) floating", text)
    faults += [f"{line.split()[2]} has loads but no parasitics" for line in text.splitlines()
               if line.startswith("check: unannotated")]
    constraints = re.search(r"^check: constraints begin$(.*?)^check: constraints end$", text, re.M | re.S)
    if constraints is None:
        faults.append("the constraints were not read to the end")
    else:
        faults += [line for line in constraints.group(1).splitlines() if re.match(r"(Warning|Error)", line)]
    figures = {}
    for key, pattern in (("setup", r"worst slack max (\S+)"), ("hold", r"worst slack min (\S+)"),
                         ("tns", r"tns max (\S+)")):
        match = re.search(pattern, text)
        if match is None:
            faults.append(f"no {key} figure in the log")
        else:
            figures[key] = match.group(1)
    floating = parasitics.group(2) if parasitics else "?"
    summary = (f"{floating} floating drivers, worst setup {figures.get('setup', '?')} ps, "
               f"hold {figures.get('hold', '?')} ps, tns {figures.get('tns', '?')} ps")
    return faults, summary


def check_view_timing(level, mode, corner, libs, files, view, out_dir, timeout):
    """The view's clock-to-output against the timer's arrivals on the routed netlist, both without OCV derates."""
    script = (LINK_SCRIPT + ARRIVAL_SCRIPT).format(libs=" ".join(map(str, libs)), netlist=files["v"], level=level,
                                                   spef=files[f"{corner}.spef"], sdc=files[f"{mode}.sdc"])
    _, text, faults = run_timer(script, out_dir / f"{level}.{mode}.{corner}.arrivals.log", timeout)
    if "check: end" not in text:
        return faults + ["the session did not reach its end"], ""
    sdc = files[f"{mode}.sdc"].read_text()
    loads = {port: float(load) for load, port in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", sdc, re.M)}
    derates = {"early": 1.0, "late": 1.0}
    derates.update({kind: float(value) for kind, value in
                    re.findall(r"^set_timing_derate -(early|late) ([\d.]+)$", sdc, re.M)})

    arrivals = {}
    port = None
    for line in text.splitlines():
        if line.startswith("check: arrival "):
            port = line.split()[2]
        match = re.match(r"\((\S+) \^\) r ([-\d.]+):([-\d.]+) f ([-\d.]+):([-\d.]+)", line)
        if match and port:
            early = min(float(match.group(2)), float(match.group(4))) / derates["early"]
            late = max(float(match.group(3)), float(match.group(5))) / derates["late"]
            arrivals[(port, match.group(1))] = (early, late)
    if not arrivals:
        faults.append("the timer gave no arrival at any output")

    arcs = view_clock_to_output(view, loads)
    worst = [0.0, 0.0]
    for (port, clock), times in sorted(arrivals.items()):
        if (port, clock) not in arcs:
            faults.append(f"{view.name} has no clock-to-output from {clock} to {port}")
            continue
        for index, kind in enumerate(("early", "late")):
            if arcs[(port, clock)][index] is None:
                faults.append(f"{view.name} has no {kind} clock-to-output from {clock} to {port}")
                continue
            difference = arcs[(port, clock)][index] - times[index]
            worst[index] = max(worst[index], abs(difference))
            if abs(difference) > VIEW_TOLERANCE_PS + VIEW_TOLERANCE_SHARE * abs(times[index]):
                faults.append(f"{view.name} gives {arcs[(port, clock)][index]:.1f} ps {kind} from {clock} to {port}, "
                              f"the timer {times[index]:.1f} ps")
    summary = (f"{view.name} against {len(arrivals)} outputs and clocks, early within {worst[0]:.1f} ps, "
               f"late within {worst[1]:.1f} ps")
    return faults, summary


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"check_views: no commit for the manifest: {error}")
    if changes:
        return f"{commit}, with {len(changes)} files changed or new in the working tree"
    return commit


def write_manifest(path, root, levels, arrangement, modes, corners, conditions, results):
    verdict = "passed" if not results.failed else f"{results.failed} checks failed"
    lines = ["Amur-RTM hand-off views", "", f"commit {git_state()}",
             f"read-back {verdict}, {results.passed} checks passed"]
    lines += [f"  failed {failure}" for failure in results.failures]
    lines.append(f"modes {' '.join(modes)}")
    for corner in corners:
        stated = conditions[corner] or "conditions the Liberty does not state"
        lines.append(f"corner {corner}: kit libraries at {stated}")
    lines.append("parasitics: the kit's one extraction rule set, written again in each corner's session")
    for level in levels:
        lines.append(f"{level} timing views: {arrangement[level]}")
    lines += ["",
              "LEVEL.v is the routed netlist without supply ports, taps, fillers and decaps, LEVEL.pg.v the one",
              "with them. LEVEL.MODE.sdc holds a mode's constraints as the timer read them. Timing views",
              "(LEVEL.CORNER.lib or LEVEL.MODE.CORNER.lib) were written from constraints without set_driving_cell."]
    lines += ["", f"{'file':44} {'bytes':>12}  sha256"]
    for level in levels:
        for file in sorted((root / level).iterdir()):
            if file.is_file():
                digest = hashlib.sha256()
                with open(file, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(block)
                lines.append(f"{level + '/' + file.name:44} {file.stat().st_size:>12}  {digest.hexdigest()}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    print(f"check_views: manifest {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff_dir")
    parser.add_argument("--levels", nargs="+", required=True, help="lower levels first")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar="CORNER FILE",
                        help="a corner and the kit's Liberty files for it; once for each corner")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--allow-empty", default="(?!)", help="pattern of cells that have no layout")
    parser.add_argument("--views-sdc", nargs="*", default=[], help="constraints the timing views were written from")
    parser.add_argument("--manifest")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    root = pathlib.Path(args.handoff_dir)
    out_dir = root / "logs" / "check"
    out_dir.mkdir(parents=True, exist_ok=True)
    kit_libs = {entry[0]: entry[1:] for entry in args.libs}
    layers = layer_map(args.layer_map)
    results = Results()

    # every file of every level
    files = {}
    arrangement = {}
    views = {}
    for level in args.levels:
        directory = root / level
        names = {"gds": f"{level}.gds", "lef": f"{level}.lef", "v": f"{level}.v", "pg.v": f"{level}.pg.v"}
        names.update({f"{mode}.sdc": f"{level}.{mode}.sdc" for mode in args.modes})
        names.update({f"{corner}.spef": f"{level}.{corner}.spef" for corner in args.corners})
        files[level] = {key: directory / name for key, name in names.items()}
        views[level], arrangement[level] = liberty_views(directory, level, args.modes, args.corners)
        expected = list(files[level].values()) + list((views[level] or {}).values())
        missing = [str(path) for path in expected if not path.is_file()]
        if views[level] is None:
            missing.append(arrangement[level])
        results.report(f"{level} files", missing, f"{len(set(expected))} views, timing views {arrangement[level]}")
    if results.failed:
        print(f"check_views: {results.failed} failed, {results.passed} passed")
        sys.exit(1)

    # constraints: self-contained, and none that the timing views were written from sets a driving cell
    clocks = {}
    for level in args.levels:
        faults = []
        for mode in args.modes:
            path = files[level][f"{mode}.sdc"]
            text = path.read_text()
            faults += [f"{path.name} sources {line.split()[1]}"
                       for line in text.splitlines() if line.startswith("source ")]
            clocks[(level, mode)] = sdc_clock_ports(path)
            if not clocks[(level, mode)]:
                faults.append(f"{path.name} creates no clock")
        results.report(f"{level} constraints", faults,
                       ", ".join(f"{mode} {len(clocks[(level, mode)])} clocks" for mode in args.modes))
    if args.views_sdc:
        faults = []
        for path in map(pathlib.Path, args.views_sdc):
            if not path.is_file():
                faults.append(f"{path} does not exist")
            elif "set_driving_cell" in path.read_text():
                faults.append(f"{path.name} sets a driving cell")
        results.report("views constraints", faults, f"{len(args.views_sdc)} files without set_driving_cell")

    # layout views, each level with the blocks below it
    ports = {}
    sizes = {}
    for level in args.levels:
        size, pins = check_lef(results, level, files[level]["lef"])
        layout = db.Layout()
        layout.read(str(files[level]["gds"]))
        check_gds_outline(results, level, layout, layers, size)
        check_gds_cells(results, level, layout, sizes, args.allow_empty)
        check_gds_pins(results, level, layout, layers, pins)
        ports[level] = check_netlists(results, level, files[level], pins)
        sizes[level] = size

    # Liberty, parasitics and constraints in the timer
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        liberty_jobs = {}
        for level in args.levels:
            for path in sorted(set(views[level].values())):
                modes = [mode for (mode, corner), view in views[level].items() if view == path]
                clock_ports = set().union(*(clocks[(level, mode)] for mode in modes))
                liberty_jobs[(level, path)] = pool.submit(check_liberty, level, path, ports[level], clock_ports,
                                                          out_dir, args.timeout)
        timing_jobs = {}
        view_jobs = {}
        for index, level in enumerate(args.levels):
            for corner in args.corners:
                for mode in args.modes:
                    below = [views[lower][(mode, corner)] for lower in args.levels[:index]]
                    libs = list(kit_libs.get(corner, [])) + args.macro_libs + below
                    timing_jobs[(level, mode, corner)] = pool.submit(check_timing, level, mode, corner, libs,
                                                                     files[level], out_dir, args.timeout)
                    view_jobs[(level, mode, corner)] = pool.submit(check_view_timing, level, mode, corner, libs,
                                                                   files[level], views[level][(mode, corner)],
                                                                   out_dir, args.timeout)
        for (level, path), job in liberty_jobs.items():
            faults, summary = job.result()
            results.report(f"{level} Liberty {path.name}", faults, summary)
        for (level, mode, corner), job in timing_jobs.items():
            faults, summary = job.result()
            if corner not in kit_libs:
                faults.append(f"no kit libraries for corner {corner}")
            results.report(f"{level} netlist, parasitics and constraints {mode} {corner}", faults, summary)
        for (level, mode, corner), job in view_jobs.items():
            faults, summary = job.result()
            results.report(f"{level} timing view against the netlist {mode} {corner}", faults, summary)

    # the manifest also records a failed read-back, so that no copy of the views goes out without its verdict
    if args.manifest:
        first = args.levels[0]
        conditions = {corner: corner_conditions(views[first][(args.modes[0], corner)]) for corner in args.corners}
        write_manifest(args.manifest, root, args.levels, arrangement, args.modes, args.corners, conditions, results)
    print(f"check_views: {results.failed} failed, {results.passed} passed")
    if results.failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
