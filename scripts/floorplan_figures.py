#!/usr/bin/env python3
"""Partition utilization, channels between the partitions and the SLVT share at each level, against the targets."""

import argparse
import re
import subprocess
import sys
import tomllib

import check_floorplan

# filler cells stand in the final layout but take no part in utilization; taps do
FILLERS = re.compile(r"^(FILLER|DECAP)")


def vt_counts(netlist):
    result = subprocess.run([sys.executable, "scripts/vt_share.py", netlist], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"floorplan_figures: vt_share failed on {netlist}: {result.stdout}{result.stderr}")
    counts = {flavor: int(count) for flavor, count in re.findall(r"^(\w+)\s+(\d+)", result.stdout, re.M)}
    if "SLVT" not in counts or not counts.get("total"):
        sys.exit(f"floorplan_figures: no counts from vt_share on {netlist}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--lef", nargs="+", required=True, help="kit, partition and SRAM LEFs")
    parser.add_argument("--targets", required=True)
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        limits = tomllib.load(handle)["floorplan"]
    sizes, classes, _, sites = check_floorplan.read_lefs(args.lef)
    faults = []

    # partition utilization
    lane = check_floorplan.read_def(args.lane_def)
    cell_area, free_area, found = check_floorplan.cell_and_free_area(lane, sizes, classes, sites, FILLERS)
    faults.extend(found)
    if free_area <= 0:
        sys.exit(f"floorplan_figures: no free core area in {args.lane_def}")
    utilization = 100 * cell_area / free_area
    print(f"FIGURE partition_utilization_pct {utilization:.2f}")
    print(f"  {cell_area:.1f} um2 of cells and taps over {free_area:.1f} um2 of core")
    if utilization < limits["min_partition_utilization_pct"]:
        faults.append(f"partition utilization {utilization:.1f}%, below {limits['min_partition_utilization_pct']:.0f}%")

    # channels between neighbouring partitions, west to east
    if args.top_def:
        top = check_floorplan.read_def(args.top_def)
        boxes = sorted((check_floorplan.box_of(component, sizes), name) for name, component in top["components"].items()
                       if component["master"] == "rtm_lane" and component["x"] is not None)
        if len(boxes) != args.partitions:
            faults.append(f"{len(boxes)} placed partitions in {args.top_def}, expected {args.partitions}")
        channels = [(east[0][0] - west[0][2], west[1], east[1]) for west, east in zip(boxes, boxes[1:])]
        for width, west, east in channels:
            print(f"  channel {west} to {east}: {width:.3f} um")
            if width > limits["max_channel_um"]:
                faults.append(f"channel {west} to {east} is {width:.3f} um, more than {limits['max_channel_um']:.0f}")
            if width < 0:
                faults.append(f"{west} and {east} overlap")
        if channels:
            print(f"FIGURE channel_max_um {max(width for width, _, _ in channels):.3f}")
            print(f"FIGURE channel_min_um {min(width for width, _, _ in channels):.3f}")
        rows = {round(box[1], 3) for box, _ in boxes}
        if len(rows) > 1:
            faults.append(f"the partitions stand in {len(rows)} rows")

    # SLVT share by level, and over the whole design
    shares = {"partition": vt_counts(args.lane_netlist)}
    if args.top_netlist:
        shares["top"] = vt_counts(args.top_netlist)
        shares["all_levels"] = {key: args.partitions * shares["partition"][key] + shares["top"][key]
                                for key in ("SLVT", "total")}
    for level, counts in shares.items():
        share = 100 * counts["SLVT"] / counts["total"]
        print(f"FIGURE slvt_{level}_pct {share:.2f}")
        print(f"  {level}: {counts['SLVT']} SLVT of {counts['total']} cells")
        if share > limits["max_slvt_pct"]:
            faults.append(f"SLVT share of the {level} {share:.1f}%, more than {limits['max_slvt_pct']:.0f}%")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("floorplan_figures: every target met")


if __name__ == "__main__":
    main()
