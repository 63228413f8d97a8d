#!/usr/bin/env python3
"""Broken copies of the cut netlist and its SS SDF, each of which occ_final_tb must fail."""

import os
import re
import sys

build, out = sys.argv[1], sys.argv[2]


def fail(message):
    sys.exit(f"final_mutants: FAIL {message}")


def cell_of(netlist, name):
    match = re.search(rf"^\s*// {re.escape(name)}\n\s*(\w+) (cell_\d+) \((.*)\);$", netlist, re.M)
    if not match:
        fail(f"{name} is not in the cut netlist")
    return match


def edit_cell(sdf, cell, edit):
    start = sdf.find(f"(INSTANCE {cell})")
    if start < 0:
        fail(f"{cell} has no delay in the SDF")
    end = sdf.find("(CELL", start)
    end = len(sdf) if end < 0 else end
    block = sdf[start:end]
    changed = edit(block)
    if changed == block:
        fail(f"nothing changed in the SDF of {cell}")
    return sdf[:start] + changed + sdf[end:]


with open(os.path.join(build, "clocks.v")) as file:
    netlist = file.read()
with open(os.path.join(build, "clocks_ss.sdf")) as file:
    sdf = file.read()

for name in ("short", "no_latch", "unannotated", "entry_drop"):
    os.makedirs(os.path.join(out, name), exist_ok=True)

# short: the DAC merge cell rises 100 ps late from its fast input, so every
# DAC pulse is about 400 ps wide
merge = cell_of(netlist, "u_occ_dac/u_merge/u_or").group(2)


def late_rise(block):
    def shift(match):
        return f"{match.group(1)}({float(match.group(2)) + 0.1:.6f})"
    return re.sub(r"(\(IOPATH A Y )\(([0-9.]+)\)", shift, block, count=1)


with open(os.path.join(out, "short", "clocks_ss.sdf"), "w") as file:
    file.write(edit_cell(sdf, merge, late_rise))

# no_latch: the feedback controller's fast gate is a plain AND of the clock
# and its enable, with the gate's own delays
gate = cell_of(netlist, "u_occ_fb/u_fast_gate/u_icg")
pins = dict(re.findall(r"\.(\w+)\((\w+)\)", gate.group(3)))
and_gate = f"AND2x2_ASAP7_75t_R {gate.group(2)} (.A({pins['CLK']}), .B({pins['ENA']}), .Y({pins['GCLK']}));"
with open(os.path.join(out, "no_latch", "clocks.v"), "w") as file:
    file.write(netlist.replace(gate.group(0).split("\n")[-1].strip(), and_gate))


def and_delays(block):
    block = block.replace('"ICGx2_ASAP7_75t_R"', '"AND2x2_ASAP7_75t_R"')
    return re.sub(r"\(IOPATH CLK GCLK (\([0-9.]+\) \([0-9.]+\))\)", r"(IOPATH A Y \1) (IOPATH B Y \1)", block)


def and_type(text):
    start = text.find(f"(INSTANCE {gate.group(2)})")
    head = text.rfind('"ICGx2_ASAP7_75t_R"', 0, start)
    if head < 0 or start - head > 80:
        fail("no cell type ahead of the fast gate's delays")
    return text[:head] + '"AND2x2_ASAP7_75t_R"' + text[head + len('"ICGx2_ASAP7_75t_R"'):]


with open(os.path.join(out, "no_latch", "clocks_ss.sdf"), "w") as file:
    file.write(edit_cell(and_type(sdf), gate.group(2), and_delays))

# unannotated: the wires are left out of the SDF
kept = [line for line in sdf.split("\n") if "(INTERCONNECT" not in line]
if len(kept) == len(sdf.split("\n")):
    fail("the SDF has no wires")
with open(os.path.join(out, "unannotated", "clocks_ss.sdf"), "w") as file:
    file.write("\n".join(kept))

# entry_drop: the DAC controller's scan gate is enabled by scan_on and the
# scan_en pin together, so it closes as soon as scan_en falls and the scan
# pulse into capture never reaches the DAC registers
scan_gate = cell_of(netlist, "u_occ_dac/u_scan_gate/u_icg")
enable = dict(re.findall(r"\.(\w+)\((\w+)\)", scan_gate.group(3)))["ENA"]
gate_line = scan_gate.group(0).split("\n")[-1].strip()
mutant = netlist.replace(gate_line, gate_line.replace(f".ENA({enable})", ".ENA(entry_drop_enable)")
                         + f"\n  AND2x2_ASAP7_75t_R entry_drop_gate (.A({enable}), .B(scan_en), .Y(entry_drop_enable));")
mutant = mutant.replace("  wire tie_0 = 1'b0;", "  wire entry_drop_enable;\n  wire tie_0 = 1'b0;", 1)
if mutant.count("entry_drop_enable") != 3:
    fail("the DAC scan gate's enable was not rewired")
with open(os.path.join(out, "entry_drop", "clocks.v"), "w") as file:
    file.write(mutant)
gate_name = scan_gate.group(2)
wire, count = re.subn(rf"\(INTERCONNECT \S+/\w+ {gate_name}/ENA ", f"(INTERCONNECT entry_drop_gate/Y {gate_name}/ENA ", sdf)
if count != 1:
    fail("no wire into the DAC scan gate's enable in the SDF")
with open(os.path.join(out, "entry_drop", "clocks_ss.sdf"), "w") as file:
    file.write(wire)

print("final_mutants: short, no_latch, unannotated and entry_drop written")
