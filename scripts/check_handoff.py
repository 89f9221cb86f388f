#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

MODES = ["mode_a", "mode_b", "shift"]
CORNERS = ["slow", "typical", "fast"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TOLERANCE_PS = 5.0
TOLERANCE_FRACTION = 0.02


class Miss(Exception):
    pass


def views(directory, compared):
    names = ["cwr.gds", "cwr.v", "cwr_physical.v", "cwr.lef", "cwr_pin_order.csv"]
    names += [f"cwr_{corner}.spef" for corner in CORNERS]
    names += [f"{mode}.sdc" for mode in MODES]
    names += [f"cwr_{mode}_{corner}{twin}.lib" for mode in MODES for corner in CORNERS for twin in ("", "_early")]
    names += [f"own_timing/cwr_{mode}_{corner}_underated.lib" for mode in MODES for corner in CORNERS]
    names += [f"own_timing/port_timing_{mode}_{corner}.tsv" for mode in compared for corner in CORNERS]
    return [os.path.join(directory, name) for name in names]


# GDS
def check_gds(path, source):
    digest = [hashlib.sha256(open(name, "rb").read()).hexdigest() for name in (path, source)]
    if digest[0] != digest[1]:
        raise Miss(f"{path} differs from {source}")
    with open(path, "rb") as file:
        data = file.read()
    if data[2:4] != b"\x00\x02":
        raise Miss(f"{path} does not begin with a HEADER record")
    if not data.rstrip(b"\x00").endswith(b"\x00\x04\x04"):
        raise Miss(f"{path} does not end with an ENDLIB record")
    if b"\x06\x06cwr" not in data:
        raise Miss(f"{path} has no structure cwr")
    return "GDS copy of the final layout, structure cwr present"


# NETLISTS
NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
VERILOG_LINES = [
    re.compile(r"module (\w+) \((\S+),$"),
    re.compile(r"\s+(\S+)[,;)]+$"),
    re.compile(rf" (input|output|inout|wire) (\[\d+:\d+\] )?({NAME}) ?;$"),
    re.compile(rf" (\w+) ({NAME}) ?\((\.\w+\(.*\))[,)]?;?$"),
    re.compile(r"\s+\.\w+\(.*\)[,)];?$"),
    re.compile(rf"\s+(\.\w+\(\{{)?({NAME}|\d+'b[01]+) ?(,|\}}\)[,)]*;?)$"),
    re.compile(rf" assign {NAME} ?= .+;$"),
    re.compile(r"endmodule$"),
]


def read_verilog(path):
    ports = {}
    cells = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = next((pattern.match(line) for pattern in VERILOG_LINES if pattern.match(line)), None)
            if match is None:
                raise Miss(f"{path}:{number}: unparsed line: {line[:80]}")
            if match.re is VERILOG_LINES[2] and match.group(1) != "wire":
                width = match.group(2)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{match.group(3)}[{bit}]"] = match.group(1)
                else:
                    ports[match.group(3).strip()] = match.group(1)
            elif match.re is VERILOG_LINES[3]:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return ports, cells


def check_netlists(logical_path, physical_path):
    logical_ports, logical_cells = read_verilog(logical_path)
    physical_ports, physical_cells = read_verilog(physical_path)
    stray = sorted(cell for cell in logical_cells if PHYSICAL_ONLY.match(cell))
    if stray:
        raise Miss(f"{logical_path} holds physical-only cells: {', '.join(stray)}")
    logic = {cell: count for cell, count in physical_cells.items() if not PHYSICAL_ONLY.match(cell)}
    if logic != logical_cells:
        differ = sorted(set(logic.items()) ^ set(logical_cells.items()))[:5]
        raise Miss(f"logic cells differ between {logical_path} and {physical_path}: {differ}")
    if physical_ports.get("VDD") != "inout" or physical_ports.get("VSS") != "inout":
        raise Miss(f"{physical_path} has no VDD and VSS ports")
    if set(physical_ports) - {"VDD", "VSS"} != set(logical_ports):
        raise Miss("signal ports differ between the two netlists")
    physical = sum(physical_cells.values()) - sum(logic.values())
    return logical_ports, (f"netlists: {sum(logical_cells.values())} logic instances in both, "
                           f"{physical} physical-only in the full one, {len(logical_ports)} signal ports")


# ABSTRACT
def read_def_bands(path):
    bands = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"\s+- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
                if match is None:
                    raise Miss(f"{path}: unparsed blockage: {line.strip()}")
                bands.append(tuple(int(value) / 1000 for value in match.groups()))
    if not bands:
        raise Miss(f"{path} has no M7 blockages")
    return bands


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def read_lef(path):
    pins = {}
    obstructions = {}
    statement = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|CLASS|SIZE|DIRECTION|USE|SHAPE|LAYER) .*;$")
    section = None
    pin = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text in ("UNITS", "END UNITS", "END LIBRARY", "PORT", "END"):
                continue
            if text.startswith("MACRO ") or text.startswith("END cwr"):
                continue
            if text.startswith("PIN "):
                pin = text.split()[1]
                pins[pin] = {"shapes": [], "use": None, "direction": None}
                section = "pin"
            elif pin and text == f"END {pin}":
                pin = None
                section = None
            elif text == "OBS":
                section = "obs"
            elif statement.match(text):
                word, value = text.split()[0], text.split()[1]
                if word == "LAYER":
                    layer = value
                elif word in ("USE", "DIRECTION") and section == "pin":
                    pins[pin][word.lower()] = value
            elif re.match(r"RECT\s+(-?[\d.]+ ){4};$", text):
                box = tuple(float(value) for value in text.split()[1:5])
                if section == "pin":
                    pins[pin]["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    raise Miss(f"{path}:{number}: RECT outside a pin or OBS")
            else:
                raise Miss(f"{path}:{number}: unparsed line: {text}")
    return pins, obstructions


def check_lef(path, ports, bands):
    pins, obstructions = read_lef(path)
    missing = sorted(port for port in ports if not pins.get(port, {}).get("shapes"))
    if missing:
        raise Miss(f"{path}: ports without a pin: {', '.join(missing[:10])}")
    layers = [f"M{index}" for index in range(1, 8)]
    absent = [layer for layer in layers if layer not in obstructions]
    if absent:
        raise Miss(f"{path}: no obstruction on {', '.join(absent)}")
    for band in bands:
        for box in obstructions["M7"]:
            if overlap(box, band):
                raise Miss(f"{path}: M7 obstruction {box} covers the reserved band {band}")
        for name, pin in pins.items():
            for layer, box in pin["shapes"]:
                if layer == "M7" and overlap(box, band):
                    raise Miss(f"{path}: pin {name} has an M7 shape {box} in the reserved band {band}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(supply, {}).get("use") != use or not any(layer == "M7" for layer, _ in pins[supply]["shapes"]):
            raise Miss(f"{path}: {supply} is not a {use} pin on M7")
    return f"LEF: {len(pins)} pins, obstructions on M1 to M7, {len(bands)} M7 bands open"


# SPEF
SPEF_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                 "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*NAME_MAP",
                 "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END", "*I", "*P"}


def check_spef(path, ports):
    nets = ends = 0
    listed = set()
    section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            word = line.split(None, 1)[0] if line.strip() else ""
            if not word:
                continue
            if word in SPEF_KEYWORDS:
                section = word
                nets += word == "*D_NET"
                ends += word == "*END"
                if word == "*DESIGN" and line.split()[1] != '"cwr"':
                    raise Miss(f"{path}: design is {line.split()[1]}")
            elif section == "*NAME_MAP" and re.match(r"\*\d+$", word):
                pass
            elif section == "*PORTS":
                listed.add(word.replace("\\", ""))
            elif section in ("*CAP", "*RES") and word.isdigit():
                pass
            else:
                raise Miss(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if nets == 0 or nets != ends:
        raise Miss(f"{path}: {nets} nets and {ends} ends")
    if set(ports) - listed:
        raise Miss(f"{path}: ports missing: {sorted(set(ports) - listed)[:5]}")
    return f"SPEF {os.path.basename(path)}: {nets} nets"


# PIN ORDER
def check_pin_order(path, ports):
    header = "pin,direction,use,side,layer,x_um,y_um,width_um,height_um,order"
    rows = []
    with open(path) as file:
        if file.readline().strip() != header:
            raise Miss(f"{path}: header is not {header}")
        for number, line in enumerate(file, 2):
            fields = line.strip().split(",")
            if len(fields) != 10 or fields[3] not in "NESW" or not re.match(r"M\d$", fields[4]):
                raise Miss(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                x, y, width, height = map(float, fields[5:9])
                order = int(fields[9])
            except ValueError:
                raise Miss(f"{path}:{number}: unparsed line: {line.strip()}")
            box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
            rows.append((fields[0], fields[3], fields[4], box, order, x if fields[3] in "NS" else y))
    missing = sorted((set(ports) | {"VDD", "VSS"}) - {row[0] for row in rows})
    if missing:
        raise Miss(f"{path}: pins missing: {', '.join(missing[:10])}")
    for side in "NESW":
        placed = sorted((row for row in rows if row[1] == side), key=lambda row: row[4])
        if [row[4] for row in placed] != list(range(1, len(placed) + 1)):
            raise Miss(f"{path}: order along side {side} is not 1 to {len(placed)}")
        if any(a[5] > b[5] for a, b in zip(placed, placed[1:])):
            raise Miss(f"{path}: order along side {side} does not follow the coordinates")
    by_layer = {}
    for row in rows:
        by_layer.setdefault(row[2], []).append(row)
    for layer, shapes in by_layer.items():
        shapes.sort(key=lambda row: row[3][0])
        for index, first in enumerate(shapes):
            for second in shapes[index + 1:]:
                if second[3][0] >= first[3][2]:
                    break
                if overlap(first[3], second[3]):
                    raise Miss(f"{path}: {first[0]} and {second[0]} overlap on {layer}")
    return f"pin order: {len(rows)} shapes of {len(set(row[0] for row in rows))} pins, no overlap"


# LIBERTY
def read_liberty(path):
    root = {"name": "file", "args": "", "attributes": {}, "children": []}
    stack = [root]
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            group = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{$', text)
            attribute = re.match(r'(\w+)\s*:\s*("[^"]*"|[^;"]*?)\s*;?$', text)
            complex_attribute = re.match(r'(\w+)\s*\((.*)\)\s*;$', text)
            if not text:
                continue
            if group:
                node = {"name": group.group(1), "args": group.group(2).strip('" '), "attributes": {}, "children": []}
                stack[-1]["children"].append(node)
                stack.append(node)
            elif text == "}":
                stack.pop()
                if not stack:
                    raise Miss(f"{path}:{number}: unbalanced brace")
            elif attribute:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
            elif complex_attribute:
                stack[-1]["attributes"][complex_attribute.group(1)] = complex_attribute.group(2)
            else:
                raise Miss(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        raise Miss(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def liberty_arcs(path, load, strict=True):
    library = read_liberty(path)["children"][0]
    if library["attributes"].get("time_unit") != "1ps" or library["attributes"].get("capacitive_load_unit") != "1,fF":
        raise Miss(f"{path}: units are not ps and fF")
    cell = next((node for node in library["children"] if node["name"] == "cell" and node["args"] == "cwr"), None)
    if cell is None:
        raise Miss(f"{path}: no cell cwr")
    arcs = {}
    pins = set()
    members = [node for bus in cell["children"] if bus["name"] == "bus" for node in bus["children"]]
    for pin in cell["children"] + members:
        if pin["name"] != "pin":
            continue
        pins.add(pin["args"])
        for timing in pin["children"]:
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                for table in timing["children"]:
                    edge = table["name"].split("_")[0]
                    arcs[(pin["args"], clock, kind.split("_")[0], edge)] = numbers(table["attributes"]["values"])[0]
            elif kind == "rising_edge":
                for table in timing["children"]:
                    if table["name"] in ("cell_rise", "cell_fall"):
                        index = numbers(table["attributes"]["index_1"])
                        values = numbers(table["attributes"]["values"])
                        arcs[(pin["args"], clock, "output", table["name"][5:])] = interpolate(index, values, load)
            elif kind in ("combinational", None) and not strict:
                # In shift the resets pass straight from their ports, so the view has combinational arcs.
                arcs[(pin["args"], clock, "combinational", "")] = None
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise Miss(f"{path}: {pin['args']} has a {kind} arc, which the check does not compare")
    return pins, arcs


def interpolate(index, values, load):
    for step in range(len(index) - 1):
        if load <= index[step + 1] or step == len(index) - 2:
            fraction = (load - index[step]) / (index[step + 1] - index[step])
            return values[step] + fraction * (values[step + 1] - values[step])


# OWN TIMING
# A setup value is the data delay from the port to the register, less the capture clock's
# latency, plus the library's setup time, as write_timing_model counts it. Hold is the reverse.
# The asynchronous inputs' max-delay paths are counted in the same way, since the view has
# plain setup arcs for them. An output has its latest arrival (output) and its earliest
# (early output).
def own_timing(path):
    found = {"derated": {}, "plain": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            try:
                run, port, edge, text = line.rstrip("\n").split("\t")
                text = re.sub(r"\[WARNING STA-\d+\][^\[{]*", "", text)
                checks = json.loads(text)["checks"] if text else []
                assert run in found and edge in ("rise", "fall")
            except (ValueError, KeyError, AssertionError):
                raise Miss(f"{path}:{number}: unparsed line")
            for check in checks:
                first = check["source_path"][0]
                timed = check["type"] == "check" and check.get("source_clock") == check.get("target_clock")
                if timed or (check["type"] == "path_delay" and check["path_type"] == "max"):
                    delay = check["data_arrival_time"] - first["arrival"]
                    latency = check["target_clock_path"][-1]["arrival"]
                    if check["path_type"] == "max":
                        key, value = "setup", delay - latency + check["margin"]
                    else:
                        key, value = "hold", latency - delay + check["margin"]
                    key = (port, check["target_clock"], key, edge)
                elif check["type"] == "output_delay":
                    kind = "output" if check["path_type"] == "max" else "early output"
                    key, value = (port, check["source_clock"], kind, edge), check["data_arrival_time"]
                else:
                    continue
                worst = min if key[2] == "early output" else max
                found[run][key] = worst(found[run].get(key, value * 1e12), value * 1e12)
    return found


# The view must carry the SDC's derates. A view that matches the plain figure instead is
# named as such, since write_timing_model drops the derates without a word, and so is an early
# view that gives an output's late figure.
def compare(path, arcs, own, kinds):
    worst = {}
    compared = [key for key in own["derated"] if key[2] in kinds]
    for key in compared:
        value = own["derated"][key]
        if key not in arcs:
            raise Miss(f"{path}: no {key[2]} arc for {key[0]} {key[3]} against {key[1]}, own timing {value:.1f} ps")
        error = arcs[key] - value
        if abs(error) > max(TOLERANCE_PS, TOLERANCE_FRACTION * abs(value)):
            for run, kind, name in (("plain", key[2], "the underated figure"), ("derated", "output", "the late figure")):
                other = own[run].get((key[0], key[1], kind, key[3]))
                if other is not None and abs(arcs[key] - other) <= max(TOLERANCE_PS, TOLERANCE_FRACTION * abs(other)):
                    raise Miss(f"{path}: {key[2]} {key[0]} {key[3]} against {key[1]} is {arcs[key]:.1f} ps, "
                               f"{name}, derated own timing {value:.1f} ps")
            raise Miss(f"{path}: {key[2]} {key[0]} {key[3]} against {key[1]} is {arcs[key]:.1f} ps, "
                       f"own timing {value:.1f} ps")
        kind = "output" if "output" in key[2] else "input"
        worst[kind] = max(worst.get(kind, (0.0, None)), (abs(error), key))
    text = ", ".join(f"{kind}s {error:.1f} ps ({key[2]} {key[0]} {key[3]})" for kind, (error, key) in sorted(worst.items()))
    return len(compared), text


def check_timing(directory, mode, corner, ports, constraints, compared):
    sdc = open(os.path.join(constraints, f"{mode}.sdc")).read()
    load = re.search(r"set_load ([\d.]+) \[all_outputs\]", sdc)
    if load is None:
        raise Miss(f"{mode}.sdc sets no load on all outputs")
    path = os.path.join(directory, f"cwr_{mode}_{corner}.lib")
    early_path = os.path.join(directory, f"cwr_{mode}_{corner}_early.lib")
    pins, arcs = liberty_arcs(path, float(load.group(1)), strict=mode in compared)
    early_pins, early_arcs = liberty_arcs(early_path, float(load.group(1)), strict=mode in compared)
    early_arcs = {(key[0], key[1], "early output" if key[2] == "output" else key[2], key[3]): value
                  for key, value in early_arcs.items()}
    for view, found in ((path, pins), (early_path, early_pins)):
        missing = sorted(set(ports) - found)
        if missing:
            raise Miss(f"{view}: ports without a pin: {', '.join(missing[:10])}")
    if mode not in compared:
        return f"{mode} {corner}: {len(arcs)} and {len(early_arcs)} arcs read, not compared with the block's own timing"
    own = own_timing(os.path.join(directory, "own_timing", f"port_timing_{mode}_{corner}.tsv"))
    if not own["derated"]:
        raise Miss(f"no port of the block reaches a register or leaves one in {mode} at {corner}")
    if set(own["derated"]) != set(own["plain"]):
        raise Miss(f"{mode} {corner}: the derated and plain port timing cover different arcs")
    if not any(key[2] == "early output" for key in own["derated"]):
        raise Miss(f"{mode} {corner}: the port timing has no earliest arrival at any output")

    late_count, late_worst = compare(path, arcs, own, ("setup", "hold", "output"))
    early_count, early_worst = compare(early_path, early_arcs, own, ("setup", "hold", "early output"))
    derate = max((own["derated"][key] - own["plain"][key], key) for key in own["derated"])
    unmatched = sorted({key[0] for key in arcs} - {key[0] for key in own["derated"]})
    line = (f"{mode} {corner}: within {TOLERANCE_PS:g} ps or {TOLERANCE_FRACTION:.0%} of the derated own timing, "
            f"late view {late_count} arcs (worst {late_worst}), early view {early_count} arcs (worst {early_worst})"
            f"; derates add up to {derate[0]:.1f} ps ({derate[1][2]} {derate[1][0]} {derate[1][3]})")
    if unmatched:
        line += f"; view arcs without own timing: {', '.join(unmatched)}"
    return line


# OPENSTA READ-BACK
def check_opensta(paths):
    if shutil.which("sta") is None:
        raise Miss("no sta to read the Liberty views back")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write("".join(f"read_liberty {{{path}}}\n" for path in paths))
        script.write('puts "read [llength [get_libs *]] libraries"\n')
        script.flush()
        result = subprocess.run(["sta", "-no_init", "-exit", script.name], capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    if result.returncode != 0 or f"read {len(paths)} libraries" not in output:
        raise Miss(f"OpenSTA does not read the Liberty views: {output.strip().splitlines()[-1:]}")
    return f"OpenSTA reads {len(paths)} Liberty views"


def check_all(directory, constraints, build, compared, focus=None):
    def wanted(*names):
        return focus is None or focus in names

    missing = [path for path in views(directory, compared) if not os.path.isfile(path)]
    if missing:
        raise Miss(f"missing: {', '.join(missing)}")
    lines = []
    if wanted("cwr.gds"):
        lines.append(check_gds(os.path.join(directory, "cwr.gds"), os.path.join(build, "6_final.gds")))
    ports, line = check_netlists(os.path.join(directory, "cwr.v"), os.path.join(directory, "cwr_physical.v"))
    lines.append(line)
    if wanted("cwr.lef"):
        bands = read_def_bands(os.path.join(build, "6_final.def"))
        lines.append(check_lef(os.path.join(directory, "cwr.lef"), ports, bands))
    if wanted("cwr_pin_order.csv"):
        lines.append(check_pin_order(os.path.join(directory, "cwr_pin_order.csv"), ports))
    for mode in MODES:
        if wanted(f"{mode}.sdc") and open(os.path.join(directory, f"{mode}.sdc"), "rb").read() != \
                open(os.path.join(constraints, f"{mode}.sdc"), "rb").read():
            raise Miss(f"{mode}.sdc differs from {constraints}/{mode}.sdc")
    lines.append(f"SDC: copies of mode_a.sdc, mode_b.sdc and shift.sdc in {constraints}")
    for corner in CORNERS:
        if wanted(f"cwr_{corner}.spef"):
            lines.append(check_spef(os.path.join(directory, f"cwr_{corner}.spef"), ports))
    for mode in MODES:
        for corner in CORNERS:
            if wanted(f"cwr_{mode}_{corner}.lib", f"cwr_{mode}_{corner}_early.lib",
                      f"own_timing/port_timing_{mode}_{corner}.tsv"):
                lines.append(check_timing(directory, mode, corner, ports, constraints, compared))
    libraries = [f"cwr_{mode}_{corner}{twin}.lib" for mode in MODES for corner in CORNERS for twin in ("", "_early")]
    if focus is None or focus in libraries:
        lines.append(check_opensta([os.path.join(directory, name) for name in libraries if wanted(name)]))
    return lines


# SELF-TEST
# A case names one view and edits a copy of it. The other views are linked, and only the
# checks that read the doctored view run.
def doctor(case, source, target):
    view = None
    expect = None
    lines = []
    cursor = 0
    for number, text in enumerate(open(case).read().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        word, _, argument = text.partition(" ")
        if word == "view":
            view = argument
            shutil.copy(os.path.join(source, view), os.path.join(target, view))
            lines = open(os.path.join(target, view)).read().split("\n")
        elif word == "replace":
            shutil.copy(os.path.join(source, argument), os.path.join(target, view))
            lines = open(os.path.join(target, view)).read().split("\n")
        elif word == "remove":
            os.remove(os.path.join(target, view))
            lines = None
        elif word == "after":
            cursor = next(index for index in range(cursor, len(lines)) if argument in lines[index])
        elif word == "insert":
            lines.insert(cursor + 1, argument)
            cursor += 1
        elif word == "add":
            cursor = next(index for index in range(cursor, len(lines)) if 'values("' in lines[index])
            values = numbers(re.search(r'values\("([^"]*)"', lines[cursor]).group(1))
            lines[cursor] = re.sub(r'values\("[^"]*"', 'values("' + ",".join(f"{value + float(argument):.5f}"
                                   for value in values) + '"', lines[cursor])
        elif word == "expect":
            expect = argument
        else:
            raise SystemExit(f"{case}:{number}: unknown step {word}")
    if lines is not None:
        open(os.path.join(target, view), "w").write("\n".join(lines))
    return view, expect


def selftest(directory, constraints, build, compared, cases):
    failed = 0
    for case in sorted(os.listdir(cases)):
        with tempfile.TemporaryDirectory() as target:
            os.mkdir(os.path.join(target, "own_timing"))
            for path in views(directory, compared):
                os.symlink(path, os.path.join(target, os.path.relpath(path, directory)))
            view = next(line.split()[1] for line in open(os.path.join(cases, case)) if line.startswith("view "))
            os.remove(os.path.join(target, view))
            view, expect = doctor(os.path.join(cases, case), directory, target)
            try:
                check_all(target, constraints, build, compared, view)
                outcome = "passed, but must fail"
                failed += 1
            except Miss as miss:
                outcome = f"failed: {miss}"
                if expect not in str(miss):
                    outcome += f" (expected '{expect}')"
                    failed += 1
        print(f"{case}: {outcome}")
    print("HANDOFF SELF-TEST " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--build", required=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--constraints", default=os.path.join(root, "constraints"))
    parser.add_argument("--compared", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--selftest")
    args = parser.parse_args()
    directory = os.path.abspath(args.directory)
    if args.selftest:
        return selftest(directory, args.constraints, args.build, args.compared, args.selftest)
    try:
        for line in check_all(directory, args.constraints, args.build, args.compared):
            print(line)
    except Miss as miss:
        print(f"HANDOFF CHECK FAIL: {miss}")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
