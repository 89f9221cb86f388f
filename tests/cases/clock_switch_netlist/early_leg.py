#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = r"^ \w+ %s +\((.*?)\);\n"
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# The enable of the clk_a leg is the D pin of its latch, or ENA where the leg is an
# integrated clock gate.
def leg_enable(text):
    for match in re.finditer(r"^ \w+ (\\u_clock_mux/u_gate_a/\S+ ) +\((.*?)\);\n", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(2)))
        for pin in ("ENA", "D"):
            if pins.get(pin):
                return pins[pin]
    sys.exit("no cell under u_clock_mux/u_gate_a has an enable pin")


def flop_output(text, flop):
    match = re.search(r"^ DFF\w+ (\\u_clock_mux/%s\$\S+ ) +\((.*?)\);\n" % flop, text, re.M | re.S)
    if match is None:
        sys.exit("no select flop %s in u_clock_mux" % flop)
    pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(2)))
    return pins.get("QN") or pins["Q"]


# The clk_a leg gate takes its enable from the first select flop of its leg instead of the
# second, so the leg starts one stage early.
def main():
    parser = argparse.ArgumentParser(description="Netlist in which the clk_a leg of the core clock mux starts one stage early.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()

    enable = leg_enable(text)
    driver = None
    for match in re.finditer(INSTANCE % r"\S+", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(1)))
        if pins.get("Y") == enable:
            driver = match
            break
    if driver is None:
        sys.exit("nothing drives the enable of u_clock_mux/u_gate_a")

    second = flop_output(text, "leg_a_on")
    first = flop_output(text, "leg_a_first")
    body = driver.group(1)
    replacement = "(%s)" % (first + " " if first.startswith("\\") else first)
    changed = re.sub(r"\(%s *\)" % re.escape(second), lambda match: replacement, body)
    if changed == body:
        sys.exit("the enable of u_clock_mux/u_gate_a does not come from leg_a_on")
    with open(arguments.output, "w") as out:
        out.write(text[:driver.start(1)] + changed + text[driver.end(1):])
    print("the enable of u_clock_mux/u_gate_a now follows %s instead of %s" % (first.strip(), second.strip()))


if __name__ == "__main__":
    main()
