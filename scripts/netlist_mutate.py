#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^( *)(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        master, name = match.group(2), match.group(3).strip().lstrip("\\")
        pins = dict(CONNECTION.findall(match.group(4)))
        yield match, master, name, pins


def rewrite(match, master, name, pins):
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    escaped = f"\\{name} " if not re.fullmatch(r"\w+", name) else name
    return f"{match.group(1)}{master} {escaped} ({connections});"


def replace(text, match, new):
    return text[:match.start()] + new + text[match.end():]


# one scan flop is taken out of its chain: its successor reads the flop's own scan input
def skip_flop(text, args):
    drivers = {}
    for match, master, name, pins in instances(text):
        if master.startswith("SDFH") and "QN" in pins:
            drivers[pins["QN"].strip()] = (name, pins.get("SI", "").strip())
    for match, master, name, pins in instances(text):
        if master.startswith("SDFH") and pins.get("SI", "").strip() in drivers:
            skipped, skipped_input = drivers[pins["SI"].strip()]
            pins["SI"] = skipped_input
            print(f"netlist_mutate: {name} reads {skipped_input}, so {skipped} leaves its chain")
            return replace(text, match, rewrite(match, master, name, pins))
    sys.exit("netlist_mutate: no chained scan flop")


# an input pin of one cell is left undriven
def open_pin(text, args):
    for match, master, name, pins in instances(text):
        if name.startswith(args.instance) and args.pin in pins:
            pins[args.pin] = "mutant_open"
            print(f"netlist_mutate: {name} pin {args.pin} left undriven")
            text = replace(text, match, rewrite(match, master, name, pins))
            return re.sub(r"^(module [^;]*;)", r"\1\n wire mutant_open;", text, count=1, flags=re.DOTALL)
    sys.exit(f"netlist_mutate: no cell {args.instance} with pin {args.pin}")


# a clock gate becomes a plain AND, whose output follows an enable that changes while the clock is high
def ungate(text, args):
    for match, master, name, pins in instances(text):
        if name == args.instance and master.startswith("ICG"):
            new_pins = {"A": pins["CLK"], "B": pins["ENA"], "Y": pins["GCLK"]}
            print(f"netlist_mutate: {name} is now AND2x2_ASAP7_75t_R")
            return replace(text, match, rewrite(match, "AND2x2_ASAP7_75t_R", name, new_pins))
    sys.exit(f"netlist_mutate: no clock gate {args.instance}")


def main():
    parser = argparse.ArgumentParser(description="faults put into a copy of a netlist, for the simulations' own tests")
    parser.add_argument("netlist")
    parser.add_argument("out")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("skip-flop")
    command = commands.add_parser("open-pin")
    command.add_argument("--instance", required=True, help="name or leading part of it")
    command.add_argument("--pin", required=True)
    command = commands.add_parser("ungate")
    command.add_argument("--instance", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    action = {"skip-flop": skip_flop, "open-pin": open_pin, "ungate": ungate}[args.command]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(action(text, args))


if __name__ == "__main__":
    main()
