#!/usr/bin/env python3
"""Insertion delay and skew below the clock switches, at each rate and corner."""

import argparse
import pathlib
import sys
import tomllib

import sta_sessions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["flat", "lane"], required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="CORNER stands for the session's corner")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True, help="CORNER stands for the session's corner")
    parser.add_argument("--core-root", required=True, help="the core switch's output pin, or the partition's clock port")
    parser.add_argument("--lane-root", required=True, help="the lane switch's output pin inside the partition")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        limits = tomllib.load(handle)["clocks"]

    inputs = {"LANE_NETLIST": args.lane_netlist, "LANE_SPEF": args.lane_spef}
    if args.level == "flat":
        if not args.top_netlist or not args.top_spef:
            sys.exit("clock_insertion: the flat level needs --top-netlist and --top-spef")
        inputs.update({"TOP_NETLIST": args.top_netlist, "TOP_SPEF": args.top_spef})
    sessions = [sta_sessions.Session(mode, corner, pathlib.Path(args.out) / f"{mode}_{corner}")
                for mode in args.modes for corner in args.corners]
    sta_sessions.run("flow/clock_insertion.tcl", args.level, sessions, inputs, args.jobs, args.timeout,
                     {"CORE_ROOT": args.core_root, "LANE_ROOT": args.lane_root})

    # the partition's own share of the core clock has no limit of its own
    expected = {"flat": ["core"] + [f"lane{lane}" for lane in range(8)], "lane": ["core_share", "lane"]}[args.level]
    failed = 0
    for session in sessions:
        measured = {fields[0]: fields[1:] for fields in session.lines("clock")}
        for label in expected:
            fields = measured.get(label)
            if fields is None or fields[1] == "none":
                session.faults.append(f"{label}: no register or SRAM clock pin found behind the root")
                continue
            root, start, registers, srams, lockups, first, last, first_pin, last_pin = fields
            start, first, last = float(start), float(first), float(last)
            figures = {"insertion_max": last - start, "insertion_min": first - start, "skew": last - first}
            for name, value in figures.items():
                print(f"FIGURE clock_{label}_{name}_{session.tag}_ps {value:.1f}")
            print(f"  {session.tag} {label}: {registers} registers and {srams} SRAM pins behind {root} "
                  f"({lockups} lockup latches apart), earliest {first_pin}, latest {last_pin}")
            kind = "core" if label == "core" else "lane" if label.startswith("lane") else None
            if kind is None:
                continue
            if figures["insertion_max"] > limits[f"{kind}_insertion_ps"]:
                session.faults.append(f"{label}: insertion {figures['insertion_max']:.1f} ps, "
                                      f"more than {limits[kind + '_insertion_ps']:.0f}")
            if figures["skew"] > limits[f"{kind}_skew_ps"]:
                session.faults.append(f"{label}: skew {figures['skew']:.1f} ps, more than {limits[kind + '_skew_ps']:.0f}")
        if session.faults:
            failed += 1
            print(f"FAIL clock insertion {session.tag}")
            for fault in session.faults:
                print(f"       {fault}")
        else:
            print(f"PASS clock insertion {session.tag}")

    if failed:
        print(f"clock_insertion: {failed} of {len(sessions)} sessions failed")
        sys.exit(1)
    print(f"clock_insertion: all {len(sessions)} sessions passed")


if __name__ == "__main__":
    main()
