#!/usr/bin/env python3
"""SDF from OpenSTA, rewritten for Icarus.

Icarus reads no COND and runs no timing checks, and it cannot annotate a wire
to or from a port of the annotated module. Each arc keeps the largest of its
conditional and unconditional delays, in ns, rise and fall apart. Wires are
dropped. Inside the netlist they have no delay, since it has no parasitics,
and a port's wire holds the driving buffer's own delay, which belongs to the
cell outside the register block. LVT cells are simulated with the kit's RVT models, the
only ones it has, and keep their own delays.
"""

import argparse
import re
import sys


def fail(message):
    print(f"race_sdf: FAIL {message}")
    sys.exit(1)


def parse(text):
    tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail("unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        fail("unbalanced parentheses")
    return stack[0][0]


def largest_ns(value):
    # (min:typ:max), or () for an arc without a value
    if not value:
        fail("IOPATH with an empty delay")
    numbers = [float(n) for n in value[0].split(":") if n]
    if not numbers:
        fail(f"unparsed delay {value}")
    return max(numbers) / 1000.0


def emit(node):
    if isinstance(node, str):
        return node
    return "(" + " ".join(emit(item) for item in node) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.raw) as file:
        tree = parse(file.read())
    if not tree or tree[0] != "DELAYFILE":
        fail("no DELAYFILE")

    header = []
    cells = {}
    wires = 0
    port_wires = 0
    for item in tree[1:]:
        key = item[0]
        if key in ("SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "VERSION", "DIVIDER"):
            header.append(item)
        elif key == "TIMESCALE":
            if item[1:] != ["1ps"]:
                fail(f"timescale {item[1:]}, expected 1ps")
            header.append(["TIMESCALE", "1ns"])
        elif key in ("VOLTAGE", "PROCESS", "TEMPERATURE"):
            continue
        elif key == "CELL":
            celltype = None
            instance = None
            arcs = {}
            for part in item[1:]:
                if part[0] == "CELLTYPE":
                    celltype = re.sub(r'_ASAP7_75t_L"$', '_ASAP7_75t_R"', part[1])
                elif part[0] == "INSTANCE":
                    instance = part[1] if len(part) > 1 else ""
                elif part[0] == "TIMINGCHECK":
                    continue
                elif part[0] == "DELAY":
                    for block in part[1:]:
                        if block[0] != "ABSOLUTE":
                            fail(f"{instance}: delay block {block[0]}")
                        for entry in block[1:]:
                            if entry[0] == "COND":
                                entry = entry[-1]
                            if entry[0] == "INTERCONNECT":
                                if "/" not in entry[1] or "/" not in entry[2]:
                                    port_wires += 1
                                elif any(largest_ns(value) != 0.0 for value in entry[3:]):
                                    fail(f"wire {entry[1]} to {entry[2]} has a delay")
                                else:
                                    wires += 1
                            elif entry[0] == "IOPATH":
                                key_arc = (emit(entry[1]), entry[2])
                                values = [largest_ns(value) for value in entry[3:]]
                                if len(values) not in (1, 2):
                                    fail(f"{instance}: IOPATH with {len(values)} values")
                                if len(values) == 1:
                                    values = values * 2
                                old = arcs.get(key_arc, [0.0, 0.0])
                                arcs[key_arc] = [max(a, b) for a, b in zip(old, values)]
                            else:
                                fail(f"{instance}: unparsed entry {emit(entry)}")
                else:
                    fail(f"unparsed cell part {emit(part)}")
            if instance is None or celltype is None:
                fail("cell without type or instance")
            if arcs:
                if instance in cells:
                    fail(f"instance {instance} twice")
                cells[instance] = (celltype, arcs)
        else:
            fail(f"unparsed header item {emit(item)}")

    # Every cell of the netlist but the tie cells must have its arcs
    with open(args.netlist) as file:
        instances = re.findall(r"^\s+(\w+)\s+(\\?\S+)\s*\(\s*$", file.read(), re.M)
    missing = [name for cell, name in instances
               if not cell.startswith("TIE") and name not in cells]
    if not instances:
        fail(f"no cells in {args.netlist}")
    if missing:
        fail(f"{len(missing)} cells without delays, such as {missing[:5]}")

    with open(args.out, "w") as out:
        out.write(f"(DELAYFILE\n")
        for item in header:
            out.write(f" {emit(item)}\n")
        for instance, (celltype, arcs) in cells.items():
            out.write(f" (CELL\n  (CELLTYPE {celltype})\n  (INSTANCE {instance})\n")
            out.write("  (DELAY\n   (ABSOLUTE\n")
            for (source, sink), (rise, fall) in arcs.items():
                out.write(f"    (IOPATH {source} {sink} ({rise:.6f}) ({fall:.6f}))\n")
            out.write("   )\n  )\n )\n")
        out.write(")\n")

    arcs = sum(len(arcs) for _, arcs in cells.values())
    print(f"race_sdf: {len(cells)} cells, {arcs} arcs, {wires} wires of zero delay and {port_wires} port wires dropped")


if __name__ == "__main__":
    main()
