"""Reads the final GDS back with KLayout and holds it to the final DEF.

Usage: views_gds.py GDS DEF
"""

import os
import re
import sys

import klayout.db as db

TOP = "txeq"
EMPTY_ALLOWED = re.compile(r"^fakeram|^fakeregfile")


def def_header(path):
    """Die box in um and component count from the DEF's head."""
    units = die = components = None
    with open(path) as source:
        for line in source:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
            found = re.match(r"\s*COMPONENTS (\d+) ;", line)
            if found:
                components = int(found.group(1))
                break
    if units is None or die is None or components is None:
        sys.exit(f"views: no units, die area or component count in {path}")
    return [value / units for value in die], components


def main(gds_path, def_path):
    die, components = def_header(def_path)

    layout = db.Layout()
    layout.read(gds_path)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        sys.exit(f"views: top cells of {gds_path} are {tops}, expected {TOP} alone")
    top = layout.cell(TOP)

    # outline within the die
    box = top.dbbox()
    if (box.left < die[0] - 1e-3 or box.bottom < die[1] - 1e-3
            or box.right > die[2] + 1e-3 or box.top > die[3] + 1e-3):
        faults.append(f"top cell spans {box}, outside the die {die}")

    # every placed instance of the DEF, and a layout behind every cell
    placed = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_"):
            placed += instance.size()
    if placed != components:
        faults.append(f"{placed} instances in the top cell, the DEF places {components}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            faults.append(f"cell {cell.name} is empty")

    for fault in faults[:20]:
        print(f"views: {fault}")
    if faults:
        sys.exit(f"views: {len(faults)} faults in {gds_path}")
    print(f"views: {os.path.basename(gds_path)} read, top cell {TOP} of {box.width():.3f} x {box.height():.3f} um, "
          f"{placed} instances as in the DEF, {layout.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
