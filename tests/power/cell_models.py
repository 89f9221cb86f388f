#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIBERTY = ("asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
           "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
           "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "FILLERxp5", "DECAP")
GROUP = re.compile(r"^\s*(cell|pin|ff|latch)\s*\(([^)]*)\)\s*\{", re.M)
CLOCK_PORT = re.compile(r"(?:\w+_)?clk(?:_[a-z])?\Z")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', re.M)


class ModelError(Exception):
    pass


def kit_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = [os.path.join(folder, name) for name in LIBERTY]
    for path in paths:
        if not os.path.isfile(path):
            raise ModelError("Liberty file %s is missing" % path)
    return paths


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ModelError("unbalanced braces in a Liberty group")


# Only the attributes at the group's own level count, so nested groups are cut out first.
def own_attributes(body):
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return dict(ATTRIBUTE.findall("".join(flat)))


# LIBERTY CELLS
def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in GROUP.finditer(text):
            if match.group(1) != "cell":
                continue
            name = match.group(2).strip().strip('"')
            if name not in wanted:
                continue
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = {"pins": [], "state": None}
            for group in GROUP.finditer(body):
                kind = group.group(1)
                inner = body[group.end():block_end(body, group.end() - 1)]
                if kind == "pin":
                    attributes = own_attributes(inner)
                    cell["pins"].append((group.group(2).strip(), attributes.get("direction"),
                                         attributes.get("function")))
                elif kind in ("ff", "latch"):
                    variables = [part.strip() for part in group.group(2).split(",")]
                    cell["state"] = (kind, variables, own_attributes(inner))
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ModelError("no Liberty cell for %s" % ", ".join(missing))
    return cells


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if "'" in text:
        raise ModelError("postfix negation in '%s' is not supported" % function)
    text = re.sub(r"\)\s+\(", ") & (", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# CELL MODELS
# Every output of a register or latch changes DELAY ps after its clock or data, so that a clock
# edge has reached every clock pin through the zero-delay tree before any data moves. With a
# delay of 0 the models keep the race, and each register reports a data change that came earlier
# in the same time step than its clock edge.
def cell_model(name, cell, delay):
    inputs = [pin for pin, direction, _ in cell["pins"] if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in cell["pins"] if direction == "output"]
    if name.startswith("ICG"):
        return clock_gate_model(name, inputs, outputs)
    if not outputs or any(function is None for _, function in outputs):
        raise ModelError("%s has an output without a function" % name)
    lines = ["module %s (%s);" % (name, ", ".join([pin for pin, _ in outputs] + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin, _ in outputs]
    if cell["state"] is None:
        lines += ["  assign %s = %s;" % (pin, expression(function)) for pin, function in outputs]
        lines.append("endmodule")
        return lines

    kind, (state, inverse), attributes = cell["state"]
    lines.append("  reg %s = 1'b0;" % state)
    lines.append("  wire %s = ~%s;" % (inverse, state))
    clock = attributes.get("clocked_on", "").strip()
    edge = "negedge %s" % clock[1:] if clock.startswith("!") else "posedge %s" % clock
    if kind == "ff" and delay and edge.startswith("posedge") and "clear" not in attributes \
            and "preset" not in attributes:
        lines.append("  reg %s_sampled = 1'b0;" % state)
        lines.append("  longint sampled_at = -1;")
        lines.append("  always @(%s) begin" % edge)
        lines.append("    %s_sampled <= %s;" % (state, expression(attributes["next_state"])))
        lines.append("    sampled_at = $time;")
        lines.append("  end")
        lines.append("  always @(cell_clock::tick)")
        lines.append("    if (sampled_at != $time)")
        lines.append("      %s = %s_sampled;" % (state, state))
        lines += ["  assign %s = %s;" % (pin, expression(function)) for pin, function in outputs]
        lines.append("endmodule")
        return lines
    if kind == "ff":
        events = [edge]
        branches = []
        for level in ("clear", "preset"):
            if level in attributes:
                lines.append("  wire %s_level = %s;" % (level, expression(attributes[level])))
                events.append("posedge %s_level" % level)
        if "clear" in attributes and "preset" in attributes:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": "~" + state, "X": "1'b0"}
            branches.append(("clear_level & preset_level", both[attributes.get("clear_preset_var1", "L")]))
        if "clear" in attributes:
            branches.append(("clear_level", "1'b0"))
        if "preset" in attributes:
            branches.append(("preset_level", "1'b1"))
        lines.append("  always @(%s)" % " or ".join(events))
        for index, (condition, value) in enumerate(branches):
            lines.append("    %sif (%s) %s <= %s;" % ("else " if index else "", condition, state, value))
        lines.append("    %s%s <= %s;" % ("else " if branches else "", state, expression(attributes["next_state"])))
        if delay == 0:
            data = [pin for pin in inputs if pin != clock.lstrip("!")]
            lines.append("  longint data_changed = -1;")
            lines.append("  always @(%s) data_changed = $time;" % " or ".join(data))
            lines.append("  always @(%s) cell_races::check(data_changed == $time, $sformatf(\"%%m\"));" % edge)
    else:
        lines.append("  always_latch")
        lines.append("    if (%s) %s <= %s;" % (expression(attributes["enable"]), state,
                                               expression(attributes["data_in"])))
    for pin, function in outputs:
        lines.append("  assign %s%s = %s;" % ("#%d " % delay if delay else "", pin, expression(function)))
    lines.append("endmodule")
    return lines


# The kit's clock gates describe their latch by a state table, which the reader does not take.
# The enable, or the test enable, is held while the clock is high, and the gated clock follows
# the clock without delay, as every other cell of the clock tree does.
def clock_gate_model(name, inputs, outputs):
    if sorted(inputs) != ["CLK", "ENA", "SE"] or [pin for pin, _ in outputs] != ["GCLK"]:
        raise ModelError("%s does not have the pins of a clock gate" % name)
    return ["module %s (GCLK, CLK, ENA, SE);" % name,
            "  input CLK;",
            "  input ENA;",
            "  input SE;",
            "  output GCLK;",
            "  reg enable_held = 1'b0;",
            "  always_latch",
            "    if (~CLK) enable_held <= ENA | SE;",
            "  assign GCLK = CLK & enable_held;",
            "endmodule"]


# MACRO WRAPPERS
# The netlist's macros are renamed to these wrappers, which delay every read output of the
# unchanged model in tb/macros in the same way.
def macro_wrapper(path, delay):
    with open(path) as source:
        text = source.read()
    header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        raise ModelError("no module header in %s" % path)
    name = header.group(1)
    ports = re.findall(r"(input|output)\s+(?:reg\s+|wire\s+)?(\[[^\]]+\]\s*)?(\w+)", header.group(2))
    if not ports:
        raise ModelError("no ports found in %s" % path)
    clocks = [port for kind, _, port in ports if kind == "input" and "clk" in port]
    data = [port for kind, _, port in ports if kind == "input" and "clk" not in port]
    lines = ["module %s_delayed (%s);" % (name, ", ".join(port for _, _, port in ports))]
    for kind, width, port in ports:
        lines.append("  %s %s%s;" % (kind, width or "", port))
        if kind == "output":
            lines.append("  wire %s%s_model;" % (width or "", port))
    connections = [".%s(%s%s)" % (port, port, "_model" if kind == "output" else "") for kind, _, port in ports]
    lines.append("  %s model (%s);" % (name, ", ".join(connections)))
    for kind, _, port in ports:
        if kind == "output":
            lines.append("  assign %s%s = %s_model;" % ("#%d " % delay if delay else "", port, port))
    if delay == 0:
        lines.append("  longint data_changed = -1;")
        lines.append("  always @(%s) data_changed = $time;" % " or ".join(data))
        for clock in clocks:
            lines.append("  always @(posedge %s) cell_races::check(data_changed == $time, $sformatf(\"%%m.%s\"));"
                         % (clock, clock))
    lines.append("endmodule")
    return name, lines


# CLOCK-TO-OUTPUT
# A register without an asynchronous input samples its data on its clock edge and shows it on
# the next tick, which every rising edge of a clock port raises DELAY ps later. One shared
# trigger costs far less than a timed process per register, and the rest keep their own delay.
# A register skips a tick that falls in the time step of its own edge, which happens when
# another clock rose DELAY ps earlier, so that its output never moves with its clock.
COMMIT = """package cell_clock;
  bit [31:0] tick;
endpackage

module cell_commit #(
  parameter int WIDTH = 1
) (
  input wire [WIDTH-1:0] clocks
);
  for (genvar k = 0; k < WIDTH; k++) begin : g_clock
    always @(posedge clocks[k]) begin
      #%d;
      cell_clock::tick[k] = ~cell_clock::tick[k];
    end
  end
endmodule
"""


RACES = """package cell_races;
  int reported = 0;
  function automatic void check(input bit late, input string where);
    if (late && $time > 0) begin
      reported++;
      if (reported <= 40) begin
        $display("%0.3f ns: RACE %s samples data that changed earlier in the same time step", $time / 1000.0, where);
        $fflush;
      end
    end
  endfunction
endpackage
"""


def write_models(cells_used, path, delay, top=None, clocks=()):
    base = {}
    for cell in cells_used:
        match = re.match(r"(\w+)_ASAP7_75t_(?:R|L|SL)\Z", cell)
        if match and not match.group(1).startswith(PHYSICAL_ONLY):
            base[match.group(1) + "_ASAP7_75t_R"] = True
    cells = read_cells(kit_liberty(), base)
    lines = ["`timescale 1ps / 1ps", ""]
    if delay == 0:
        lines.append(RACES)
    elif top is None or not clocks or len(clocks) > 32:
        raise ModelError("the registers' clock-to-output needs the top module and its clock ports")
    else:
        lines.append(COMMIT % delay)
        lines.append("bind %s cell_commit #(.WIDTH(%d)) cell_commit (.clocks({%s}));" % (
            top, len(clocks), ", ".join(clocks)))
        lines.append("")
    for name in sorted(cells):
        lines += cell_model(name, cells[name], delay)
        lines.append("")
    for physical in PHYSICAL_ONLY[:3] + tuple("DECAPx%d" % size for size in (1, 2, 4, 6, 10)):
        lines += ["module %s_ASAP7_75t_R;" % physical, "endmodule", ""]
    macros = {}
    for macro in sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v"))):
        name, wrapper = macro_wrapper(macro, delay)
        macros[name] = macro
        lines += wrapper
        lines.append("")
    if not macros:
        raise ModelError("no macro models in tb/macros")
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return sorted(cells), macros


def main():
    parser = argparse.ArgumentParser(description="Functional models of the kit's cells from their Liberty functions.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", type=int, default=1, help="clock-to-output of registers, latches and macros in ps")
    parser.add_argument("--top", default="cwr")
    arguments = parser.parse_args()
    with open(arguments.netlist) as text:
        netlist = text.read()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))
    ports = re.search(r"^\s*module\s+%s\s*\(([^;]*)\);" % arguments.top, netlist, re.M)
    clocks = [] if ports is None else sorted(port.strip() for port in ports.group(1).split(",")
                                             if CLOCK_PORT.match(port.strip()))
    try:
        cells, macros = write_models(used, arguments.out, arguments.delay, arguments.top, clocks)
    except ModelError as error:
        print("cell_models: FAIL %s" % error)
        return 1
    print("%d cell models and %d macro wrappers written to %s" % (len(cells), len(macros), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
