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
CORNERS = ("SS", "TT", "FF")
LEGS = (("u_gate_a", "clk_a"), ("u_gate_b", "clk_b"), ("u_gate_scan", "scan_clk"))
INVERTING = re.compile(r"(NAND|NOR|INV|CKINV|AOI|OAI|XNOR)")
HALF_PERIOD_A = 444.44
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


# The leaf probed is the flop clock pin behind the most tree stages from the mux output. Traffic
# is paused around a switch, so the clock gates are shut, and the walk does not pass them.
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
def clock_path(instances, drivers, loads, leaf, legs):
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
    for _, _, _, _, between in legs.values():
        for name, pin, _ in between:
            cells.add(plain(name))
            pins["%s/%s" % (plain(name), pin)] = drivers.get(instances[name][1][pin])
    return cells, pins


# The merge is found by name, whatever its master, and each leg by the cell under its gate
# instance that drives a merge pin.
def driven_by(instances, drivers, net):
    driver = drivers.get(net)
    if driver is None:
        return None
    name, pin = driver.rsplit("/", 1)
    for candidate in (name, "\\" + name):
        if candidate in instances:
            return candidate, pin
    return None


def upstream(instances, drivers, net):
    chain = []
    while True:
        driver = driven_by(instances, drivers, net)
        if driver is None or not REPEATER.match(instances[driver[0]][0]):
            return driver, net, chain
        chain.append((driver[0], "A", driver[1]))
        net = instances[driver[0]][1]["A"]


def reaches_port(instances, drivers, net, port):
    driver, net, _ = upstream(instances, drivers, net)
    return driver is None and net == port


def mux_structure(instances, drivers):
    merge = "\\u_clock_mux/u_merge"
    if merge not in instances:
        raise CheckError("the netlist has no cell u_clock_mux/u_merge")
    merge_cell, merge_pins = instances[merge]
    merge_output = [pin for pin in merge_pins if pin in OUTPUT_PINS]
    if len(merge_output) != 1 or not merge_pins[merge_output[0]]:
        raise CheckError("u_clock_mux/u_merge (%s) has no single driven output" % merge_cell)
    legs = {}
    for leg, port in LEGS:
        prefix = "\\u_clock_mux/%s/" % leg
        for pin, net in merge_pins.items():
            driver, _, between = upstream(instances, drivers, net)
            if pin in OUTPUT_PINS or driver is None or not driver[0].startswith(prefix):
                continue
            cell, connections = instances[driver[0]]
            clock_pins = [name for name, clock_net in connections.items() if name not in OUTPUT_PINS
                          and reaches_port(instances, drivers, clock_net, port)]
            if len(clock_pins) != 1:
                raise CheckError("%s (%s) has no single input from %s" % (plain(driver[0]), cell, port))
            legs[leg] = (driver[0], clock_pins[0], driver[1], pin, between)
        if leg not in legs:
            raise CheckError("no cell under u_clock_mux/%s drives u_clock_mux/u_merge" % leg)
    return merge, merge_output[0], legs


def probes(text, path):
    instances, drivers, loads = read_instances(text)
    merge, merge_output, legs = mux_structure(instances, drivers)
    leaf = deepest_leaf(instances, loads, instances[merge][1][merge_output])
    if leaf is None:
        raise CheckError("no flop clock pin is reached from u_clock_mux/u_merge %s" % merge_output)
    with open(path, "w") as out:
        out.write("assign merge_clock = dut.%s.%s;\n" % (hierarchical(merge), merge_output))
        out.write("assign leaf_clock = dut.%s.%s;\n" % (hierarchical(leaf[0]), leaf[1]))
    stages = clock_a_stages(instances, drivers, merge, merge_output, legs, leaf)
    return leaf, clock_path(instances, drivers, loads, leaf, legs), describe(instances, merge, legs), stages


def describe(instances, merge, legs):
    lines = ["u_clock_mux/u_merge %s" % instances[merge][0]]
    for leg, (name, clock_pin, output, merge_pin, _) in sorted(legs.items()):
        others = sorted("%s %s" % (plain(other), cell) for other, (cell, _) in instances.items()
                        if other.startswith("\\u_clock_mux/%s/" % leg) and other != name
                        and not cell.startswith("TIE"))
        lines.append("%s %s, %s to %s, onto merge pin %s%s" % (
            plain(name), instances[name][0], clock_pin, output, merge_pin,
            "".join(", beside %s" % other for other in others)))
    return lines


# The clk_a path as stages of cell and input wire, from the port to the leaf probed.
def clock_a_stages(instances, drivers, merge, merge_output, legs, leaf):
    leg_cell, clock_pin, leg_output, merge_pin, between = legs["u_gate_a"]
    _, _, ahead = upstream(instances, drivers, instances[leg_cell][1][clock_pin])
    stages = [stage + ("port buffer" if index == 0 else "port repeater",)
              for index, stage in enumerate(reversed(ahead))]
    stages.append((leg_cell, clock_pin, leg_output, "leg gate"))
    stages += [stage + ("leg repeater",) for stage in reversed(between)]
    stages.append((merge, merge_pin, merge_output, "merge"))
    for index, (name, pin) in enumerate(leaf[2]):
        output = "GCLK" if instances[name][0].startswith("ICG") else "Y"
        stages.append((name, pin, output, "root buffer" if index == 0 else "tree stage %d" % index))
    stages.append((leaf[0], leaf[1], None, "leaf pin"))
    return [(plain(name), pin, output, role, instances[name][0]) for name, pin, output, role in stages]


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
# One openroad session a corner, one at a time. An SDF is kept while the database and the
# parasitics it came from are unchanged.
def write_delays(database, spef, work, corner):
    sdf = os.path.join(work, "delays_%s.sdf" % corner)
    stamp_path = sdf + ".source"
    stamp = ""
    for source in (database, spef, os.path.join(HERE, "delays.tcl")):
        status = os.stat(source)
        stamp += "%s %d %d\n" % (os.path.realpath(source), status.st_size, status.st_mtime_ns)
    if os.path.isfile(sdf) and os.path.isfile(stamp_path):
        with open(stamp_path) as text:
            if text.read() == stamp:
                return sdf, "kept from an earlier run"
    start = time.time()
    for stale in (sdf, stamp_path):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, CORNER=corner, DB=database, SPEF=spef, WORK=work)
    log = os.path.join(work, "delays_%s.log" % corner)
    output = run(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(HERE, "delays.tcl")],
                 log, TIMEOUTS["delays"], environment)
    if "DELAYS PASS" not in output or not os.path.isfile(sdf):
        raise CheckError("no SDF at %s (log %s)" % (corner, log))
    with open(stamp_path, "w") as out:
        out.write(stamp)
    return sdf, "written in %.0f s" % (time.time() - start)


# A clock path wire whose driver the SPEF leaves out would get no wire delay at all.
def check_annotation(work, corner, pins):
    with open(os.path.join(work, "delays_%s.log" % corner)) as text:
        report = text.read().split("unannotated drivers.\n", 1)
    if len(report) < 2:
        raise CheckError("the delays log of %s has no parasitic annotation report" % corner)
    unannotated = set()
    for line in report[1].splitlines():
        if not line.startswith(" "):
            break
        unannotated.add(line.strip().replace("\\", "").replace(".", "_"))
    missing = sorted(driver for driver in set(pins.values()) if driver in unannotated)
    if missing:
        raise CheckError("the SPEF of %s has no parasitics for the clock path nets of %s" % (corner, ", ".join(missing[:5])))


# The simulator's SDF reader rejects OpenSTA's COND expressions and needs about 5 ms for each
# INTERCONNECT in a flat module of this size, which is over ten minutes a corner for the whole
# file. It therefore gets the cells and wires of the clock path alone: the inputs into the
# mux, the mux, and the tree from the mux output to the leaf probed. Each arc keeps one rise
# and one fall delay, the largest of its conditions and triples at SS and TT and the smallest
# at FF.
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([-\d.:]*)\)(?: \(([-\d.:]*)\))?\)")
CELL_ENTRY = re.compile(r"\n \(CELL\n  \(CELLTYPE \"(\S+)\"\)\n  \(INSTANCE ?(\S*)\)\n(.*?)\n \)(?=\n)", re.S)
WIRE = re.compile(r"^ *\(INTERCONNECT (\S+) (\S+) \(([-\d.:]*)\) \(([-\d.:]*)\)\)$", re.M)


def sdf_name(name):
    return name.replace("\\", "")


def pick(values, corner):
    numbers = [float(value) for text in values if text for value in text.split(":") if value]
    if not numbers:
        return ""
    return "%.3f" % (min(numbers) if corner == "FF" else max(numbers))


def clock_path_delays(sdf, corner, cells, pins, path):
    with open(sdf) as text:
        delays = text.read().replace("\\.", "_")
    header = delays.split("\n (CELL\n", 1)[0]
    header = re.sub(r"\n \((VOLTAGE|PROCESS|TEMPERATURE) .*?\)(?=\n)", "", header)
    entries = []
    wires = 0
    found = set()
    table = {}
    for match in CELL_ENTRY.finditer(delays):
        cell_type, instance, body = match.groups()
        if instance == "":
            lines = []
            for wire in WIRE.finditer(body):
                if pins.get(sdf_name(wire.group(2))) == sdf_name(wire.group(1)):
                    values = [pick([wire.group(3)], corner), pick([wire.group(4)], corner)]
                    table[sdf_name(wire.group(2))] = tuple(float(value) for value in values)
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
        lines = []
        for (source, target), (rise, fall) in sorted(arcs.items()):
            values = [pick(rise, corner), pick(fall, corner)]
            lines.append("    (IOPATH %s %s (%s) (%s))" % (source, target, *values))
            if all(values):
                table["%s/%s/%s" % (sdf_name(instance), source, target)] = tuple(float(value) for value in values)
        entries.append(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE %s)\n  (DELAY\n   (ABSOLUTE\n%s\n   )\n  )\n )'
                       % (cell_type, instance, "\n".join(lines)))
    missing = sorted(name for name in cells if name not in found)
    if wires == 0 or missing:
        raise CheckError("the SDF of %s lacks the clock path (%d wires, cells missing: %s)" % (
            corner, wires, ", ".join(missing[:5]) or "none"))
    with open(path, "w") as out:
        out.write(header + "\n" + "\n".join(entries) + "\n)\n")
    return len(found), wires, table


# STAGES
# Each row is a stage of the clk_a path with the wire into it, and rise and fall are the
# delays to its output's rising and falling edge. The cumulated difference is the arrival of
# the output's rise less that of its fall, counted from edges of a 50% source, so a node's high
# phase is half the period less that difference and its low phase half the period plus it.
def stage_table(stages, delays, corner):
    rows = []
    rise_arrival = 0.0
    fall_arrival = 0.0
    for name, pin, output, role, cell in stages:
        wire_rise, wire_fall = delays.get("%s/%s" % (name, pin), (0.0, 0.0))
        cell_rise, cell_fall = 0.0, 0.0
        if output is not None:
            if "%s/%s/%s" % (name, pin, output) not in delays:
                raise CheckError("the SDF of %s has no arc %s to %s on %s" % (corner, pin, output, name))
            cell_rise, cell_fall = delays["%s/%s/%s" % (name, pin, output)]
        if output is not None and INVERTING.match(cell):
            rise = wire_fall + cell_rise
            fall = wire_rise + cell_fall
            rise_arrival, fall_arrival = fall_arrival + rise, rise_arrival + fall
        else:
            rise = wire_rise + cell_rise
            fall = wire_fall + cell_fall
            rise_arrival, fall_arrival = rise_arrival + rise, fall_arrival + fall
        arc = "%s to %s" % (pin, output) if output else pin
        rows.append((role, name, re.sub(r"_ASAP7_75t_", " ", cell), arc, "%.3f" % rise, "%.3f" % fall,
                     "%+.3f" % (rise - fall), "%+.3f" % (rise_arrival - fall_arrival),
                     "%.3f" % (HALF_PERIOD_A - (rise_arrival - fall_arrival)),
                     "%.3f" % (HALF_PERIOD_A + (rise_arrival - fall_arrival))))
    header = ("stage", "instance", "cell", "arc", "rise", "fall", "rise-fall", "cumulated", "high", "low")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["clk_a path at %s in ps, from the SDF that the simulation reads (no derate)" % corner]
    for row in [header] + rows:
        lines.append("  ".join(text.ljust(width) if column < 4 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    return lines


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


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description="Clock switch simulation on the routed netlist.")
    parser.add_argument("--netlist", default=os.path.join("build", "flow", "6_final.v"))
    parser.add_argument("--odb", default=os.path.join("build", "flow", "6_final.odb"))
    parser.add_argument("--parasitics", default=os.path.join("build", "signoff", "cwr", "parasitics"),
                        help="folder with the extracted SS.spef, TT.spef and FF.spef of the database")
    parser.add_argument("--work", default=os.path.join("build", "checks", "clock_switch_netlist"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--switches", type=int, default=200, help="switches each way with delays, at each corner")
    parser.add_argument("--frame-switches", type=int, default=40,
                        help="switches each way, each followed by a frame, in the run without delays")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2, help="simulations and openroad sessions at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    arguments = parser.parse_args()
    start = time.time()
    netlist_path = os.path.join(ROOT, arguments.netlist)
    database = os.path.join(ROOT, arguments.odb)
    work = os.path.join(ROOT, arguments.work)
    spefs = {corner: os.path.join(ROOT, arguments.parasitics, "%s.spef" % corner) for corner in arguments.corners}
    failures = []
    results = {}
    tables = {}
    timings = {}
    slots = threading.BoundedSemaphore(max(arguments.jobs, 1))
    try:
        for path in (netlist_path, database, *spefs.values()):
            if not os.path.isfile(path):
                raise CheckError("%s is missing" % path)

        # A SPEF older than the database was extracted from an earlier layout.
        for path in spefs.values():
            if os.stat(path).st_mtime < os.stat(database).st_mtime:
                raise CheckError("%s is older than %s" % (path, database))
        if arguments.switches < 1 or arguments.frame_switches < 1:
            raise CheckError("--switches and --frame-switches must be at least 1")
        os.makedirs(work, exist_ok=True)

        # NETLIST AND BENCH
        with open(netlist_path) as source:
            text = renamed(source.read())
        leaf, (cells, pins), structure, stages = probes(text, os.path.join(work, "probes.vh"))
        print("netlist %s, leaf probed %s/%s behind %d tree stages" % (
            arguments.netlist, plain(leaf[0]), leaf[1], len(leaf[2])))
        for line in structure:
            print("mux: %s" % line)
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
                with slots:
                    begun = time.time()
                    results[label] = (*simulate(image, work, label, arguments_run, arguments.timeout),
                                      time.time() - begun)

            thread = threading.Thread(target=body)
            thread.start()
            return thread

        runs = [start_run("frames", ["+case=%s" % case, "+switches=%d" % arguments.frame_switches])]
        for corner in arguments.corners:
            with slots:
                begun = time.time()
                sdf, note = write_delays(database, spefs[corner], work, corner)
                timings[corner] = time.time() - begun
            clock_sdf = os.path.join(work, "clock_path_%s.sdf" % corner)
            check_annotation(work, corner, pins)
            *counts, delays = clock_path_delays(sdf, corner, cells, pins, clock_sdf)
            print("%s: SDF %s from %s, %s; the simulator takes %d cells and %d wires of the clock path" % (
                corner, shown(sdf), shown(spefs[corner]), note, *counts))
            tables[corner] = stage_table(stages, delays, corner)
            runs.append(start_run(corner, ["+frames=0", "+switches=%d" % arguments.switches,
                                           "+sdf=%s" % clock_sdf]))
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append("%s: %s" % (type(error).__name__, error))
    for thread in locals().get("runs", []):
        thread.join()

    # RESULTS
    labels = {"frames": "no delays, frames", "SS": "SS delays", "TT": "TT delays", "FF": "FF delays"}
    for label in ("frames", *arguments.corners):
        if label not in results:
            continue
        figures, problem, seconds = results[label]
        for line in figures:
            print("%s: %s" % (labels[label], line))
        if label in timings:
            print("%s: SDF %.0f s, simulation %.0f s" % (labels[label], timings[label], seconds))
        else:
            print("%s: simulation %.0f s" % (labels[label], seconds))
        if problem:
            failures.append("%s: %s" % (labels[label], problem))
    if tables:
        with open(os.path.join(work, "clock_a_stages.txt"), "w") as out:
            for corner in arguments.corners:
                if corner in tables:
                    print("\n".join(tables[corner]))
                    out.write("\n".join(tables[corner]) + "\n\n")
        print("stage tables in %s" % shown(os.path.join(work, "clock_a_stages.txt")))
    print("run time %.0f s" % (time.time() - start))
    if failures:
        for failure in failures:
            print("CLOCK SWITCH NETLIST FAIL: %s" % failure)
        return 1
    print("CLOCK SWITCH NETLIST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
