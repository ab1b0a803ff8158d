# Azulite-HLE GDS comparison by layer

import os
import re
import sys

import pya

metal_names = {"M%d" % index for index in range(1, 8)} | {"V%d" % index for index in range(0, 7)}
tile_size = 40.0
threads = int(os.environ.get("THREADS", "4"))

# Read the layer names from the kit's layer map
with open(tech_file) as stream:
    maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", stream.read())
layer_names = {}
for entry in re.findall(r"'([^']+)'", " ".join(maps)):
    match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
    if not match:
        print("compare: ERROR unparsed layer map entry %s" % entry)
        sys.exit(1)
    layer_names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
if not any(name.split(".")[0] in metal_names for name in layer_names.values()):
    print("compare: ERROR no metal layer in the layer map of %s" % tech_file)
    sys.exit(1)
metal_numbers = {number for (number, datatype), name in layer_names.items() if name.split(".")[0] in metal_names}


# Name a GDS layer, and tell whether it is a metal or via layer
# A datatype that the map leaves out counts as the metal of its layer number, so that no cut or wire
# shape hides as a base layer.
def describe(layer, datatype):
    name = layer_names.get((layer, datatype))
    if name is None:
        base = next((text for (number, _), text in layer_names.items() if number == layer), None)
        name = "%s.%d" % (base.split(".")[0], datatype) if base and layer in metal_numbers else "-"
    return name, name.split(".")[0] in metal_names


# Read both streams
layouts = []
for path in (first, second):
    if not os.path.isfile(path):
        print("compare: ERROR %s is missing" % path)
        sys.exit(1)
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        print("compare: ERROR %s has %d top cells" % (path, len(layout.top_cells())))
        sys.exit(1)
    print("compare: read %s, top cell %s" % (path, layout.top_cell().name))
    layouts.append(layout)
first_layout, second_layout = layouts
if first_layout.top_cell().name != second_layout.top_cell().name:
    print("compare: ERROR the top cells differ: %s and %s" % (first_layout.top_cell().name, second_layout.top_cell().name))
    sys.exit(1)
if abs(first_layout.dbu - second_layout.dbu) > 1e-12:
    print("compare: ERROR the database units differ: %g and %g" % (first_layout.dbu, second_layout.dbu))
    sys.exit(1)


# Return the shapes of one layer over the whole top cell, or an empty iterator if the layer is absent
def shapes_of(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.RecursiveShapeIterator(layout, layout.top_cell(), [])
    return layout.top_cell().begin_shapes_rec(index)


# Return the texts of one layer as a sorted list of strings and places
def texts_of(layout, layer, datatype):
    found = []
    iterator = shapes_of(layout, layer, datatype)
    iterator.shape_flags = pya.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.append((text.string, text.x, text.y))
        iterator.next()
    return sorted(found)


# XOR every layer of either stream in tiles, flattened from the top cell
keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
differing_base = []
differing_metal = []
for layer, datatype in sorted(keys):
    name, is_metal = describe(layer, datatype)
    processor = pya.TilingProcessor()
    processor.input("a", shapes_of(first_layout, layer, datatype))
    processor.input("b", shapes_of(second_layout, layer, datatype))
    processor.dbu = first_layout.dbu
    processor.tile_size(tile_size, tile_size)
    processor.threads = threads
    difference = pya.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute("XOR of %d/%d" % (layer, datatype))
    difference.merge()
    text_changes = len(set(texts_of(first_layout, layer, datatype)) ^ set(texts_of(second_layout, layer, datatype)))
    if difference.is_empty() and text_changes == 0:
        continue
    area = difference.area() * first_layout.dbu ** 2
    kind = "metal" if is_metal else "base layer"
    print("compare: %-10s %3d/%-3d %-10s %8d shapes %12.4f um2 %6d texts" %
          (name, layer, datatype, kind, difference.count(), area, text_changes))
    (differing_metal if is_metal else differing_base).append("%s(%d/%d)" % (name, layer, datatype))

# Fail on any base layer that differs
print("compare: %d metal and via layers differ, %d base layers differ" % (len(differing_metal), len(differing_base)))
if differing_base:
    print("compare: ERROR base layers differ: %s" % " ".join(differing_base))
    sys.exit(1)
print("compare: the base layers are equal")
