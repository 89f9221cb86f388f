#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "TT", "FF")
BASELINE = ("BUFx4f", "NAND2x2", "NAND3x1")
INSERTION_BUDGET = 15.0
TIMEOUT = 1800


class TrimError(Exception):
    pass


# SESSIONS
def run_corner(database, parasitics, work, corner, results):
    out = os.path.join(work, "mux_trim_%s.tsv" % corner)
    log = os.path.join(work, "mux_trim_%s.log" % corner)
    environment = dict(os.environ, DB=database, SPEF=os.path.join(parasitics, "%s.spef" % corner),
                       CORNER=corner, OUT=out)
    try:
        with open(log, "w") as text:
            status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2",
                                     os.path.join(ROOT, "scripts", "mux_trim.tcl")],
                                    stdout=text, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    env=environment, timeout=TIMEOUT).returncode
    except FileNotFoundError:
        results[corner] = "openroad is not installed"
        return
    except subprocess.TimeoutExpired:
        results[corner] = "the %s session timed out (log %s)" % (corner, log)
        return
    with open(log) as text:
        passed = "MUX TRIM PASS %s" % corner in text.read()
    results[corner] = None if status == 0 and passed else "the %s session failed (log %s)" % (corner, log)


# TABLES
def read_corner(path, corner):
    rows = {}
    notes = []
    root_b = {}
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split("\t") != ["corner", "port_stage", "leg", "merge", "port_out", "leg_out",
                                               "merge_out", "root_rise_a"]:
        raise TrimError("%s has no header" % path)
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "#root_rise_b" and len(fields) == 4:
            root_b[fields[2]] = float(fields[3])
        elif fields[0] in ("#load", "#slew") and len(fields) == 4:
            notes.append((fields[0][1:], fields[2], fields[3]))
        elif len(fields) == 8 and fields[0] == corner:
            rows[tuple(fields[1:4])] = tuple(float(value) for value in fields[4:8])
        else:
            raise TrimError("unparsed line in %s: %s" % (path, line))
    if BASELINE not in rows or not root_b:
        raise TrimError("%s lacks the baseline or the clk_b arrivals" % path)
    return rows, notes, root_b


# The port stage does not invert, and the leg and merge each do, so a stage's own rise less
# fall is its output's cumulated figure plus that of its input.
def stages(figures):
    port, leg, merge = figures[:3]
    return port, leg + port, merge + leg


def main():
    parser = argparse.ArgumentParser(description="Rise-fall trim table of the clk_a path through the clock mux.")
    parser.add_argument("--odb", default=os.path.join("build", "flow", "6_final.odb"))
    parser.add_argument("--parasitics", default=os.path.join("build", "signoff", "cwr", "parasitics"))
    parser.add_argument("--work", default=os.path.join("build", "mux_trim"))
    parser.add_argument("--table", default=os.path.join("flow", "mux_trim.tsv"))
    parser.add_argument("--layout", required=True, help="name of the layout measured, for the table's header")
    arguments = parser.parse_args()
    database = os.path.abspath(arguments.odb)
    parasitics = os.path.abspath(arguments.parasitics)
    work = os.path.abspath(arguments.work)
    try:
        for path in [database] + [os.path.join(parasitics, "%s.spef" % corner) for corner in CORNERS]:
            if not os.path.isfile(path):
                raise TrimError("%s is missing" % path)
        os.makedirs(work, exist_ok=True)
        results = {}
        threads = [threading.Thread(target=run_corner, args=(database, parasitics, work, corner, results))
                   for corner in CORNERS]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        problems = [results.get(corner, "no result at %s" % corner) for corner in CORNERS]
        problems = [problem for problem in problems if problem]
        if problems:
            raise TrimError("; ".join(problems))

        tables = {}
        notes = []
        root_b = {}
        for corner in CORNERS:
            tables[corner], corner_notes, root_b[corner] = read_corner(
                os.path.join(work, "mux_trim_%s.tsv" % corner), corner)
            notes += [(corner, *note) for note in corner_notes]
        candidates = sorted(tables["SS"])
        if any(sorted(tables[corner]) != candidates for corner in CORNERS):
            raise TrimError("the corners measured different candidates")

        # CHOICE
        # The smallest worst-corner residual at the mux output, within the insertion budget from
        # both sources at SS.
        rows = []
        for candidate in candidates:
            residuals = [tables[corner][candidate][2] for corner in CORNERS]
            insertion_a = tables["SS"][candidate][3] - tables["SS"][BASELINE][3]
            insertion_b = root_b["SS"][candidate[2]] - root_b["SS"][BASELINE[2]]
            within = abs(insertion_a) <= INSERTION_BUDGET and abs(insertion_b) <= INSERTION_BUDGET
            worst = max(abs(value) for value in residuals)
            rows.append((worst, abs(insertion_a) + abs(insertion_b), candidate, insertion_a, insertion_b, within))
        allowed = sorted(row for row in rows if row[5])
        if not allowed:
            raise TrimError("no candidate keeps insertion within %.0f ps" % INSERTION_BUDGET)
        chosen = allowed[0][2]

        table = os.path.join(ROOT, arguments.table)
        with open(table, "w") as out:
            out.write("# Generated by scripts/mux_trim.py from %s with the sign-off extraction at SS, TT and FF.\n"
                      % arguments.layout)
            out.write("# Rise less fall in ps of each stage on the clk_a path (no derate, BUFx4_R driver at the\n")
            out.write("# port, 50% source), the cumulated figure at the mux output, and the change of the\n")
            out.write("# root buffer's arrival from clk_a and clk_b at SS against the layout as measured.\n")
            for corner, kind, name, value in notes:
                unit = "fF" if kind == "load" else "ps rise/fall"
                out.write("# %s %s %s %s %s\n" % (corner, kind, name, value, unit))
            header = ["port_stage", "leg", "merge"]
            for corner in CORNERS:
                header += ["%s_port" % corner, "%s_leg" % corner, "%s_merge" % corner, "%s_output" % corner]
            header += ["worst", "insertion_a_SS", "insertion_b_SS", "chosen"]
            out.write("\t".join(header) + "\n")
            for worst, _, candidate, insertion_a, insertion_b, within in sorted(rows, key=lambda row: row[2]):
                fields = list(candidate)
                for corner in CORNERS:
                    figures = tables[corner][candidate]
                    fields += ["%+.3f" % value for value in stages(figures)] + ["%+.3f" % figures[2]]
                fields += ["%.3f" % worst, "%+.1f" % insertion_a, "%+.1f" % insertion_b,
                           "yes" if candidate == chosen else ("no" if within else "over budget")]
                out.write("\t".join(fields) + "\n")
    except TrimError as error:
        print("MUX TRIM FAIL: %s" % error)
        return 1

    worst, _, candidate, insertion_a, insertion_b, _ = allowed[0]
    baseline = next(row for row in rows if row[2] == BASELINE)
    print("%d candidates; as laid out (%s) the worst corner is %.3f ps" % (len(rows), " ".join(BASELINE), baseline[0]))
    print("chosen: port stage %s, leg %s, merge %s, worst corner %.3f ps, insertion %+.1f / %+.1f ps at SS"
          % (*candidate, worst, insertion_a, insertion_b))
    for corner in CORNERS:
        port, leg, merge = stages(tables[corner][candidate])
        print("  %s: port %+.3f, leg %+.3f, merge %+.3f, mux output %+.3f ps"
              % (corner, port, leg, merge, tables[corner][candidate][2]))
    print("MUX TRIM PASS table %s" % arguments.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
