#!/usr/bin/env python3
"""Nets of two DEFs of one design: new, gone, with changed pins, and rerouted with the same pins."""

import argparse
import hashlib
import sys


def nets(path):
    found = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                lines = []
            lines.append(line)
            if name and line.rstrip().endswith(";"):
                text = "".join(lines)
                pins, _, wires = text.partition("+ ROUTED")
                found[name] = (hashlib.sha256(pins.encode()).digest(), hashlib.sha256(wires.encode()).digest())
                name = None
    if not found:
        sys.exit(f"net_changes: no nets in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", type=int, default=0, help="names of this many rerouted nets with the same pins")
    args = parser.parse_args()

    start = nets(args.start)
    final = nets(args.final)
    both = start.keys() & final.keys()
    pins = sorted(name for name in both if start[name][0] != final[name][0])
    rerouted = sorted(name for name in both if start[name][0] == final[name][0] and start[name][1] != final[name][1])
    print(f"nets in start {len(start)}, in final {len(final)}")
    print(f"new {len(final.keys() - start.keys())}, gone {len(start.keys() - final.keys())}")
    print(f"start nets with changed pins {len(pins)}")
    print(f"start nets rerouted with the same pins {len(rerouted)}")
    for name in rerouted[:args.list]:
        print(f"  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
