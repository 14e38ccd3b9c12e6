#!/usr/bin/env python3
# ==============================================================================
# views_gds.py            Final GDS against the routed DEF
# ==============================================================================
# usage: $PYTHON_EXE views_gds.py GDS DEF

import re
import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"views_gds: {message}")


def def_facts(path):
    """Die box in DEF units, units per um and component count of a DEF."""
    die = units = components = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("COMPONENTS"):
                components = int(line.split()[1])
                break
    if die is None or units is None or components is None:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    return die, units, components


def main():
    if len(sys.argv) != 3:
        fail("usage: views_gds.py GDS DEF")
    gds, def_path = sys.argv[1:]
    die, units, components = def_facts(def_path)

    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["rbt"]:
        fail(f"{len(tops)} top cells ({', '.join(tops[:3])}{', ...' if len(tops) > 3 else ''}), not rbt alone")
    top = layout.top_cell()

    # The outline is the die's: the row ends and the pins reach its edges.
    box = top.bbox()
    scale = layout.dbu * units
    found = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if found != die:
        fail(f"bounding box {found} against the DIEAREA {die}")

    # Every component is placed, the fill and tap cells too. Vias are cells
    # of their own in the stream and are counted apart.
    instances = 0
    fill = 0
    vias = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            vias += 1
            continue
        instances += 1
        if name.startswith(("FILLER", "DECAP", "TAPCELL")):
            fill += 1
    if vias == 0:
        fail("no via in the stream")
    if instances != components:
        fail(f"{instances} instances against the DEF's {components} components")
    if fill == 0:
        fail("no fill, decap or tap cell")
    print(f"views_gds: {gds}: top cell rbt, {box.width() * layout.dbu:.3f} by {box.height() * layout.dbu:.3f} um, "
          f"{instances} instances of which {fill} fill, decap and tap cells, {vias} vias")


if __name__ == "__main__":
    main()
