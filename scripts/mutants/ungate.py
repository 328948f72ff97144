#!/usr/bin/env python3
"""Turns the clock gates of a flattened netlist into flip-flop enables.

A gated flip-flop takes its data on a clk_dsp edge only when the gate's
enable was high in that cycle, which is what the latch in the cell
does. Each gate cell becomes an OR of GATE and SCE driving the old GCLK
net, and every flip-flop on that net moves to the free-running clock
with a hold multiplexer in front of D. Asynchronous resets and loads are kept.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

gate_pattern = re.compile(r"^  cell \\sg13g2_slgcp_1 (\S+)\n(.*?)^  end\n", re.M | re.S)
flop_pattern = re.compile(r"^  cell \$(dff|adff|aldff) (\S+)\n(.*?)^  end\n", re.M | re.S)


def pin(body, name):
    return re.search(r"connect \\" + name + r" (.+)\n", body).group(1)


gates = {}
count = 0


def replace_gate(match):
    global count
    body = match.group(2)
    gates[pin(body, "GCLK")] = pin(body, "CLK")
    count += 1
    return (f"  cell $or \\ungate_or_{count}\n"
            f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
            f"    parameter \\A_WIDTH 1\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A {pin(body, 'GATE')}\n"
            f"    connect \\B {pin(body, 'SCE')}\n"
            f"    connect \\Y {pin(body, 'GCLK')}\n"
            f"  end\n")


text = gate_pattern.sub(replace_gate, text)

moved = 0


def replace_flop(match):
    global moved
    kind, name, body = match.groups()
    clock = pin(body, "CLK")
    if clock not in gates:
        return match.group(0)
    moved += 1
    size = re.search(r"parameter \\WIDTH (\d+)", body).group(1)
    data = pin(body, "D")
    held = f"\\ungate_d_{moved}"
    body = body.replace(f"connect \\CLK {clock}\n", f"connect \\CLK {gates[clock]}\n")
    body = body.replace(f"connect \\D {data}\n", f"connect \\D {held}\n")
    return (f"  wire width {size} {held}\n"
            f"  cell $mux \\ungate_mux_{moved}\n"
            f"    parameter \\WIDTH {size}\n"
            f"    connect \\A {pin(body, 'Q')}\n"
            f"    connect \\B {data}\n"
            f"    connect \\S {clock}\n"
            f"    connect \\Y {held}\n"
            f"  end\n"
            f"  cell ${kind} {name}\n{body}  end\n")


text = flop_pattern.sub(replace_flop, text)
others = re.findall(r"^  cell \$(\w*(?:dff|dlatch)\w*|ff) ", text, re.M)
if set(others) - {"dff", "adff", "aldff"}:
    sys.exit("ungate.py: unexpected register cells " + " ".join(sorted(set(others))))

open(target, "w").write(text)
print(f"ungate.py: {count} clock gates, {moved} flip-flops given enables")
