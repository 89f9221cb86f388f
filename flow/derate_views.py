#!/usr/bin/env python3
import argparse
import json
import re
import sys


# PORT FIGURES
# The worst path a port, transition and capture clock, once derated and once plain. Setup is
# the data delay less the capture latency plus the library's setup time, hold the reverse, and
# an output the latest arrival at the port (output) and the earliest (early output). The
# asynchronous inputs' max-delay paths count as setup.
def port_figures(path):
    found = {"derated": {}, "plain": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in found or fields[2] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: unparsed line")
            run, port, edge, text = fields
            text = re.sub(r"\[WARNING STA-\d+\][^\[{]*", "", text)
            try:
                checks = json.loads(text)["checks"] if text else []
            except (ValueError, KeyError):
                sys.exit(f"{path}:{number}: unparsed report")
            for check in checks:
                start = check["source_path"][0]["arrival"]
                timed = check["type"] == "check" and check.get("source_clock") == check.get("target_clock")
                if timed or (check["type"] == "path_delay" and check["path_type"] == "max"):
                    delay = check["data_arrival_time"] - start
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


def derates(path):
    found = {}
    for line in open(path):
        match = re.match(r"set_timing_derate -(early|late) ([\d.]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
        match = re.match(r"set_timing_derate -late -cell_delay ([\d.]+) \[get_lib_cells \{\*/fakeram", line)
        if match:
            found["sram_late"] = float(match.group(1))
    if set(found) != {"early", "late", "sram_late"}:
        sys.exit(f"{path} sets no global early and late derate or no late derate on the SRAMs")
    return found


# TABLES
def values_of(line):
    return [float(value) for value in re.search(r'values\("([^"]*)"\)', line).group(1).split(",")]


def with_values(line, values):
    return re.sub(r'values\("[^"]*"\)', 'values("' + ",".join(f"{value:.5f}" for value in values) + '")', line)


def at_load(index, values, load):
    for step in range(len(index) - 1):
        if load <= index[step + 1] or step == len(index) - 2:
            fraction = (load - index[step]) / (index[step + 1] - index[step])
            return values[step] + fraction * (values[step + 1] - values[step])


# The view's own tables are raised by the timer's derated less plain figure of the port. An output's
# delay grows with its load through the last driver, which the late derate scales as well, so the
# part of the table above or below the SDC load is scaled by it. Combinational arcs and the clock
# tree paths pass standard cells and nets alone, so they are scaled by the SDC's global derates.
# Where the timer cannot report a mode's ports, each arc is raised by a bound instead, from the
# arc itself and the latest clock tree arc of its clock (L). The data delay of a setup arc is at
# most the arc plus L, and of a hold arc at most L less the arc. An output may start at an SRAM,
# so it takes the SRAM's late derate. In the early view an output takes the earliest clock tree
# arc of its clock, early derated, since no output changes before the earliest register.
def bounds(lines, factors):
    late = factors["late"] - 1
    early = 1 - factors["early"]
    latest = {}
    earliest = {}
    pin = kind = None
    for text in (line.strip() for line in lines):
        if text.startswith("pin("):
            pin = re.match(r'pin\("?([^")]+)"?\)', text).group(1)
        elif text.startswith("timing_type"):
            kind = text.split(":")[1].strip(" ;")
        elif text.startswith("values(") and kind == "max_clock_tree_path":
            latest[pin] = max([latest.get(pin, 0.0)] + values_of(text))
        elif text.startswith("values(") and kind == "min_clock_tree_path":
            earliest[pin] = min(values_of(text) + [earliest.get(pin, float("inf"))])

    def bound(key, value):
        if key[2] == "early output":
            if key[1] not in earliest:
                sys.exit(f"no clock tree arc for {key[1]}, which launches {key[0]}")
            return factors["early"] * earliest[key[1]] - value
        if key[2] == "output":
            return (factors["sram_late"] - 1) * value
        if key[1] not in latest:
            sys.exit(f"no clock tree arc for {key[1]}, which {key[0]} is timed against")
        if key[2] == "setup":
            return late * value + (late + early) * latest[key[1]]
        return early * max(0.0, latest[key[1]] - value) + late * latest[key[1]]
    return bound


# The early view differs from the late one in its clock-to-output tables alone, which give each
# output's earliest arrival at the SDC load. Their slope with the load is the late table's, scaled
# by the early derate. Setup, hold and clock tree arcs are the same in both views, so that a tool
# may take them from either. A combinational arc keeps its longest path in the early view, only
# early derated, which is no shortest path. The check allows such arcs only in modes it does not
# compare.
def derate(lines, figures, factors, load, early=False):
    if figures is None:
        bound = bounds(lines, factors)
    else:
        shift = {key: figures["derated"][key] - figures["plain"][key] for key in figures["plain"]
                 if key in figures["derated"]}
    changed = 0
    missing = []
    pin = clock = kind = table = index = None
    for number, line in enumerate(lines):
        text = line.strip()
        group = re.match(r"(\w+)\s*\(.*\)\s*\{$", text)
        if text.startswith("pin("):
            pin = re.match(r'pin\("?([^")]+)"?\)', text).group(1)
            clock = kind = None
        elif group:
            table = group.group(1)
        elif text.startswith("related_pin"):
            clock = text.split('"')[1]
        elif text.startswith("timing_type"):
            kind = text.split(":")[1].strip(" ;")
        elif text.startswith("index_1("):
            index = values_of(text.replace("index_1", "values"))
        elif text.startswith("values(") and kind:
            values = values_of(text)
            if kind in ("setup_rising", "hold_rising"):
                key = (pin, clock, kind.split("_")[0], table.split("_")[0])
                if figures is None:
                    values = [value + bound(key, value) for value in values]
                elif key not in shift:
                    missing.append(key)
                    continue
                else:
                    values = [value + shift[key] for value in values]
            elif kind == "rising_edge" and table in ("cell_rise", "cell_fall") and early:
                key = (pin, clock, "early output", table[5:])
                if figures is None:
                    values = [value + bound(key, value) for value in values]
                elif key not in figures["derated"]:
                    missing.append(key)
                    continue
                else:
                    reference = at_load(index, values, load)
                    values = [figures["derated"][key] + factors["early"] * (value - reference) for value in values]
            elif kind == "rising_edge" and table in ("cell_rise", "cell_fall"):
                key = (pin, clock, "output", table[5:])
                if figures is None:
                    values = [value + bound(key, value) for value in values]
                elif key not in shift:
                    missing.append(key)
                    continue
                else:
                    reference = at_load(index, values, load)
                    values = [value + shift[key] + (factors["late"] - 1) * (value - reference) for value in values]
            elif kind == "combinational" and table in ("cell_rise", "cell_fall"):
                values = [value * factors["early" if early else "late"] for value in values]
            elif kind == "max_clock_tree_path" and table in ("cell_rise", "cell_fall"):
                values = [value * factors["late"] for value in values]
            elif kind == "min_clock_tree_path":
                values = [value * factors["early"] for value in values]
            elif table in ("rise_transition", "fall_transition"):
                continue
            else:
                sys.exit(f"{pin} has a {kind} arc, which is not derated")
            lines[number] = with_values(line, values)
            changed += 1
    return changed, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("underated")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("early_output")
    parser.add_argument("--port-timing")
    args = parser.parse_args()
    sdc = open(args.sdc).read()
    load = re.search(r"set_load ([\d.]+) \[all_outputs\]", sdc)
    if load is None:
        sys.exit(f"{args.sdc} sets no load on all outputs")
    figures = port_figures(args.port_timing) if args.port_timing else None
    underated = open(args.underated).read().split("\n")
    for path, early in ((args.output, False), (args.early_output, True)):
        lines = list(underated)
        changed, missing = derate(lines, figures, derates(args.sdc), float(load.group(1)), early)
        if missing:
            sys.exit(f"{args.underated}: no port timing for {len(missing)} arcs, first {missing[0]}")
        if early:
            name = re.match(r"library \((\w+)\) \{$", lines[0])
            if name is None:
                sys.exit(f"{args.underated} does not begin with its library name")
            lines[0] = f"library ({name.group(1)}_early) {{"
        with open(path, "w") as file:
            file.write("\n".join(lines))
        print(f"wrote {path} with {changed} derated tables")


if __name__ == "__main__":
    main()
