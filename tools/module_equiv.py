#!/usr/bin/env python3
"""Compare a changed copy of one module with the original from reset, and print proved, counterexample or undecided."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

VERDICTS = {0: "proved", 1: "counterexample", 2: "undecided"}


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nmodule_equiv: stopped after {timeout} s\n")
            return None


def tail(log, lines=20):
    print("".join(open(log).readlines()[-lines:]), end="")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="label of the verdict line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="sources of the original module")
    parser.add_argument("--candidate", nargs="+", required=True, help="sources of the changed module")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", required=True, metavar="PORT=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=300, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for name in [*args.golden, *args.candidate, *args.lib]:
        if not os.path.exists(name):
            sys.exit(f"module_equiv: {name} is missing")

    # the checker refuses paths through links and inputs in its own folder
    work = pathlib.Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "inputs"
    inputs.mkdir(parents=True)
    libs = [os.path.realpath(lib) for lib in args.lib]
    lib_options = [option for lib in libs for option in ("--lib", lib)]

    command = ["gatesyn", "ref", "--top", args.top, "--findings", str(inputs / "findings.txt"),
               "-o", str(inputs / "golden.v"), *lib_options, *[os.path.realpath(name) for name in args.golden]]
    if run(command, work / "golden.log") != 0:
        tail(work / "golden.log")
        sys.exit(f"module_equiv: no reference for the golden {args.top}")
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        sys.exit(f"module_equiv: the reference of {args.top} was refused, see {inputs / 'findings.txt'}")

    # registers keep their polarity so that the candidate's state stays comparable
    command = ["gatesyn", "--top", args.top, *lib_options, "--threads", str(args.threads), "--same-polarity",
               "--stages", str(inputs / "stages"), "-o", str(inputs / "candidate.v"),
               *[os.path.realpath(name) for name in args.candidate]]
    if run(command, work / "candidate.log") != 0:
        tail(work / "candidate.log")
        sys.exit(f"module_equiv: the candidate {args.top} did not synthesize")

    # both versions start from the reset held for reset_cycles ticks, registers free
    port, _, value = args.reset.partition("=")
    job = [
        "input_paths:",
        "  - ['inputs/golden.v', 'inputs/golden.v.boxes']",
        "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: reset",
        f"reset: {{{port}: {value}}}",
        f"reset_cycles: {args.reset_cycles}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['inputs/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], work / "eqcheck.out", cwd=work, timeout=args.budget + 120)
    if status not in VERDICTS:
        tail(work / "eqcheck.out")
        reason = "time-out" if status is None else f"exit {status}"
        sys.exit(f"module_equiv: {args.name}: the check did not run to a verdict ({reason})")
    verdict = VERDICTS[status]
    detail = ""
    report = work / "report.json"
    if report.exists():
        detail = json.loads(report.read_text()).get("why") or ""
    print(f"EQUIVALENCE {args.name}: {verdict}" + (f", {detail}" if status != 0 and detail else ""))


if __name__ == "__main__":
    main()
