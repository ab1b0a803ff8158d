# Azulite-HLE picture of an ECO's spares and nets

import argparse
import os
import struct
import sys
import zlib

import klayout.db as db
import numpy


def progress(message):
    print("eco-picture: %s" % message, flush=True)


def fail(message):
    print("eco-picture: ERROR %s" % message, flush=True)
    sys.exit(1)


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
parser.add_argument("--spares", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--registers", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the spares that the ECO used, its touched nets and the changed registers
used = set()
with open(arguments.spares) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 3 and not line.startswith("#"):
            used.add(words[2])
with open(arguments.nets) as handle:
    touched = {line.strip() for line in handle if line.strip()}
with open(arguments.registers) as handle:
    changed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
if not used or not touched or not changed:
    fail("the spare, net or register list is empty")

# Read the layout with each wire tagged by its net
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
config.net_property_name = "net"
config.produce_via_geometry = False
config.produce_pins = False
config.produce_labels = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_special_routing = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
dbu = layout.dbu
outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline_layer is None:
    fail("no cell outlines in the DEF")

# Sort the instances
cells = db.Region()
memories = db.Region()
spares_used = db.Region()
spares_free = db.Region()
registers = db.Region()
found_spares = set()
for instance in top.each_inst():
    master = instance.cell.name
    name = str(instance.property("name")).replace("\\", "")
    box = instance.bbox(outline_layer)
    if master.startswith("fake"):
        memories.insert(box)
    elif master.startswith(("FILLER", "TAPCELL")):
        continue
    elif name in used:
        spares_used.insert(box)
        found_spares.add(name)
    elif name.startswith("spare_"):
        spares_free.insert(box)
    elif name.split("$")[0] in changed:
        registers.insert(box)
    else:
        cells.insert(box)
if found_spares != used:
    fail("spares not in the layout: %s" % " ".join(sorted(used - found_spares)))
progress("%d used spares, %d changed registers" % (spares_used.count(), registers.count()))

# Split the wires into the ECO's new nets, its other touched nets and the rest
new_wires = db.Region()
touched_wires = db.Region()
other_wires = db.Region()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if not (info.name or "").startswith("M") or not info.name[1:].isdigit():
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is None:
            continue
        net = str(net).replace("\\", "")
        if net.startswith("eco_lock_"):
            new_wires.insert(shape.polygon)
        elif net in touched:
            touched_wires.insert(shape.polygon)
        else:
            other_wires.insert(shape.polygon)
if new_wires.is_empty():
    fail("no wire of the ECO's new nets in the DEF")
progress("%d new and %d touched wire shapes" % (new_wires.count(), touched_wires.count()))

# Frame the ECO's spares, wires and registers with a margin
area = (spares_used + new_wires + registers).bbox().enlarged(int(8.0 / dbu), int(8.0 / dbu))
margin = 4
pixel = area.width() / (arguments.width - 2 * margin)
width = arguments.width
height = int(round(area.height() / pixel)) + 2 * margin
origin = db.Point(int(area.left - margin * pixel), int(area.bottom - margin * pixel))
step = db.Vector(int(round(pixel)), int(round(pixel)))
pixel_area = float(step.x * step.y)
progress("drawing %.1f x %.1f um at %d x %d pixels" % (area.width() * dbu, area.height() * dbu, width, height))


def coverage(region):
    return numpy.array(region.rasterize(origin, step, width, height))[::-1] / pixel_area


image = numpy.ones((height, width, 3))


def paint(cover, colour, strength=1.0):
    alpha = numpy.clip(cover * strength, 0.0, 1.0)[..., None]
    image[:] = image * (1.0 - alpha) + numpy.array(colour) / 255.0 * alpha


# Draw the cells, the dimmed routing, then the ECO on top
paint(coverage(memories.merged()), (150, 170, 190))
paint(coverage(cells.merged()), (225, 215, 190))
paint(coverage(other_wires.merged()), (120, 120, 120), 0.25)
paint(coverage(spares_free.merged()), (245, 190, 120))
paint(coverage(registers.sized(int(0.3 / dbu)).merged()), (40, 150, 40))
paint(coverage(touched_wires.merged()), (150, 60, 170), 2.0)
paint(coverage(new_wires.merged()), (30, 90, 220), 2.0)
# Draw each used spare a little larger than it is, so that a single cell shows at this scale
paint(coverage(spares_used.sized(int(1.0 / dbu)).merged()), (220, 30, 30))
write_png(arguments.out, (numpy.clip(image, 0.0, 1.0) * 255).astype(numpy.uint8))
progress("wrote %s" % arguments.out)
