#!/usr/bin/env python3
"""Prove a layout netlist equal to the synthesized one with the equivalence checker.

The checker refuses inputs reached through a symbolic link or lying in its own
folder, so the job runs in the real folder with the netlists one folder below.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys


def without_outputs(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output {port} in {top}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--const", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    work = pathlib.Path(os.path.realpath(args.work))
    (work / "in").mkdir(parents=True, exist_ok=True)
    for name, source in (("golden", args.golden), ("candidate", args.candidate)):
        text = without_outputs(pathlib.Path(source).read_text(), args.top, set(args.remove_output))
        (work / "in" / f"{name}.v").write_text(text)

    # scan outputs carry the chains in the candidate, so both sides drop them and scan_en is held low
    def listing(values):
        return "[" + ", ".join(f"'{value}'" for value in values) + "]"
    constants = ", ".join(f"{port}: {value}" for port, value in (item.split("=") for item in args.const))
    job = [
        "input_paths: [in/golden.v, in/candidate.v]",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {listing(os.path.realpath(lib) for lib in args.lib)}",
        "mode: settled",
        f"clock: {listing(args.clock)}",
        f"constants: {{{constants}}}",
        "control_rule: off",
        f"ignored_cells: {listing(args.ignore_cell)}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() + result.stderr.splitlines() if "Verdict" in line]
    print(verdict[-1] if verdict else result.stdout[-2000:] + result.stderr[-2000:])
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
