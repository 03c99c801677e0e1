#!/usr/bin/env python3
"""Size a block's core from its synthesized cell area and write it as Tcl."""

import argparse
import math
import re
import sys

# SDFHx1 against DFFHQNx1, um2: the scan swap after the floorplan adds this per flop
SCAN_GROWTH = 0.3645 - 0.2916
SITE_PITCH = 0.432
ROW_PITCH = 2.16


def cell_area(report):
    text = open(report).read()
    area = re.search(r"Chip area for module '\\?\S+': ([\d.]+)", text)
    if not area:
        sys.exit(f"core_size: no area in {report}")
    flops = sum(int(count) for count, name in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(DFFHQNx\d\S*)", text, re.M))
    return float(area.group(1)), flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("out")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--macro-area", type=float, default=0.0)
    args = parser.parse_args()

    area, flops = cell_area(args.cells)
    placed = area + flops * SCAN_GROWTH
    core = placed / args.utilization + args.macro_area
    width = math.ceil(math.sqrt(core / args.aspect) / SITE_PITCH) * SITE_PITCH
    height = math.ceil(core / width / ROW_PITCH) * ROW_PITCH
    with open(args.out, "w") as out:
        out.write("# written by scripts/core_size.py\n")
        out.write(f"set synthesized_area {area:.1f}\n")
        out.write(f"set scan_flops {flops}\n")
        out.write(f"set core_width {width:.3f}\n")
        out.write(f"set core_height {height:.3f}\n")
    print(f"core_size: cells {area:.1f} um2, {flops} flops, core {width:.3f} x {height:.3f} um, "
          f"{100 * placed / (width * height - args.macro_area):.1f}% after the scan swap")


if __name__ == "__main__":
    main()
