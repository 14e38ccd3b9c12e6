#!/usr/bin/env python3
# ==============================================================================
# doc_figures.py          Build figures for the integration notes and views
# ==============================================================================
# $PYTHON_EXE scripts/doc_figures.py [BUILD] [--signoff RUN] [--checkout DIR]

import argparse
import contextlib
import filecmp
import io
import json
import os
import re
import sys
import tomllib
from collections import Counter

CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"doc_figures: {message}")


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        fail(f"{where}: {text!r} is not a number")


def heading(title):
    print()
    print(title)
    print("-" * len(title))


def show(label, value, source):
    print(f"  {label:<46} {value:<34} [{source}]")


def table(columns, rows):
    widths = [max(len(str(value)) for value in [title] + [row[index] for row in rows])
              for index, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def show_table(source, columns, rows):
    print(f"  [{source}]")
    print()
    print(table(columns, rows))
    print()


# ------------------------------------------------------------------------------
# Build folder
# ------------------------------------------------------------------------------

class Build:
    def __init__(self, root, run):
        self.root = root
        self.run = run
        if not os.path.isdir(root):
            fail(f"no build folder {root}")
        self.cache = {}
        try:
            self.report = json.loads(self.text(self.report_source()))
        except ValueError:
            fail(f"{self.report_source()}: not JSON")

    def path(self, relative):
        full = os.path.join(self.root, relative)
        if not os.path.isfile(full):
            fail(f"missing {relative}")
        return full

    def text(self, relative):
        if relative not in self.cache:
            with open(self.path(relative), errors="replace") as handle:
                self.cache[relative] = handle.read()
        return self.cache[relative]

    def lines(self, relative):
        return self.text(relative).splitlines()

    def search(self, pattern, relative, what, flags=re.M):
        match = re.search(pattern, self.text(relative), flags)
        if not match:
            fail(f"{relative}: no {what}")
        return match

    def find_all(self, pattern, relative, what, flags=re.M):
        matches = list(re.finditer(pattern, self.text(relative), flags))
        if not matches:
            fail(f"{relative}: no {what}")
        return matches

    def mtime(self, relative):
        return os.path.getmtime(self.path(relative))

    # Sign-off run

    def report_source(self):
        return f"signoff/{self.run}/report.json"

    def figure(self, name):
        value = self.report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{self.report_source()}: no figure {name}")
        return value

    def check(self, name):
        check = self.report.get("checks", {}).get(name)
        if not isinstance(check, dict):
            fail(f"{self.report_source()}: no check {name}")
        return check

    def item(self, check, name, pattern):
        for entry in self.check(check).get("items", []):
            if entry.get("name") == name:
                match = re.match(pattern, entry.get("text", ""))
                if not match:
                    fail(f"{self.report_source()}: {check} {name} unparsed: {entry.get('text')!r}")
                return entry.get("status"), match
        fail(f"{self.report_source()}: no item {name} in check {check}")

    def note(self, check, pattern):
        for text in self.check(check).get("notes", []):
            if re.search(pattern, text):
                return text
        fail(f"{self.report_source()}: no note of {check} matching {pattern!r}")


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


# ------------------------------------------------------------------------------
# Shared readers
# ------------------------------------------------------------------------------

def read_def(build):
    """Component count, macro counts and M8 and M9 straps of the final DEF."""
    relative = "stages/final.def"
    components = None
    macros = {}
    straps = {}
    net = None
    section = None
    stripe = re.compile(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    with open(build.path(relative)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                components = int(line.split()[1])
                section = "components"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("END "):
                if section == "special":
                    break
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2].startswith("fakeram"):
                    macros[words[2]] = macros.get(words[2], 0) + 1
            elif section == "special":
                words = line.split()
                if len(words) > 1 and words[0] == "-":
                    net = words[1]
                match = stripe.search(line)
                if match and net:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    vertical = x1 == x2
                    straps.setdefault((net, layer), []).append(
                        (int(width), int(x1) if vertical else int(y1), abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))))
    if components is None:
        fail(f"{relative}: no COMPONENTS")
    if not macros:
        fail(f"{relative}: no fakeram components")
    for key in [(net, layer) for net in RAILS for layer in ("M8", "M9")]:
        if key not in straps:
            fail(f"{relative}: no {key[0]} stripes on {key[1]}")
    return components, macros, straps


def die_size(build):
    match = build.search(r"^PASS outline: die ([\d.]+) x ([\d.]+) um, ratio ([\d.]+)", "checks/outline.log",
                         "PASS outline line")
    return match.group(1), match.group(2), match.group(3)


def lef_blocks(build, relative):
    """Size, pins by name (use, layers, rectangles, vias), OBS layers and via definitions of a LEF."""
    text = build.text(relative)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"{relative}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        layers = []
        rects = []
        layer = None
        vias = 0
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                layers.append(layer)
            elif words[:1] == ["RECT"]:
                rects.append((layer, *[float(value) for value in words[1:5]]))
            elif words[:1] == ["VIA"]:
                vias += 1
        pins[match.group(1)] = {"use": use.group(1) if use else None, "layers": layers, "rects": rects, "vias": vias}
    if not pins:
        fail(f"{relative}: no PIN")
    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obs:
        fail(f"{relative}: no OBS")
    obs_layers = re.findall(r"LAYER (\S+) ;", obs.group(1))
    via_definitions = len(re.findall(r"^VIA \S+", text, re.M))
    return (number(size.group(1), relative), number(size.group(2), relative)), pins, obs_layers, via_definitions


def layer_span(layers):
    metals = sorted({int(name[1:]) for name in layers if re.fullmatch(r"M\d+", name)})
    others = sorted({name for name in layers if not re.fullmatch(r"M\d+", name)})
    text = f"M{metals[0]} to M{metals[-1]}" if metals else "none"
    return text + (", " + ", ".join(others) if others else "")


def read_tsv(build, relative):
    rows = {}
    for line in build.lines(relative):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{relative}: unparsed line {line!r}")
        rows[fields[0]] = (fields[1], fields[2], fields[3], number(fields[4], relative), number(fields[5], relative))
    if not rows:
        fail(f"{relative}: no rows")
    return rows


def view_commit(build):
    relative = "views/rbt.lef"
    match = build.search(r"final\.odb \(([0-9a-f]{7,}(?:-dirty)?)\)", relative, "commit in the header")
    return match.group(1), relative


# ------------------------------------------------------------------------------
# Integration notes
# ------------------------------------------------------------------------------

def integration_opening(build, definition):
    heading("Integration notes, opening")
    width, height, ratio = die_size(build)
    show("die width x height (um)", f"{width} x {height}", "checks/outline.log")
    show("aspect ratio", ratio, "checks/outline.log")
    macros = definition[1]
    for name in sorted(macros):
        show(f"{name} macros", macros[name], "stages/final.def")
    show("sign-off verdict", f"{build.report.get('verdict')}, release {build.report.get('release')}",
         build.report_source())
    if build.report.get("verdict") not in ("PASS", "FAIL"):
        fail(f"{build.report_source()}: no verdict")
    other = os.path.join(build.root, "signoff", "full", "report.json")
    if build.run != "full" and os.path.isfile(other):
        try:
            with open(other) as handle:
                figures = json.load(handle).get("figures", {})
        except ValueError:
            fail("signoff/full/report.json: not JSON")
        differing = sorted(name for name, value in build.report.get("figures", {}).items()
                           if figures.get(name) != value)
        show("figures differing from the full run", ", ".join(differing) or "none", "signoff/full/report.json")
    commit = build.search(r"^Own checks on the final build in \S+, commit (\S+)$", "checks/summary.txt",
                          "commit line")
    show("own checks, commit", commit.group(1), "checks/summary.txt")
    tally = build.search(r"^run_all: (.*)$", "checks/summary.txt", "run_all line")
    show("own checks, outcome", tally.group(1), "checks/summary.txt")


def integration_clocks(build):
    heading("Integration notes, 1. Clocks")
    show("core_clk period (ns)", build.figure("period_core_clk_ns"), build.report_source())
    show("fabric_clk period (ns)", build.figure("period_fabric_clk_ns"), build.report_source())

    relative = "checks/clock_tree.log"
    rows = []
    names = []
    for corner in CORNERS:
        match = build.search(
            rf"^{corner}\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+) to (\d+)\s+(.*)\n"
            rf"\s+latest (\S+), earliest (\S+)$", relative, f"{corner} row with its latest and earliest pins")
        pins, earliest, mean, latest, skew, sram_low, sram_high, parasitics, latest_pin, earliest_pin = match.groups()
        rows.append((corner, pins, earliest, mean, latest, skew, f"{sram_low} to {sram_high}", parasitics))
        names.append((corner, latest_pin, earliest_pin))
    show_table(relative, ("Corner", "Pins", "Earliest", "Mean", "Latest", "Skew", "SRAM clock pins", "Parasitics"), rows)
    show_table(relative, ("Corner", "Latest pin", "Earliest pin"), names)
    verdict = build.search(r"^(PASS|FAIL) clock_tree: (.*)$", relative, "verdict line")
    limits = re.search(r"limits (\d+) and (\d+)", verdict.group(2))
    if not limits:
        fail(f"{relative}: no limits in the verdict line")
    show("clock_tree verdict", verdict.group(1), relative)
    show("latest arrival limit, skew limit (ps)", f"{limits.group(1)}, {limits.group(2)}", relative)
    text = verdict.group(2).split("; insertion")[0]
    show("clock_tree verdict text", text, relative)

    rows = []
    pattern = (r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); "
               r"(\d+) of (\d+) port registers over$")
    for clock in ("core_clk", "fabric_clk"):
        for corner in CORNERS:
            status, match = build.item("clocks", f"port_skew/func/{corner}/{clock}", pattern)
            skew, limit, pin, arrival, mean, over, total = match.groups()
            rows.append((clock, corner, total, f"{number(mean, clock) * 1000:.1f}", ps(number(skew, clock)),
                         ps(number(limit, clock)), over, status))
    show_table(f"{build.report_source()}, clocks port_skew",
               ("Clock", "Corner", "Port registers", "Mean (ps)", "Worst from mean (ps)", "Limit (ps)", "Over",
                "Status"), rows)


def integration_ports(build):
    heading("Integration notes, 2. Port budgets")
    pattern = r"^(-?[\d.]+) ns \(at least [-\d.]+\), (\S+) to (\S+)$"
    for name, label in (("output_setup/func/SS", "least output setup slack, SS"),
                        ("setup/func/SS", "least setup slack at a register, SS"),
                        ("hold/func/FF", "least hold slack, FF"),
                        ("output_hold/func/FF", "least output hold slack, FF")):
        status, match = build.item("slack", name, pattern)
        slack, start, end = match.groups()
        show(f"{label} (ps)", f"{number(slack, name) * 1000:+.1f} ({status})", build.report_source())
        show("  from", start, build.report_source())
        show("  to", end, build.report_source())
    for name in ("input_delay/func", "output_delay/func", "driver/func", "load/func"):
        status, match = build.item("sdc", name, r"^(.*)$")
        show(f"sdc {name}", f"{status}, {match.group(1)}", build.report_source())
    status, match = build.item("electrical", "port_buffers", r"^(.*)$")
    show("electrical port_buffers", f"{status}, {match.group(1)}", build.report_source())
    relative = "views/rbt_func.sdc"
    drivers = {match.group(1) for match in build.find_all(r"^set_driving_cell -lib_cell (\S+)", relative, "driver")}
    loads = {match.group(1) for match in build.find_all(r"^set_load -pin_load ([\d.]+)", relative, "load")}
    show("port drivers", ", ".join(sorted(drivers)), relative)
    show("port loads (fF)", ", ".join(sorted(loads)), relative)


def integration_pins(build):
    heading("Integration notes, 3. Pins")
    relative = "views/rbt.lef"
    (width, height), pins, _, _ = lef_blocks(build, relative)
    edges = {}
    spans = {}
    for name, pin in pins.items():
        if name in RAILS:
            continue
        if len(pin["rects"]) != 1:
            fail(f"{relative}: pin {name} has {len(pin['rects'])} rectangles")
        layer, x1, y1, x2, y2 = pin["rects"][0]
        if abs(y2 - height) < 1e-3:
            edge = "north"
        elif abs(y1) < 1e-3:
            edge = "south"
        elif abs(x1) < 1e-3:
            edge = "west"
        elif abs(x2 - width) < 1e-3:
            edge = "east"
        else:
            fail(f"{relative}: pin {name} is on no edge")
        entry = edges.setdefault(edge, {"count": 0, "layers": set(), "groups": set()})
        entry["count"] += 1
        entry["layers"].add(layer)
        stem = re.sub(r"\[\d+\]$", "", name)
        group = stem.split("_")[0] + "_*" if stem.split("_")[0] in ("cmd", "disp", "be", "l2", "d2d", "ahb") else stem
        entry["groups"].add(group)
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        low, high = spans.get((edge, group), (along, along))
        spans[(edge, group)] = (min(low, along), max(high, along))
    rows = [(edge, edges[edge]["count"], ", ".join(sorted(edges[edge]["layers"])), " ".join(sorted(edges[edge]["groups"])))
            for edge in ("west", "south", "east", "north") if edge in edges]
    show("signal pins", sum(entry["count"] for entry in edges.values()), relative)
    show_table(relative, ("Edge", "Pins", "Layer", "Ports"), rows)
    rows = [(edge, group, f"{low:.2f}", f"{high:.2f}") for (edge, group), (low, high) in sorted(spans.items())]
    show_table(f"{relative}, pin centres along the edge (x on north and south, y on east and west)",
               ("Edge", "Ports", "From (um)", "To (um)"), rows)
    show("edge lengths, x and y (um)", f"{width:g}, {height:g}", relative)


def integration_test(build):
    heading("Integration notes, 5. Test")
    relative = "stages/scan_chains.txt"
    chains = []
    current = None
    for line in build.lines(relative):
        if line.startswith("#") or not line.strip():
            continue
        header = re.match(r"^chain (\d+) (\S+)$", line)
        if header:
            current = {"chain": int(header.group(1)), "in": header.group(2), "members": [], "out": None}
            chains.append(current)
            continue
        if current is None:
            fail(f"{relative}: member before the first chain line")
        name = line.strip()
        if name.startswith("scan_out"):
            current["out"] = name
        else:
            current["members"].append(name)
    if not chains or any(chain["out"] is None for chain in chains):
        fail(f"{relative}: no chains, or a chain without scan_out")
    rows = []
    capture_in_chains = []
    for chain in chains:
        members = chain["members"]
        if "scan_lockup" in members:
            split = members.index("scan_lockup")
            core, fabric = members[:split], members[split + 1:]
        else:
            core, fabric = members, []
        capture_in_chains += [name for name in members if re.search(r"_sync\.capture_q", name)]
        rows.append((chain["chain"], chain["in"], chain["out"], len(core) + len(fabric), len(core),
                     "scan_lockup" if fabric else "", len(fabric), members[-1]))
    show_table(relative, ("Chain", "In", "Out", "Flops", "Core flops", "Latch", "Fabric flops", "Last cell"), rows)
    show("scan flops in chains", sum(row[3] for row in rows), relative)
    show("crossing capture flops in chains", len(capture_in_chains), relative)
    for name in capture_in_chains:
        show("  capture flop", name, relative)

    log = "stages/logs/cts.log"
    hops = build.search(r"^Restitch: (\d+) of (\d+) flop-to-flop hops share a local clock driver", log,
                        "Restitch hop line")
    show("hops sharing a local clock driver", f"{hops.group(1)} of {hops.group(2)}", log)

    log = "stages/logs/scan.log"
    swapped = build.search(r"^Scan: (\d+) flops swapped to SDFH$", log, "swap line")
    show("flops swapped to SDFH", swapped.group(1), log)
    kept = build.find_all(r"^Scan: (synchronizer first stage|asynchronous flop) not scanned: (\S+)$", log,
                          "flops left out of scan")
    for match in kept:
        show(f"  not scanned, {match.group(1)}", match.group(2).replace("\\", ""), log)

    log = "checks/scan_shift.log"
    result = build.search(r"^(PASS|FAIL) scan_shift: (\d+) chains of (\d+) to (\d+) flops \((\d+) in all\), "
                          r"(\d+) of (\d+) shifted bits wrong, netlist (\S+)$", log, "scan_shift verdict")
    verdict, count, shortest, longest, flops, wrong, bits, netlist = result.groups()
    show("scan_shift verdict", verdict, log)
    show("scan_shift chains, flops", f"{count} chains of {shortest} to {longest}, {flops} in all", log)
    show("scan_shift bits wrong / shifted", f"{wrong} of {bits}", log)
    show("scan_shift netlist", netlist, log)


def power_groups(build, relative):
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        match = build.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+([-\d.e+]+)", relative, f"{group} power row")
        groups[group] = number(match.group(1), relative) * 1000
    return groups


def integration_power(build, checkout):
    heading("Integration notes, 6. Power")
    log = "stages/logs/power.log"
    for rail in RAILS:
        match = build.search(rf"^Bumps: {rail} (\d+) pads, (\d+) feed points$", log, f"{rail} bump line")
        show(f"{rail} bumps, feed points", f"{match.group(1)}, {match.group(2)}", log)
    relative = "views/rbt.lef"
    _, pins, _, _ = lef_blocks(build, relative)
    for rail in RAILS:
        sizes = {(round(x2 - x1, 3), round(y2 - y1, 3)) for _, x1, y1, x2, y2 in pins[rail]["rects"]}
        show(f"{rail} pin rectangles (w x h um)", ", ".join(f"{w:g} x {h:g}" for w, h in sorted(sizes)), relative)

    source = build.report_source()
    virus = {
        "Clock": build.figure("clock_power_mw"),
        "Sequential": build.figure("sequential_power_mw"),
        "Combinational": build.figure("combinational_power_mw"),
        "Macro": build.figure("macro_power_mw"),
        "Total": build.figure("power_mw"),
    }
    status, annotated = build.item("power", "annotated", r"^([\d.]+) % \(at least [\d.]+\), of (\d+) pins$")
    status, total = build.item("power", "total", r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")
    rows = [("virus", "sign-off power", total.group(4), f"{virus['Clock']:.2f}", f"{virus['Sequential']:.2f}",
             f"{virus['Combinational']:.2f}", f"{virus['Total'] - virus['Macro']:.2f}", f"{virus['Macro']:.2f}",
             f"{virus['Total']:.2f}")]
    log = "checks/power_ratio.log"
    ratio = build.search(r"^(PASS|FAIL) power_ratio: ratio ([\d.]+) \(at least ([\d.]+)\): virus ([\d.]+) mW, "
                         r"workload ([\d.]+) mW of standard cells at (\w+), (\d+) cycles of each testbench window; "
                         r"wires (.*?); netlist (\S+)$", log, "power_ratio verdict")
    verdict, value, limit, cells_virus, cells_workload, corner, cycles, wires, netlist = ratio.groups()
    for run, cells in (("virus", cells_virus), ("workload", cells_workload)):
        relative = f"checks/power_ratio/{run}.power.log"
        groups = power_groups(build, relative)
        if abs(groups["Total"] - groups["Macro"] - number(cells, log)) > 0.01:
            fail(f"{relative}: cells {groups['Total'] - groups['Macro']:.3f} mW against {cells} mW in {log}")
        rows.append((run, relative, corner, f"{groups['Clock']:.2f}", f"{groups['Sequential']:.2f}",
                     f"{groups['Combinational']:.2f}", f"{groups['Total'] - groups['Macro']:.2f}",
                     f"{groups['Macro']:.2f}", f"{groups['Total']:.2f}"))
    show_table(f"{source}; checks/power_ratio/*.power.log",
               ("Run", "Source", "Corner", "Clock", "Registers", "Logic", "Cells", "Macros", "Total"), rows)
    show("sign-off power run", f"{total.group(2)}, mode {total.group(3)}, {annotated.group(1)}% of "
         f"{annotated.group(2)} pins annotated", source)
    show("sign-off power note, macros", build.note("power", r"power\.macro_mw"), source)
    limits = os.path.join(checkout, "signoff", "rbt.limits.toml")
    if not os.path.isfile(limits):
        fail(f"no {limits}")
    with open(limits, "rb") as handle:
        budget = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not budget:
        fail(f"{limits}: no power.macro_mw")
    show("macro budget on top of Liberty (mW)", ", ".join(f"{name} {mw}" for name, mw in sorted(budget.items())),
         "signoff/rbt.limits.toml of the checkout")
    show("power_ratio verdict, ratio (limit)", f"{verdict}, {value} (at least {limit})", log)
    show("power_ratio cells virus / workload (mW)", f"{cells_virus} / {cells_workload} at {corner}", log)
    show("power_ratio window, wires, netlist", f"{cycles} cycles, {wires}, {netlist}", log)

    voltage = build.search(r"^Supply voltage\s*:\s*([\d.e+-]+) V", f"signoff/{build.run}/ir/VDD.log",
                           "supply voltage")
    supply_mv = number(voltage.group(1), "supply") * 1000
    show("supply (mV)", f"{supply_mv:.0f}", f"signoff/{build.run}/ir/VDD.log")
    for rail in RAILS:
        status, match = build.item("ir", f"drop/{rail}",
                                   r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
        percent, limit, millivolts, where, x, y = match.groups()
        show(f"IR drop {rail} (% / mV)", f"{number(percent, rail):.2f} / {millivolts} ({status})", source)
        show(f"  {rail} worst point", f"{where} ({x}, {y})", source)
        show(f"  {rail} limit (% / mV)", f"{limit} / {number(limit, rail) * supply_mv / 100:.1f}", source)


def integration_routing(build, definition):
    heading("Integration notes, 7. Routing layers")
    source = build.report_source()
    rows = []
    for layer in range(1, 10):
        value = build.figure(f"wire_length_M{layer}_um")
        rows.append((f"M{layer}", f"{value / 1000:.1f}"))
    show_table(source, ("Layer", "Wire (mm)"), rows)
    show("wire in all (mm)", f"{build.figure('wire_length_um') / 1000:.1f}", source)
    for name in ("top_layer", "top_supply_layer"):
        status, match = build.item("routing", name, r"^(.*)$")
        show(f"routing {name}", f"{status}, {match.group(1)}", source)

    straps = definition[2]
    width, height, _ = die_size(build)
    die = number(width, "width") * number(height, "height")
    for layer in ("M8", "M9"):
        area = 0.0
        for rail in RAILS:
            stripes = straps[(rail, layer)]
            positions = sorted({stripe[1] for stripe in stripes})
            if len(positions) < 2:
                fail(f"stages/final.def: one {rail} stripe on {layer}")

            # The edge straps are trimmed, so width and pitch are the usual ones.
            width = Counter(stripe[0] for stripe in stripes).most_common(1)[0][0]
            pitch = Counter(b - a for a, b in zip(positions, positions[1:])).most_common(1)[0][0]
            area += sum(stripe[0] * stripe[2] for stripe in stripes) / 1e6
            show(f"{rail} {layer} straps: count, width, pitch (um)",
                 f"{len(stripes)}, {width / 1000:g}, {pitch / 1000:g}", "stages/final.def")
        show(f"{layer} share of the die under straps", f"{100 * area / die:.0f}%", "stages/final.def")


def integration_limits(build):
    heading("Integration notes, 8. Estimates and kit limits")
    relative = "views/rbt_func.sdc"
    for match in build.find_all(r"^set_timing_derate (.*)$", relative, "derate"):
        show("derate", match.group(1)[:60], relative)
    source = build.report_source()
    show("timing note", build.note("slack", r"typical only"), source)
    show("power note", build.note("power", r"estimates"), source)
    show("antenna check", f"{build.check('antenna').get('status')}, {build.note('antenna', r'antenna')}", source)
    # A repair would show as a second antenna check in the log.
    for log in ("stages/logs/grt.log", "stages/logs/route.log"):
        checks = build.find_all(r"^\[INFO ANT-0002\] Found (\d+) net violations\.$", log, "antenna check")
        match = build.search(r"^Figure: antenna_nets\s+(\d+)$", log, "antenna_nets figure")
        show("antenna checks, first count, final nets", f"{len(checks)}, {checks[0].group(1)}, {match.group(1)}", log)
    show("lvs note", build.note("lvs", r"LVS deck"), source)
    show("lvs black boxes", build.note("lvs", r"black boxes"), source)
    show("drc windows", build.note("drc", r"windows"), source)
    relative = "views/rbt.lef"
    _, pins, obs_layers, _ = lef_blocks(build, relative)
    show("LEF obstructions", layer_span(obs_layers), relative)


def integration_views(build):
    heading("Integration notes, 9. Hand-off views")
    for name in ("rbt.gds", "rbt.lef", "rbt_SS.lib", "rbt_TT.lib", "rbt_FF.lib", "rbt.v", "rbt_physical.v",
                 "rbt_SS.spef", "rbt_TT.spef", "rbt_FF.spef", "rbt_func.sdc", "rbt_shift.sdc", "pins.rst"):
        build.path(f"views/{name}")
        show("view file", name, f"views/{name}")
    relative = "views/rbt.lef"
    _, pins, obs_layers, _ = lef_blocks(build, relative)
    show("LEF obstructions", layer_span(obs_layers), relative)
    for rail in RAILS:
        show(f"LEF {rail} pin layers", layer_span(pins[rail]["layers"]), relative)
    commit, source = view_commit(build)
    show("commit in the view headers", commit, source)
    show("checkout clean when the views were made", "no" if commit.endswith("-dirty") else "yes", source)


# ------------------------------------------------------------------------------
# Hand-off views record
# ------------------------------------------------------------------------------

def views_list(build, definition, checkout):
    heading("Hand-off views, 1. Views")
    show("DEF components (the GDS check's count)", definition[0], "stages/final.def")
    show("rbt.gds equals stages/final.gds",
         "yes" if filecmp.cmp(build.path("views/rbt.gds"), build.path("stages/final.gds"), shallow=False) else "no",
         "views/rbt.gds")
    log = "views/logs/lef_check.log"
    match = build.search(r"^Views: \S+ matches the database: (\d+) signal pins, (.*)$", log, "LEF check line")
    show("LEF signal pins", match.group(1), log)
    show("LEF check", match.group(2), log)
    log = "views/logs/netlist_check.log"
    for name in ("rbt.v", "rbt_physical.v"):
        match = build.search(rf"^Views: \S*/{re.escape(name)} holds (\d+) instances$", log, f"{name} count")
        show(f"{name} instances", match.group(1), log)
    build.path("views/work/netlists.checked")
    show("rbt.v equals stages/final.v",
         "yes" if filecmp.cmp(build.path("views/rbt.v"), build.path("stages/final.v"), shallow=False) else "no",
         "views/rbt.v")
    layout_netlist = f"signoff/{build.run}/layout/final.v"
    show("rbt.v equals sign-off's layout netlist",
         "yes" if filecmp.cmp(build.path("views/rbt.v"), build.path(layout_netlist), shallow=False) else "no",
         layout_netlist)
    gatesim = [entry for entry in build.check("gatesim").get("items", []) if entry.get("name", "").startswith("final/")]
    if not gatesim:
        fail(f"{build.report_source()}: no final/ items in gatesim")
    passed = sum(1 for entry in gatesim if entry.get("status") == "pass")
    show("sign-off gatesim tests on the final netlist", f"{passed} of {len(gatesim)} pass", build.report_source())

    for corner in CORNERS:
        view = f"views/rbt_{corner}.spef"
        same = filecmp.cmp(build.path(view), build.path("stages/final.spef"), shallow=False)
        show(f"rbt_{corner}.spef equals stages/final.spef", "yes" if same else "no", view)
        show(f"rbt_{corner}.spef equals sign-off's {corner}.spef but *DATE",
             "yes" if same_but_date(build, view, f"signoff/{build.run}/parasitics/{corner}.spef") else "no",
             f"signoff/{build.run}/parasitics/{corner}.spef")

    inputs = [port for port, row in read_tsv(build, "views/work/rbt_SS.flat.tsv").items() if row[0] == "input"]
    outputs = [port for port, row in read_tsv(build, "views/work/rbt_SS.flat.tsv").items() if row[0] == "output"]
    show("model check ports (inputs, outputs)", f"{len(inputs) + len(outputs)} ({len(inputs)}, {len(outputs)})",
         "views/work/rbt_SS.flat.tsv")

    committed = os.path.join(checkout, "doc", "pins.rst")
    if not os.path.isfile(committed):
        fail(f"no {committed}")
    with open(committed) as handle:
        ours = handle.read().split("\n\n", 1)[-1]
    theirs = build.text("views/pins.rst").split("\n\n", 1)[-1]
    show("checkout's pin order equals views/pins.rst below its header", "yes" if ours == theirs else "no",
         "views/pins.rst")


def same_but_date(build, first, second):
    with open(build.path(first), "rb") as one, open(build.path(second), "rb") as two:
        for left, right in zip(one, two):
            if left != right and not (left.startswith(b"*DATE") and right.startswith(b"*DATE")):
                return False
        return one.read(1) == b"" and two.read(1) == b""


def views_abstract(build):
    heading("Hand-off views, 2. Abstract")
    rows = []
    found = {}
    for relative in ("views/work/rbt.abstract.lef", "views/rbt.lef"):
        _, pins, obs_layers, via_definitions = lef_blocks(build, relative)
        for rail in RAILS:
            if rail not in pins:
                fail(f"{relative}: no pin {rail}")
        clocks = {pins[name]["use"] for name in ("core_clk", "fabric_clk") if name in pins}
        if not clocks:
            fail(f"{relative}: no clock pins")
        found[relative] = (pins, obs_layers, via_definitions, clocks, os.path.getsize(build.path(relative)))
    for item in ("VDD", "VSS", "obstructions", "clock pins", "via definitions", "size (bytes)"):
        row = [item]
        for relative in ("views/work/rbt.abstract.lef", "views/rbt.lef"):
            pins, obs_layers, via_definitions, clocks, size = found[relative]
            if item in RAILS:
                pin = pins[item]
                row.append(f"{len(pin['rects'])} rectangles and {pin['vias']} vias on {layer_span(pin['layers'])}")
            elif item == "obstructions":
                row.append(layer_span(obs_layers))
            elif item == "clock pins":
                row.append("USE " + ", ".join(sorted(clocks)))
            elif item == "via definitions":
                row.append(via_definitions)
            else:
                row.append(size)
        rows.append(row)
    show_table("views/work/rbt.abstract.lef; views/rbt.lef", ("Item", "write_abstract_lef", "rbt.lef"), rows)
    log = "views/logs/lef_check.log"
    for match in build.find_all(r"^Views: .*$", log, "Views lines"):
        print(f"  {match.group(0)}")
    print(f"  [{log}]")


def views_constraints(build):
    heading("Hand-off views, 3. Constraints")
    relative = "views/rbt_func.sdc"
    for match in build.find_all(r"^#   (SS late|FF early), (\S+): ([\d.]+) ps at (\S+)$", relative,
                                "reference arrival lines"):
        show(f"reference arrival, {match.group(1)}, {match.group(2)} (ps)", f"{match.group(3)} at {match.group(4)}",
             relative)
    bound = build.search(r"^set_max_delay -ignore_clock_latency -from \[get_clocks \{\S+\}\] "
                         r"-to \[get_clocks \{\S+\}\] ([\d.]+)$", relative, "crossing bound")
    show("crossing bound between the clocks (ps)", bound.group(1), relative)
    for match in build.find_all(r"^set_max_delay ([\d.]+) -ignore_clock_latency -from \[get_clocks \{(\S+)\}\] "
                                r"-to \[get_ports \{([^}]*)\}\]", relative, "crossing bounds to output ports"):
        ports = match.group(3).split()
        show(f"bound from {match.group(2)} to {len(ports)} outputs (ps)", f"{match.group(1)} (e.g. {ports[0]})",
             relative)
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            log = f"views/logs/sdc_check_{mode}_{corner}.log"
            clean = build.search(r"^Views: \S+ read without a warning$", log, "clean read line")
            match = build.search(rf"^Views: rbt_{mode}\.sdc at {corner}: (\d+) ports within ([\d.]+) ps of the "
                                 rf"project's SDC \((\w+) input arrival, output slack\), (\d+) untimed in both$",
                                 log, "read-back line")
            build.path(f"views/work/rbt_{mode}.{corner}.checked")
            equal, within, side, untimed = match.groups()
            rows.append((mode, corner, "setup (-max)" if side == "max" else "hold (-min)", equal, within, untimed,
                         "yes" if clean else "no"))
    show_table("views/logs/sdc_check_*.log", ("Mode", "Corner", "Side", "Ports equal", "Within (ps)",
                                              "Untimed in both", "Read without warning"), rows)


def lib_pin(build, relative, name):
    text = build.text(relative)
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        fail(f"{relative}: no pin {name}")
    end = re.compile(r"^    (pin|bus)\(", re.M).search(text, start + 1)
    return text[start:end.start() if end else len(text)]


def views_models(build):
    heading("Hand-off views, 4. Timing models")
    for corner in CORNERS:
        relative = f"views/rbt_{corner}.lib"
        for clock in ("core_clk", "fabric_clk"):
            block = lib_pin(build, relative, clock)
            values = []
            for kind in ("min", "max"):
                match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*"
                                  rf"values\(\"([\d.]+)\"\)", block)
                if not match:
                    fail(f"{relative}: no {kind}_clock_tree_path rise on {clock}")
                values.append(f"{number(match.group(1), relative):.1f}")
            show(f"{corner} {clock} clock tree path min / max (ps)", " / ".join(values), relative)

    relative = "views/work/model_check.rst"
    text = build.text(relative)
    tables = re.findall(r"^(=+(?:  =+)+\n.*?\n=+(?:  =+)+\n.*?\n=+(?:  =+)+)$", text, re.M | re.S)
    if len(tables) != 2:
        fail(f"{relative}: {len(tables)} tables, expected the summary and the port table")
    summary = {}
    for line in tables[0].splitlines()[3:-1]:
        words = line.split()
        if len(words) < 4:
            fail(f"{relative}: unparsed summary row {line!r}")
        summary[(words[0], " ".join(words[1:-2]))] = (number(words[-2], relative), number(words[-1], relative))
    results = {}
    for line in tables[1].splitlines()[3:-1]:
        result = re.search(r"(agrees|miss, no OCV|miss, latest arc only|MISS)$", line)
        if not result:
            fail(f"{relative}: unparsed port row {line!r}")
        results[result.group(1)] = results.get(result.group(1), 0) + 1
    print(f"  [{relative}]")
    print()
    print(tables[0])
    print()
    print(tables[1])
    print()
    show("port rows by result", ", ".join(f"{key} {value}" for key, value in sorted(results.items())), relative)
    for corner in CORNERS:
        for figure in ("setup", "hold", "latest out", "earliest out"):
            if (corner, figure) not in summary:
                fail(f"{relative}: no summary row {corner} {figure}")
    largest = max(summary[(corner, figure)][0] for corner in CORNERS for figure in ("setup", "hold", "latest out"))
    show("largest setup, hold or latest-out difference, no OCV", f"{largest:.1f} ps", relative)
    largest = max(summary[(corner, "latest out")][1] for corner in CORNERS)
    show("largest latest-out difference with OCV", f"{largest:.1f} ps", relative)
    for corner in ("SS", "FF"):
        show(f"{corner} input optimism with OCV, setup / hold (ps)",
             f"{summary[(corner, 'setup')][1]:.1f} / {summary[(corner, 'hold')][1]:.1f}", relative)

    relative = "views/work/rbt_FF.model.tsv"
    flat = read_tsv(build, "views/work/rbt_FF.flat.tsv")
    model = read_tsv(build, relative)
    handshake = []
    data = []
    for port, row in flat.items():
        if row[0] != "output":
            continue
        if port not in model:
            fail(f"{relative}: no port {port}")
        difference = model[port][4] - row[4]
        (data if "data" in port else handshake).append((difference, port))
    if not handshake or not data:
        fail(f"{relative}: no handshake or no data outputs")
    handshake.sort()
    data.sort()
    show("FF earliest-out optimism, worst output", f"{handshake[-1][0]:.1f} ps ({handshake[-1][1]})",
         "views/work/rbt_FF.flat.tsv, model.tsv")
    show("FF earliest-out optimism, other handshake",
         f"{handshake[0][0]:.1f} to {handshake[-2][0]:.1f} ps", "views/work/rbt_FF.flat.tsv, model.tsv")
    show("FF earliest-out optimism, data outputs", f"{data[0][0]:.1f} to {data[-1][0]:.1f} ps",
         "views/work/rbt_FF.flat.tsv, model.tsv")

    relative = "views/rbt_SS.lib"
    pins = re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);\s*(?:clock : true;\s*)?capacitance : ([-\d.]+);',
                      build.text(relative))
    if not pins:
        fail(f"{relative}: no pin capacitances")
    zero = [name for name, direction, value in pins if direction == "input" and number(value, relative) == 0]
    ranges = {}
    for name in zero:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ranges.setdefault(stem, []).append(bit)
    text = ", ".join(f"{stem}[{max(bits)}:{min(bits)}]" if bits[0] is not None and len(bits) > 1 else
                     (f"{stem}[{bits[0]}]" if bits[0] is not None else stem) for stem, bits in sorted(ranges.items()))
    show("inputs with zero capacitance", len(zero), relative)
    show("  they are", text, relative)
    show("unread inputs listed in sign-off", build.note("structure", r"unread inputs"), build.report_source())


def views_cases(build):
    heading("Hand-off views, 5. Checks on bad inputs")
    folder = os.path.join(build.root, "views", "work", "cases")
    if not os.path.isdir(folder):
        show("make views_check_cases", "not run in this build", "views/work/cases absent")
        return
    for name in ("gds", "lef", "netlist", "sdc", "model", "pins"):
        relative = f"views/work/cases/{name}.log"
        lines = [line for line in build.lines(relative) if line.strip()]
        if not lines:
            fail(f"{relative}: empty")
        show(f"case {name}", lines[-1][:90], relative)


def views_times(build):
    heading("Hand-off views, 6. Run times")
    start = build.mtime("stages/final.hash")
    files = []
    for folder, _, names in os.walk(os.path.join(build.root, "views")):
        if os.path.basename(folder) == "cases":
            continue
        for name in names:
            full = os.path.join(folder, name)
            files.append((os.path.getmtime(full), os.path.relpath(full, build.root)))
    if not files:
        fail("views: no files")
    files.sort()
    span = files[-1][0] - start
    if span <= 0 or files[0][0] < start:
        fail("views: file times do not follow stages/final.hash (times lost in a copy?)")
    minutes, seconds = divmod(round(span), 60)
    show("views, end of final stage to last file", f"{minutes} min {seconds} s", f"stages/final.hash, {files[-1][1]}")

    # Sessions can overlap under make -j, so these are end times, not durations.
    for when, relative in files:
        if relative.startswith("views/logs/"):
            show(f"  {os.path.basename(relative)} closed, after final stage", f"{when - start:.0f} s", relative)
    match = build.search(r"Using (\d+) thread", "views/logs/liberty_SS.log", "thread count")
    show("threads a session", match.group(1), "views/logs/liberty_SS.log")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def report(arguments):
    build = Build(arguments.build, arguments.signoff)
    print(f"Figures of {os.path.abspath(arguments.build)}, sign-off run {arguments.signoff}")
    definition = read_def(build)

    integration_opening(build, definition)
    integration_clocks(build)
    integration_ports(build)
    integration_pins(build)
    integration_test(build)
    integration_power(build, arguments.checkout)
    integration_routing(build, definition)
    integration_limits(build)
    integration_views(build)

    views_list(build, definition, arguments.checkout)
    views_abstract(build)
    views_constraints(build)
    views_models(build)
    views_cases(build)
    views_times(build)


def main():
    parser = argparse.ArgumentParser(description="Print the build figures of the integration notes and views record.")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--signoff", default="release", help="sign-off run folder under BUILD/signoff")
    parser.add_argument("--checkout", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()

    # Nothing is printed unless every figure was found.
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        report(arguments)
    sys.stdout.write(output.getvalue())


if __name__ == "__main__":
    main()
