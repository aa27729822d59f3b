#!/usr/bin/env python3
# ==============================================================================
# floorplan_picture.py : generates the committed doc/images/lcor_top_floorplan.png
# ==============================================================================

import os
import subprocess
import struct
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------------------
# Instance boxes from the database
# ------------------------------------------------------------------------------

database = os.environ.get("FLOORPLAN_ODB")
if not database or not os.path.isfile(database):
    sys.exit(f"floorplan_picture.py: FLOORPLAN_ODB names no database ({database})")
image = os.environ.get("FLOORPLAN_IMAGE", os.path.join(ROOT, "doc/images/lcor_top_floorplan.png"))

die = None
boxes = {}
with tempfile.TemporaryDirectory(prefix="floorplan_picture_") as scratch:
    boxes_file = os.path.join(scratch, "boxes.txt")
    environment = dict(os.environ, FLOORPLAN_ODB=os.path.abspath(database), FLOORPLAN_BOXES=boxes_file)
    run = subprocess.run(
        ["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(ROOT, "scripts/floorplan_picture.tcl")],
        env=environment, cwd=ROOT, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(boxes_file):
        sys.stderr.write(run.stdout + run.stderr)
        sys.exit("floorplan_picture.py: openroad failed")

    for line in open(boxes_file):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"floorplan_picture.py: unreadable line {line!r}")
        box = db.DBox(*(float(word) for word in words[1:]))
        if words[0] == "die":
            die = box
        else:
            boxes.setdefault(words[0], []).append(box)
if die is None:
    sys.exit("floorplan_picture.py: no die area")

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

# Cell colours of the strip's units, in the order of the data flow
UNITS = [
    ("fifo",      0x1f6fb4, "lane FIFOs"),
    ("decoder",   0x8e5bc0, "packet decoder"),
    ("lookup",    0x2a9d3a, "code lookups"),
    ("crossbar",  0xf08a10, "crossbar"),
    ("collector", 0xd62728, "drain collector"),
    ("clock",     0xd050b0, "clock tree buffers"),
    ("other",     0x808080, "scan links and other cells"),
]
TILE_FILL  = 0xe4e4e4
TILE_FRAME = 0x909090
SRAM_FILL  = 0x3a4a5a
TEXT       = 0x202020

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lcor_top_floorplan")

layers = {}
styles = []


def layer(name, fill, frame=None, dither=0, width=1):
    number = len(layers) + 1
    layers[name] = layout.layer(number, 0)
    styles.append((number, name, fill, fill if frame is None else frame, dither, width))
    return layers[name]


outline = layer("die", 0xffffff, frame=0x404040, dither=1, width=2)
tiles = layer("tiles", TILE_FILL, frame=TILE_FRAME)
srams = layer("srams", SRAM_FILL)
# The clock buffers lie among the units' cells, so they are drawn first and
# the units over them.
cells = {name: layer(name, colour) for name, colour, _ in UNITS if name in ("clock", "other")}
cells.update({name: layer(name, colour) for name, colour, _ in UNITS if name not in cells})
pins = layer("pins", 0x000000)
labels = layer("labels", TEXT, frame=0xffffff, dither=1)


def text(string, x, y, size, halign=db.HAlign.HAlignCenter):
    label = db.DText(string, db.DTrans(x, y), size, -1)
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    top.shapes(labels).insert(label)


# ------------------------------------------------------------------------------
# Plan and strip
# ------------------------------------------------------------------------------

# Cells are grown by 0.3 um and merged, so that each unit reads as an area
# rather than as single sites below the resolution of the picture.
grow = int(round(0.3 / layout.dbu))
areas = {}
for name, _, _ in UNITS:
    region = db.Region()
    for box in boxes.get(name, []):
        region.insert(box.to_itype(layout.dbu))
    areas[name] = region.sized(grow).merged()

macros = {"tiles": db.Region(), "srams": db.Region()}
for name, found in boxes.items():
    for box in found:
        if name.startswith("tile_"):
            macros["tiles"].insert(box.to_itype(layout.dbu))
        elif name.startswith("sram_"):
            macros["srams"].insert(box.to_itype(layout.dbu))

# Pins are marked by a bar beside each edge that holds any, over their span.
south_pins = db.DBox()
east_pins = db.DBox()
for box in boxes.get("pin", []):
    if box.bottom <= die.bottom:
        south_pins += box
    elif box.right >= die.right:
        east_pins += box
if south_pins.empty() or east_pins.empty():
    sys.exit("floorplan_picture.py: no pins on the south or east edge")
south_pins = db.DBox(south_pins.left, die.bottom - 4.0, south_pins.right, die.bottom - 1.0)
east_pins = db.DBox(die.right + 1.0, east_pins.bottom, die.right + 4.0, east_pins.top)


# The strip is drawn a second time below the plan at twice the scale, up to
# the first tile row, since it holds every unit of the top in 40 um.
def draw(scale, dx, dy, clip):
    move = db.DCplxTrans(scale, 0, False, dx, dy)
    window = db.Region(clip.to_itype(layout.dbu))
    itrans = move.to_itrans(layout.dbu)
    top.shapes(outline).insert((db.Region(die.to_itype(layout.dbu)) & window).transformed(itrans))
    for name, region in list(macros.items()) + list(areas.items()):
        top.shapes(layers[name]).insert((region & window).transformed(itrans))
    for box in (south_pins, east_pins):
        top.shapes(pins).insert(move * box)

    for name, found in boxes.items():
        if name.startswith("tile_"):
            centre = move * found[0].center()
            if clip.contains(found[0].center()):
                text(f"tile {name.split('_')[1]}", centre.x, centre.y, 9.0 * scale)
        elif name.startswith("sram_"):
            left = min(box.left for box in found)
            right = max(box.right for box in found)
            centre = move * db.DPoint((left + right) / 2, found[0].center().y)
            if scale > 1.0:
                text(f"L{name.split('_')[1]}", centre.x, centre.y, 4.0 * scale)


draw(1.0, 0.0, 0.0, die)
first_row = min(box.bottom for name, found in boxes.items() if name.startswith("tile_") for box in found)
strip = db.DBox(die.left, die.bottom, die.right, first_row)
strip_bottom = -40.0 - 2.0 * strip.height()
draw(2.0, 0.0, strip_bottom, strip)

text("clk, lanes, reset, scan", south_pins.left + 30.0, die.bottom - 10.0, 7.0, halign=db.HAlign.HAlignLeft)
text("result stream", die.right + 7.0, east_pins.center().y, 7.0, halign=db.HAlign.HAlignLeft)
text("control strip and first channel, twice the scale", 2.0 * die.right, strip_bottom + 2.0 * strip.height() + 7.0,
     7.0, halign=db.HAlign.HAlignRight)
text(f"die {die.width():.2f} x {die.height():.2f} um", die.right + 14.0, die.top - 6.0, 8.0,
     halign=db.HAlign.HAlignLeft)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

legend_x = die.right + 14.0
legend_y = die.top - 30.0
swatches = [("tiles", "tile, one zone"), ("srams", "code SRAM of lane L")]
swatches += [(name, label) for name, _, label in UNITS]
for row, (name, label) in enumerate(swatches):
    y = legend_y - 18.0 * row
    top.shapes(layers[name]).insert(db.DBox(legend_x, y - 5.0, legend_x + 10.0, y + 5.0))
    text(label, legend_x + 15.0, y, 8.0, halign=db.HAlign.HAlignLeft)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#202020")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.show_layout(layout, False)
view.clear_layers()
for number, name, fill, frame, dither, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = db.DBox(die.left - 6.0, strip_bottom - 8.0, 2.0 * die.right + 6.0, die.top + 6.0)
view.zoom_box(frame)
width = 800
height = int(round(width * frame.height() / frame.width()))
view.save_image(image, width, height)

# The picture names its generator and source in a text chunk after the header.
picture = open(image, "rb").read()
note = b"Comment\0generated by scripts/floorplan_picture.py from " + os.path.basename(database).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 8 + 13 + 4
open(image, "wb").write(picture[:header_end] + chunk + picture[header_end:])
print(f"floorplan_picture.py: wrote {image} ({width} x {height})")
