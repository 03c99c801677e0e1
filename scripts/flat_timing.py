#!/usr/bin/env python3
"""Time the top flat, with every partition's routed netlist and parasitics, one mode and corner a session."""

import argparse
import pathlib
import re
import sys
import tomllib

import sta_sessions

SPARE_CLOCK_PIN = re.compile(r"(?:\S+/)?spare_\d+_flop_\d+/CLK")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="CORNER stands for the session's corner")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True, help="CORNER stands for the session's corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--check-modes", nargs="*", default=[], help="modes held to no open endpoint")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        limits = tomllib.load(handle)["timing"]
    floors = {"setup": limits["min_setup_slack_ps"], "hold": limits["min_hold_slack_ps"]}

    sessions = [sta_sessions.Session(mode, corner, pathlib.Path(args.out) / f"{mode}_{corner}")
                for mode in args.modes for corner in args.corners]
    inputs = {"TOP_NETLIST": args.top_netlist, "TOP_SPEF": args.top_spef,
              "LANE_NETLIST": args.lane_netlist, "LANE_SPEF": args.lane_spef}
    sta_sessions.run("flow/flat_timing.tcl", "flat", sessions, inputs, args.jobs, args.timeout)

    failed = 0
    for session in sessions:
        partitions = session.lines("partitions")
        if not partitions or int(partitions[0][0]) == 0:
            session.faults.append("no partition instance in the top's netlist")

        # Open endpoints and unclocked registers, but the spare flops, whose clock pins are on tie cells until a
        # metal fix joins them to a clock. Any other line of the report fails the session.
        check = session.out_dir / "check.rpt"
        if session.mode in args.check_modes and check.is_file() and check.stat().st_size > 0:
            text = check.read_text().splitlines()
            spares = [line for line in text[1:] if SPARE_CLOCK_PIN.fullmatch(line.strip())]
            unclocked = re.fullmatch(r"Warning: There are (\d+) unclocked register/latch pins\.", text[0])
            if unclocked and int(unclocked.group(1)) == len(spares) == len(text) - 1:
                print(f"FIGURE flat_spare_clock_pins_{session.tag} {len(spares)}")
            else:
                session.faults.append(f"constraints leave endpoints open or registers unclocked, {check}: " + text[0])
                session.faults.extend("  " + line for line in text[1:6])

        # endpoints with a check
        endpoints = session.lines("endpoints")
        if endpoints and check.is_file():
            unconstrained = re.search(r"There are (\d+) unconstrained endpoints", check.read_text())
            timed = int(endpoints[0][0]) - (int(unconstrained.group(1)) if unconstrained else 0)
            print(f"FIGURE flat_timed_endpoints_{session.tag} {timed}")

        # registers behind clock gates, each with a setup and a hold check, in every mode
        gated = {fields[0]: (int(fields[1]), int(fields[2])) for fields in session.lines("gated")}
        if sum(registers for registers, _ in gated.values()) == 0:
            session.faults.append("no register behind a clock gate found")
        for level, (registers, timed) in gated.items():
            print(f"FIGURE flat_gated_registers_{level}_{session.tag} {registers}")
            print(f"FIGURE flat_gated_timed_{level}_{session.tag} {timed}")
            if timed < registers:
                first = [fields[1] for fields in session.lines("untimed") if fields[0] == level]
                session.faults.append(f"{registers - timed} of {registers} registers behind clock gates in the {level} "
                                      f"lack a setup or a hold check, first {' '.join(first)}")

        # slack
        for kind in ("wns", "tns"):
            for check_name, value in session.lines(kind):
                print(f"FIGURE flat_{check_name}_{kind}_{session.tag}_ps {float(value):.1f}")
        for check_name, value in session.lines("wns"):
            if float(value) < floors[check_name]:
                session.faults.append(f"{check_name} slack {float(value):.1f} ps, below {floors[check_name]:.1f}")

        # worst paths across a partition boundary
        for check_name in ("setup", "hold"):
            crossing = [fields for fields in session.lines("crossing") if fields[0] == check_name]
            if crossing:
                print(f"FIGURE flat_crossing_{check_name}_{session.tag}_ps {float(crossing[0][1]):.1f}")
            for _, slack, start, end in crossing[:3]:
                print(f"  {session.tag} {check_name} {float(slack):8.1f} ps  {start} -> {end}")

        for fields in session.lines("restated"):
            print(f"  {session.tag} restated flat: {' '.join(fields)}")
        if session.faults:
            failed += 1
            print(f"FAIL flat timing {session.tag}")
            for fault in session.faults:
                print(f"       {fault}")
        else:
            print(f"PASS flat timing {session.tag}")

    if failed:
        print(f"flat_timing: {failed} of {len(sessions)} sessions failed")
        sys.exit(1)
    print(f"flat_timing: all {len(sessions)} sessions passed")


if __name__ == "__main__":
    main()
