#!/usr/bin/env python3
"""Count a netlist's cells by threshold flavor (the kit's _R, _L and _SL suffixes)."""

import collections
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    netlist = open(sys.argv[1]).read()
    # fillers and taps of a layout netlist are no logic cells
    counts = collections.Counter(re.findall(r"^\s*(?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_(R|L|SL)\s", netlist, re.M))
    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_share: no kit cells found")
    for flavor, name in FLAVORS.items():
        print(f"{name:5} {counts[flavor]:7d} {100 * counts[flavor] / total:5.1f}%")
    print(f"total {total:7d}")


if __name__ == "__main__":
    main()
