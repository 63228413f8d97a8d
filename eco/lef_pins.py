"""Compares the PIN sections of two LEF abstracts of txeq: same pins, with
the same direction, use and shapes.

Usage: lef_pins.py RELEASE_LEF ECO_LEF
"""

import re
import sys


def pins(path):
    """Text of every PIN section, by pin name."""
    sections = {}
    name = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if name is None:
                match = re.match(r"PIN\s+(\S+)$", stripped)
                if match:
                    name = match.group(1)
                    sections[name] = []
                continue
            if stripped == f"END {name}":
                name = None
                continue
            sections[name].append(" ".join(stripped.split()))
    return sections


def main(release_path, eco_path):
    release = pins(release_path)
    eco = pins(eco_path)
    if not release:
        sys.exit(f"lef_pins: no PIN section in {release_path}")
    differ = sorted(name for name in set(release) | set(eco) if release.get(name) != eco.get(name))
    for name in differ[:20]:
        print(f"lef_pins: pin {name} differs")
    if differ:
        sys.exit(f"lef_pins: {len(differ)} of {len(release)} pins differ")
    print(f"lef_pins: {len(release)} pins, the same in both abstracts")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
