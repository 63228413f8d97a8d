"""Finds, for each net that the ECO gave new wire, a window of a sign-off DRC
run whose GDS draws every new wire, via and patch of that net. Fails when a
net has no such window.

Usage: $PYTHON_EXE eco/link_windows.py EDITED_NETS BASE_DEF ECO_DEF DRC_DIR
"""

import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from eco1_wires import net_sections  # noqa: E402

# ASAP7 GDS layers of the routing metals and cuts
METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
CUT = {"VIA12": 21, "VIA23": 25, "VIA34": 35, "VIA45": 45, "VIA56": 55, "VIA67": 65}


def statements(def_path, names):
    sections = net_sections(def_path, set(names))
    result = {}
    for name in names:
        joined = " ".join(sections.get(name, [])).rstrip(" ;")
        result[name] = [part.strip() for part in re.split(r"\+ ROUTED |\bNEW ", joined)[1:]]
    return result


def shapes(statement):
    """(GDS layer, box in DEF units) for each wire, via cut and patch of a
    statement. A wire's box is its centre line, and a via's its centre, each
    widened by one unit."""
    layer = statement.split()[0]
    points = []
    previous = None
    for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split(" RECT ")[0]):
        x = previous[0] if x_text == "*" else int(x_text)
        y = previous[1] if y_text == "*" else int(y_text)
        points.append((x, y))
        previous = (x, y)
    tail = statement.split(")")[-1].split()
    rect = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
    found = []
    if rect:
        x, y = points[0]
        dx1, dy1, dx2, dy2 = map(int, rect.groups())
        found.append((METAL[layer], (x + dx1, y + dy1, x + dx2, y + dy2)))
    elif len(points) >= 2:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            found.append((METAL[layer], (min(x1, x2), min(y1, y2), max(x1, x2) + 1, max(y1, y2) + 1)))
    elif tail and tail[0] in CUT:
        x, y = points[0]
        found.append((CUT[tail[0]], (x, y, x + 1, y + 1)))
    else:
        sys.exit(f"link_windows: statement not understood: {statement}")
    return found


def drawn(top, layout, layer, box, units):
    index = layout.find_layer(layer, 0)
    if index is None:
        return False
    region = db.Region(top.begin_shapes_rec(index))
    x1, y1, x2, y2 = (value / units for value in box)
    probe = db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    return (probe - region).is_empty()


def main(list_path, base_def, eco_def, drc_dir):
    with open(list_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    before = statements(base_def, names)
    after = statements(eco_def, names)
    links = {}
    for name in names:
        added = [part for part in after[name] if part not in before[name]]
        if added:
            links[name] = [shape for part in added for shape in shapes(part)]
    if not links:
        sys.exit("link_windows: no edited net gained wire")

    windows = sorted(glob.glob(os.path.join(drc_dir, "window*.gds")),
                     key=lambda path: int(re.findall(r"window(\d+)\.gds$", path)[0]))
    if not windows:
        sys.exit(f"link_windows: no window GDS in {drc_dir}")

    covered = {name: [] for name in links}
    for path in windows:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        for name, parts in links.items():
            if all(drawn(top, layout, layer, box, 1000) for layer, box in parts):
                covered[name].append(os.path.basename(path))

    missing = 0
    for name, parts in links.items():
        xs = [value for _, box in parts for value in (box[0], box[2])]
        ys = [value for _, box in parts for value in (box[1], box[3])]
        extent = f"({min(xs) / 1000:.3f} {min(ys) / 1000:.3f}) ({max(xs) / 1000:.3f} {max(ys) / 1000:.3f})"
        where = ", ".join(covered[name]) if covered[name] else "no window"
        print(f"link {name}: {len(parts)} shapes in {extent} um, drawn whole in {where}")
        missing += not covered[name]
    print(f"link_windows: {len(links) - missing} of {len(links)} links drawn whole in one of {len(windows)} windows")
    return 1 if missing else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
