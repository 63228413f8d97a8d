"""Lists each net that the ECO stage edited, with the layers and length of
its new wire, from the final DEF.

Usage: eco1_wires.py EDITED_NETS DEF
"""

import re
import sys


def net_sections(def_path, names):
    """Routing text of the named nets, from the DEF's NETS section."""
    sections = {}
    in_nets = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in names else None
                if current:
                    sections[current] = []
            if current:
                sections[current].append(stripped)
    return sections


def main(list_path, def_path):
    with open(list_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    escaped = {name: name.replace("[", "\\[").replace("]", "\\]") for name in names}
    sections = net_sections(def_path, set(names) | set(escaped.values()))
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    for name in names:
        text = sections.get(name) or sections.get(escaped[name])
        if text is None:
            sys.exit(f"eco1_wires: net {name} is not in {def_path}")
        layers = set()
        length = 0
        for segment in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+([^\n]*?)(?=\s+NEW|\s*;|$)", " ".join(text)):
            layer, rest = segment
            layers.add(layer)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        routed = " ".join(sorted(layers, key=lambda layer: int(layer[1:]))) if layers else "no wire"
        print(f"wire {name}: {routed}, {length / units:.2f} um")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
