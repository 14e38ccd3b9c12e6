#!/usr/bin/env python3
# ==============================================================================
# layout_png.py           Placement picture of the routed block
# ==============================================================================
# $PYTHON_EXE scripts/layout_png.py --def build/stages/final.def --png runs/layout.png

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------


def lef_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    files += [os.path.join(platform, name) for name in ("fakeram_256x64.lef", "fakeram7_64x28.lef")]
    missing = [path for path in files if not os.path.exists(path)]
    if len(files) < 3 or missing:
        sys.exit(f"layout_png: platform LEF files missing under {platform}")
    return files


def read_sizes(paths):
    """Width and height in um of every macro and cell of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


class Design:
    """Die, regions and placed components of a DEF."""

    def __init__(self, path):
        if not os.path.exists(path):
            sys.exit(f"layout_png: missing {path}")
        self.path = path
        self.die = None
        self.regions = {}
        self.components = []
        scale = 1000.0
        section = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and "MICRONS" in words:
                    scale = float(words[words.index("MICRONS") + 1])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    if section == "COMPONENTS":
                        break
                    section = None
                elif section == "REGIONS" and words[0] == "-":
                    numbers = [float(value) / scale for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in value]
                    boxes = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
                    self.regions[words[1]] = boxes
                elif section == "COMPONENTS" and words[0] == "-":
                    match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not match:
                        sys.exit(f"layout_png: unplaced or unread component in {path}: {line.strip()}")
                    name = words[1].replace("\\", "")
                    self.components.append((name, words[2], float(match.group(2)) / scale,
                                            float(match.group(3)) / scale, match.group(4)))
        if self.die is None or not self.components:
            sys.exit(f"layout_png: no DIEAREA or COMPONENTS in {path}")

    def boxes(self, sizes):
        """Name, master and box (um) of every component."""
        result = []
        for name, master, x, y, orient in self.components:
            if master not in sizes:
                sys.exit(f"layout_png: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            result.append((name, master, (x, y, x + width, y + height), orient))
        return result


def macros(placed):
    return [entry for entry in placed if entry[1].startswith("fakeram")]


def bank_channels(placed):
    """Gap between the mirrored (west) bank of each pair and its east twin."""
    banks = [entry for entry in placed if entry[1] == "fakeram_256x64"]
    channels = []
    for name, _, west, orient in banks:
        if orient != "FN":
            continue
        candidates = [box for _, _, box, other in banks
                      if other == "N" and box[0] >= west[2] and min(box[3], west[3]) - max(box[1], west[1]) > 0]
        if not candidates:
            sys.exit(f"layout_png: no east bank faces {name}")
        east = min(candidates, key=lambda box: box[0])
        channels.append((west[2], max(west[1], east[1]), east[0], min(west[3], east[3])))
    return channels


def short_name(instance):
    """The generate index that tells the macros apart (g_bank[0], g_record[3])."""
    match = re.search(r"(g_\w+\[\d+\])", instance)
    return match.group(1) if match else instance


# ------------------------------------------------------------------------------
# Cell classes by the names and masters the flow gives
# ------------------------------------------------------------------------------

CLOCK = re.compile(r"^(clkbuf_|clkload\d|(core|fabric)_clk_(group_\d+|root|delay_\d+)$|sram_clock_\d|(routed_)?clock_delay_\d)|_part\d+$")
HOLD = re.compile(r"^hold(_mend_)?\d+$")
REPAIR = re.compile(r"^((input|output|wire|load_slew|max_cap|max_length|split|rebuffer|clone|gate_clone)\d+|slew_repeater_\d+)$")


def cell_class(name, master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if CLOCK.search(name):
        return "clock"
    if HOLD.match(name):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    return "logic"


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Canvas:
    """A scratch layout with one layer per style, drawn by a LayoutView."""

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame, pattern=0, width=1, style=0):
        """Layers listed later are drawn on top. Pattern 0 is solid and 1
        hollow, line style 0 solid and 2 dashed."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, pattern, width, style))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(kdb.DBox(*box))

    def text(self, layer, string, x, y, size, vertical=False, centre=True):
        rotation = kdb.DTrans.R90 if vertical else kdb.DTrans.R0
        text = kdb.DText(string, kdb.DTrans(rotation, kdb.DVector(x, y)))
        text.size = size
        if centre:
            text.halign = kdb.HAlign.HAlignCenter
            text.valign = kdb.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, path, width, height, frame):
        view = klay.LayoutView()
        # All text is black. The view also marks each text's origin with a
        # dot in its layer's frame colour, so text layers take the colour of
        # the ground they stand on, which hides the dot.
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-font", "3"), ("apply-text-trans", "true"), ("text-color", "#000000"),
                           ("text-lazy-rendering", "false"), ("bitmap-oversampling", "1")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame_colour, pattern, width_px, style in self.styles:
            props = klay.LayerPropertiesNode()
            props.source = f"{self.layout.get_info(index).layer}/0@1"
            props.fill_color = fill
            props.frame_color = frame_colour
            props.dither_pattern = pattern
            props.width = width_px
            props.line_style = style
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        view.zoom_box(kdb.DBox(*frame))
        view.save_image(path, width, height)


MACRO_GREY = 0xc8c8c8
CHANNEL_BLUE = 0x1f4e79
HOT_PURPLE = 0x7b2d8e


def text_width(string, size):
    return 0.75 * size * len(string)


def draw_floorplan(canvas, design, placed):
    """Macros with their names, bank channels and the hot-spot region."""
    if "hot_spot" not in design.regions:
        sys.exit(f"layout_png: no hot_spot region in {design.path}")
    macro_layer = canvas.layer(MACRO_GREY, 0x505050)
    channel_layer = canvas.layer(CHANNEL_BLUE, CHANNEL_BLUE, pattern=1, width=2, style=2)
    hot_layer = canvas.layer(HOT_PURPLE, HOT_PURPLE, pattern=1, width=3)
    ground_layer = canvas.layer(0xffffff, HOT_PURPLE, width=1)
    macro_text = canvas.layer(MACRO_GREY, MACRO_GREY, pattern=1)
    white_text = canvas.layer(0xffffff, 0xffffff, pattern=1)

    for name, _, box, _ in macros(placed):
        canvas.box(macro_layer, box)
        left, bottom, right, top = box
        tall = (top - bottom) > (right - left)
        size = 2.6 if tall else 1.5
        canvas.text(macro_text, short_name(name), (left + right) / 2, (bottom + top) / 2, size, vertical=tall)
    for channel in bank_channels(placed):
        canvas.box(channel_layer, channel)
    for left, bottom, right, top in design.regions["hot_spot"]:
        canvas.box(hot_layer, (left, bottom, right, top))
        size = 3.0
        half = text_width("hot spot", size) / 2 + 1.0
        middle = (left + right) / 2
        canvas.box(ground_layer, (middle - half, bottom + 1.0, middle + half, bottom + 6.0))
        canvas.text(white_text, "hot spot", middle, bottom + 3.5, size)
    return white_text


def main():
    parser = argparse.ArgumentParser(description="Placement picture of the routed block")
    parser.add_argument("--def", dest="def_file", default="build/stages/final.def")
    parser.add_argument("--png", default="runs/layout.png")
    parser.add_argument("--caption", default="", help="text under the legend, such as the build's commit")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    design = Design(args.def_file)
    placed = design.boxes(read_sizes(lef_files()))
    die_left, die_bottom, die_right, die_top = design.die

    # Cells, then the floorplan on top
    canvas = Canvas()
    canvas.box(canvas.layer(0xf2f2f2, 0x000000), design.die)
    classes = (("logic", 0x8fb3d9, "logic"), ("hold", 0xe69b2e, "hold buffers"),
               ("clock", 0xc0392b, "clock tree"), ("repair", 0x5aa05a, "port and repair buffers"))
    layers = {key: canvas.layer(colour, colour) for key, colour, _ in classes}
    counts = dict.fromkeys(layers, 0)
    for name, master, box, _ in placed:
        key = None if master.startswith("fakeram") else cell_class(name, master)
        if key:
            canvas.box(layers[key], box)
            counts[key] += 1
    text_layer = draw_floorplan(canvas, design, placed)

    # Legend below the die, three entries a row
    entries = [(layers[key], f"{text} ({counts[key]:,})", None) for key, _, text in classes]
    entries.append((canvas.layer(CHANNEL_BLUE, CHANNEL_BLUE, pattern=1, width=2, style=2), "bank pair channel", None))
    entries.append((canvas.layer(HOT_PURPLE, HOT_PURPLE, pattern=1, width=3), "hot-spot region", None))
    column = (die_right - die_left) / 3.0
    size = 2.2
    for index, (layer, label, _) in enumerate(entries):
        x = die_left + (index % 3) * column
        y = die_bottom - 5.0 - 5.0 * (index // 3)
        canvas.box(layer, (x, y - 1.5, x + 3.0, y + 1.5))
        canvas.text(text_layer, label, x + 4.5, y - 1.0, size, centre=False)
    rows = (len(entries) + 2) // 3
    patterns = sorted({re.sub(r"(g_\w+)\[\d+\]", r"\1[k]", name) for name, _, _, _ in macros(placed)})
    canvas.text(text_layer, "macros " + ", ".join(patterns), die_left, die_bottom - 6.0 - 5.0 * rows, size,
                centre=False)
    rows += 1
    if args.caption:
        canvas.text(text_layer, args.caption, die_left, die_bottom - 6.0 - 5.0 * rows, size, centre=False)
        rows += 1

    frame = (die_left - 2.0, die_bottom - 3.0 - 5.0 * rows, die_right + 2.0, die_top + 2.0)
    height = round(args.width * (frame[3] - frame[1]) / (frame[2] - frame[0]))
    canvas.save(args.png, args.width, height, frame)
    print(f"layout_png: {args.png}, {args.width} x {height} px, {os.path.getsize(args.png)} bytes, "
          f"from {args.def_file}: " + ", ".join(f"{key} {counts[key]}" for key in counts))


if __name__ == "__main__":
    main()
