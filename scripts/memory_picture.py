# Azulite-HLE memory picture

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy


def progress(message):
    print("memory-picture: %s" % message, flush=True)


def fail(message):
    print("memory-picture: ERROR %s" % message, flush=True)
    sys.exit(1)


# Read one name-to-path list of the flow settings
def settings_list(text, variable):
    match = re.search(r"^set %s \{(.*?)\}" % variable, text, re.M | re.S)
    if not match:
        fail("no %s in the settings" % variable)
    words = match.group(1).split()
    if len(words) % 2:
        fail("%s is not a list of name and path pairs" % variable)
    return list(zip(words[0::2], words[1::2]))


# Read the rows of the DEF, which the layout reader leaves out
def read_rows(def_file):
    rows = []
    units = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if not rows or units is None:
        fail("no rows or units in %s" % def_file)
    return units, rows


# Write an 8-bit RGB PNG
def write_png(file_name, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(file_name, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Name every memory by its bank or free list
with open(arguments.settings) as handle:
    settings = handle.read()
owners = []
for bank, path in settings_list(settings, "bank_instances"):
    owners.append((path + ".", bank))
for bank, path in settings_list(settings, "free_list_instances"):
    owners.append((path + ".", "F" + re.search(r"\[(\d+)\]", path).group(1)))
kinds = {"fakeram_256x128": "key", "fakeram_256x64": "result", "fakeregfile_64x64": ""}

# Read the layout with wires and straps on layers of their own
# Give the reader absolute LEF paths, because it looks for relative ones beside the DEF, and ask for the
# LEF geometry of the cells, which it leaves empty otherwise. Its warnings on the router's via names are
# switched off, since no via is drawn.
progress("reading %s" % arguments.def_file)
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in arguments.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_lef_pins = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"
config.produce_via_geometry = False
config.produce_pins = False
config.produce_labels = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.special_routing_suffix = ".STRAP"
config.special_routing_datatype = 1
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
dbu = layout.dbu

# Take the die from the outline and the core from the rows
outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline_layer is None or top.shapes(outline_layer).is_empty():
    fail("no die area in the DEF")
die = db.Region(top.shapes(outline_layer)).bbox()
units, rows = read_rows(arguments.def_file)
scale = 1.0 / (units * dbu)
row_pitch = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
core = db.Box(min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_pitch) * scale
progress("die %.2f x %.2f um, core %.2f x %.2f um, %d rows" % (die.width() * dbu, die.height() * dbu, core.width() * dbu, core.height() * dbu, len(rows)))

# Sort the instances into logic cells and memories
# Fill and tap cells cover every free site, so they are left out to show where the logic sits.
cells = db.Region()
memories = []
for instance in top.each_inst():
    master = instance.cell.name
    if master in kinds:
        name = str(instance.property("name"))
        owner = [label for prefix, label in owners if name.startswith(prefix)]
        if len(owner) != 1:
            fail("memory %s belongs to no bank or free list of the settings" % name)
        memories.append((owner[0], kinds[master], instance.bbox(outline_layer)))
    elif master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_SL"):
        if not master.startswith(("FILLER", "TAPCELL")):
            cells.insert(instance.bbox(outline_layer))
labels = sorted(("%s %s" % (owner, kind)).strip() for owner, kind, _ in memories)
progress("%d logic cells, %d memories: %s" % (cells.count(), len(memories), ", ".join(labels)))
if len(memories) != 20 or len(set(labels)) != 20:
    fail("expected 20 memories, each named once")

# Collect the signal wires and the supply straps
wires = {}
straps = db.Region()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    match = re.fullmatch(r"M([1-7])(\.STRAP)?", info.name or "")
    if not match:
        continue
    shapes = db.Region(top.shapes(layer_index))
    if match.group(2):
        straps += shapes
    else:
        wires.setdefault(match.group(1), db.Region())
        wires[match.group(1)] += shapes
if not wires or straps.is_empty():
    fail("no routing or no straps in the DEF")
progress("%d wire shapes on %d layers, %d strap shapes" % (sum(r.count() for r in wires.values()), len(wires), straps.count()))

# Set the pixel grid over the die with a small margin
margin = 8
pixel = die.width() / (arguments.width - 2 * margin)
width = arguments.width
height = int(round(die.height() / pixel)) + 2 * margin
origin = db.Point(int(die.left - margin * pixel), int(die.bottom - margin * pixel))
step = db.Vector(int(round(pixel)), int(round(pixel)))
pixel_area = float(step.x * step.y)


def coverage(region):
    return numpy.array(region.rasterize(origin, step, width, height))[::-1] / pixel_area


# Average over three by three pixels, since the rows are finer than a pixel
def smoothed(cover):
    padded = numpy.pad(cover, 1, mode="edge")
    return sum(padded[row:row + height, column:column + width] for row in range(3) for column in range(3)) / 9.0


image = numpy.ones((height, width, 3))


def paint(cover, colour, strength=1.0):
    alpha = numpy.clip(cover * strength, 0.0, 1.0)[..., None]
    image[:] = image * (1.0 - alpha) + numpy.array(colour) / 255.0 * alpha


def frame(box, thickness):
    inner = box.enlarged(-int(thickness * pixel), -int(thickness * pixel))
    return db.Region(box) - db.Region(inner)


# Draw the core, the logic cells by density and the dimmed routing
progress("drawing %d x %d pixels" % (width, height))
paint(coverage(db.Region(core)), (238, 238, 232))
paint(smoothed(coverage(cells.merged())), (214, 168, 96), 1.2)
wire_density = sum(coverage(region.merged()) for region in wires.values()) / len(wires)
paint(smoothed(wire_density), (90, 100, 130), 0.5)
paint(coverage(straps.merged()), (150, 150, 160), 0.2)

# Draw the memories with their names
colours = {"key": (46, 88, 150), "result": (74, 140, 190), "": (196, 98, 40)}
font = db.TextGenerator.default_generator()
for owner, kind, box in memories:
    paint(coverage(db.Region(box)), colours[kind])
    paint(coverage(frame(box, 1)), (20, 30, 50))
    lines = [owner, kind] if kind else [owner]
    size = 9 * pixel * dbu / 0.7
    line_height = 12 * pixel
    for number, line in enumerate(lines):
        glyphs = font.text(line, dbu, size)
        centre = box.center() - glyphs.bbox().center()
        shift = db.Vector(centre.x, int(centre.y + ((len(lines) - 1) / 2.0 - number) * line_height))
        paint(coverage(glyphs.moved(shift)), (255, 255, 255))

# Outline the core and the die
paint(coverage(frame(core, 1)), (110, 110, 110))
paint(coverage(frame(die, 2)), (30, 30, 30))

# Keep 64 levels a channel, which takes the file from about 570 to 320 kB
write_png(arguments.out, numpy.round(numpy.round(image * 63) * 255 / 63).astype(numpy.uint8))
progress("wrote %s" % arguments.out)
