#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib

# the placed figure also counts taps, endcaps, lockup latches and repair buffers, which the 62% core sizing
# leaves out (2 to 3 points here), so 4 points either way bounds the area within about 7% of the target
UTILIZATION_BAND = 0.04

# the synchronizer wrappers name their first register stage1
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[|\$|$)")

ROTATIONS = {"E", "W", "FE", "FW"}
FLIPPED_X = {"FN", "S"}


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:20]:
                print(f"       {fault}")
            if len(faults) > 20:
                print(f"       and {len(faults) - 20} more")
        else:
            print(f"PASS {name}: {summary}")


def read_lefs(files):
    sizes = {}
    classes = {}
    pin_sides = {}
    sites = {}
    for name in files:
        text = open(name).read()
        for site, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sites[site] = (float(width), float(height))
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS\s+(\w+)", body)
            classes[macro] = kind.group(1) if kind else "CORE"
            if classes[macro] == "BLOCK" and size:
                pin_sides[macro] = signal_pin_side(body, float(size.group(1)))
    return sizes, classes, pin_sides, sites


def signal_pin_side(body, width):
    centres = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        for x1, _, x2, _ in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body):
            centres.append((float(x1) + float(x2)) / 2)
    if not centres:
        return None
    mean = sum(centres) / len(centres)
    return "west" if mean < width / 2 else "east"


def section(text, name):
    found = re.search(rf"^{name}\b.*?;(.*?)^END {name}\s*$", text, re.M | re.S)
    return found.group(1) if found else ""


def entries(body):
    return [entry.strip() for entry in re.split(r"^\s*-\s", body, flags=re.M)[1:]]


def read_def(name):
    text = open(name).read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    points = [(int(x) / scale, int(y) / scale) for x, y in
              re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1))]
    design["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                     max(p[0] for p in points), max(p[1] for p in points))

    design["rows"] = [(site, int(x) / scale, int(y) / scale, int(count), int(step) / scale) for site, x, y, count, step in
                      re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                 text, re.M)]

    components = {}
    for entry in entries(section(text, "COMPONENTS")):
        fields = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components[fields[0]] = {
            "master": fields[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in entries(section(text, "PINS")):
        name = entry.split()[0]
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", entry)),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["pins"] = pins

    regions = {}
    for entry in entries(section(text, "REGIONS")):
        box = [int(value) / scale for value in re.findall(r"-?\d+", entry.split("+")[0].split(None, 1)[1])]
        kind = re.search(r"\+\s+TYPE\s+(\w+)", entry)
        regions[entry.split()[0]] = {"box": tuple(box[:4]), "type": kind.group(1) if kind else "GUIDE"}
    design["regions"] = regions

    groups = {}
    for entry in entries(section(text, "GROUPS")):
        head, _, tail = entry.partition("+")
        region = re.search(r"REGION\s+(\S+)", tail)
        groups[head.split()[0]] = {"members": head.split()[1:], "region": region.group(1) if region else None}
    design["groups"] = groups

    blockages = []
    for entry in entries(section(text, "BLOCKAGES")):
        if entry.startswith("PLACEMENT") and "+ PARTIAL" not in entry and "+ SOFT" not in entry:
            for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append(tuple(int(value) / scale for value in (x1, y1, x2, y2)))
    design["blockages"] = blockages

    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)\b", section(text, "SPECIALNETS")))
    design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)\b", section(text, "NETS")))
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATIONS:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    if not found:
        sys.exit(f"check_floorplan: no metal number in layer {layer}")
    return int(found.group(1))


def cell_and_free_area(design, sizes, classes, sites, skip=None):
    """Cell area, and row area less macros and blockages; masters that skip matches are left out."""
    faults = []
    row_area = 0.0
    for site, _, _, count, step in design["rows"]:
        if site not in sites:
            faults.append(f"site {site} of the rows is in no LEF")
            continue
        row_area += count * step * sites[site][1]
    cell_area = 0.0
    blocked = 0.0
    for name, component in design["components"].items():
        if skip and skip.match(component["master"]):
            continue
        if component["master"] not in sizes:
            faults.append(f"{name}: cell {component['master']} is in no LEF")
            continue
        width, height = sizes[component["master"]]
        if classes[component["master"]] == "BLOCK":
            blocked += width * height
        else:
            cell_area += width * height
    blocked += sum((box[2] - box[0]) * (box[3] - box[1]) for box in design["blockages"])
    return cell_area, row_area - blocked, faults


def check_utilization(design, sizes, classes, sites, target, results):
    cell_area, free_area, faults = cell_and_free_area(design, sizes, classes, sites)
    if free_area <= 0:
        faults.append("no free core area")
        results.report("utilization", faults, "no free core area")
        return
    utilization = cell_area / free_area
    low, high = target - UTILIZATION_BAND, target + UTILIZATION_BAND
    if not low <= utilization <= high:
        faults.append(f"{100 * utilization:.1f}% of the free core area is outside {100 * low:.0f}% to {100 * high:.0f}%")
    results.report("utilization", faults,
                   f"{100 * utilization:.1f}% ({cell_area:.1f} of {free_area:.1f} um2), "
                   f"target {100 * target:.0f}% within {100 * low:.0f}% to {100 * high:.0f}%")


def check_keepouts(design, sizes, classes, halo, results):
    faults = []
    die = design["die"]
    placed = {name: component for name, component in design["components"].items()
              if component["status"] != "UNPLACED" and component["master"] in sizes}
    cells = [(name, box_of(component, sizes)) for name, component in placed.items()
             if classes[component["master"]] != "BLOCK"]

    for blockage in design["blockages"]:
        if not inside(blockage, die):
            faults.append(f"blockage {blockage} leaves the die")
        for name, box in cells:
            if overlap(box, blockage) > 0:
                faults.append(f"{name} stands in the blockage {blockage}")

    for name, region in design["regions"].items():
        if not inside(region["box"], die):
            faults.append(f"region {name} leaves the die")
    for name, group in design["groups"].items():
        region = design["regions"].get(group["region"])
        if region is None:
            faults.append(f"group {name} has no region")
            continue
        for member in group["members"]:
            component = placed.get(member)
            if component is None:
                faults.append(f"{member} of group {name} is not placed")
            elif not inside(box_of(component, sizes), region["box"]):
                faults.append(f"{member} stands outside region {name}")

    if halo is not None:
        for name, component in placed.items():
            if classes[component["master"]] != "BLOCK":
                continue
            macro = box_of(component, sizes)
            keepout = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
            for cell, box in cells:
                if overlap(box, keepout) > 0:
                    faults.append(f"{cell} stands within {halo} um of {name}")

    halo_text = "no halo" if halo is None else f"halo {halo} um"
    results.report("keep-outs", faults,
                   f"{len(design['blockages'])} blockages, {len(design['regions'])} regions, {halo_text}")


def check_pin_sides(design, level, results):
    faults = []
    x1, y1, x2, y2 = design["die"]
    phy = re.compile(r"^(rx|tx)_" if level == "partition" else r"^(rx|tx)\d+_")
    counts = {"south": 0, "north": 0}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        distances = {"south": pin["y"] - y1, "north": y2 - pin["y"], "west": pin["x"] - x1, "east": x2 - pin["x"]}
        side = min(distances, key=distances.get)
        wanted = "south" if phy.match(name) else "north"
        if side != wanted:
            faults.append(f"{name} on the {side} edge, expected {wanted}")
        else:
            counts[side] += 1
    results.report("pin sides", faults, f"{counts['south']} PHY pins south, {counts['north']} top-side pins north")


def check_macros(design, sizes, classes, pin_sides, results):
    faults = []
    x1, _, x2, _ = design["die"]
    centre = (x1 + x2) / 2
    macros = {name: component for name, component in design["components"].items()
              if classes.get(component["master"]) == "BLOCK"}
    for name, component in sorted(macros.items()):
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        orient = component["orient"]
        if orient in ROTATIONS:
            faults.append(f"{name} is rotated ({orient})")
            continue
        if component["master"] == "rtm_lane":
            if orient != "N":
                faults.append(f"{name} is {orient}, so its PHY pins do not face the south edge")
            continue
        side = pin_sides.get(component["master"])
        if side is None:
            continue
        if orient in FLIPPED_X:
            side = "east" if side == "west" else "west"
        box = box_of(component, sizes)
        wanted = "east" if (box[0] + box[2]) / 2 < centre else "west"
        if side != wanted:
            faults.append(f"{name} is {orient}, so its pins face {side}, away from its logic")
    results.report("macro orientation", faults, f"{len(macros)} macros" if macros else "no macros placed")


def check_scan(report, design, chains, max_flops, results):
    faults = []
    text = open(report).read()
    found = re.findall(r"^chain\s+(\d+)\s+\S+\s+\S+\s+flops\s+(\d+).*?^\s+first\s+(\S+)\s*^\s+last\s+(\S+)", text, re.M | re.S)
    if len(found) != chains:
        faults.append(f"{len(found)} chains in {report}, the flow asks for {chains}")
    for chain, flops, first, last in found:
        if int(flops) > max_flops:
            faults.append(f"chain {chain} holds {flops} flops, more than {max_flops}")
        if FIRST_STAGE.search(last):
            faults.append(f"chain {chain} ends on the synchronizer's first stage {last}")
    stitched = sum(int(flops) for _, flops, _, _ in found)
    # spare flops stay out of the chains, with their scan pins on tie cells
    scan_flops = sum(1 for name, component in design["components"].items()
                     if component["master"].startswith("SDFH") and not name.startswith("spare_"))
    if stitched != scan_flops:
        faults.append(f"{stitched} flops in the chains, {scan_flops} scan flops in the layout outside the spares")
    longest = max((int(flops) for _, flops, _, _ in found), default=0)
    results.report("scan chains", faults, f"{len(found)} chains, {stitched} flops, longest {longest} (at most {max_flops})")


def check_layers(design, settings, layers, top_layer, results):
    faults = []
    limit = layer_number(top_layer)
    used = {}
    for layer in layers:
        used.setdefault(layer, []).append("flow settings")
    # layers that a script takes from a variable come in by --layers
    for name in settings:
        text = open(name).read()
        for layer in re.findall(r"^\s*set\s+pdn_top_layer\s+(M\d+)\b", text, re.M):
            used.setdefault(layer, []).append(f"supply grid in {name}")
        for layer in re.findall(r"set_routing_layers.*?-(?:signal|clock)\s+M\d+-(M\d+)\b", text):
            used.setdefault(layer, []).append(f"routing layers in {name}")
        for layer in re.findall(r"-max_routing_layer\s+(M\d+)\b", text):
            used.setdefault(layer, []).append(f"routing layers in {name}")
    for pin in design["pins"].values():
        for layer in pin["layers"]:
            used.setdefault(layer, []).append("pins in the layout")
    for layer in design["wire_layers"]:
        used.setdefault(layer, []).append("wires in the layout")
    for layer, where in sorted(used.items()):
        if layer_number(layer) > limit:
            faults.append(f"{layer} above {top_layer}: {', '.join(sorted(set(where)))}")
    highest = max(used, key=layer_number) if used else "none"
    results.report("routing layers", faults, f"highest {highest}, at most {top_layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="the block's limits, for its top routing layer")
    parser.add_argument("--utilization", type=float, help="the partition's target")
    parser.add_argument("--halo", type=float, help="keep-out round each macro, um")
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-chain-flops", type=int, default=2000)
    parser.add_argument("--settings", nargs="*", default=[], help="flow scripts that set layers")
    parser.add_argument("--layers", nargs="*", default=[], help="pin and routing layers of the flow's settings")
    args = parser.parse_args()

    sizes, classes, pin_sides, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    with open(args.limits, "rb") as handle:
        top_layer = tomllib.load(handle).get("routing", {}).get("top_layer")
    if top_layer is None:
        sys.exit(f"check_floorplan: no [routing] top_layer in {args.limits}")

    results = Results()
    if args.level == "partition":
        if args.utilization is None:
            sys.exit("check_floorplan: a partition needs --utilization")
        check_utilization(design, sizes, classes, sites, args.utilization, results)
    check_keepouts(design, sizes, classes, args.halo, results)
    check_pin_sides(design, args.level, results)
    if args.level == "top":
        check_macros(design, sizes, classes, pin_sides, results)
    check_scan(args.scan_report, design, args.chains, args.max_chain_flops, results)
    check_layers(design, args.settings, args.layers, top_layer, results)

    if results.failed:
        print(f"check_floorplan: {results.failed} checks failed on {args.def_file}")
        sys.exit(1)
    print(f"check_floorplan: every check passed on {args.def_file}")


if __name__ == "__main__":
    main()
