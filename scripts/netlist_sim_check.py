#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPORT_CHAIN = re.compile(r"^chain \d+ scan_in\[(\d+)\] scan_out\[\d+\] flops (\d+) lockups \d+ inverting (\d)")
SCAN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+|none)(?: inverting (\d))?")
SWITCH_LINE = re.compile(r"^SWITCH (\w+) pulses (\d+) (.*)$")


def fail(reasons):
    for reason in reasons:
        print(f"CHECK FAIL: {reason}")
    sys.exit(1)


def read_log(path, closing):
    if not Path(path).is_file():
        fail([f"no log {path}"])
    lines = Path(path).read_text(errors="replace").splitlines()
    if not any(line.startswith(closing) for line in lines):
        fail([f"{path} has no '{closing}' line: the simulation did not finish"])
    return lines


def report_chains(path):
    if not Path(path).is_file():
        fail([f"no scan report {path}"])
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = REPORT_CHAIN.match(line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if not chains:
        fail([f"no chains in {path}"])
    return chains


# chains by port: the level's own, then each partition's through its ports 4K to 4K+3
def scan(args):
    expected = {}
    own = report_chains(args.report)
    if args.partition_report:
        partition = report_chains(args.partition_report)
        for instance in range(args.partitions):
            for port, chain in partition.items():
                expected[instance * len(partition) + port] = chain
    expected.update(own)

    seen = {}
    for line in read_log(args.log, "SCAN done"):
        match = SCAN_LINE.match(line)
        if match:
            seen[int(match.group(1))] = None if match.group(2) == "none" else (int(match.group(2)), int(match.group(3)))

    problems = []
    for port in sorted(set(expected) | set(seen)):
        want = expected.get(port)
        got = seen.get(port)
        verdict = "ok" if want is not None and got == want else "FAIL"
        want_text = f"{want[0]} {'inverting' if want[1] else 'true'}" if want else "absent"
        got_text = f"{got[0]} {'inverting' if got[1] else 'true'}" if got else ("absent" if port not in seen else "no stream")
        print(f"chain {port:2d} report {want_text:<15} simulation {got_text:<15} {verdict}")
        if verdict != "ok":
            problems.append(f"chain {port}: report {want_text}, simulation {got_text}")
    print(f"FIGURE scan_chains {len(expected)}")
    print(f"FIGURE scan_chains_failed {len(problems)}")
    print(f"FIGURE scan_longest_chain {max(length for length, _ in expected.values())}")
    if problems:
        fail(problems)


def reset(args):
    lines = read_log(args.log, "RESET done")
    summary = [line for line in lines if line.startswith("RESET outputs")]
    if len(summary) != 1:
        fail(["no RESET outputs line"])
    numbers = dict(re.findall(r"(\w+) (\d+)", summary[0]))
    traffic = [line for line in lines if line.startswith("RESET traffic")]
    if len(traffic) != 1:
        fail(["no RESET traffic line"])
    traffic_numbers = dict(re.findall(r"(\w+) (\d+)", traffic[0]))
    for line in lines:
        if line.startswith(("RESET released", "RESET data", "RESET output", "TRAFFIC")):
            print(line)
    print(f"FIGURE reset_control_outputs {numbers['outputs']}")
    problems = []
    for phase, figures in (("idle", numbers), ("traffic", traffic_numbers)):
        samples, unknown = int(figures["samples"]), int(figures["unknown"])
        print(f"FIGURE reset_samples_{phase} {samples}")
        print(f"FIGURE reset_unknown_samples_{phase} {unknown}")
        if samples == 0:
            problems.append(f"no samples taken {phase}")
        if unknown:
            problems.append(f"{unknown} samples with an unknown control output, {phase}")
    if problems:
        fail(problems)


SWITCH_FIELDS = ("min_high", "min_low", "unknown", "to_b", "worst_to_b", "to_a", "worst_to_a", "pending", "distortion_a",
                 "distortion_b", "steady_a", "steady_high_a", "steady_low_a", "steady_b", "steady_high_b", "steady_low_b",
                 "switched", "switched_high", "switched_low")
NO_PHASE = 1 << 30


# a phase in a switch window is held to the shortest steady phase of the same level at the same probe, so the
# buffers' duty-cycle distortion is told apart from shortening by the switch itself
def switch(args):
    lines = read_log(args.log, "SWITCH done")
    problems = []
    done = [line for line in lines if line.startswith("SWITCH done")][0]
    if not done.endswith("errors 0"):
        problems.append(done)
    switches = {}
    for line in lines:
        match = SWITCH_LINE.match(line)
        if match:
            fields = {key: int(value) for key, value in re.findall(r"(\w+) (-?\d+)", match.group(3))}
            missing = [key for key in SWITCH_FIELDS if key not in fields]
            if missing:
                fail([f"{match.group(1)}: no {', '.join(missing)} in '{line}'"])
            switches[match.group(1)] = fields | {"pulses": int(match.group(2))}
    if len(switches) != args.switches:
        problems.append(f"{len(switches)} switches reported, {args.switches} expected")

    print(f"{'switch':<8} {'pulses':>6} {'steady':>7} {'steady':>7} {'switched':>8} {'switched':>8} {'shorter':>7} "
          f"{'to B':>6} {'to A':>6} {'DCD A':>6} {'DCD B':>6}")
    print(f"{'':<8} {'':>6} {'high':>7} {'low':>7} {'high':>8} {'low':>8} {'by':>7} {'ps':>6} {'ps':>6} {'ps':>6} {'ps':>6}")
    for name, figures in switches.items():
        figures["steady_high"] = min(figures["steady_high_a"], figures["steady_high_b"])
        figures["steady_low"] = min(figures["steady_low_a"], figures["steady_low_b"])
        figures["shortening"] = max(figures["steady_high"] - figures["switched_high"],
                                    figures["steady_low"] - figures["switched_low"])
        figures["measured"] = all(figures[key] < NO_PHASE for key in ("steady_high", "steady_low", "switched_high",
                                                                      "switched_low"))
        shortening = figures["shortening"] if figures["measured"] else "none"
        print(f"{name:<8} {figures['pulses']:>6} {figures['steady_high']:>7} {figures['steady_low']:>7} "
              f"{figures['switched_high']:>8} {figures['switched_low']:>8} {shortening:>7} {figures['worst_to_b']:>6} "
              f"{figures['worst_to_a']:>6} {figures['distortion_a']:>6} {figures['distortion_b']:>6}")
        if figures["unknown"]:
            problems.append(f"{name}: output unknown {figures['unknown']} times")
        if figures["to_b"] < 1 or figures["to_a"] < 1 or figures["pending"]:
            problems.append(f"{name}: switched to B {figures['to_b']} and to A {figures['to_a']} times, {figures['pending']} pending")
        worst = max(figures["worst_to_b"], figures["worst_to_a"])
        if worst > args.max_completion:
            problems.append(f"{name}: a switch took {worst} ps, limit {args.max_completion}")
        shortest = min(figures["min_high"], figures["min_low"])
        if args.min_pulse is not None and shortest < args.min_pulse:
            problems.append(f"{name}: pulse of {shortest} ps, limit {args.min_pulse}")
        if not figures["measured"] or figures["steady_a"] == 0 or figures["steady_b"] == 0:
            problems.append(f"{name}: phases not measured, steady A {figures['steady_a']}, steady B {figures['steady_b']}, "
                            f"in a switch window {figures['switched']}")
            continue
        for level in ("high", "low"):
            steady, switched = figures[f"steady_{level}"], figures[f"switched_{level}"]
            if steady - switched > args.max_shortening:
                problems.append(f"{name}: {level} phase of {switched} ps in a switch window, {steady - switched} ps "
                                f"shorter than the steady path's {steady} ps, limit {args.max_shortening}")

    if switches:
        tag = f"_{args.tag}" if args.tag else ""
        measured = [figures for figures in switches.values() if figures["measured"]]
        print(f"FIGURE switch_count{tag} {len(switches)}")
        print(f"FIGURE switch_min_pulse_ps{tag} {min(min(f['min_high'], f['min_low']) for f in switches.values())}")
        if measured:
            print(f"FIGURE switch_min_pulse_steady_ps{tag} {min(min(f['steady_high'], f['steady_low']) for f in measured)}")
            print(f"FIGURE switch_min_pulse_switched_ps{tag} {min(min(f['switched_high'], f['switched_low']) for f in measured)}")
            print(f"FIGURE switch_shortening_ps{tag} {max(f['shortening'] for f in measured)}")
        print(f"FIGURE switch_max_completion_ps{tag} {max(max(f['worst_to_b'], f['worst_to_a']) for f in switches.values())}")
        print(f"FIGURE switch_dcd_1ghz_ps{tag} {max(f['distortion_a'] for f in switches.values())}")
        print(f"FIGURE switch_dcd_500mhz_ps{tag} {max(f['distortion_b'] for f in switches.values())}")
    if problems:
        fail(problems)


def main():
    parser = argparse.ArgumentParser(description="verdicts and figures of the netlist simulations")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scan")
    command.add_argument("--log", required=True)
    command.add_argument("--report", required=True, help="the level's scan chain report")
    command.add_argument("--partition-report", help="the partition's report, for its chains through the top")
    command.add_argument("--partitions", type=int, default=0)
    command = commands.add_parser("reset")
    command.add_argument("--log", required=True)
    command = commands.add_parser("switch")
    command.add_argument("--log", required=True)
    command.add_argument("--switches", type=int, required=True)
    command.add_argument("--max-completion", type=int, required=True, help="ps")
    command.add_argument("--min-pulse", type=int, help="ps")
    command.add_argument("--max-shortening", type=int, required=True,
                         help="ps a phase in a switch window may fall short of the steady phase of the same level")
    command.add_argument("--tag", default="")
    args = parser.parse_args()
    {"scan": scan, "reset": reset, "switch": switch}[args.command](args)


if __name__ == "__main__":
    main()
