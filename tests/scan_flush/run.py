#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
KIT_LOGIC = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
CHAINS = 8
PROBE_CHAINS = {"core": 0, "dec": 6, "reg": 7}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL|R)\Z")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*\Z")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)",
                   re.S)


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log %s)" % (os.path.basename(command[0]), timeout, log))
    if result.returncode != 0:
        raise CheckError("%s exited with %d (log %s)" % (os.path.basename(command[0]), result.returncode, log))
    with open(log) as text:
        return text.read()


# NETLIST
class Instance:
    __slots__ = ("cell", "name", "cell_span", "pins")

    def __init__(self, cell, name, cell_span):
        self.cell = cell
        self.name = name
        self.cell_span = cell_span
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            key = escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped
            yield ("name", key, match.group(0), match.start(), match.end())
        elif name is not None:
            yield ("name", name, name, match.start(), match.end())
        elif constant is not None:
            yield ("constant", constant, constant, match.start(), match.end())
        elif number is not None:
            yield ("number", number, number, match.start(), match.end())
        elif other is not None:
            yield ("symbol", other, other, match.start(), match.end())


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise CheckError("the netlist ends inside a statement")
        return self.items[self.index]

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise CheckError("netlist offset %d: expected '%s', found '%s'" % (item[3], value, item[2]))
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # A reference is a net, a bit of a bus, a constant or a concatenation of these.
    def reference(self):
        item = self.peek()
        start = item[3]
        if item[1] == "{":
            self.take()
            parts = [self.reference()[0]]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.reference()[0])
            end = self.take("}")[4]
            return parts, start, end
        if item[0] == "constant":
            self.take()
            return None, start, item[4]
        if item[0] != "name":
            raise CheckError("netlist offset %d: unexpected '%s' in a connection" % (start, item[2]))
        self.take()
        key = item[1]
        end = item[4]
        if self.peek()[1] == "[":
            self.take()
            bit = self.take()
            if bit[0] != "number":
                raise CheckError("netlist offset %d: only single bits are supported in a connection" % bit[3])
            end = self.take("]")[4]
            key = "%s[%s]" % (key, bit[1])
        return key, start, end

    def declaration(self, netlist, kind):
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                netlist.ports[name[1]] = (kind, width)
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError("netlist offset %d: unexpected '%s' in a declaration" % (name[3], separator))

    def instance(self, netlist, cell):
        name = self.take()
        if name[0] != "name":
            raise CheckError("netlist offset %d: '%s' is not an instance name" % (name[3], name[2]))
        instance = Instance(cell[1], name[2], (cell[3], cell[4]))
        self.take("(")
        if self.peek()[1] != ")":
            while True:
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                if self.peek()[1] == ")":
                    connection = (None, None, None)
                else:
                    connection = self.reference()
                self.take(")")
                instance.pins[pin] = connection
                if self.peek()[1] != ",":
                    break
                self.take()
        self.take(")")
        self.take(";")
        netlist.instances.append(instance)

    def parse(self):
        netlist = Netlist()
        modules = 0
        while self.index < len(self.items):
            item = self.take()
            word = item[1]
            if word == "module":
                modules += 1
                self.skip_statement()
            elif word == "endmodule":
                pass
            elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(netlist, word)
            elif word == "assign":
                target = self.reference()
                self.take("=")
                source = self.reference()
                self.take(";")
                if isinstance(target[0], list) or isinstance(source[0], list):
                    raise CheckError("netlist offset %d: an assign of a concatenation is not supported" % item[3])
                netlist.assigns.append((target[0], source[0]))
            elif item[0] == "name":
                self.instance(netlist, item)
            else:
                raise CheckError("netlist offset %d: unexpected '%s'" % (item[3], item[2]))
        if modules != 1:
            raise CheckError("the netlist holds %d modules where one flat module is expected" % modules)
        return netlist


def read_netlist(text):
    return Parser(text).parse()


# CHAINS
def base_cell(cell):
    return VT_SUFFIX.sub("", cell) if VT_SUFFIX.search(cell) else None


def is_scan_flop(cell):
    base = base_cell(cell)
    return base is not None and base.startswith("SDF")


def is_sdfh(cell):
    base = base_cell(cell)
    return base is not None and base.startswith("SDFH")


# Inversion of a repeater cell, or None for any other cell.
def repeater(cell):
    base = base_cell(cell)
    if base is None:
        return None
    if re.match(r"(BUF|HB)\d*x", base):
        return 0
    if re.match(r"(CK)?INV", base):
        return 1
    return None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.problem = None

    @property
    def parity(self):
        return (len(self.flops) + self.inversions) % 2


def trace_chains(netlist, count):
    shift_loads = {}
    links = {}
    for position, instance in enumerate(netlist.instances):
        if is_scan_flop(instance.cell):
            net = instance.pins.get("SI", (None,))[0]
            if isinstance(net, str):
                shift_loads.setdefault(net, []).append(position)
            continue
        inversion = repeater(instance.cell)
        if inversion is not None:
            source = instance.pins.get("A", (None,))[0]
            target = instance.pins.get("Y", (None,))[0]
            if isinstance(source, str) and isinstance(target, str):
                links.setdefault(source, []).append((target, inversion))
    for target, source in netlist.assigns:
        if isinstance(source, str) and isinstance(target, str):
            links.setdefault(source, []).append((target, 0))
    outputs = {"scan_out[%d]" % i: i for i in range(count)}

    # Every SI pin and scan output reached from a net through repeaters alone.
    def next_stages(net):
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inversions = frontier.pop()
            if current in outputs:
                found.append(("output", outputs[current], inversions))
            for position in shift_loads.get(current, ()):
                found.append(("flop", position, inversions))
            for target, inversion in links.get(current, ()):
                if target not in seen:
                    seen.add(target)
                    frontier.append((target, inversions + inversion))
        return found

    owner = {}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = "scan_in[%d]" % index
        where = "scan_in[%d]" % index
        while True:
            stages = next_stages(net)
            if not stages:
                chain.problem = "broken after %s (stage %d): it reaches no SI pin and no scan_out" % (
                    where, len(chain.flops))
                break
            if len(stages) > 1:
                chain.problem = "branches after %s (stage %d) into %d SI pins or outputs" % (
                    where, len(chain.flops), len(stages))
                break
            kind, target, inversions = stages[0]
            chain.inversions += inversions
            if kind == "output":
                if target != index:
                    chain.problem = "ends at scan_out[%d]" % target
                break
            flop = netlist.instances[target]
            if target in owner:
                chain.problem = "reaches %s a second time, which chain %d holds" % (flop.name, owner[target])
                break
            owner[target] = index
            chain.flops.append(target)
            where = flop.name
            net = flop.pins.get("QN", (None,))[0]
            if not isinstance(net, str):
                chain.problem = "stops at %s, whose QN is open" % flop.name
                break
    loose = [instance.name for position, instance in enumerate(netlist.instances)
             if is_scan_flop(instance.cell) and position not in owner]
    return chains, loose


# BAD NETLIST
# A copy of the netlist with the middle flop of one chain cut out of the chain (its SI takes
# the net of its own D) or held in capture (its SE tied low).
def corrupt(text, netlist, chains, mode, chain_index):
    chain = chains[chain_index]
    if chain.problem or len(chain.flops) < 3:
        raise CheckError("chain %d cannot be broken: it must trace cleanly first" % chain_index)
    flop = netlist.instances[chain.flops[len(chain.flops) // 2]]
    pin = "SI" if mode == "si" else "SE"
    _, start, end = flop.pins[pin]
    if mode == "si":
        _, data_start, data_end = flop.pins["D"]
        replacement = text[data_start:data_end]
    else:
        replacement = "1'b0"
    print("broken netlist: %s of %s (stage %d of chain %d) now connects to %s" % (
        pin, flop.name, len(chain.flops) // 2 + 1, chain_index, replacement))
    return text[:start] + replacement + text[end:]


# MODELS
def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def module_names(path):
    with open(path) as text:
        return set(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))


# The timing-check gates and specify blocks of the kit's sequential models double the run
# time without changing their function. The copy in the work folder drops them and feeds the
# function from the pins, which is what the delayed signals of the timing checks follow.
def sequential_models(work):
    source = os.path.join(kit_folder(), KIT_SEQUENTIAL)
    if not os.path.isfile(source):
        raise CheckError("kit model %s is missing" % source)
    with open(source) as text:
        original = text.read()
    models = re.sub(r"[ \t]*// Additional timing wires.*?endspecify\n", "", original, flags=re.S)
    models = re.sub(r"[ \t]*// Timing\n[ \t]*specify.*?endspecify\n", "", models, flags=re.S)

    def drop_port_copies(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return "" if all("__" not in name for name in names) else match.group(0)

    models = re.sub(r"^[ \t]*wire (delayed_\w+(?:, delayed_\w+)*);\n", drop_port_copies, models, flags=re.M)
    models = re.sub(r"\bdelayed_(\w+)", r"\1", models)
    if "specify" in models or "delayed_" in models:
        raise CheckError("the timing parts of %s could not be removed" % source)
    if models.count("\nendmodule") != original.count("\nendmodule"):
        raise CheckError("the copy of %s lost a module" % source)
    path = os.path.join(work, "sequential_cells.v")
    with open(path, "w") as out:
        out.write(models)
    return path


def model_files(work):
    kit = [os.path.join(kit_folder(), name) for name in KIT_LOGIC]
    for path in kit:
        if not os.path.isfile(path):
            raise CheckError("kit model %s is missing" % path)
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    if not macros:
        raise CheckError("no macro models in tb/macros")
    return [sequential_models(work), *kit, os.path.join(HERE, "empty_cells.v"), *macros]


# Every threshold flavour of a cell maps to the kit's RVT model, the only one that it ships.
# Icarus merges a port with the net outside it, so a force on an SDFH pin would reach every
# other load of that net. The D and SE pins of every SDFH therefore take their nets through a
# continuous assignment of their own in the simulated copy.
def simulation_netlist(text, netlist, models, path, sdfh):
    known = set()
    for model in models:
        known |= module_names(model)
    edits = []
    missing = set()
    for instance in netlist.instances:
        if instance.cell in known:
            continue
        base = base_cell(instance.cell)
        if base is not None and base + "_ASAP7_75t_R" in known:
            edits.append((instance.cell_span, base + "_ASAP7_75t_R"))
        else:
            missing.add(instance.cell)
    if missing:
        raise CheckError("no simulation model for %s" % ", ".join(sorted(missing)))

    # PRIVATE PIN NETS
    if re.search(r"\bscan_flush_", text):
        raise CheckError("the netlist already uses names beginning with scan_flush_")
    declarations = []
    assignments = []
    for index, position in enumerate(sdfh):
        instance = netlist.instances[position]
        for pin in ("D", "SE"):
            _, start, end = instance.pins.get(pin, (None, None, None))
            if start is None:
                raise CheckError("pin %s of %s is open" % (pin, instance.name))
            net = "scan_flush_%s_%d" % (pin.lower(), index)
            edits.append(((start, end), net))
            declarations.append("\n wire %s;" % net)
            assignments.append(" assign %s = %s ;\n" % (net, text[start:end]))
    header = re.search(r"^\s*module\b[^;]*;", text, re.M)
    end_of_module = text.rfind("endmodule")
    if header is None or end_of_module < header.end():
        raise CheckError("the netlist's module header or end was not found")
    edits.append(((header.end(), header.end()), "".join(declarations)))
    edits.append(((end_of_module, end_of_module), "".join(assignments)))
    pieces = []
    last = 0
    for (start, end), replacement in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(replacement)
        last = end
    pieces.append(text[last:])
    with open(path, "w") as out:
        out.write("".join(pieces))


def hierarchical(instance):
    return instance.name + " " if instance.name.startswith("\\") else instance.name


# A probed flop is the first of its chain not behind a clock gate, since a gate stays shut
# while the function after shift is idle.
def probes(netlist, chains, path):
    gated = set(instance.pins.get("GCLK", (None,))[0] for instance in netlist.instances if instance.cell.startswith("ICG"))
    lines = []
    for domain, index in sorted(PROBE_CHAINS.items()):
        ungated = [position for position in chains[index].flops
                   if netlist.instances[position].pins.get("CLK", (None,))[0] not in gated]
        if not ungated:
            raise CheckError("every flop of chain %d is behind a clock gate, so none can be probed" % index)
        name = hierarchical(netlist.instances[ungated[0]])
        lines.append("assign %s_flop_clk = dut.%s.CLK;\n" % (domain, name))
    with open(path, "w") as out:
        out.writelines(lines)


# SHIFT CHECKS
# The include lists every SDFH by its index in the SE vector, the forces that drive its D pin
# from the bench's random vector and, for one chain only, the forces that drop its SE pins.
def shift_pins(netlist, sdfh, dropped, path):
    names = [hierarchical(netlist.instances[position]) for position in sdfh]
    lines = ["localparam int SDFH_COUNT = %d;\n" % len(sdfh),
             "localparam int DROP_COUNT = %d;\n\n" % len(dropped)]

    lines.append("wire [SDFH_COUNT-1:0] se_pins = {\n")
    lines.append(",\n".join("  dut.%s.SE" % name for name in reversed(names)))
    lines.append("\n};\n\n")

    lines.append("function automatic string sdfh_name(input int index);\n  case (index)\n")
    for index, position in enumerate(sdfh):
        label = netlist.instances[position].name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')
        lines.append('    %d: return "%s";\n' % (index, label))
    lines.append('    default: return "?";\n  endcase\nendfunction\n\n')

    # Each pin's bit is taken from a 32-bit word, because Icarus loads the whole vector for
    # every bit select of it.
    lines.append("task automatic force_d(input logic [SDFH_COUNT-1:0] values);\n  logic [31:0] word;\n")
    for index, name in enumerate(names):
        if index % 32 == 0:
            lines.append("  word = values[%d:%d];\n" % (min(index + 31, len(names) - 1), index))
        lines.append("  if (word[%d]) force dut.%s.D = 1'b1; else force dut.%s.D = 1'b0;\n"
                     % (index % 32, name, name))
    lines.append("endtask\n\ntask automatic release_d();\n")
    for name in names:
        lines.append("  release dut.%s.D;\n" % name)
    for task, statement in (("drop_se", "force dut.%s.SE = 1'b0;"), ("restore_se", "release dut.%s.SE;")):
        lines.append("endtask\n\ntask automatic %s();\n" % task)
        for position in dropped:
            lines.append("  " + statement % hierarchical(netlist.instances[position]) + "\n")
        if not dropped:
            lines.append("  ;\n")
    lines.append("endtask\n")
    with open(path, "w") as out:
        out.writelines(lines)


# STREAMS
def compare(chains, pattern, stream):
    results = []
    for chain in chains:
        length = len(chain.flops)
        bit = CHAINS - 1 - chain.index
        compared = 0
        first_error = None
        for cycle in range(length, len(pattern)):
            expected = str(((pattern[cycle - length] >> chain.index) & 1) ^ chain.parity)
            seen = stream[cycle][bit]
            compared += 1
            if seen != expected and first_error is None:
                first_error = "cycle %d gives %s where %s is due" % (cycle, seen, expected)
        results.append((compared, first_error))
    return results


# Which delay and inversion, if any, the stream of a failing chain shows instead.
def seen_delay(chain, pattern, stream):
    bit = CHAINS - 1 - chain.index
    for delay in range(len(pattern) - 16):
        for inversion in (0, 1):
            if all(stream[cycle][bit] == str(((pattern[cycle - delay] >> chain.index) & 1) ^ inversion)
                   for cycle in range(delay, len(pattern))):
                return "it shows a delay of %d with parity %d" % (delay, inversion)
    return "no delay of it matches the pattern"


def main():
    parser = argparse.ArgumentParser(description="Scan shift flush of every chain on the gate-level netlist.")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", os.path.join("build", "flow", "6_final.v")))
    parser.add_argument("--work", default=os.environ.get("SCAN_FLUSH_WORK", os.path.join("build", "scan_flush")))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--break", dest="damage", choices=("si", "se"),
                        help="simulate a copy with the middle flop of one chain cut out (si) or held in capture (se)")
    parser.add_argument("--break-chain", type=int, default=2)
    parser.add_argument("--drop-se", type=int, metavar="CHAIN",
                        help="force the SE pins of one chain low for one shift cycle in the middle of the flush")
    arguments = parser.parse_args()
    start = time.time()
    netlist_path = os.path.join(ROOT, arguments.netlist)
    work = os.path.join(ROOT, arguments.work)
    try:
        if arguments.extra < 16:
            raise CheckError("--extra must be at least 16 cycles")
        if not 0 <= arguments.break_chain < CHAINS:
            raise CheckError("--break-chain must name a chain from 0 to %d" % (CHAINS - 1))
        if arguments.drop_se is not None and not 0 <= arguments.drop_se < CHAINS:
            raise CheckError("--drop-se must name a chain from 0 to %d" % (CHAINS - 1))
        os.makedirs(work, exist_ok=True)
        if not os.path.isfile(netlist_path):
            raise CheckError("netlist %s is missing" % netlist_path)
        with open(netlist_path) as source:
            text = source.read()
        netlist = read_netlist(text)
        print("netlist %s: %d instances, %d scan flops" % (
            netlist_path, len(netlist.instances), sum(is_scan_flop(i.cell) for i in netlist.instances)))

        # PORTS
        for port, direction in (("scan_in", "input"), ("scan_out", "output")):
            declared = netlist.ports.get(port)
            if declared is None or declared[0] != direction:
                raise CheckError("the netlist has no %s port %s" % (direction, port))
            width = 1 if declared[1] is None else abs(declared[1][0] - declared[1][1]) + 1
            if width != CHAINS or min(declared[1]) != 0:
                raise CheckError("%s has %d bits, and there must be %d chains" % (port, width, CHAINS))

        # TRACE
        if arguments.damage:
            chains, _ = trace_chains(netlist, CHAINS)
            text = corrupt(text, netlist, chains, arguments.damage, arguments.break_chain)
            netlist = read_netlist(text)
        chains, loose = trace_chains(netlist, CHAINS)
        problems = []
        for chain in chains:
            if chain.problem:
                problems.append("chain %d %s" % (chain.index, chain.problem))
        if loose:
            problems.append("%d scan flops are on no chain (first %s)" % (len(loose), loose[0]))
        if problems:
            for chain in chains:
                print("chain %d  length %5d  traced %s" % (chain.index, len(chain.flops),
                                                          "FAIL: " + chain.problem if chain.problem else "whole"))
            raise CheckError("; ".join(problems))
        for index in PROBE_CHAINS.values():
            if not chains[index].flops:
                raise CheckError("chain %d holds no flop" % index)

        # SDFH CELLS
        sdfh = [position for position, instance in enumerate(netlist.instances) if is_sdfh(instance.cell)]
        if not sdfh:
            raise CheckError("the netlist holds no SDFH cell")
        chained = [position for chain in chains for position in chain.flops]
        if len(sdfh) != len(chained) or set(sdfh) != set(chained):
            raise CheckError("the netlist holds %d SDFH cells and its chains %d flops, which must be the same cells" % (
                len(sdfh), len(chained)))
        macros = sum(instance.cell.startswith("fake") for instance in netlist.instances)
        print("%d SDFH cells, the same cells as the %d chain stages" % (len(sdfh), len(chained)))
        print("SRAM inputs are not forced: the %d macros are written with whatever the chains hold, "
              "and their contents are undefined after shift" % macros)

        # PATTERN
        longest = max(len(chain.flops) for chain in chains)
        cycles = longest + arguments.extra
        generator = random.Random(arguments.seed)
        pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
        drop_cycle = cycles // 2
        dropped = chains[arguments.drop_se].flops if arguments.drop_se is not None else []
        if dropped:
            print("SE of the %d SDFH cells of chain %d is forced low for shift cycle %d alone" % (
                len(dropped), arguments.drop_se, drop_cycle))
        pattern_path = os.path.join(work, "pattern.txt")
        with open(pattern_path, "w") as out:
            out.writelines("{:08b}\n".format(word) for word in pattern)

        # SIMULATION
        models = model_files(work)
        simulated = os.path.join(work, "netlist.v")
        simulation_netlist(text, netlist, models, simulated, sdfh)
        probes(netlist, chains, os.path.join(work, "probes.vh"))
        shift_pins(netlist, sdfh, dropped, os.path.join(work, "shift_pins.vh"))
        image = os.path.join(work, "scan_flush_tb.vvp")
        if os.path.exists(image):
            os.remove(image)
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", "-I", work,
             os.path.join(HERE, "scan_flush_tb.sv"), simulated, *models],
            os.path.join(work, "compile.log"), 300)
        stream_path = os.path.join(work, "stream.txt")
        if os.path.exists(stream_path):
            os.remove(stream_path)
        log = os.path.join(work, "run.log")
        plusargs = ["+pattern=" + pattern_path, "+stream=" + stream_path, "+cycles=%d" % cycles,
                    "+seed=%d" % arguments.seed]
        if dropped:
            plusargs.append("+drop_se=%d" % drop_cycle)
        output = run(["vvp", "-n", image, *plusargs], log, 900)
        lines = output.splitlines()
        bench = [line for line in lines if line.startswith("BENCH")]
        for line in lines:
            if line.startswith(("error at", "clock edges")):
                print(line)
        if not os.path.isfile(stream_path):
            raise CheckError("the bench wrote no scan_out stream (log %s)" % log)
        with open(stream_path) as text_stream:
            stream = [line.strip() for line in text_stream]
        if len(stream) != cycles or any(len(word) != CHAINS for word in stream):
            raise CheckError("the scan_out stream has %d words of %d expected (log %s)" % (len(stream), cycles, log))

        # RESULTS
        failures = []
        for chain, (compared, first_error) in zip(chains, compare(chains, pattern, stream)):
            verdict = "PASS" if first_error is None else "FAIL"
            print("chain %d  length %5d  parity %d  bits compared %5d  %s" % (
                chain.index, len(chain.flops), chain.parity, compared, verdict))
            if first_error:
                print("  chain %d: %s, and %s" % (chain.index, first_error, seen_delay(chain, pattern, stream)))
                failures.append("chain %d" % chain.index)
        if failures:
            failures = ["%s did not flush" % ", ".join(failures)]

        # SHIFT COUNTS
        counts = [re.match(r"shift checks: SE of (\d+) SDFH pins at (\d+) rising edges, D of (\d+) pins forced "
                           r"(\d+) times\Z", line) for line in lines]
        counts = [match for match in counts if match]
        if len(counts) != 1:
            raise CheckError("; ".join(failures + ["the bench reported no count of its shift checks (log %s)" % log]))
        se_pins, edges, d_pins, updates = (int(value) for value in counts[0].groups())
        print("SE checked high on %d SDFH pins at %d rising edges of scan_clk (%d pin checks)" % (
            se_pins, edges, se_pins * edges))
        print("D forced on %d SDFH pins to new random values %d times, once before each edge and once after the last" % (
            d_pins, updates))
        expected = (len(sdfh), cycles, len(sdfh), cycles + 1)
        if (se_pins, edges, d_pins, updates) != expected:
            failures.append("the shift checks covered %d SE pins, %d edges, %d D pins and %d updates "
                            "where %d, %d, %d and %d are due" % (se_pins, edges, d_pins, updates, *expected))

        if bench == ["BENCH PASS"]:
            print("after the core reset: clk_a, dec_clk and reg_clk clock the probed flops, and no control output is unknown")
        else:
            failures.append("%s (log %s)" % (bench[0] if bench else "the bench ended without a verdict", log))
        if failures:
            raise CheckError("; ".join(failures))
    except CheckError as error:
        print("scan flush: FAIL %s" % error)
        return 1
    except Exception as error:
        print("scan flush: FAIL %s: %s" % (type(error).__name__, error))
        return 1
    print("%d shift cycles, %.0f s" % (cycles, time.time() - start))
    print("scan flush: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
