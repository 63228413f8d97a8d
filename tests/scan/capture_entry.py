#!/usr/bin/env python3
"""Figures of the entry-pulse timing reports, failing on a missing one or on negative slack."""

import re
import sys

DOMAINS = ["DAC", "feedback", "control"]
PAIRS = [(launch, capture)
         for launch in DOMAINS + ["port"]
         for capture in DOMAINS + ["port"]
         if (launch, capture) != ("port", "port")]


class ReportError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{what}: '{text}' is not a number")


def section(lines, title):
    """Lines after the title, up to the next blank line."""
    if title not in lines:
        raise ReportError(f"no section '{title}'")
    start = lines.index(title) + 1
    end = start
    while end < len(lines) and lines[end].strip():
        end += 1
    return lines[start:end]


def counted(lines, label):
    for line in lines:
        match = re.fullmatch(re.escape(label) + r": (\d+)( .*)?", line)
        if match:
            return int(match.group(1))
    raise ReportError(f"no count '{label}'")


def read_report(path, corner):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0] != f"capture-entry {corner}":
        raise ReportError(f"{path} is not the {corner} report")
    figures = {"corner": corner}

    for key in ("netlist", "parasitics", "constraints"):
        if not any(line.startswith(key + " ") for line in lines):
            raise ReportError(f"no {key} line")
    figures["scan_enables"] = counted(lines, "scan enables held low")

    rows = section(lines, "Clock arrivals at register and SRAM clock pins (scan_clk rise, ps)")
    clocks = {}
    for line in rows[1:]:
        fields = line.split()
        if fields and fields[0] in DOMAINS:
            if len(fields) < 5:
                raise ReportError(f"clock row '{line}' is short")
            clocks[fields[0]] = (int(fields[1]), number(fields[2], line), number(fields[3], line))
    for domain in DOMAINS:
        if domain not in clocks or clocks[domain][0] == 0:
            raise ReportError(f"no clock pins on the {domain} leg")
    figures["clocks"] = clocks
    if len(section(lines, "Sample clock pins (late and early arrival, ps)")) != 3 * len(DOMAINS):
        raise ReportError("sample clock pins missing")

    rows = section(lines, "Endpoints")
    figures["endpoints"] = {label: counted(rows, label)
                            for label in ["all", "scan inputs, not counted", "controllers, reported apart",
                                          "untimed"] + DOMAINS + ["port"]}

    for check in ("setup", "hold"):
        rows = section(lines, f"Slack, {check} (ps)")
        table = {}
        for line in rows[1:]:
            fields = line.split()
            if len(fields) != 5:
                raise ReportError(f"{check} row '{line}' has {len(fields)} fields")
            launch, capture, endpoints, negative, worst = fields
            endpoints = int(endpoints)
            negative = int(negative)
            if worst == "none":
                if endpoints != 0:
                    raise ReportError(f"{check} {launch} to {capture}: {endpoints} endpoints without a worst slack")
                worst = None
            else:
                worst = number(worst, line)
            table[(launch, capture)] = (endpoints, negative, worst)
        for pair in PAIRS:
            if pair not in table:
                raise ReportError(f"{check}: no row for {pair[0]} to {pair[1]}")
        figures[check] = table

        pairs = sum(1 for row in table.values() if row[0] > 0)
        paths = read_paths(section(lines, f"Worst {check} path of each pair"), f"{check} pair")
        if len(paths) != pairs:
            raise ReportError(f"{len(paths)} worst {check} paths for {pairs} pairs")
        paths = read_paths(section(lines, f"Worst {check} paths"), f"worst {check}")
        if not paths:
            raise ReportError(f"no worst {check} paths")
        figures[f"worst_{check}"] = paths

    rows = section(lines, "Controller checks (ps)")
    controllers = {}
    for line in rows[1:]:
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            raise ReportError(f"controller row '{line}' unreadable")
        check, endpoints, negative, worst = fields
        endpoints = int(endpoints)
        if worst == "none":
            if endpoints != 0:
                raise ReportError(f"controller {check}: {endpoints} endpoints without a worst slack")
            worst = None
        else:
            worst = number(worst, line)
        controllers[check] = (endpoints, int(negative), worst)
    if sorted(controllers) != ["hold", "setup"]:
        raise ReportError("controller checks incomplete")
    figures["controllers"] = controllers
    paths = section(lines, "Controller paths")
    if len(paths) != sum(row[0] for row in controllers.values()):
        raise ReportError("controller paths missing")
    for line in paths:
        check, _, path = line.partition(" ")
        if check not in controllers:
            raise ReportError(f"controller path '{line}' unreadable")
        read_paths([path], "controller")
    return figures


def read_paths(rows, what):
    pattern = r"path (-?[\d.]+) launch (\S+) (-|-?[\d.]+) capture (\S+) (-?[\d.]+) from (\S+) to (\S+)"
    paths = []
    for line in rows:
        match = re.fullmatch(pattern, line)
        if not match:
            raise ReportError(f"{what} path '{line}' unreadable")
        paths.append(match.groups())
    return paths


def main():
    folder = sys.argv[1]
    corners = sys.argv[2:]
    if not corners:
        print("capture-entry: no corner given")
        return 1
    failed = False
    for corner in corners:
        path = f"{folder}/entry_{corner}.rpt"
        try:
            figures = read_report(path, corner)
        except (OSError, ReportError, ValueError) as error:
            print(f"capture-entry {corner}: FAIL, {error}")
            failed = True
            continue

        clocks = ", ".join(f"{domain} {clocks[0]} pins {clocks[1]:.1f} to {clocks[2]:.1f} ps"
                           for domain, clocks in figures["clocks"].items())
        print(f"capture-entry {corner}: scan_clk through each scan leg: {clocks}")
        for check in ("setup", "hold"):
            table = figures[check]
            worst = min(row[2] for row in table.values() if row[2] is not None)
            negative = sum(row[1] for row in table.values())
            print(f"capture-entry {corner} {check}: worst {worst:.1f} ps, {negative} negative")
            for (launch, capture), (endpoints, misses, slack) in table.items():
                shown = "none" if slack is None else f"{slack:.1f} ps"
                print(f"  {launch:9s} {capture:9s} {endpoints:6d} endpoints {misses:5d} negative, worst {shown}")
            if negative:
                print(f"capture-entry {corner} {check}: FAIL, {negative} negative slacks "
                      f"(listed in {folder}/negative_{corner}.txt)")
                failed = True
            endpoints, negative, worst = figures["controllers"][check]
            shown = "none" if worst is None else f"{worst:.1f} ps"
            print(f"capture-entry {corner} {check} in the controllers: {endpoints} endpoints, "
                  f"{negative} negative, worst {shown}")
            if negative:
                print(f"capture-entry {corner} {check} in the controllers: FAIL")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
