#!/usr/bin/env python3
"""Edit list of a functional ECO: the synthesized patch's cells and nets, joined to anchors in the signed-off netlist."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_(R|L|SL)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_patch(path):
    text = path.read_text()
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text):
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            ports[bit] = direction
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append((plain(name), master, pins))
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit("eco: the patch netlist has assign statements, which the edit list cannot carry")
    return ports, cells


def read_table(path):
    rows = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            rows.append(line.split())
    return rows


def expand(pattern, count):
    """Rows with {i} stand for one row per bit, {i+N} for an offset bit."""
    if "{i" not in pattern:
        return [(None, pattern)]
    out = []
    for bit in range(count):
        text = re.sub(r"\{i(?:\+(\d+))?\}", lambda m: str(bit + int(m.group(1) or 0)), pattern)
        out.append((bit, text))
    return out


def tcl(word):
    return "{" + word + "}"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_netlist(start, out, edits, prefix):
    """The start netlist with the patch's cells, nets and moved pins, as synthesis would hold them: no scan."""
    text = start.read_text()
    end = text.rindex("endmodule")
    body = text[:end]
    pins = {}
    for match in INSTANCE.finditer(body):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins[plain(match.group(2))] = (match, {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))})
    ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", body, re.M))

    def pin_net(instance, pin):
        if instance not in pins or pin not in pins[instance][1]:
            raise SystemExit(f"eco: no pin {instance}/{pin} in {start}")
        return pins[instance][1][pin]

    cells = {}
    order = []
    neighbours = {}
    wires = set()
    moves = {}
    for edit in edits:
        if edit[0] == "cell":
            _, name, master, neighbour = edit
            cells[name] = (master, {})
            order.append(name)
            neighbours[name] = neighbour
        elif edit[0] == "net":
            _, name, pin, net = edit
            cells[name][1][pin] = net
            wires.add(net)
        elif edit[0] == "clock":
            _, name, pin = edit
            cells[name][1][pin] = pin_net(neighbours[name], "CLK")
        elif edit[0] == "anchor":
            _, name, pin, kind, words = edit
            if kind == "pin":
                cells[name][1][pin] = pin_net(words[0], words[1])
            elif kind == "port":
                if words[0].split("[")[0] not in ports:
                    raise SystemExit(f"eco: no input port {words[0]} in {start}")
                cells[name][1][pin] = words[0]
            else:
                raise SystemExit(f"eco: anchor {kind} has no netlist form")
        elif edit[0] == "drive":
            _, name, pin, register, register_pin = edit
            net = f"{prefix}_net_{name.replace(prefix + '_', '')}_{pin}"
            cells[name][1][pin] = net
            wires.add(net)
            moves[register] = (register_pin, net)

    # read data registers' D pins onto the patch outputs
    pieces = []
    last = 0
    for register, (register_pin, net) in sorted(moves.items(), key=lambda item: pins[plain(item[0])][0].start()):
        match, connections = pins[plain(register)]
        old = connections[register_pin]
        fixed, count = re.subn(r"\." + register_pin + r"\(" + re.escape(old) + r"\)", f".{register_pin}({net})", match.group(0))
        if count != 1:
            raise SystemExit(f"eco: cannot move {register}/{register_pin}")
        pieces += [body[last:match.start()], fixed]
        last = match.end()
    pieces.append(body[last:])
    body = "".join(pieces)

    added = [f"  // release 1.1 patch, from scripts/eco_edits.py"]
    added += [f"  wire {escaped(net)};" for net in sorted(wires)]
    for name in order:
        master, connections = cells[name]
        pins_text = ",\n".join(f"    .{pin}({net})" for pin, net in connections.items())
        added.append(f"  {master} {escaped(name)} (\n{pins_text}\n  );")
    out.write_text(body + "\n".join(added) + "\n" + text[end:])
    print(f"eco: {len(order)} cells and {len(moves)} moved pins applied to {start} -> {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, type=pathlib.Path, help="synthesized patch netlist")
    parser.add_argument("--anchors", required=True, type=pathlib.Path, help="patch ports and the signed-off pins they join")
    parser.add_argument("--registers", required=True, type=pathlib.Path, help="patch registers, their names and neighbours")
    parser.add_argument("--names", required=True, type=pathlib.Path, help="netlist of the resynthesized rtl, for register names")
    parser.add_argument("--prefix", default="eco_dropped")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--start-netlist", type=pathlib.Path, help="release 1.0's synthesized netlist, for --netlist")
    parser.add_argument("--netlist", type=pathlib.Path, help="writes the start netlist with the patch applied")
    args = parser.parse_args()

    ports, cells = read_patch(args.patch)

    # port bits to anchors: 'pin INST PIN', 'port NAME', 'clock', or 'drive INST PIN' for an output
    anchors = {}
    for row in read_table(args.anchors):
        port, kind, rest = row[0], row[1], row[2:]
        width = 32 if "{i" in port else 1
        for bit, name in expand(port, width):
            words = [expand(word, width)[bit if bit is not None else 0][1] if "{i" in word else word for word in rest]
            anchors[name] = [kind, *words]
    missing = sorted(bit for bit in ports if bit not in anchors)
    unused = sorted(name for name in anchors if name not in ports)
    if missing or unused:
        raise SystemExit(f"eco: anchors missing for {missing}, or naming no port {unused}")

    # resynthesized register names, by their rtl name without the cell suffix
    full_names = {}
    for match in re.finditer(r"^\s*\w+\s+\\(\S+?)(\$\S+)?\s+\(", args.names.read_text(), re.M):
        full_names[match.group(1)] = match.group(1) + (match.group(2) or "")
    registers = {}
    for row in read_table(args.registers):
        patch_name, rtl_name, neighbour = row
        width = 32 if "{i" in patch_name else 4 if "{j" in patch_name else 1
        for bit in range(width):
            def fill(text):
                return re.sub(r"\{[ij](?:\+(\d+))?\}", lambda m: str(bit + int(m.group(1) or 0)), text)
            registers[fill(patch_name)] = (fill(rtl_name), fill(neighbour))

    lines = [
        f"# generated by scripts/eco_edits.py from {args.patch.name}, {args.anchors.name} and {args.registers.name}; do not edit",
    ]
    nets = {}
    edits = []
    cell_lines = []
    pin_lines = []
    drive_lines = []
    flops = 0
    for name, master, pins in cells:
        flop = FLOP.match(master)
        if flop:
            base = re.sub(r"\$.*$", "", name)
            if base not in registers:
                raise SystemExit(f"eco: patch register {base} has no row in {args.registers}")
            rtl_name, neighbour = registers.pop(base)
            if rtl_name not in full_names:
                raise SystemExit(f"eco: {rtl_name} is not a register of the resynthesized netlist")
            if neighbour not in full_names:
                raise SystemExit(f"eco: neighbour {neighbour} is not a register of the resynthesized netlist")
            # brackets escaped, as the start's own register names are held
            instance = full_names[rtl_name].replace("[", "\\[").replace("]", "\\]")
            cell_lines.append(f"eco_flop {tcl(instance)} SDFHx1_ASAP7_75t_{flop.group(1)} {tcl(full_names[neighbour])}")
            edits.append(("cell", full_names[rtl_name], master, full_names[neighbour]))
            flops += 1
        else:
            instance = f"{args.prefix}_{name.strip('_')}"
            cell_lines.append(f"eco_cell {tcl(instance)} {master}")
            edits.append(("cell", instance, master, None))
        cell = edits[-1][1]
        for pin, net in pins.items():
            if net in ports:
                kind, *words = anchors[net]
                if kind == "drive":
                    drive_lines.append(f"eco_drive {tcl(words[0])} {words[1]} {tcl(instance)} {pin}")
                    edits.append(("drive", cell, pin, words[0], words[1]))
                    continue
                if kind == "clock":
                    pin_lines.append(f"eco_clock {tcl(instance)} {pin} {net}")
                    edits.append(("clock", cell, pin))
                    continue
                spec = " ".join(tcl(word) for word in [kind, *words])
                pin_lines.append(f"eco_pin {tcl(instance)} {pin} [list {spec}]")
                edits.append(("anchor", cell, pin, kind, words))
            else:
                fresh = nets.setdefault(net, f"{args.prefix}_net_{plain(net).strip('_')}")
                pin_lines.append(f"eco_pin {tcl(instance)} {pin} [list new {tcl(fresh)}]")
                edits.append(("net", cell, pin, fresh))
    if registers:
        raise SystemExit(f"eco: rows of {args.registers} match no patch register: {sorted(registers)}")

    lines.append(f"# {len(cells)} cells, {flops} of them registers, {len(nets)} new nets")
    lines += ["", "# cells"] + cell_lines + ["", "# connections, anchors first resolved in the signed-off netlist"] + pin_lines
    lines += ["", "# read data registers moved onto the patch's outputs"] + drive_lines
    args.output.write_text("\n".join(lines) + "\n")
    if args.netlist:
        write_netlist(args.start_netlist, args.netlist, edits, args.prefix)
    print(f"eco: {len(cells)} cells ({flops} registers), {len(nets)} nets, {len(drive_lines)} moved pins -> {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
