#!/usr/bin/env python3
"""Check the scan chain list against itself and the netlist, and write the
chain table that shift_tb.sv reads: one hex word per chain, the end-to-end
inversion in bit 16 and the length in bits 15:0."""

import re
import sys

CHAIN_COUNT = 16


def fail(message):
    sys.exit(f"chains: {message}")


def read_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 11:
                fail(f"{path}:{number}: {len(fields)} fields, expected 11")
            try:
                index = int(fields[0])
                position, length, load_invert, unload_invert = (int(field) for field in fields[4:8])
            except ValueError:
                fail(f"{path}:{number}: unreadable line")
            if fields[2] != f"scan_in[{index}]" or fields[3] != f"scan_out[{index}]":
                fail(f"{path}:{number}: chain {index} names {fields[2]} and {fields[3]}")
            if load_invert not in (0, 1) or unload_invert not in (0, 1):
                fail(f"{path}:{number}: inversion flags {load_invert} {unload_invert}")
            chains.setdefault(index, []).append(
                (position, length, load_invert ^ unload_invert, fields[8].replace("\\", ""), fields[1]))
    return chains


def scan_flops(path):
    """Instance names of every SDFH in a flat netlist but the spares"""
    pattern = re.compile(r"^\s*(SDFHx\d_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")
    names = set()
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                name = match.group(2).lstrip("\\")

                # Spare flops for metal-only ECOs are on no chain
                if not name.startswith("spare_"):
                    names.add(name)
    return names


def main():
    if len(sys.argv) != 4:
        fail("usage: chains.py CHAIN_LIST NETLIST TABLE")
    chain_list, netlist, table = sys.argv[1:]

    chains = read_chains(chain_list)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"chains {sorted(chains)} in the list, expected 0 to {CHAIN_COUNT - 1}")

    listed = set()
    words = []
    for index in range(CHAIN_COUNT):
        rows = sorted(chains[index])
        length = len(rows)
        if [row[0] for row in rows] != list(range(1, length + 1)):
            fail(f"chain {index}: positions are not 1 to {length}")
        if {row[1] for row in rows} != {length}:
            fail(f"chain {index}: length column {sorted({row[1] for row in rows})} for {length} rows")
        inversions = {row[2] for row in rows}
        if len(inversions) != 1:
            fail(f"chain {index}: load and unload inversion disagree between positions")
        if len({row[4] for row in rows}) != 1:
            fail(f"chain {index}: crosses domains {sorted({row[4] for row in rows})}")
        for row in rows:
            if row[3] in listed:
                fail(f"chain {index}: {row[3]} is listed twice")
            listed.add(row[3])
        inversion = inversions.pop()
        words.append(f"{inversion:01x}{length:04x}")
        print(f"chains: chain {index:2d} {rows[0][4]:3s} {length:5d} flops, end to end {'inverted' if inversion else 'not inverted'}")

    flops = scan_flops(netlist)
    if not flops:
        fail(f"no SDFH flop in {netlist}")
    missing = sorted(listed - flops)
    unlisted = sorted(flops - listed)
    if missing:
        fail(f"{len(missing)} listed flops are no SDFH in the netlist, first {missing[0]}")
    if unlisted:
        fail(f"{len(unlisted)} SDFH flops of the netlist are on no chain, first {unlisted[0]}")

    with open(table, "w") as file:
        file.write("\n".join(words) + "\n")
    print(f"chains: {len(listed)} flops in {CHAIN_COUNT} chains, all SDFH of the netlist")


if __name__ == "__main__":
    main()
