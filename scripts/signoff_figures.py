#!/usr/bin/env python3
"""Print a sign-off run's power and IR-drop figures for the run record, as the report gives them."""

import argparse
import json
import sys

WANTED = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
          "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_figures: can't read {args.report}: {error}")

    figures = report.get("figures", {})
    missing = [name for name in WANTED if name not in figures]
    print(f"run {report.get('name')} verdict {report.get('verdict')}")
    for name in WANTED:
        if name in figures:
            print(f"FIGURE {name} {figures[name]}")
    for name in sorted(figures):
        if name.startswith("ir_drop_") and name not in WANTED:
            print(f"FIGURE {name} {figures[name]}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        check = checks.get(name)
        if check is None:
            missing.append(f"check {name}")
            continue
        for item in check.get("items", []):
            print(f"  {name}/{item['name']} {item['status']}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"  {name} note: {note}")
    if missing:
        sys.exit(f"signoff_figures: {args.report} has no {', '.join(missing)}")


if __name__ == "__main__":
    main()
