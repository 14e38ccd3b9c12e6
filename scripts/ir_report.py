#!/usr/bin/env python3
# ==============================================================================
# ir_report.py            Tables and drop maps of the virus IR report
# ==============================================================================
# $PYTHON_EXE scripts/ir_report.py build/signoff/NAME [--build-commit COMMIT]

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_png  # noqa: E402

RAILS = ("VDD", "VSS")
SPACING_UM = 5.0
HALO_UM = 2.0


def fail(message):
    sys.exit(f"ir_report: {message}")


def need(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    return path


# ------------------------------------------------------------------------------
# Sign-off results
# ------------------------------------------------------------------------------

def read_report(run):
    report = json.load(open(need(os.path.join(run, "report.json"))))
    figures = report.get("figures", {})
    wanted = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns",
              "bench_virus_start_ns", "bench_virus_end_ns", "ir_drop_pct", "ir_drop_mv", "core_area_um2",
              "core_width_um", "core_height_um")
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{run}/report.json lacks the figures {', '.join(missing)}")
    for check in ("power", "ir"):
        if report["checks"].get(check, {}).get("status") not in ("pass", "fail"):
            fail(f"the {check} check of {run} did not run to a verdict")
    return report


def read_rail_log(run, rail):
    """Supply, worst and average drop (V) as the solver printed them."""
    values = {}
    for line in open(need(os.path.join(run, "ir", f"{rail}.log"))):
        match = re.match(r"(Supply voltage|Worstcase IR drop|Average IR drop|Total power)\s*:\s*([-\d.e+]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if len(values) != 4:
        fail(f"{run}/ir/{rail}.log has no complete IR report")
    return values


def read_voltages(run, rail, supply):
    """Drop (mV) at every cell pin, with its instance and place."""
    points = []
    with open(need(os.path.join(run, "ir", f"{rail}.voltage.csv"))) as text:
        for row in csv.DictReader(text):
            volts = float(row["Voltage"])
            drop = (supply - volts) if rail == "VDD" else volts
            points.append((drop * 1000.0, float(row["X location"]), float(row["Y location"]),
                           row["Instance"].replace("\\", "")))
    if not points:
        fail(f"{run}/ir/{rail}.voltage.csv is empty")
    return points


def macro_liberty_power(run):
    """Each macro's own power (mW) as Liberty gives it on the run's activity."""
    power = {}
    with open(need(os.path.join(run, "power", "instances.tsv"))) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1000.0)
    if not power:
        fail(f"no macro in {run}/power/instances.tsv")
    return power


# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

def read_units(stages):
    units = []
    for line in open(need(os.path.join(stages, "instances.txt"))):
        words = line.split()
        if len(words) == 2:
            units.append((words[1], words[0]))
    return sorted(units, key=lambda unit: -len(unit[0]))


def unit_of(instance, units):
    for path, module in units:
        if instance.startswith(path + "."):
            return module, path
    return None


def read_stripes(def_file, layers=("M5", "M6", "M7", "M8", "M9")):
    """Supply stripes as (net, layer, x0, y0, x1, y1) in um."""
    stripes = []
    net = None
    inside = False
    scale = 1000.0
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif inside and line.startswith("END SPECIALNETS"):
                break
            elif inside:
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (M\d) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match and match.group(1) in layers:
                    x0 = float(match.group(2)) / scale
                    y0 = float(match.group(3)) / scale
                    x1 = x0 if match.group(4) == "*" else float(match.group(4)) / scale
                    y1 = y0 if match.group(5) == "*" else float(match.group(5)) / scale
                    stripes.append((net, match.group(1), x0, y0, x1, y1))
    if not stripes:
        fail(f"no supply stripe on {', '.join(layers)} in {def_file}")
    return stripes


def strap_pitch(stripes, box, layer, net, skip=()):
    """Mean pitch (um) of one net's straps of one layer across a box. Straps
    that lie wholly inside a box of skip (the macro grid) are left out."""
    left, bottom, right, top = box
    positions = set()
    for stripe_net, stripe_layer, x0, y0, x1, y1 in stripes:
        if stripe_net != net or stripe_layer != layer:
            continue
        if any(s[0] <= min(x0, x1) and max(x0, x1) <= s[2] and s[1] <= min(y0, y1) and max(y0, y1) <= s[3]
               for s in skip):
            continue
        if x0 == x1 and left <= x0 <= right and min(y0, y1) < top and max(y0, y1) > bottom:
            positions.add((0, round(x0, 3)))
        elif y0 == y1 and bottom <= y0 <= top and min(x0, x1) < right and max(x0, x1) > left:
            positions.add((1, round(y0, 3)))
    if not positions:
        return None
    vertical = all(axis == 0 for axis, _ in positions)
    span = (right - left) if vertical else (top - bottom)
    return span / len(positions)


def read_pads(stages, rail):
    pads = []
    for line in open(need(os.path.join(stages, f"{rail}.vsrc"))):
        x, y, size, _ = line.strip().split(",")
        pads.append((float(x), float(y), float(size)))
    feeds = sum(1 for line in open(need(os.path.join(stages, f"{rail}.feeds"))) if line.strip())
    return pads, feeds


class Floorplan:
    def __init__(self, design, placed):
        self.macros = [(layout_png.short_name(name), box) for name, _, box, _ in layout_png.macros(placed)]
        self.channels = layout_png.bank_channels(placed)
        self.hot = design.regions.get("hot_spot")
        if not self.hot:
            fail(f"no hot_spot region in {design.path}")
        banks = [box for name, box in self.macros if name.startswith("g_bank")]
        self.array = (min(b[0] for b in banks) - HALO_UM, min(b[1] for b in banks) - HALO_UM,
                      max(b[2] for b in banks) + HALO_UM, max(b[3] for b in banks) + HALO_UM)

    def place(self, x, y):
        def inside(box):
            return box[0] <= x <= box[2] and box[1] <= y <= box[3]
        for name, box in self.macros:
            if inside(box):
                return f"{name} macro"
        for box in self.channels:
            if inside(box):
                return "bank pair channel"
        if any(inside(box) for box in self.hot):
            return "hot spot"
        if inside(self.array):
            return "bank array gap"
        left, bottom, right, top = self.array
        if x < left:
            return "west strip"
        if y < bottom:
            return "south strip"
        if y > top:
            return "north strip"
        return "east region"


class Nearest:
    """Nearest instance with a hierarchical name, on a 5 um bucket grid."""

    def __init__(self, points):
        self.buckets = {}
        for _, x, y, name in points:
            if "." in name:
                self.buckets.setdefault((int(x // 5), int(y // 5)), []).append((x, y, name))

    def find(self, x, y):
        best = None
        for ring in range(0, 6):
            for i in range(int(x // 5) - ring, int(x // 5) + ring + 1):
                for j in range(int(y // 5) - ring, int(y // 5) + ring + 1):
                    for px, py, name in self.buckets.get((i, j), []):
                        distance = math.hypot(px - x, py - y)
                        if best is None or distance < best[0]:
                            best = (distance, name)
            if best and best[0] <= ring * 5.0:
                break
        return best


def worst_points(points, count=5, spacing=SPACING_UM):
    chosen = []
    for point in sorted(points, key=lambda p: -p[0]):
        if all(math.hypot(point[1] - c[1], point[2] - c[2]) >= spacing for c in chosen):
            chosen.append(point)
            if len(chosen) == count:
                break
    return chosen


# ------------------------------------------------------------------------------
# Drop maps
# ------------------------------------------------------------------------------

RAMP = (0xfff5c0, 0xffe08a, 0xfdc25c, 0xf99d3a, 0xef7428, 0xd9481f, 0xb3201a, 0x7f0f12)


def drop_map(path, rail, points, limit_mv, design, placed, pads, other_pads, worst, caption):
    canvas = layout_png.Canvas()
    canvas.box(canvas.layer(0xe6e6e6, 0x000000), design.die)

    # Worst drop in each 1 um square, on a ramp from 0 to the limit
    step = limit_mv / len(RAMP)
    layers = [canvas.layer(colour, colour) for colour in RAMP]
    over = canvas.layer(0x000000, 0x000000)
    tiles = {}
    for drop, x, y, _ in points:
        key = (int(x), int(y))
        tiles[key] = max(tiles.get(key, 0.0), drop)
    for (i, j), drop in tiles.items():
        layer = over if drop > limit_mv else layers[min(int(drop / step), len(RAMP) - 1)]
        canvas.box(layer, (i, j, i + 1, j + 1))

    macro_layer = canvas.layer(0x505050, 0x505050, pattern=1)
    hot_layer = canvas.layer(layout_png.HOT_PURPLE, layout_png.HOT_PURPLE, pattern=1, width=2)
    pad_layer = canvas.layer(0x000000, 0x000000, pattern=1, width=2)
    other_layer = canvas.layer(0x606060, 0x606060, pattern=1, width=1, style=2)
    mark_layer = canvas.layer(0x000000, 0x0000ff, pattern=1, width=2)
    ground_layer = canvas.layer(0xffffff, 0xffffff)
    white_text = canvas.layer(0xffffff, 0xffffff, pattern=1)
    for _, _, box, _ in layout_png.macros(placed):
        canvas.box(macro_layer, box)
    for box in design.regions["hot_spot"]:
        canvas.box(hot_layer, box)
    for x, y, size in pads:
        canvas.box(pad_layer, (x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    for x, y, size in other_pads:
        canvas.box(other_layer, (x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    for number, (_, x, y, _) in enumerate(worst, 1):
        canvas.box(mark_layer, (x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        canvas.box(ground_layer, (x + 2.0, y - 0.2, x + 5.0, y + 3.6))
        canvas.text(white_text, str(number), x + 3.5, y + 1.7, 3.0)

    # Legend: the ramp, then the outlines
    die_left, die_bottom, die_right, _ = design.die
    size = 2.6
    x = die_left
    y = die_bottom - 5.0
    canvas.text(white_text, "mV", x, y - 1.2, size, centre=False)
    x += 7.0
    width = (die_right - die_left - 30.0) / len(RAMP)
    for index, layer in enumerate(layers):
        canvas.box(layer, (x + index * width, y - 1.5, x + (index + 1) * width, y + 1.5))
        canvas.text(white_text, f"{index * step:.1f}", x + index * width, y - 4.8, 2.2)
    canvas.text(white_text, f"{limit_mv:.1f}", x + len(RAMP) * width, y - 4.8, 2.2)
    canvas.box(over, (x + len(RAMP) * width + 4.0, y - 1.5, x + len(RAMP) * width + 7.0, y + 1.5))
    canvas.text(white_text, "over", x + len(RAMP) * width + 8.0, y - 1.2, 2.2, centre=False)
    y -= 11.0
    entries = ((pad_layer, f"{rail} bump pad"), (other_layer, "other rail's pad"),
               (hot_layer, "hot spot"), (mark_layer, "worst points"))
    column = (die_right - die_left) / len(entries)
    for index, (layer, label) in enumerate(entries):
        left = die_left + index * column
        canvas.box(layer, (left, y - 1.5, left + 3.0, y + 1.5))
        canvas.text(white_text, label, left + 4.5, y - 1.2, 2.4, centre=False)
    y -= 6.0
    canvas.text(white_text, caption, die_left, y - 1.2, 2.4, centre=False)

    frame = (die_left - 2.0, y - 4.0, die_right + 2.0, design.die[3] + 2.0)
    pixels = 640
    canvas.save(path, pixels, round(pixels * (frame[3] - frame[1]) / (frame[2] - frame[0])), frame)


# ------------------------------------------------------------------------------
# Generated text in the report
# ------------------------------------------------------------------------------

def table(header, rows, intro):
    """An RST simple table with its introducing sentence."""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([intro, "", rule, line(header), rule] + [line(row) for row in rows] + [rule])


def replace_block(text, name, body):
    begin = f".. ir_report.py begin {name}\n"
    end = f".. ir_report.py end {name}\n"
    if begin not in text or end not in text:
        fail(f"the report has no markers for '{name}'")
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    return f"{head}{begin}\n{body}\n\n{end}{tail}"


def git_commit(folder):
    try:
        return subprocess.run(["git", "-C", folder, "rev-parse", "--short", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        fail(f"{folder} is not a git checkout")


def main():
    parser = argparse.ArgumentParser(description="Tables and drop maps of the virus IR report")
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/full")
    parser.add_argument("--project", default=".", help="checkout that made the run")
    parser.add_argument("--build-commit", default="", help="commit of the build, if older than the checkout")
    parser.add_argument("--report", default="doc/ir_report.rst")
    parser.add_argument("--pictures", default="doc")
    args = parser.parse_args()

    project = os.path.abspath(args.project)
    run = os.path.abspath(args.run)
    stages = os.path.join(project, "build", "stages")
    run_name = os.path.relpath(run, project)
    checkout = git_commit(project)
    build = args.build_commit or checkout
    origin = (f"sign-off run {run_name} of checkout {checkout} on the build of {build}"
              if build != checkout else f"sign-off run {run_name} on the build of {build}")

    report = read_report(run)
    figures = report["figures"]
    limits = tomllib.load(open(need(os.path.join(project, "signoff", "rbt.limits.toml")), "rb"))
    limit_pct = float(limits["limits"]["ir_drop_pct"])
    budget = limits["power"]["macro_mw"]

    # Power by group
    own = macro_liberty_power(run)
    own_total = sum(power for _, power in own.values())
    budget_total = sum(budget.get(cell, 0.0) for cell, _ in own.values())
    rows = [["clock network", f"{figures['clock_power_mw']:.2f}"],
            ["sequential", f"{figures['sequential_power_mw']:.2f}"],
            ["combinational", f"{figures['combinational_power_mw']:.2f}"],
            ["standard cells", f"{figures['clock_power_mw'] + figures['sequential_power_mw'] + figures['combinational_power_mw']:.2f}"],
            [f"macros, Liberty's own ({len(own)} instances)", f"{own_total:.2f}"],
            ["macros, the specification's budget added", f"{budget_total:.2f}"],
            ["macros", f"{figures['macro_power_mw']:.2f}"],
            ["total", f"{figures['power_mw']:.2f}"]]
    window = figures["bench_virus_end_ns"] - figures["bench_virus_start_ns"]
    power_text = table(["Group", "Power (mW)"], rows,
                       f"The power of the {origin} is given below, averaged over the virus window from "
                       f"{figures['bench_virus_start_ns']:.0f} to {figures['bench_virus_end_ns']:.0f} ns, "
                       f"{window:.0f} ns or {window / figures.get('period_ns', 1.176):.0f} core cycles. Sign-off counted "
                       f"{figures['workload_ns']:.0f} ns of the run.")
    if abs(figures["workload_ns"] - window) > 0.02 * window:
        power_text += ("\n\nNote that the run counted power over a span that differs from the virus "
                       "window by more than 2%, so it predates the window in the limits.")

    # Drop per rail
    design = layout_png.Design(need(os.path.join(stages, "final.def")))
    placed = design.boxes(layout_png.read_sizes(layout_png.lef_files()))
    floorplan = Floorplan(design, placed)
    units = read_units(stages)
    drop_rows = []
    worst_rows = []
    pad_rows = []
    pads = {rail: read_pads(stages, rail) for rail in RAILS}
    for rail in RAILS:
        log = read_rail_log(run, rail)
        supply = log["Supply voltage"] if rail == "VDD" else read_rail_log(run, "VDD")["Supply voltage"]
        limit_mv = limit_pct / 100.0 * supply * 1000.0
        points = read_voltages(run, rail, supply)
        worst = worst_points(points)
        worst_mv = worst[0][0]
        drop_rows.append([rail, f"{worst_mv:.2f}", f"{100 * worst_mv / 1000 / supply:.2f}",
                          f"{1.25 * 100 * worst_mv / 1000 / supply:.2f}", f"{limit_mv:.2f}",
                          f"{log['Average IR drop'] * 1000:.2f}", f"{limit_mv - worst_mv:.2f}"])
        nearest = Nearest(points)
        for number, (drop, x, y, name) in enumerate(worst, 1):
            named = name if "." in name else None
            if not named:
                found = nearest.find(x, y)
                named = found[1] if found else None
            unit = unit_of(named, units) if named else None
            unit_text = f"``{unit[1]}`` ({unit[0]})" if unit else "top level"
            if unit and named != name:
                unit_text += ", nearest"
            worst_rows.append([f"{rail} {number}", f"{drop:.2f}", f"({x:.1f}, {y:.1f})", floorplan.place(x, y),
                               f"``{name}``", unit_text])
        pictures = os.path.join(args.pictures, f"ir_{rail.lower()}.png")
        other = pads["VSS" if rail == "VDD" else "VDD"][0]
        drop_map(pictures, rail, points, limit_mv, design, placed, pads[rail][0], other, worst,
                 f"{rail} drop, {run_name} of the build of {build}")
        print(f"ir_report: {pictures}, {os.path.getsize(pictures)} bytes")
        centres = ", ".join(f"({x:.1f}, {y:.1f})" for x, y, _ in pads[rail][0])
        pad_rows.append([rail, str(len(pads[rail][0])), str(pads[rail][1]), centres])

    drop_text = table(["Rail", "Worst (mV)", "Worst (%)", "At 1.25 x (%)", "Limit (mV)", "Mean (mV)",
                       "Margin (mV)"], drop_rows,
                      f"The static drop of each rail in the {origin} is listed below, at the SS corner's "
                      f"supply with the virus power of section 2.")
    worst_text = table(["Point", "Drop (mV)", "Place (um)", "Floorplan", "Cell", "Unit"], worst_rows,
                       f"The five worst points of each rail, at least {SPACING_UM:.0f} um apart, are listed "
                       f"below from the same run. A cell with a flat name is given the unit of the nearest "
                       f"cell that kept its hierarchical name (marked nearest).")
    pad_text = table(["Rail", "Pads", "Feed points", "Pad centres (um)"], pad_rows,
                     f"The bump pads and feed points of the build of {build} are listed below "
                     f"(build/stages/VDD.vsrc, VSS.vsrc and .feeds).")

    # Hot spot: density and straps, from the final DEF
    # The region may be several boxes (below and above the row-gap band):
    # density over their sum, strap pitches across their outline.
    hot_boxes = design.regions["hot_spot"]
    hot_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in hot_boxes)
    hot = (min(b[0] for b in hot_boxes), min(b[1] for b in hot_boxes),
           max(b[2] for b in hot_boxes), max(b[3] for b in hot_boxes))
    hot_cells = 0.0
    all_cells = 0.0
    for name, master, box, _ in placed:
        if master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")):
            continue
        area = (box[2] - box[0]) * (box[3] - box[1])
        all_cells += area
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in hot_boxes):
            hot_cells += area
    keep_out = sum((box[2] - box[0] + 2 * HALO_UM) * (box[3] - box[1] + 2 * HALO_UM)
                   for _, _, box, _ in layout_png.macros(placed))
    free = figures["core_area_um2"] - keep_out
    stripes = read_stripes(design.path)
    margin_x = (design.die[2] - design.die[0] - figures["core_width_um"]) / 2
    margin_y = (design.die[3] - design.die[1] - figures["core_height_um"]) / 2
    core = (design.die[0] + margin_x, design.die[1] + margin_y, design.die[2] - margin_x, design.die[3] - margin_y)
    halos = [(box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
             for _, _, box, _ in layout_png.macros(placed)]
    hot_rows = [["cell density (taps, fill and decap aside)", f"{100 * hot_cells / hot_area:.1f}%",
                 f"{100 * all_cells / free:.1f}%"]]
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        inside = strap_pitch(stripes, hot, layer, "VDD")
        whole = strap_pitch(stripes, core, layer, "VDD", halos)
        hot_rows.append([f"{layer} VDD strap pitch (um)", f"{inside:.2f}" if inside else "none",
                         f"{whole:.2f}" if whole else "none"])
    hot_text = table(["Quantity", "Hot spot", "Whole core"], hot_rows,
                     f"The hot-spot region, "
                     + " and ".join(f"({b[0]:.1f}, {b[1]:.1f}) to ({b[2]:.1f}, {b[3]:.1f}) um" for b in hot_boxes)
                     + f", {hot_area:.0f} um2, is compared below with the whole core in the final DEF of the build "
                     f"of {build}. The whole-core density is taken over the core outside the macros and "
                     f"their {HALO_UM:.0f} um halos, and a pitch is the mean over the region, the macro grid aside.")

    text = open(need(args.report)).read()
    for name, body in (("power", power_text), ("drop", drop_text), ("worst", worst_text), ("pads", pad_text),
                       ("hot", hot_text)):
        text = replace_block(text, name, body)
    with open(args.report, "w") as output:
        output.write(text)
    print(f"ir_report: {args.report} from {origin}")


if __name__ == "__main__":
    main()
