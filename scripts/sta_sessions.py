"""Run the timer on one mode and corner a session, several sessions at once, and read back what each wrote."""

import concurrent.futures
import os
import pathlib
import re
import subprocess

# cells that carry no timing and link as black boxes
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Session:
    def __init__(self, mode, corner, out_dir):
        self.mode = mode
        self.corner = corner
        self.out_dir = pathlib.Path(out_dir)
        self.faults = []
        self.results = []

    @property
    def tag(self):
        return f"{self.mode}_{self.corner}"

    def lines(self, key):
        return [fields[1:] for fields in self.results if fields[0] == key]


def corner_path(pattern, corner):
    return pattern.replace("CORNER", corner)


def run(script, level, sessions, inputs, jobs, timeout, extra_env=None):
    """Run script in every session; inputs maps variable names to paths, with CORNER put in per session."""

    def one(session):
        session.out_dir.mkdir(parents=True, exist_ok=True)
        env = dict(os.environ, LEVEL=level, MODE=session.mode, CORNER=session.corner, OUT_DIR=str(session.out_dir))
        for name, pattern in inputs.items():
            path = corner_path(pattern, session.corner)
            if not pathlib.Path(path).is_file():
                session.faults.append(f"{name} {path} does not exist")
            env[name] = path
        env.update(extra_env or {})
        if session.faults:
            return session
        log = session.out_dir / "sta.log"
        try:
            with open(log, "w") as handle:
                status = subprocess.run(["sta", "-no_init", "-exit", script], env=env, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            session.faults.append(f"the timer ran past {timeout} s, log {log}")
            return session
        except OSError as error:
            session.faults.append(f"the timer did not start: {error}")
            return session
        read_back(session, log, status)
        return session

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, sessions))


def read_back(session, log, status):
    text = log.read_text(errors="replace")
    if status != 0:
        session.faults.append(f"the timer exited with {status}, log {log}")
    for line in text.splitlines():
        if line.startswith("Error"):
            session.faults.append(line)
    for module in re.findall(r"module (\S+) not found", text):
        if not PHYSICAL_CELLS.match(module):
            session.faults.append(f"module {module} is not linked")

    # every message between the markers is a constraint that names nothing or is dropped
    constraints = re.search(r"^flat: constraints begin$(.*?)^flat: constraints end$", text, re.M | re.S)
    if constraints is None:
        session.faults.append(f"the constraints were not read to the end, log {log}")
    else:
        for line in constraints.group(1).splitlines():
            if re.match(r"^(Warning|Error)", line):
                session.faults.append(f"constraint: {line}")

    results = session.out_dir / "results.txt"
    if results.is_file():
        session.results = [line.split() for line in results.read_text().splitlines() if line.strip()]
    if ["done"] not in session.results:
        session.faults.append(f"the session did not finish, log {log}")
    for fields in session.results:
        if fields[0] == "unmatched":
            session.faults.append("constraint: " + " ".join(fields[1:]))

    if not (session.out_dir / "annotation.rpt").is_file():
        session.faults.append("no parasitic annotation report")
    unannotated = [fields[1:] for fields in session.results if fields[0] == "unannotated"]
    if unannotated:
        session.faults.append(f"{len(unannotated)} loaded drivers have no parasitics, first {' '.join(unannotated[0])}")
