#!/usr/bin/env python3
"""Prove a layout netlist equal to its RTL: gatesyn writes the reference from the sources, eqcheck proves the netlist."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

# findings of the reference under which an x of the RTL may take any value
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

EXITS = {
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nrtl_equivalence: stopped after {timeout} s\n")
            return None


def tail(log, lines=20):
    print("".join(open(log).readlines()[-lines:]), end="")


def drop_ports(source, target, top, ports):
    text = source.read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"rtl_equivalence: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"rtl_equivalence: {source} lacks a port of {' '.join(ports)}")
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s+)?){re.escape(port)}\s*;", rf"\1wire\2{port};",
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"rtl_equivalence: no output declaration of {port} in {source}")
    ports_text = ",\n    ".join(kept)
    target.write_text(f"{text[:header.start()]}module {top} ({ports_text});{body}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the design's description (JSON)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages, which guide the proof")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--budget", type=int, default=1200, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    for name in [args.netlist, args.stages, *args.lib, *design["files"]]:
        if not os.path.exists(name):
            sys.exit(f"rtl_equivalence: {name} is missing")

    # the checker refuses paths through links and inputs in its own folder
    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "inputs"
    inputs.mkdir(parents=True)
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
    drop_ports(pathlib.Path(args.netlist), inputs / "netlist.v", top, args.remove_port)

    # reference from the rtl, without the ports that only the layout drives
    command = ["gatesyn", "ref", "--top", top, "--findings", str(inputs / "findings.txt"),
               "-o", str(inputs / "reference.v")]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for folder in design.get("inc") or []:
        command += ["-I", os.path.realpath(folder)]
    command += [os.path.realpath(name) for name in design["files"]]
    if run(command, work / "reference.log") != 0:
        tail(work / "reference.log")
        sys.exit(f"rtl_equivalence: no reference for {top}")
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        sys.exit(f"rtl_equivalence: the reference of {top} was refused, see {inputs / 'findings.txt'}")

    holds = {}
    for hold in args.hold:
        port, _, value = hold.partition("=")
        holds[port] = value
    job = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & X_FINDINGS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['inputs/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # with several clocks the glitch and crossing rule can't hold, so crossings stay with the sign-off
    if len(clocks) > 1:
        job.append("control_rule: off")
    if holds:
        job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in holds.items()) + "}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], work / "eqcheck.out", cwd=work, timeout=args.budget + 120)
    verdicts = [line for line in (work / "eqcheck.out").read_text().splitlines() if "Verdict:" in line]
    print(verdicts[-1] if verdicts else "")
    if status != 0:
        tail(work / "eqcheck.out")
        reason = "time-out" if status is None else EXITS.get(status, f"exit {status}")
        sys.exit(f"rtl_equivalence: {args.netlist} against the RTL of {top}: {reason}")
    print(f"rtl_equivalence: {args.netlist} equals the RTL of {top}")


if __name__ == "__main__":
    main()
