#!/usr/bin/env python3
# ==============================================================================
# pins_table.py           Pin order of the routed block, as reStructuredText
# ==============================================================================
# openroad -python -exit scripts/pins_table.py --database build/stages/final.odb
#   --limits signoff/rbt.limits.toml --commit COMMIT --output doc/pins.rst

import argparse
import fnmatch
import os
import sys
import tomllib

import odb

# Interfaces by port prefix, first match wins: name, clock and edge
INTERFACES = [
    ("cmd_",         "barrier command",        "core_clk",   "west"),
    ("disp_",        "release to dispatcher",  "core_clk",   "west"),
    ("be_wn_",       "write notification",     "core_clk",   "south"),
    ("l2_req_",      "L2 request",             "core_clk",   "south"),
    ("l2_ack_",      "local acknowledgment",   "core_clk",   "south"),
    ("d2d_req_",     "die-to-die request",     "core_clk",   "east"),
    ("d2d_ack",      "remote acknowledgment",  "core_clk",   "east"),
    ("ahb_",         "AHB-Lite",               "fabric_clk", "north"),
    ("core_clk",     "clock",                  "none",       "north"),
    ("fabric_clk",   "clock",                  "none",       "north"),
    ("core_rst_n",   "reset",                  "core_clk",   "north"),
    ("fabric_rst_n", "reset",                  "fabric_clk", "north"),
    ("die_id",       "strap",                  "static",     "north"),
    ("scan_en",      "test",                   "static",     "north"),
    ("test_mode",    "test",                   "static",     "north"),
    ("scan_",        "test",                   "scan_clk",   "north"),
]
EDGES = ["west", "south", "east", "north"]
CLOCK_PORTS = ("core_clk", "fabric_clk")


def fail(message):
    print(f"pins_table: {message}", file=sys.stderr)
    sys.exit(1)


def interface_of(name):
    for prefix, interface, clock, edge in INTERFACES:
        if name.startswith(prefix):
            return interface, clock, edge
    fail(f"port {name} belongs to no interface")


def read_budgets(path):
    """The functional-mode [[timing.port]] entries in file order, "*" last."""
    with open(path, "rb") as text:
        limits = tomllib.load(text)
    named = []
    default = None
    for entry in limits.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        if "name" not in entry:
            fail(f"{path}: a [[timing.port]] entry without a name")
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if patterns == ["*"]:
            default = entry
        else:
            named.append((patterns, entry))
    if default is None:
        fail(f"{path}: no [[timing.port]] entry for every port")
    return named, default


def budget_ps(name, direction, budgets):
    named, default = budgets
    entry = default
    for patterns, candidate in named:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            entry = candidate
            break
    key = "input_ns" if direction == "in" else "output_ns"
    if key not in entry:
        fail(f"no {key} for {name}")
    return round(entry[key][1] * 1000)


def edge_of(box, width, height):
    """The die edge that a pin shape touches."""
    touching = []
    if box.xMin() == 0:
        touching.append("west")
    if box.xMax() == width:
        touching.append("east")
    if box.yMin() == 0:
        touching.append("south")
    if box.yMax() == height:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def read_pins(path, budgets):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        fail("the die does not start at the origin")
    width, height = die.xMax(), die.yMax()

    pins = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(f"{name} has {len(boxes)} pin shapes")
        box = boxes[0]
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[bterm.getIoType()]
        interface, clock, expected_edge = interface_of(name)
        edge = edge_of(box, width, height)
        if edge != expected_edge:
            fail(f"{name} is on the {edge} edge, its interface on the {expected_edge}")
        budget = "none" if name in CLOCK_PORTS else f"{budget_ps(name, direction, budgets):,} ps"
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        along = y if edge in ("west", "east") else x
        pins.append(dict(name=name, direction=direction, interface=interface, clock=clock, edge=edge,
                         layer=box.getTechLayer().getName(), x=x, y=y, along=along, budget=budget))
    if not pins:
        fail(f"{path} has no pins")
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["along"]))
    return pins, width / units, height / units


def table(columns, rows):
    """A simple reStructuredText table, with a rule under the header."""
    widths = [max(len(str(value)) for value in [title] + [row[index] for row in rows])
              for index, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    budgets = read_budgets(arguments.limits)
    pins, width, height = read_pins(arguments.database, budgets)

    summary = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            continue
        layers = ", ".join(sorted({pin["layer"] for pin in on_edge}))
        interfaces = []
        for pin in on_edge:
            if pin["interface"] not in interfaces:
                interfaces.append(pin["interface"])
        summary.append((edge, len(on_edge), layers, f"{on_edge[0]['along']:.3f} to {on_edge[-1]['along']:.3f}",
                        ", ".join(interfaces)))

    rows = [(index + 1, pin["name"], pin["direction"], pin["interface"], pin["clock"], pin["edge"], pin["layer"],
             f"{pin['x']:.3f}", f"{pin['y']:.3f}", pin["budget"]) for index, pin in enumerate(pins)]

    text = f"""\
.. Generated by scripts/pins_table.py from the build of {arguments.commit}, database
   {arguments.database}
   Run the script again rather than edit this file.

####################
Putty-RBT pin order
####################

The block is {width:.3f} um wide and {height:.3f} um high, with its origin at
the south-west corner. Its {len(pins)} signal pins sit on the four edges, each
facing the unit that it talks to. VDD and VSS have no edge pins. They are the
M9 straps under the bump pads, and the LEF abstract gives their shapes.

===========
1. Edges
===========

The table below gives the pins of each edge, with the span of their centres
along it in um.

{table(["Edge", "Pins", "Layer", "Span (um)", "Interfaces"], summary)}

===========
2. Pins
===========

The table below lists every signal pin in order along its edge: the west and
east edges from south to north, the south and north edges from west to east.
X and Y are the pin centre in um. The budget is the port's input or output
delay in functional mode, measured from the clock edge at the block boundary,
as the specification's limits give it.

{table(["#", "Pin", "Dir", "Interface", "Clock", "Edge", "Layer", "X", "Y", "Budget"], rows)}
"""
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"pins_table: {arguments.output}: {len(pins)} pins from {arguments.database}")


if __name__ == "__main__":
    main()
