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


def cell_area(report, excluded):
    text = open(report).read()
    area = re.search(r"Chip area for module '\\?\S+': ([\d.]+)", text)
    if not area:
        sys.exit(f"core_size: no area in {report}")
    total = float(area.group(1))
    for count, cell_area_sum, name in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", text, re.M):
        if name in excluded:
            total -= float(cell_area_sum)
    flops = sum(int(count) for count, name in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(DFFHQNx\d\S*)", text, re.M))
    return total, flops


def lef_size(lef):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
    if not size:
        sys.exit(f"core_size: no SIZE in {lef}")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("out")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--growth", type=float, default=1.0, help="taps, buffers and repair over the scanned cells")
    parser.add_argument("--aspect", type=float, help="height over width, for a block without partitions")
    parser.add_argument("--partition-lef", help="a partition that stands in a row along the south edge")
    parser.add_argument("--partitions", type=int, default=0)
    parser.add_argument("--channel", type=float, default=0.0, help="between partitions, um")
    parser.add_argument("--gap", type=float, default=0.0, help="between the partitions and the logic behind them, um")
    parser.add_argument("--band", type=float, default=0.0, help="rows under the partitions for their port buffers, um")
    parser.add_argument("--macro-lef", help="a macro that stands in the logic")
    parser.add_argument("--macros", type=int, default=0)
    parser.add_argument("--macro-halo", type=float, default=0.0)
    parser.add_argument("--exclude", action="append", default=[], help="cells not counted as logic")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a released core, um, kept whatever the synthesized area")
    args = parser.parse_args()

    area, flops = cell_area(args.cells, set(args.exclude))
    placed = (area + flops * SCAN_GROWTH) * args.growth
    macro_area = 0.0
    if args.macro_lef:
        macro_width, macro_height = lef_size(args.macro_lef)
        macro_area = args.macros * (macro_width + 2 * args.macro_halo) * (macro_height + 2 * args.macro_halo)
    logic_area = placed / args.utilization + macro_area

    out = open(args.out, "w")
    out.write("# written by scripts/core_size.py\n")
    out.write(f"set synthesized_area {area:.1f}\n")
    out.write(f"set scan_flops {flops}\n")
    if args.partition_lef:
        partition_width, partition_height = lef_size(args.partition_lef)
        width = args.partitions * partition_width + (args.partitions - 1) * args.channel
        strip = math.ceil(logic_area / width / ROW_PITCH) * ROW_PITCH
        if args.macro_lef:
            strip = max(strip, math.ceil((macro_height + 2 * args.macro_halo) / ROW_PITCH + 1) * ROW_PITCH)
        height = args.band + partition_height + args.gap + strip
        if args.outline:
            if abs(args.outline[0] - width) > 1e-6:
                sys.exit(f"core_size: the outline's width {args.outline[0]:.3f} is not the partitions' row, {width:.3f}")
            height = args.outline[1]
            strip = height - args.band - partition_height - args.gap
        out.write(f"set partition_width {partition_width:.3f}\n")
        out.write(f"set partition_height {partition_height:.3f}\n")
        out.write(f"set partition_channel {args.channel:.3f}\n")
        out.write(f"set partition_gap {args.gap:.3f}\n")
        out.write(f"set partition_band {args.band:.3f}\n")
        out.write(f"set strip_height {strip:.3f}\n")
    else:
        width = math.ceil(math.sqrt(logic_area / args.aspect) / SITE_PITCH) * SITE_PITCH
        height = round(logic_area / width / ROW_PITCH) * ROW_PITCH
        if args.outline:
            width, height = args.outline
        strip = height
    out.write(f"set core_width {width:.3f}\n")
    out.write(f"set core_height {height:.3f}\n")
    out.close()
    print(f"core_size: cells {area:.1f} um2, {flops} flops, core {width:.3f} x {height:.3f} um, "
          f"logic {100 * placed / (width * strip - macro_area):.1f}% of its area when placed")


if __name__ == "__main__":
    main()
