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


# ACTIVITY COUNTER
# Every net that reaches a cell pin or a port gets one bit of the counter, bound into the
# netlist's module. The pins of a bus pin are listed from the bits of its concatenation.
def counted_nets(netlist):
    nets = {}
    pins = []
    for port, (kind, width) in netlist.ports.items():
        bits = [port] if width is None else ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            nets.setdefault(bit, len(nets))
    for instance in netlist.instances:
        name = instance.name[1:] if instance.name.startswith("\\") else instance.name
        name = name.replace("/", ".")
        for pin, (connection, _, _) in instance.pins.items():
            if isinstance(connection, list):
                for position, part in enumerate(connection):
                    if part is not None:
                        pins.append(("%s.%s[%d]" % (name, pin, len(connection) - 1 - position), part))
            elif connection is not None:
                pins.append(("%s.%s" % (name, pin), connection))
    for _, net in pins:
        nets.setdefault(net, len(nets))
    return nets, pins


def counter_bind(nets, path):
    words = (len(nets) + 63) // 64
    order = sorted(nets, key=nets.get)
    references = [net + " " if net.startswith("\\") else net for net in order]
    references += ["1'b0"] * (64 * words - len(references))
    with open(path, "w") as out:
        out.write("bind cwr cwr_activity #(.WORDS(%d)) activity ();\n" % words)
        for word in range(words):
            out.write("bind cwr cwr_activity_word #(.INDEX(%d)) activity_word_%d (.nets({%s}));\n" % (
                word, word, ", ".join(reversed(references[64 * word:64 * word + 64]))))
    return words


# Counts become transitions per second and the share of the window spent high, per port and
# per cell pin, under the names that power_by_mode.tcl reads.
def activity_file(counts, nets, pins, ports, window_ns, path):
    with open(counts) as text:
        header = text.readline().split()
        rows = text.read().split("\n")
    window_ps, words = int(header[0]), int(header[1])
    if abs(window_ps - window_ns * 1000) > 2:
        raise CheckError("%s covers %d ps where the window is %d ns" % (counts, window_ps, window_ns))
    if words * 64 < len(nets):
        raise CheckError("%s holds %d words for %d nets" % (counts, words, len(nets)))
    figures = []
    for index in range(len(nets)):
        toggles, high = rows[index].split()
        figures.append((int(toggles) / (window_ps * 1e-12), int(high) / window_ps))
    names = []
    for port, (kind, width) in ports.items():
        bits = [port] if width is None else ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)]
        names += [(bit, bit) for bit in bits]
    names += pins
    with open(path, "w") as out:
        for name, net in names:
            density, duty = figures[nets[net]]
            escaped = re.sub(r'([\[\]$"\\])', r"\\\1", name)
            out.write('set "::so::activity(%s)" {%.6g %.6f}\n' % (escaped, density, duty))
    return len(names), window_ps


# The netlist reader of the scan flush simulation.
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


def cell_models_module():
    spec = importlib.util.spec_from_file_location("cell_models", os.path.join(HERE, "cell_models.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Physical-only cells are dropped, every threshold flavour is simulated as the RVT cell, and
# the macros are simulated through their delayed wrappers.
def simulation_netlist(source, target, known, macros):
    with open(source) as text:
        netlist = text.read()
    netlist, dropped = PHYSICAL_ONLY.subn("", netlist)
    netlist = VT_SUFFIX.sub(r"\1_ASAP7_75t_R", netlist)
    netlist = re.sub(r"^(\s*)(%s)(\s)" % "|".join(macros), r"\1\2_delayed\3", netlist, flags=re.M)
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
    parser = argparse.ArgumentParser(description="In-service workload on the final netlist, zero delay, with its activity per pin.")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", os.path.join("build", "flow", "6_final.v")))
    parser.add_argument("--work", default=os.environ.get("INSERVICE_WORK", os.path.join("build", "power", "inservice")))
    parser.add_argument("--case", default=os.path.join("tests", "cases", "inservice"))
    parser.add_argument("--modes", nargs="+", default=sorted(MODES), choices=sorted(MODES))
    parser.add_argument("--threads", type=int, default=3, help="jobs for the C++ build and parallel runs")
    parser.add_argument("--clock-to-output", type=int, default=1,
                        help="ps from a clock edge to the outputs of registers, latches and macros (0 reports races)")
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
        flush = scan_flush_module()
        cells = cell_models_module()
        with open(netlist_path) as text:
            used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text.read(), re.M))
        cell_file = os.path.join(work, "cells.v")
        with open(netlist_path) as text:
            ports = re.search(r"^\s*module\s+cwr\s*\(([^;]*)\);", text.read(), re.M)
        if ports is None:
            raise CheckError("no module cwr in %s" % netlist_path)
        clocks = sorted(port.strip() for port in ports.group(1).split(",") if cells.CLOCK_PORT.match(port.strip()))
        try:
            modelled, macros = cells.write_models(used, cell_file, arguments.clock_to_output, "cwr", clocks)
        except cells.ModelError as error:
            raise CheckError(str(error))
        models = [cell_file, *macros.values()]
        print("%d cell models from Liberty and %d macro wrappers, %d ps from clock to output" % (
            len(modelled), len(macros), arguments.clock_to_output))
        simulated = os.path.join(work, "netlist.v")
        dropped, instances = simulation_netlist(netlist_path, simulated, module_names(models), macros)
        print("netlist %s: %d instances simulated, %d physical-only cells dropped" % (
            netlist_path, instances, dropped))
        with open(simulated) as text:
            netlist = flush.read_netlist(text.read())
        nets, pins = counted_nets(netlist)
        bind = os.path.join(work, "activity_bind.sv")
        words = counter_bind(nets, bind)
        print("activity counter: %d nets in %d words, %d cell pins" % (len(nets), words, len(pins)))
        with open(os.path.join(case_dir, "params.hex")) as text:
            words_in_case = [line.split()[0] for line in text if line.strip() and not line.startswith("//")]
            window_ns = int(words_in_case[9], 16)

        # BUILD
        build_start = time.time()
        binary = os.path.join(work, "obj", "inservice")
        if os.path.exists(binary):
            os.remove(binary)
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
             "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "inservice_tb", "--Mdir", os.path.join(work, "obj"),
             "-o", "inservice", "-j", str(arguments.threads), "--output-split", "20000", "--output-split-cfuncs", "2000",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
             os.path.join(HERE, "activity_counter.sv"), os.path.join(HERE, "inservice_tb.sv"), simulated, *models, bind,
             os.path.join(HERE, "activity_counter.cpp")],
            os.path.join(work, "build.log"), 3600)
        if not os.path.isfile(binary):
            raise CheckError("verilator built no binary (log %s)" % os.path.join(work, "build.log"))
        print("build %.0f s" % (time.time() - build_start))

        # RUNS
        # The modes run side by side, one thread each, as many at a time as there are threads.
        failures = []
        waiting = list(arguments.modes)
        while waiting:
            jobs = {}
            while waiting and len(jobs) < max(arguments.threads, 1):
                mode = waiting.pop(0)
                counts = os.path.join(work, "%s_counts.txt" % mode)
                activity = os.path.join(work, "%s_activity.tcl" % mode)
                for path in (counts, activity):
                    if os.path.exists(path):
                        os.remove(path)
                log = open(os.path.join(work, "%s.log" % mode), "w")
                command = [binary, "+clk_sel=%d" % MODES[mode], "+case_dir=" + case_dir, "+activity=" + counts]
                jobs[mode] = (subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                               stdin=subprocess.DEVNULL), log, counts, activity, time.time())
            for mode, (process, log, counts, activity, began) in jobs.items():
                code = process.wait(timeout=7200)
                log.close()
                seconds = time.time() - began
                with open(log.name) as text:
                    lines = text.read().splitlines()
                for line in lines:
                    if line.startswith(("decoder beats", "case ", "INSERVICE", "ACTIVITY", "- Verilator: $finish")) \
                            or "ERROR" in line or " RACE " in line or "window" in line or "activity of" in line:
                        print("%s: %s" % (mode, line))
                verdict = [line for line in lines if line.startswith("INSERVICE")]
                if any(line.startswith("ACTIVITY FAIL") for line in lines):
                    failures.append("%s: the activity counts were not written (log %s)" % (mode, log.name))
                elif code != 0 or verdict != ["INSERVICE PASS"]:
                    failures.append("%s: %s (exit %d, log %s)" % (mode, verdict[0] if verdict else "no verdict",
                                                                 code, log.name))
                elif not os.path.isfile(counts):
                    failures.append("%s wrote no activity counts" % mode)
                else:
                    entries, window_ps = activity_file(counts, nets, pins, netlist.ports, window_ns, activity)
                    print("%s: %.0f s wall, %s with %d pins and ports over the %.3f us window" % (
                        mode, seconds, activity, entries, window_ps / 1e6))
        if failures:
            raise CheckError("; ".join(failures))
    except CheckError as error:
        print("inservice: FAIL %s" % error)
        return 1
    print("inservice: pass, %.0f s in all" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
