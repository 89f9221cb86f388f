#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v")
FLAVOURS = ("R", "L", "SL")
CORNERS = ("SS", "FF")
EMPTY_CELLS = re.compile(r"^ (?:FILLER\w*|TAPCELL\w*|DECAP\w*) \S+ \(\);\n", re.M)
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) +\((.*?)\);\n", re.M | re.S)
ESCAPED_NAME = re.compile(r"\\\S+ ")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
MUX_INPUTS = ("clk_a", "clk_b", "scan_clk", "clk_sel", "clk_rst_n", "test_mode")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
K = 7
BLOCK_RANGE = (2, 3)
TIMEOUTS = {"delays": 900, "compile": 600}
FIGURE_LINES = ("switches", "frames", "clock cycles", "shortest", "steady", "phases")


class CheckError(Exception):
    pass


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout, env=environment)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log %s)" % (os.path.basename(command[0]), timeout, log))
    if result.returncode != 0:
        raise CheckError("%s exited with %d (log %s)" % (os.path.basename(command[0]), result.returncode, log))
    with open(log) as text:
        return text.read()


# CELL MODELS
# The kit ships RVT models only, and every flavour has the same function and arcs, so each
# module is repeated under the L and SL names. The copies keep the path delays for the SDF
# and drop the timing checks, whose delayed copies of the pins would otherwise carry the
# function. They count in picoseconds like the SDF, because under the kit's 1ns/10ps the
# simulator scales the annotated delays wrongly and the clocks stop at the mux.
def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    primitives = {}
    modules = []
    for name in KIT_MODELS:
        source = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", name)
        if not os.path.isfile(source):
            raise CheckError("kit model %s is missing" % source)
        with open(source) as text:
            original = text.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", original, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        found = re.findall(r"^module .*?^endmodule\n", original, re.M | re.S)
        if not found:
            raise CheckError("no modules in %s" % source)
        for module in found:
            module = re.sub(r"[ \t]*// Additional timing wires\n.*?(?=[ \t]*specify\n)", "", module, flags=re.S)
            module = re.sub(r"^[ \t]*\$\w+ *\(.*?\);\n", "", module, flags=re.M | re.S)
            module = re.sub(r"^[ \t]*wire delayed_\w+(?:, delayed_\w+)*;\n", "", module, flags=re.M)
            module = re.sub(r"\bdelayed_(\w+)", r"\1", module)
            if "delayed_" in module or "$setuphold" in module or "$width" in module:
                raise CheckError("the timing checks of %s could not be removed" % source)
            modules.append(module)
    path = os.path.join(work, "cells.v")
    with open(path, "w") as out:
        out.write("`timescale 1ps/10fs\n")
        out.writelines(primitives.values())
        for flavour in FLAVOURS:
            for module in modules:
                out.write("`celldefine\n")
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module))
                out.write("`endcelldefine\n")
    return path


def macro_models():
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    if not macros:
        raise CheckError("no macro models in tb/macros")
    return macros


# NETLIST
# The simulator's SDF reader splits names at every dot, escaped or not, so dots in the flat
# names from generate blocks become underscores in the netlist and in the SDF alike.
def renamed(text):
    return ESCAPED_NAME.sub(lambda match: match.group(0).replace(".", "_"), text)


# Fillers and taps have no pins and are dropped, which takes a million instances off the compile.
def simulation_netlist(text, path):
    with open(path, "w") as out:
        out.write("`timescale 1ps/10fs\n")
        out.write(EMPTY_CELLS.sub("", text))


def read_instances(text):
    instances = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = "%s/%s" % (plain(name.strip()), pin)
            else:
                loads.setdefault(net, []).append((name.strip(), pin))
    return instances, drivers, loads


# The leaf probed is the flop clock pin behind the most tree stages from the mux output.
def deepest_leaf(instances, loads, root_net):
    frontier = [(root_net, [])]
    seen = {root_net}
    best = None
    while frontier:
        net, stages = frontier.pop()
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            if pin == "CLK" and re.match(r"(SDF|DFF)", cell):
                if best is None or len(stages) > len(best[2]):
                    best = (name, pin, stages)
                continue
            output = None
            if REPEATER.match(cell) and pin == "A":
                output = pins.get("Y")
            elif cell.startswith("ICG") and pin == "CLK":
                output = pins.get("GCLK")
            if output and output not in seen:
                seen.add(output)
                frontier.append((output, stages + [(name, pin)]))
    return best


def hierarchical(name):
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Cells and wires of the clock path, named as in the SDF. A wire is kept by its load pin and
# its driver in this netlist, so that a doctored connection drops its SDF entry.
def clock_path(instances, drivers, loads, leaf):
    cells = set()
    pins = {}
    for name, (cell, connections) in instances.items():
        if name.startswith("\\u_clock_mux/") and not cell.startswith("TIE"):
            cells.add(plain(name))
            for pin in connections:
                if pin not in OUTPUT_PINS:
                    pins["%s/%s" % (plain(name), pin)] = drivers.get(connections[pin], plain(connections[pin]))
    for port in MUX_INPUTS:
        frontier = [port]
        while frontier:
            net = frontier.pop()
            for name, pin in loads.get(net, ()):
                pins["%s/%s" % (plain(name), pin)] = drivers.get(net, plain(net))
                cell, connections = instances[name]
                if REPEATER.match(cell) and pin == "A" and connections.get("Y"):
                    cells.add(plain(name))
                    frontier.append(connections["Y"])
    for name, pin in leaf[2] + [leaf[:2]]:
        if name != leaf[0]:
            cells.add(plain(name))
        pins["%s/%s" % (plain(name), pin)] = drivers.get(instances[name][1][pin])
    return cells, pins


def probes(text, path):
    instances, drivers, loads = read_instances(text)
    merge = "\\u_clock_mux/u_merge"
    if merge not in instances or not instances[merge][0].startswith("OR3"):
        raise CheckError("the netlist has no OR3 cell u_clock_mux/u_merge")
    merge_output = instances[merge][1].get("Y")
    if not merge_output:
        raise CheckError("u_clock_mux/u_merge drives nothing")
    leaf = deepest_leaf(instances, loads, merge_output)
    if leaf is None:
        raise CheckError("no flop clock pin is reached from u_clock_mux/u_merge Y")
    with open(path, "w") as out:
        out.write("assign merge_clock = dut.%s.Y;\n" % hierarchical(merge))
        out.write("assign leaf_clock = dut.%s.%s;\n" % (hierarchical(leaf[0]), leaf[1]))
    return leaf, clock_path(instances, drivers, loads, leaf)


# CASE
def write_case(work, seed, frames):
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
    import gen_cases

    case = gen_cases.Case("clock_switch_netlist", seed=seed)
    entries = gen_cases.alternating_frames(case, frames, K, BLOCK_RANGE)
    case.configure(K, gen_cases.words_used(entries))
    for frame_entries in entries:
        case.add_frame(len(frame_entries), frame_entries)
    case.finish()
    folder = os.path.join(work, "case")
    case.write_files(folder)
    return folder + "/"


# DELAYS
# One openroad session a corner, one at a time. An SDF is kept while the database it came
# from is unchanged.
def write_delays(database, work, corner):
    sdf = os.path.join(work, "delays_%s.sdf" % corner)
    stamp_path = sdf + ".source"
    status = os.stat(database)
    stamp = "%s %d %d %s\n" % (os.path.realpath(database), status.st_size, status.st_mtime_ns,
                               os.stat(os.path.join(HERE, "delays.tcl")).st_mtime_ns)
    if os.path.isfile(sdf) and os.path.isfile(stamp_path):
        with open(stamp_path) as text:
            if text.read() == stamp:
                return sdf, "kept from an earlier run"
    start = time.time()
    for stale in (sdf, stamp_path):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, CORNER=corner, DB=database, WORK=work)
    log = os.path.join(work, "delays_%s.log" % corner)
    output = run(["openroad", "-exit", "-no_init", "-threads", "2", os.path.join(HERE, "delays.tcl")],
                 log, TIMEOUTS["delays"], environment)
    if "DELAYS PASS" not in output or not os.path.isfile(sdf):
        raise CheckError("no SDF at %s (log %s)" % (corner, log))
    os.remove(os.path.join(work, "extracted_%s.spef" % corner))
    with open(stamp_path, "w") as out:
        out.write(stamp)
    return sdf, "written in %.0f s" % (time.time() - start)


# The simulator's SDF reader rejects OpenSTA's COND expressions and needs about 5 ms for each
# INTERCONNECT in a flat module of this size, which is over ten minutes a corner for the whole
# file. It therefore gets the cells and wires of the clock path alone: the inputs into the
# mux, the mux, and the tree from the mux output to the leaf probed. Each arc keeps one rise
# and one fall delay, the largest of its conditions and triples at SS and the smallest at FF.
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([-\d.:]*)\)(?: \(([-\d.:]*)\))?\)")
CELL_ENTRY = re.compile(r"\n \(CELL\n  \(CELLTYPE \"(\S+)\"\)\n  \(INSTANCE ?(\S*)\)\n(.*?)\n \)(?=\n)", re.S)
WIRE = re.compile(r"^ *\(INTERCONNECT (\S+) (\S+) \(([-\d.:]*)\) \(([-\d.:]*)\)\)$", re.M)


def sdf_name(name):
    return name.replace("\\", "")


def pick(values, corner):
    numbers = [float(value) for text in values if text for value in text.split(":") if value]
    if not numbers:
        return ""
    return "%.3f" % (max(numbers) if corner == "SS" else min(numbers))


def clock_path_delays(sdf, corner, cells, pins, path):
    with open(sdf) as text:
        delays = text.read().replace("\\.", "_")
    header = delays.split("\n (CELL\n", 1)[0]
    header = re.sub(r"\n \((VOLTAGE|PROCESS|TEMPERATURE) .*?\)(?=\n)", "", header)
    entries = []
    wires = 0
    found = set()
    for match in CELL_ENTRY.finditer(delays):
        cell_type, instance, body = match.groups()
        if instance == "":
            lines = []
            for wire in WIRE.finditer(body):
                if pins.get(sdf_name(wire.group(2))) == sdf_name(wire.group(1)):
                    values = [pick([wire.group(3)], corner), pick([wire.group(4)], corner)]
                    lines.append("    (INTERCONNECT %s %s (%s) (%s))" % (wire.group(1), wire.group(2), *values))
            wires = len(lines)
            if lines:
                entries.append(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n%s\n   )\n  )\n )'
                               % (cell_type, "\n".join(lines)))
            continue
        if sdf_name(instance) not in cells:
            continue
        arcs = {}
        for arc in IOPATH.finditer(body):
            rise, fall = arcs.setdefault((arc.group(1), arc.group(2)), ([], []))
            rise.append(arc.group(3))
            fall.append(arc.group(4) if arc.group(4) is not None else arc.group(3))
        if not arcs:
            continue
        found.add(sdf_name(instance))
        lines = ["    (IOPATH %s %s (%s) (%s))" % (source, target, pick(rise, corner), pick(fall, corner))
                 for (source, target), (rise, fall) in sorted(arcs.items())]
        entries.append(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE %s)\n  (DELAY\n   (ABSOLUTE\n%s\n   )\n  )\n )'
                       % (cell_type, instance, "\n".join(lines)))
    missing = sorted(name for name in cells if name not in found)
    if wires == 0 or missing:
        raise CheckError("the SDF of %s lacks the clock path (%d wires, cells missing: %s)" % (
            corner, wires, ", ".join(missing[:5]) or "none"))
    with open(path, "w") as out:
        out.write(header + "\n" + "\n".join(entries) + "\n)\n")
    return len(found), wires


# SIMULATION
# A verdict needs the bench's closing line, and a failing bench prints the figures first.
def simulate(image, work, label, arguments, timeout):
    log = os.path.join(work, "run_%s.log" % label)
    lines = []
    error = None
    try:
        lines = run(["vvp", "-n", image, *arguments], log, timeout).splitlines()
    except CheckError as failure:
        error = failure
        if os.path.isfile(log):
            with open(log, errors="replace") as text:
                lines = text.read().splitlines()
    figures = [line for line in lines if line.startswith(FIGURE_LINES)]
    annotation = [line for line in lines if line.startswith("SDF ERROR")]
    failures = [line for line in lines if line.startswith("SWITCH FAIL")]
    if annotation:
        problem = "the simulator did not take the SDF: %s" % annotation[0]
    elif failures:
        problem = failures[0]
    elif error is not None:
        problem = str(error)
    elif "SWITCH PASS" not in lines:
        problem = "the bench ended without a verdict"
    else:
        return figures, None
    return figures, "%s (log %s)" % (problem, log)


def main():
    parser = argparse.ArgumentParser(description="Clock switch simulation on the routed netlist.")
    parser.add_argument("--netlist", default=os.path.join("build", "flow", "6_final.v"))
    parser.add_argument("--odb", default=os.path.join("build", "flow", "6_final.odb"))
    parser.add_argument("--work", default=os.path.join("build", "checks", "clock_switch_netlist"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--switches", type=int, default=200, help="switches each way with delays, at each corner")
    parser.add_argument("--frame-switches", type=int, default=40,
                        help="switches each way, each followed by a frame, in the run without delays")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    arguments = parser.parse_args()
    start = time.time()
    netlist_path = os.path.join(ROOT, arguments.netlist)
    database = os.path.join(ROOT, arguments.odb)
    work = os.path.join(ROOT, arguments.work)
    failures = []
    results = {}
    try:
        for path in (netlist_path, database):
            if not os.path.isfile(path):
                raise CheckError("%s is missing" % path)
        if arguments.switches < 1 or arguments.frame_switches < 1:
            raise CheckError("--switches and --frame-switches must be at least 1")
        os.makedirs(work, exist_ok=True)

        # NETLIST AND BENCH
        with open(netlist_path) as source:
            text = renamed(source.read())
        leaf, (cells, pins) = probes(text, os.path.join(work, "probes.vh"))
        print("netlist %s, leaf probed %s/%s behind %d tree stages" % (
            arguments.netlist, plain(leaf[0]), leaf[1], len(leaf[2])))
        simulated = os.path.join(work, "netlist.v")
        simulation_netlist(text, simulated)
        del text
        case = write_case(work, arguments.seed, 2 * arguments.frame_switches)
        image = os.path.join(work, "netlist_tb.vvp")
        if os.path.exists(image):
            os.remove(image)
        run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", image, "-s", "netlist_tb",
             "-I", work, os.path.join(HERE, "netlist_tb.sv"), simulated, cell_models(work), *macro_models()],
            os.path.join(work, "compile.log"), TIMEOUTS["compile"])

        # RUNS
        # The run with frames needs no delays and starts at once. Each corner's run starts when
        # its SDF is ready, while the next corner's openroad session goes on.
        def start_run(label, extra):
            arguments_run = ["+seed=%d" % arguments.seed, *extra]

            def body():
                begun = time.time()
                results[label] = (*simulate(image, work, label, arguments_run, arguments.timeout),
                                  time.time() - begun)

            thread = threading.Thread(target=body)
            thread.start()
            return thread

        runs = [start_run("frames", ["+case=%s" % case, "+switches=%d" % arguments.frame_switches])]
        for corner in arguments.corners:
            sdf, note = write_delays(database, work, corner)
            clock_sdf = os.path.join(work, "clock_path_%s.sdf" % corner)
            counts = clock_path_delays(sdf, corner, cells, pins, clock_sdf)
            print("%s: SDF %s, %s; the simulator takes %d cells and %d wires of the clock path" % (
                corner, os.path.relpath(sdf, ROOT), note, *counts))
            runs.append(start_run(corner, ["+frames=0", "+switches=%d" % arguments.switches,
                                           "+sdf=%s" % clock_sdf]))
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append("%s: %s" % (type(error).__name__, error))
    for thread in locals().get("runs", []):
        thread.join()

    # RESULTS
    labels = {"frames": "no delays, frames", "SS": "SS delays", "FF": "FF delays"}
    for label in ("frames", *arguments.corners):
        if label not in results:
            continue
        figures, problem, seconds = results[label]
        for line in figures:
            print("%s: %s" % (labels[label], line))
        print("%s: %.0f s" % (labels[label], seconds))
        if problem:
            failures.append("%s: %s" % (labels[label], problem))
    print("run time %.0f s" % (time.time() - start))
    if failures:
        for failure in failures:
            print("CLOCK SWITCH NETLIST FAIL: %s" % failure)
        return 1
    print("CLOCK SWITCH NETLIST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
