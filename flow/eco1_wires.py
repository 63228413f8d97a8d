"""Lists each net that the ECO stage edited, with the layers, vias and
length of its wire in each DEF given (release 1.0's, then the ECO's).

Usage: eco1_wires.py EDITED_NETS DEF...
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


def report(names, def_path):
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
        vias = set()
        length = 0
        joined = " ".join(text).rstrip(" ;")
        for statement in re.split(r"\+ ROUTED |\bNEW ", joined)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            points = []
            index = 1
            while index < len(tokens) and tokens[index] == "(":
                close = tokens.index(")", index)
                points.append(tokens[index + 1:close])
                index = close + 1
            rest = tokens[index:]
            if rest and rest[0] not in ("RECT", "VIRTUAL", "MASK"):
                vias.add(rest[0])
            if len(points) >= 2:
                layers.add(tokens[0])
                previous = None
                for point in points:
                    x = previous[0] if point[0] == "*" else int(point[0])
                    y = previous[1] if point[1] == "*" else int(point[1])
                    if previous:
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
        if not layers and not vias:
            print(f"wire {name} in {def_path}: no wire")
            continue
        ordered = sorted(layers, key=lambda layer: int(layer[1:]))
        print(f"wire {name} in {def_path}: {' '.join(ordered)} and {' '.join(sorted(vias))}, {length / units:.2f} um")


def main(list_path, def_paths):
    with open(list_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    for def_path in def_paths:
        report(names, def_path)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
