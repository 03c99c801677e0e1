#!/usr/bin/env python3
"""Draw the nets that a metal fix changed over the cells around them, as a PNG."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

LAYER_COLOURS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd",
                 "M6": "#ff7f0e", "M7": "#17becf"}


def fail(reason):
    sys.exit(f"eco_picture: {reason}")


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report", help="the metal ECO stage's report, whose 'changed:' line names the nets")
    parser.add_argument("png")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="patterns of cells to mark, such as spare_55_*")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the changed nets")
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per um")
    args = parser.parse_args()

    changed = re.search(r"^changed: (.*)$", read(args.report), re.M)
    if not changed:
        fail(f"{args.report} has no 'changed:' line")
    wanted = set(changed.group(1).split())

    text = read(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = macro_sizes(args.lefs)

    # wires of the changed nets, segment by segment
    nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = {}
    for statement in nets_section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1).replace("\\", "") not in wanted:
            continue
        segments = []
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\S*\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", statement):
            previous = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                point = (previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units)
                if previous:
                    segments.append((layer, previous, point))
                previous = point
        wires[name.group(1).replace("\\", "")] = segments
    missing = sorted(wanted - set(wires))
    if missing:
        fail(f"no such nets in {args.def_file}: {' '.join(missing)}")

    points = [point for segments in wires.values() for _, start, end in segments for point in (start, end)]
    if not points:
        fail("the changed nets have no wires")
    left = min(x for x, _ in points) - args.margin
    right = max(x for x, _ in points) + args.margin
    bottom = min(y for _, y in points) - args.margin
    top = max(y for _, y in points) + args.margin

    def pixel(x, y):
        return (x - left) * args.scale, (top - y) * args.scale

    # cells in the window, the marked ones in red
    marked = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.cells]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    shapes = []
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)", components):
        if master not in sizes:
            continue
        x, y = int(x) / units, int(y) / units
        width, height = sizes[master]
        if x > right or x + width < left or y > top or y + height < bottom:
            continue
        name = name.replace("\\", "")
        if any(pattern.match(name) for pattern in marked):
            style = 'fill="#ff4040" stroke="#a00000"'
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        else:
            style = 'fill="#e8e8e8" stroke="#c8c8c8"'
        px, py = pixel(x, y + height)
        shapes.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{width * args.scale:.1f}" '
                      f'height="{height * args.scale:.1f}" {style} stroke-width="0.5"/>')

    for name, segments in sorted(wires.items()):
        for layer, start, end in segments:
            (x1, y1), (x2, y2) = pixel(*start), pixel(*end)
            shapes.append(f'<rect x="{min(x1, x2) - 1.5:.1f}" y="{min(y1, y2) - 1.5:.1f}" '
                          f'width="{abs(x2 - x1) + 3:.1f}" height="{abs(y2 - y1) + 3:.1f}" '
                          f'fill="{LAYER_COLOURS.get(layer, "#000000")}"/>')

    width, height = (right - left) * args.scale, (top - bottom) * args.scale
    # no font is at hand for the converter, so the layer colours are listed in the run record instead of a legend
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
           f'<rect width="100%" height="100%" fill="white"/>{"".join(shapes)}</svg>')
    with tempfile.NamedTemporaryFile("w", suffix=".svg", delete=False) as drawing:
        drawing.write(svg)
    subprocess.run(["convert", drawing.name, "-colors", "64", "-define", "png:exclude-chunks=date,time",
                    f"PNG8:{args.png}"], check=True, timeout=600)
    pathlib.Path(drawing.name).unlink()
    print(f"eco_picture: {args.png}, {len(wires)} nets, window ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um")


if __name__ == "__main__":
    main()
