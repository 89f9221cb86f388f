#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
MODES = {"mode_a": 0, "mode_b": 1}
PHYSICAL_ONLY = re.compile(r"^\s*(?:FILLER\w*|FILLERxp5\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
VT_SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class CheckError(Exception):
    pass


# Verilator counts transitions and time high from $dumpvars on, but its DURATION runs from
# time 0 and the time before the window is added to every net's T0. Both are cut back to the
# window, so that the timer divides the window's counts by the window's length.
def window_saif(raw, saif, lines):
    opens = [float(re.match(r"([\d.]+) ns: window opens", line).group(1)) for line in lines
             if re.match(r"[\d.]+ ns: window opens", line)]
    closes = [float(re.match(r"([\d.]+) ns: window closes", line).group(1)) for line in lines
              if re.match(r"[\d.]+ ns: window closes", line)]
    if len(opens) != 1 or len(closes) != 1:
        raise CheckError("the run log does not give the window")
    with open(raw) as text:
        content = text.read()
    duration = re.search(r"\(DURATION (\d+)\)", content)
    if duration is None:
        raise CheckError("%s has no DURATION" % raw)
    total = int(duration.group(1))
    window = int(round((closes[0] - opens[0]) * 1000))
    if not 0 < window <= total:
        raise CheckError("window of %d ps in a run of %d ps" % (window, total))
    before = total - window
    content = content.replace(duration.group(0), "(DURATION %d)" % window, 1)

    def cut(match):
        low, high = int(match.group(1)) - before, int(match.group(2))
        if low < 0 or low + high > window + 1:
            raise CheckError("a net's T0 %s and T1 %s do not fit the window" % match.groups())
        return "(T0 %d) (T1 %d)" % (low, high)

    content = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\)", cut, content)
    with open(saif, "w") as out:
        out.write(content)
    return window, total


# The kit's sequential models without their timing checks, as the scan flush simulation uses them.
def scan_flush_module():
    spec = importlib.util.spec_from_file_location("scan_flush", os.path.join(ROOT, "tests", "scan_flush", "run.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log %s)" % (os.path.basename(command[0]), timeout, log))
    with open(log) as text:
        output = text.read()
    if result.returncode != 0:
        raise CheckError("%s exited with %d (log %s)" % (os.path.basename(command[0]), result.returncode, log))
    return output


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            names |= set(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    return names


# Physical-only cells are dropped and every threshold flavour is simulated as the kit's RVT model.
def simulation_netlist(source, target, known):
    with open(source) as text:
        netlist = text.read()
    netlist, dropped = PHYSICAL_ONLY.subn("", netlist)
    netlist = VT_SUFFIX.sub(r"\1_ASAP7_75t_R", netlist)
    cells = {}
    for name in CELL.findall(netlist):
        if name not in KEYWORDS:
            cells[name] = cells.get(name, 0) + 1
    missing = sorted(name for name in cells if name not in known and name != "cwr")
    if missing:
        raise CheckError("no simulation model for %s" % ", ".join(missing))
    with open(target, "w") as out:
        out.write(netlist)
    return dropped, sum(cells.values())


def main():
    parser = argparse.ArgumentParser(description="In-service workload on the final netlist, zero delay, with SAIF.")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", os.path.join("build", "flow", "6_final.v")))
    parser.add_argument("--work", default=os.environ.get("INSERVICE_WORK", os.path.join("build", "power", "inservice")))
    parser.add_argument("--case", default=os.path.join("tests", "cases", "inservice"))
    parser.add_argument("--modes", nargs="+", default=sorted(MODES), choices=sorted(MODES))
    parser.add_argument("--threads", type=int, default=3, help="jobs for the C++ build and parallel runs")
    arguments = parser.parse_args()
    start = time.time()
    work = os.path.join(ROOT, arguments.work)
    netlist_path = os.path.join(ROOT, arguments.netlist)
    case_dir = os.path.join(ROOT, arguments.case) + os.sep
    try:
        os.makedirs(work, exist_ok=True)
        if not os.path.isfile(netlist_path):
            raise CheckError("netlist %s is missing" % netlist_path)
        if not os.path.isfile(os.path.join(case_dir, "params.hex")):
            raise CheckError("no case in %s (tests/cases/gen_inservice.py writes it)" % case_dir)

        # MODELS AND NETLIST
        models = scan_flush_module().model_files(work)
        simulated = os.path.join(work, "netlist.v")
        dropped, instances = simulation_netlist(netlist_path, simulated, module_names(models))
        print("netlist %s: %d instances simulated, %d physical-only cells dropped" % (
            netlist_path, instances, dropped))

        # BUILD
        # Tracing this netlist stops Verilator 5.046 with an internal error in V3Localize unless its
        # gate and DFG optimizations are off.
        build_start = time.time()
        binary = os.path.join(work, "obj", "inservice")
        if os.path.exists(binary):
            os.remove(binary)
        run(["verilator", "--binary", "--timing", "--trace-saif", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
             "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--trace-max-array", "1", "-fno-gate", "-fno-dfg", "--top-module", "inservice_tb", "--Mdir", os.path.join(work, "obj"),
             "-o", "inservice", "-j", str(arguments.threads), "--output-split", "20000", "--output-split-cfuncs", "2000",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
             os.path.join(HERE, "inservice_tb.sv"), simulated, *models],
            os.path.join(work, "build.log"), 3600)
        if not os.path.isfile(binary):
            raise CheckError("verilator built no binary (log %s)" % os.path.join(work, "build.log"))
        print("build %.0f s" % (time.time() - build_start))

        # RUNS
        # The modes run side by side, one thread each.
        jobs = {}
        for mode in arguments.modes:
            saif = os.path.join(work, "%s.saif" % mode)
            for path in (saif, saif + ".raw"):
                if os.path.exists(path):
                    os.remove(path)
            log = open(os.path.join(work, "%s.log" % mode), "w")
            command = [binary, "+clk_sel=%d" % MODES[mode], "+case_dir=" + case_dir, "+saif=" + saif + ".raw"]
            jobs[mode] = (subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                           stdin=subprocess.DEVNULL), log, saif, time.time())
            if len(jobs) >= arguments.threads:
                break
        failures = []
        for mode, (process, log, saif, began) in jobs.items():
            code = process.wait(timeout=7200)
            log.close()
            seconds = time.time() - began
            with open(log.name) as text:
                lines = text.read().splitlines()
            for line in lines:
                if line.startswith(("decoder beats", "case ", "INSERVICE")) or "ERROR" in line or "window" in line:
                    print("%s: %s" % (mode, line))
            verdict = [line for line in lines if line.startswith("INSERVICE")]
            if code != 0 or verdict != ["INSERVICE PASS"]:
                failures.append("%s: %s (exit %d, log %s)" % (mode, verdict[0] if verdict else "no verdict", code,
                                                             log.name))
            elif not os.path.isfile(saif + ".raw") or os.path.getsize(saif + ".raw") < 1000:
                failures.append("%s wrote no SAIF" % mode)
            else:
                window, total = window_saif(saif + ".raw", saif, lines)
                print("%s: %.0f s wall, SAIF %s (%.1f MB) over the %.3f us window of a %.3f us run" % (
                    mode, seconds, saif, os.path.getsize(saif) / 1e6, window / 1e6, total / 1e6))
        if failures:
            raise CheckError("; ".join(failures))
    except CheckError as error:
        print("inservice: FAIL %s" % error)
        return 1
    print("inservice: pass, %.0f s in all" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
