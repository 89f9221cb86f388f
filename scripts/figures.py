#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "FF"]
MODES = ["mode_a", "mode_b", "shift"]
CLOCK_FIGURES = ["core skew", "core insertion", "dec skew", "dec insertion", "reg skew", "reg insertion"]
DESIGN_FIGURES = ["utilization", "cells in the free area", "SLVT share"]
SESSIONS_AT_ONCE = 4
TIMEOUT_SECONDS = int(os.environ.get("FIGURES_TIMEOUT", "3600"))

FIGURE_LINE = re.compile(r"^(pass|FAIL|info)\s+(.+?)\s+(-?\d+(?:\.\d+)?) (ps|%)\s+(limit \S+ \S+|window .+? %|no limit)(?:\s+(.*))?$")
ERROR_LINE = re.compile(r"^FAIL\s+(.*)$")


def run_session(label, script, environment, log):
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts" / script)]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=TIMEOUT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    return label, status, time.monotonic() - start, log


def judge(label, status, seconds, log, expected, closing):
    figures = []
    problems = []
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            verdict, name, value, unit, limit, _ = match.groups()
            figures.append((name, f"{value} {unit}", limit, verdict))
        elif ERROR_LINE.match(line):
            problems.append(ERROR_LINE.match(line).group(1))
    names = [figure[0] for figure in figures]
    missing = [name for name in expected if name not in names]
    if missing:
        problems.append("missing " + ", ".join(missing))
    explained = problems or any(figure[3] == "FAIL" for figure in figures)
    if not isinstance(status, int):
        problems.append(status)
    elif status != 0 and not explained:
        problems.append(f"exit status {status}")
    if status == 0 and (explained or f"{closing}: pass" not in lines):
        problems.append("exit status 0 without a clean pass")
    return {"label": label, "figures": figures, "problems": problems, "seconds": seconds, "log": log}


def main():
    database = Path(os.environ.get("DB", ROOT / "build" / "flow" / "6_final.odb")).resolve()
    logs = Path(os.environ.get("LOG_DIR", ROOT / "build" / "figures")).resolve()
    logs.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, DB=str(database))
    if environment.get("SPEF"):
        environment["SPEF"] = str(Path(environment["SPEF"]).resolve())

    # SESSIONS
    # One openroad session a corner and mode, one thread each.
    jobs = [("design", "design_figures.tcl", environment, logs / "design.log", DESIGN_FIGURES, "design figures")]
    for corner in CORNERS:
        for mode in MODES:
            session = dict(environment, CORNER=corner, MODE=mode)
            jobs.append((f"{mode} {corner}", "clock_figures.tcl", session, logs / f"clock_{mode}_{corner}.log",
                         CLOCK_FIGURES, "clock figures"))
    with ThreadPoolExecutor(max_workers=SESSIONS_AT_ONCE) as pool:
        started = [(pool.submit(run_session, *job[:4]), job) for job in jobs]
        results = [judge(*future.result(), job[4], job[5]) for future, job in started]

    # VERDICT
    passed = 0
    failed = 0
    print(f"figures of {database}")
    for result in results:
        print(f"{result['label']}: {result['seconds']:.0f} s, log {result['log']}")
        for name, value, limit, verdict in result["figures"]:
            print(f"  {verdict:5} {name:24} {value:>10}   {limit}")
            if verdict == "pass":
                passed += 1
            elif verdict == "FAIL":
                failed += 1
        for problem in result["problems"]:
            print(f"  FAIL  {problem}")
            failed += 1
    print(f"figures: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
