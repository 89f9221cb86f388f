#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "checks", "four_state")
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")
KIT_LIBERTY = ("SEQ", "SIMPLE", "AO", "INVBUF")
K = 6
FRAMES = 4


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


def platform():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    return os.path.join(flow_home, "platforms", "asap7")


# The kit has behavioural models of its RVT cells only. The logic is the same in every threshold
# flavour, so the RTL's SLVT cells take a renamed copy.
def kit_models():
    folder = os.path.join(BUILD, "cells")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for name in KIT_MODELS:
        source = os.path.join(platform(), "verilog", "stdcell", name)
        if not os.path.isfile(source):
            raise CheckError("kit model %s is missing" % source)
        with open(source) as text:
            renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text.read())
        copy = os.path.join(folder, name.replace("_RVT_", "_SL_"))
        with open(copy, "w") as out:
            out.write(renamed)
        copies.append(copy)
    return copies


# Icarus cannot elaborate the RTL's arrays of packed structs, so Yosys writes it out as plain
# Verilog first. Every if, case and memory write enable becomes a ?: multiplexer, which passes
# an unknown select on where a simulated if would quietly take its else branch. No flop or
# memory gets an initial value.
def plain_verilog(design, macros):
    libraries = []
    for group in KIT_LIBERTY:
        found = sorted(glob.glob(os.path.join(platform(), "lib", "NLDM",
                                              "asap7sc7p5t_%s_SLVT_TT_nldm_*.lib*" % group)))
        if not found:
            raise CheckError("no SLVT Liberty file for the kit's %s cells" % group)
        libraries.append(found[0])
    output = os.path.join(BUILD, "cwr_plain.v")
    script = os.path.join(BUILD, "plain.ys")
    with open(script, "w") as out:
        for library in libraries:
            out.write("read_liberty -lib %s\n" % library)
        out.write("read_verilog -lib %s\n" % " ".join(macros))
        out.write("read_slang %s --top %s\n" % (" ".join(os.path.join(ROOT, name) for name in design["files"]),
                                                design["top"]))
        out.write("hierarchy -top %s\nproc\nmemory_map\npmuxtree\nbwmuxmap\nopt_clean\nwrite_verilog -noattr %s\n"
                  % (design["top"], output))
    if os.path.exists(output):
        os.remove(output)
    run(["yosys", "-q", "-s", script], os.path.join(BUILD, "plain.log"), 300)
    return output


def write_case(seed):
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
    import gen_cases

    case = gen_cases.Case("four_state", seed=seed)
    entries = gen_cases.alternating_frames(case, FRAMES, K, (6, 10))
    case.configure(K, gen_cases.words_used(entries))
    case.read(gen_cases.cwr.CTRL)
    case.read(gen_cases.cwr.PILOT0 + 3)
    for frame_entries in entries:
        case.add_frame(len(frame_entries), frame_entries)
    case.finish()
    folder = os.path.join(BUILD, "case")
    case.write_files(folder)
    return folder + "/"


# PARKED SOURCE
# clk_a is parked high in function and clk_sel moves away from it, which the specification states
# holds the core clock high through clk_rst_n until clk_a falls. The run passes only when that
# failure is seen, beside the rise of test_mode with clk_a stopped low and high, which must not
# show it.
def parked(plain, macros, models, seed):
    image = os.path.join(BUILD, "parked_tb.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "parked_tb", os.path.join(HERE, "parked_tb.sv"),
         plain, *macros, *models], os.path.join(BUILD, "parked_compile.log"), 300)
    log = os.path.join(BUILD, "parked_run.log")
    lines = run(["vvp", "-n", image, "+seed=%d" % seed], log, 300).splitlines()
    for line in lines:
        if not line.startswith(("PARKED", "VCD", "WARNING")) and "$finish" not in line:
            print(line)
    failures = [line for line in lines if line.startswith("PARKED FAIL")]
    if failures:
        raise CheckError("%s (log %s)" % (failures[0][len("PARKED FAIL: "):], log))
    passes = [line for line in lines if line.startswith("PARKED PASS")]
    if not passes:
        raise CheckError("the bench ended without a verdict (log %s)" % log)
    print(passes[0][len("PARKED PASS: "):])


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the control outputs after reset.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--parked", action="store_true",
                        help="instead, park clk_a high in function and expect the core clock held high until it falls")
    parser.add_argument("--mux", help="a copy of the clock mux to build in place of rtl/cwr_clock_mux.sv")
    parser.add_argument("--core-after-ps", type=float,
                        help="release core_rst_n this long after clk_rst_n instead of the stated time")
    arguments = parser.parse_args()

    # The parked run has a folder of its own, because make ci runs it beside the four-state run.
    global BUILD
    if arguments.parked:
        BUILD = BUILD + "_parked"
    os.makedirs(BUILD, exist_ok=True)
    start = time.time()
    word = "PARKED CLOCK" if arguments.parked else "FOUR STATE"
    try:
        with open(os.path.join(ROOT, "design.json")) as text:
            design = json.load(text)
        if arguments.mux:
            if not os.path.isfile(arguments.mux):
                raise CheckError("mux file %s is missing" % arguments.mux)
            design["files"] = [os.path.abspath(arguments.mux) if name.endswith("cwr_clock_mux.sv") else name
                               for name in design["files"]]
            print("building %s in place of rtl/cwr_clock_mux.sv" % arguments.mux)
        macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
        if not macros:
            raise CheckError("no macro models in tb/macros")
        models = kit_models()
        plain = plain_verilog(design, macros)
        if arguments.parked:
            parked(plain, macros, models, arguments.seed)
            print("%s PASS in %.1f s" % (word, time.time() - start))
            return 0
        case = write_case(arguments.seed)

        image = os.path.join(BUILD, "four_state_tb.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", os.path.join(HERE, "four_state_tb.sv"),
             plain, *macros, *models], os.path.join(BUILD, "compile.log"), 300)
        log = os.path.join(BUILD, "run.log")
        command = ["vvp", "-n", image, "+seed=%d" % arguments.seed, "+case=%s" % case]
        if arguments.core_after_ps is not None:
            command.append("+core_after_ps=%f" % arguments.core_after_ps)
        output = run(command, log, 900)
        lines = output.splitlines()

        # Icarus reports a failed immediate assertion of the RTL, an unknown condition included,
        # as an ERROR line and runs on.
        assertions = [index for index, line in enumerate(lines) if line.startswith("ERROR:")]
        if assertions:
            first = assertions[0]
            raise CheckError("%d RTL assertions failed, the first at %s %s (log %s)" % (
                len(assertions), lines[first].split()[1], " ".join(lines[first + 1].split()[:2]), log))
        failures = [line for line in lines if line.startswith("FOUR STATE FAIL")]
        if failures:
            for line in lines:
                if line.startswith("error at"):
                    print(line)
            raise CheckError("%s (log %s)" % (failures[0][len("FOUR STATE FAIL: "):], log))
        if "FOUR STATE PASS" not in lines:
            raise CheckError("the bench ended without a verdict (log %s)" % log)
        for line in lines:
            if not line.startswith(("FOUR STATE", "WARNING")) and "$finish" not in line:
                print(line)
    except Exception as error:
        print("%s FAIL: %s" % (word, error))
        return 1
    print("FOUR STATE PASS in %.1f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
