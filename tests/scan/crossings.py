#!/usr/bin/env python3
"""Figures of the crossing sessions, judged. A missing file, line or figure fails."""

import argparse
import re
import sys

CORNERS = {"ss": "SS", "ff": "FF"}
SLACK = re.compile(r"slack (setup|hold) (\S+) (\S+) (?:none|(-?[\d.]+) endpoints (\d+) negative (\d+) unbounded (\d+) "
                   r"from (\S+) to (\S+))")
LEAD = re.compile(r"lead (\S+) (?:none|(-?[\d.]+)(?: endpoints (\d+))? to (\S+))")


class ReadError(Exception):
    pass


def read_figures(folder, mode, corner):
    path = f"{folder}/{mode}_{corner}.txt"
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError:
        raise ReadError(f"no figures for {mode} at {CORNERS[corner]} ({path})")
    if not lines or lines[0] != f"crossings {mode} {corner}":
        raise ReadError(f"{path} is not the {mode} {corner} reading")
    if lines[-1] != "end":
        raise ReadError(f"{path} stops early")
    figures = {"slack": {}, "lead": {}, "worst": {}}
    for line in lines[1:-1]:
        key = line.split(" ", 1)[0]
        if key in ("database", "parasitics", "constraints", "periods"):
            figures[key] = line.split(" ", 1)[1]
        elif key == "slack":
            match = SLACK.fullmatch(line)
            if not match:
                raise ReadError(f"unreadable line in {path}: {line}")
            check, start, end, slack, endpoints, negative, unbounded, source, sink = match.groups()
            figures["slack"][(check, start, end)] = None if slack is None else {
                "slack": float(slack), "endpoints": int(endpoints), "negative": int(negative),
                "unbounded": int(unbounded), "from": source, "to": sink}
        elif key == "worst":
            match = re.fullmatch(r"worst (setup|hold) (-?[\d.]+)", line)
            if not match:
                raise ReadError(f"unreadable line in {path}: {line}")
            figures["worst"][match.group(1)] = float(match.group(2))
        elif key == "lead":
            match = LEAD.fullmatch(line)
            if not match:
                raise ReadError(f"unreadable line in {path}: {line}")
            name, lead, endpoints, sink = match.groups()
            figures["lead"][name] = None if lead is None else {
                "lead": float(lead), "endpoints": None if endpoints is None else int(endpoints), "to": sink}
        else:
            raise ReadError(f"unreadable line in {path}: {line}")
    for key in ("database", "parasitics", "constraints", "periods"):
        if key not in figures:
            raise ReadError(f"{path} has no {key} line")
    return figures


def slack(figures, check, start, end, corner):
    key = (check, start, end)
    if key not in figures["slack"]:
        raise ReadError(f"no {check} figure from {start} to {end} at {CORNERS[corner]}")
    row = figures["slack"][key]
    if row is None:
        raise ReadError(f"no {check} path from {start} to {end} at {CORNERS[corner]}")
    return row


def show(row):
    return f"{row['slack']:+.1f} ps, {row['endpoints']} endpoints, {row['from']} to {row['to']}"


def crossings(folder, corners):
    """Paths between scan_clk and dac_clk in capture, each way. Their setup is
    held to the fast bound at SS, so an endpoint timed against a clock edge
    instead means that the constraints lost the bound. They have no hold check,
    because scan_clk is still around the trigger, so a hold path at FF means
    that the constraints lost that exception."""
    failed = False
    for corner in corners:
        check = {"ss": "setup", "ff": "hold"}[corner]
        figures = read_figures(folder, "capture", corner)
        if corner == corners[0]:
            print(f"crossings: database {figures['database']}")
            print(f"crossings: parasitics {figures['parasitics']}, clocks (ps) {figures['periods']}")
        if check not in figures["worst"]:
            raise ReadError(f"no worst {check} figure of capture at {CORNERS[corner]}")
        print(f"crossings {check} at {CORNERS[corner]}, every path of capture: {figures['worst'][check]:+.1f} ps")
        for start, end in (("scan_clk", "dac_clk"), ("dac_clk", "scan_clk")):
            key = (check, start, end)
            if key not in figures["slack"]:
                raise ReadError(f"no {check} figure from {start} to {end} at {CORNERS[corner]}")
            row = figures["slack"][key]
            if check == "hold":
                if row is None:
                    print(f"crossings hold at FF, {start} to {end}: no path, as the constraints give")
                else:
                    print(f"crossings hold at FF, {start} to {end}: FAIL, {row['endpoints']} endpoints timed "
                          f"for hold ({show(row)})")
                    failed = True
                continue
            if row is None:
                raise ReadError(f"no setup path from {start} to {end} at {CORNERS[corner]}")
            print(f"crossings setup at {CORNERS[corner]}, {start} to {end}: {show(row)}")
            if row["unbounded"]:
                print(f"crossings setup at {CORNERS[corner]}, {start} to {end}: FAIL, "
                      f"{row['unbounded']} endpoints timed without the fast bound")
                failed = True
            if row["negative"] or row["slack"] < 0:
                print(f"crossings setup at {CORNERS[corner]}, {start} to {end}: FAIL, "
                      f"{row['negative']} negative endpoints")
                failed = True
    return failed


def window(folder, published):
    """Skew between the dac_clk and ctl_clk pins that the func crossings take.
    A later ctl_clk edge eats the hold of dac_clk to ctl_clk and the setup of
    ctl_clk to dac_clk, an earlier one the other two."""
    failed = False
    ss = read_figures(folder, "func", "ss")
    ff = read_figures(folder, "func", "ff")
    print(f"window: database {ss['database']}")
    print(f"window: parasitics {ss['parasitics']}, clocks (ps) {ss['periods']}")
    for label, figures, check in (("setup at SS", ss, "setup"), ("hold at SS", ss, "hold"), ("hold at FF", ff, "hold")):
        if check not in figures["worst"]:
            raise ReadError(f"no worst {label} figure of func")
        print(f"window {label}, every path of func: {figures['worst'][check]:+.1f} ps")
    setup_forward = slack(ss, "setup", "dac_clk", "ctl_clk", "ss")
    setup_back = slack(ss, "setup", "ctl_clk", "dac_clk", "ss")
    for label, figures, corner in (("setup at SS", ss, None), ("hold at SS", ss, "ss"), ("hold at FF", ff, "ff")):
        for start, end in (("ctl_clk", "dac_clk"), ("dac_clk", "ctl_clk")):
            row = slack(figures, label.split()[0], start, end, corner or "ss")
            print(f"window {label}, {start} to {end}: {show(row)}")
            if row["negative"] or row["slack"] < 0:
                print(f"window {label}, {start} to {end}: FAIL, negative slack")
                failed = True
    for corner, figures in (("ss", ss), ("ff", ff)):
        hold_forward = slack(figures, "hold", "dac_clk", "ctl_clk", corner)
        hold_back = slack(figures, "hold", "ctl_clk", "dac_clk", corner)
        after = min((hold_forward["slack"], "hold of dac_clk to ctl_clk"),
                    (setup_back["slack"], "setup of ctl_clk to dac_clk at SS"))
        before = min((hold_back["slack"], "hold of ctl_clk to dac_clk"),
                     (setup_forward["slack"], "setup of dac_clk to ctl_clk at SS"))
        limit_after, limit_before = published[corner]
        holds = after[0] >= limit_after and before[0] >= limit_before
        print(f"window at {CORNERS[corner]}: ctl_clk at most {after[0]:.1f} ps after dac_clk ({after[1]}) "
              f"and at most {before[0]:.1f} ps before it ({before[1]}); the integration notes give "
              f"{limit_after:.1f} after and {limit_before:.1f} before: {'holds' if holds else 'FAIL, does not hold'}")
        failed |= not holds
    return failed


def lead(folder, limit):
    """Lead of the scan_en fall at its pin over the scan_clk edge that enters
    capture. The integration notes measure it at the controllers' scan_on
    flops. The scan flops' SE pins and the clock gates' SE pins must have seen
    it too, or the entry edge shifts or opens a gate where a capture is meant."""
    failed = False
    figures = read_figures(folder, "shift", "ss")
    print(f"scan_en: database {figures['database']}")
    print(f"scan_en: parasitics {figures['parasitics']}, clocks (ps) {figures['periods']}")
    judged = (("u_occ_dac", "DAC controller's scan_on"), ("u_occ_fb", "feedback controller's scan_on"),
              ("scan_enable", "scan flop SE pins"), ("clock_gate", "clock gate SE pins"))
    for name, label in judged:
        row = figures["lead"].get(name)
        if row is None:
            raise ReadError(f"no scan_en path to the {label}")
        count = "" if row["endpoints"] is None else f", {row['endpoints']} endpoints"
        holds = row["lead"] <= limit
        print(f"scan_en lead at SS, {label}: {row['lead']:.1f} ps{count}, worst {row['to']}; "
              f"the rule gives {limit:.0f} ps: {'holds' if holds else 'FAIL, does not hold'}")
        failed |= not holds
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reading", choices=["crossings", "integration"])
    parser.add_argument("folder")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=["ss", "ff"])
    parser.add_argument("--window-ff", nargs=2, type=float, metavar=("AFTER", "BEFORE"))
    parser.add_argument("--window-ss", nargs=2, type=float, metavar=("AFTER", "BEFORE"))
    parser.add_argument("--lead", type=float)
    arguments = parser.parse_args()

    tag = arguments.reading
    try:
        if tag == "crossings":
            failed = crossings(arguments.folder, arguments.corners)
        else:
            if arguments.window_ff is None or arguments.window_ss is None or arguments.lead is None:
                raise ReadError("the published window and lead are not given")
            published = {"ff": arguments.window_ff, "ss": arguments.window_ss}
            failed = window(arguments.folder, published)
            failed |= lead(arguments.folder, arguments.lead)
    except ReadError as error:
        print(f"{tag}: FAIL, {error}")
        return 1
    print(f"{tag}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
