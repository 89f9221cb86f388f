#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(ROOT, "build", "checks", "clock_switch")
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")
MUX_FILES = ("rtl/cwr_test_clock_mux.sv", "rtl/cwr_clock_gate.sv", "rtl/cwr_scan_clock_gate.sv", "rtl/cwr_reset_release.sv",
             "rtl/cwr_clock_mux.sv")
THREADS = 4
K = 7
BLOCK_RANGE = (4, 12)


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


def verdict(output, word, log):
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith(word + " FAIL")]
    if failures:
        for line in lines:
            if line.startswith("error at"):
                print(line)
        raise CheckError("%s (log %s)" % (failures[0], log))
    if (word + " PASS") not in lines:
        raise CheckError("the bench ended without a verdict (log %s)" % log)
    kept = []
    for line in lines:
        if line.startswith("- Verilator: $finish"):
            kept.append("simulated " + line.split("$finish at ")[1])
        elif not line.startswith(("-", "VCD", word + " PASS")) and "$finish" not in line:
            kept.append(line)
    return kept


# The kit has behavioural models of its RVT cells only. The logic is the same in every threshold
# flavour, so the RTL's SLVT cells take a renamed copy.
def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(BUILD, "cells")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for name in KIT_MODELS:
        source = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", name)
        if not os.path.isfile(source):
            raise CheckError("kit model %s is missing" % source)
        with open(source) as text:
            renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text.read())
        copy = os.path.join(folder, name.replace("_RVT_", "_SL_"))
        with open(copy, "w") as out:
            out.write(renamed)
        copies.append(copy)
    return copies


# MUX ALONE
def mux_alone(models, seed, mux, core_lead):
    files = [os.path.join(ROOT, name) for name in MUX_FILES]
    if mux:
        if not os.path.isfile(mux):
            raise CheckError("mux file %s is missing" % mux)
        files = [os.path.abspath(mux) if name.endswith("cwr_clock_mux.sv") else name for name in files]
        print("mux: simulating %s in place of rtl/cwr_clock_mux.sv" % mux)
    image = os.path.join(BUILD, "mux_tb.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "mux_tb", os.path.join(HERE, "mux_tb.sv"), *files, *models],
        os.path.join(BUILD, "mux_compile.log"), 120)
    command = ["vvp", "-n", image, "+seed=%d" % seed]
    if core_lead is not None:
        command.append("+core_lead_ps=%f" % core_lead)
    log = os.path.join(BUILD, "mux_run.log")
    return verdict(run(command, log, 300), "MUX", log)


# WHOLE BLOCK
def write_case(seed, frames, name):
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
    import gen_cases

    case = gen_cases.Case("clock_switch", seed=seed)
    entries = gen_cases.alternating_frames(case, frames, K, BLOCK_RANGE)
    case.configure(K, gen_cases.words_used(entries))
    for frame_entries in entries:
        case.add_frame(len(frame_entries), frame_entries)
    case.finish()
    folder = os.path.join(BUILD, name)
    case.write_files(folder)
    return folder + "/"


def build_block(models, mux):
    with open(os.path.join(ROOT, "design.json")) as text:
        design = json.load(text)
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    if mux:
        sources = [os.path.abspath(mux) if name.endswith("cwr_clock_mux.sv") else name for name in sources]
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    if not macros:
        raise CheckError("no macro models in tb/macros")
    objects = os.path.join(BUILD, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ps/1fs",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
         "--top-module", "block_tb", "--Mdir", objects, "-o", "block_tb",
         *sources, *macros, *models, os.path.join(HERE, "block_tb.sv")],
        os.path.join(BUILD, "block_compile.log"), 900)
    return os.path.join(objects, "block_tb")


# The long run starts on clk_a, and a short one starts on clk_b to cover the other power-on length.
def whole_block(binary, seed, frames, select, core_after):
    name = "case_%s" % "ab"[select]
    case = write_case(seed, frames, name)
    command = [binary, "+seed=%d" % seed, "+case=%s" % case, "+clk_sel=%d" % select]
    if core_after is not None:
        command.append("+core_after_ps=%f" % core_after)
    log = os.path.join(BUILD, "block_run_%s.log" % "ab"[select])
    return verdict(run(command, log, 300), "BLOCK", log)


def main():
    parser = argparse.ArgumentParser(description="Clock switch simulation of the core clock mux.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=240, help="frames of the whole-block part")
    parser.add_argument("--only", choices=("mux", "block"), help="run one part")
    parser.add_argument("--mux", help="a copy of the clock mux to simulate instead")
    parser.add_argument("--frames-b", type=int, default=12, help="frames of the whole-block run that starts on clk_b")
    parser.add_argument("--core-after-ps", type=float,
                        help="release core_rst_n this long after clk_rst_n at power-on instead of the stated time")
    parser.add_argument("--core-lead-ps", type=float,
                        help="assert core_rst_n this long ahead of clk_rst_n in the mux part instead of 40 ns")
    arguments = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    try:
        models = kit_models()

        if arguments.only != "block":
            start = time.time()
            for line in mux_alone(models, arguments.seed, arguments.mux, arguments.core_lead_ps):
                print("mux: " + line)
            print("mux: passed in %.1f s" % (time.time() - start))

        if arguments.only != "mux":
            start = time.time()
            binary = build_block(models, arguments.mux)
            for select, frames in ((0, arguments.frames), (1, arguments.frames_b)):
                for line in whole_block(binary, arguments.seed, frames, select, arguments.core_after_ps):
                    print("block %s: %s" % ("AB"[select], line))
            print("block: passed in %.1f s, build included" % (time.time() - start))
    except Exception as error:
        print("CLOCK SWITCH FAIL: %s" % error)
        return 1
    print("CLOCK SWITCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
