# KLayout batch script: active and poly fill outside every cell, metal fill between the
# wires, then the final GDS.
# Run as: klayout -b -r flow/gds_fill.py -rd build=DIR
#
# The kit's own active and poly fill had not finished after half an hour on this die. The
# fill cells in the rows bring Activ and GatPoly to about 32% and 11%, against global
# minimums of 35% and 15%, so we tile the free band between the core and the pads
# ourselves. Each tile is a 4.5 um Activ square under a 4.9 um GatPoly square, which the
# fill rules allow (the poly overhangs the active by 0.2 um, at least 0.18), on a 5.7 um
# pitch, so the squares keep the 1.0 and 0.8 um fill spacings. Tiles stay 2 um clear of
# every cell, which covers the spacings to NWell, Activ, GatPoly and contacts inside them.
import os
import pya

top_name = "drb_chip"
in_file = os.path.join(build, "metal_fill.gds")
out_file = os.path.join(build, "final.gds")

layout = pya.Layout()
layout.read(in_file)
top = layout.cell(top_name)
dbu = layout.dbu

def um(value):
    return int(round(value / dbu))

# Free area: inside the seal ring, away from every cell
edge_seal = layout.layer(39, 0)
inside = pya.Region(top.bbox())
seal_inner = pya.Region(top.shapes(edge_seal)).merged().holes()
if not seal_inner.is_empty():
    inside = seal_inner
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.endswith("_FILL_CELL"):
        cells.insert(instance.bbox())
free = (inside.sized(-um(2.0)) - cells.sized(um(2.0))).merged()

# Tiles on a grid from the die's corner
activ = layout.layer(1, 22)
poly = layout.layer(5, 22)
pitch = um(5.7)
activ_size = um(4.5)
poly_size = um(4.9)
box = free.bbox()
candidates = pya.Region()
for x in range(box.left - box.left % pitch, box.right, pitch):
    for y in range(box.bottom - box.bottom % pitch, box.top, pitch):
        candidates.insert(pya.Box(x, y, x + poly_size, y + poly_size))
inset = (poly_size - activ_size) // 2
tiles = 0
for polygon in candidates.inside(free).each():
    tile = polygon.bbox()
    top.shapes(poly).insert(tile)
    top.shapes(activ).insert(tile.enlarged(-inset, -inset))
    tiles += 1
print("fill: %d active and poly tiles" % tiles)

# Metal fill between the wires
# The kit's metal fill uses 5 x 2 um shapes, which find little room among the core's wires:
# Metal2 stayed at 32% of the die against 35%, and Metal2 to Metal5 at 16% in 800 um
# windows over the core against 25%. We add strips 1.0 um wide (the least the rules allow),
# first along each layer's routing direction and then across it, cut to 4.8 um (5.0 at
# most), wherever they keep 0.43 um from any metal (0.42 is the rule), outside the macros
# and pad cells, whose metal we don't look into. The strips alone left Metal2 at 22% in the
# 800 um windows over the core's middle, where its gaps among the wires are short, so the
# room that is left after them is filled as well, in pieces of any shape.
hard = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        hard.insert(instance.bbox())
metal_free = inside.sized(-um(2.0)) - hard.sized(um(1.0))
width = um(1.0)
length = um(4.8)
space = um(0.43)
cell = length + space
tile = um(250)
die = top.bbox()

# Strips of one direction over a window
def strips(window, upright):
    x0, y0, x1, y1 = window.left, window.bottom, window.right, window.top
    across = pya.Region()
    along = pya.Region()
    if upright:
        for x in range(x0 - x0 % (width + space), x1, width + space):
            across.insert(pya.Box(x, y0, x + width, y1))
        for y in range(y0 - y0 % (length + space), y1, length + space):
            along.insert(pya.Box(x0, y, x1, y + length))
    else:
        for y in range(y0 - y0 % (width + space), y1, width + space):
            across.insert(pya.Box(x0, y, x1, y + width))
        for x in range(x0 - x0 % (length + space), x1, length + space):
            along.insert(pya.Box(x, y0, x + length, y1))
    return across & along

for layer, upright in ((8, False), (10, True), (30, False), (50, True), (67, False)):
    layers = [layout.layer(layer, datatype) for datatype in (0, 2, 22)]
    pieces = 0
    for x0 in range(0, die.right, tile):
        for y0 in range(0, die.top, tile):
            window = pya.Box(x0, y0, x0 + tile, y0 + tile)
            room = metal_free & pya.Region(window)
            if room.is_empty():
                continue
            metal = pya.Region()
            for index in layers:
                metal += pya.Region(top.begin_shapes_rec_overlapping(index, window.enlarged(um(1.0), um(1.0))))
            room -= metal.sized(space)
            for direction in (upright, not upright):
                added = (strips(window, direction) & room).rectangles().with_bbox_min(width, None)
                top.shapes(layout.layer(layer, 22)).insert(added)
                room -= added.sized(space)
                pieces += added.count()

            # Leftover room, cut into cells of 4.8 um and opened so that nothing under 1.0 um
            # stays. Opening can part two pieces by less than the spacing where a neck is
            # removed, so pieces that break the width or the spacing rule are dropped.
            cuts = pya.Region()
            for x in range(x0, x0 + tile, cell):
                cuts.insert(pya.Box(x, y0, x + space, y0 + tile))
            for y in range(y0, y0 + tile, cell):
                cuts.insert(pya.Box(x0, y, x0 + tile, y + space))
            added = (room - cuts).sized(-width // 2).sized(width // 2).merged()
            bad = added.width_check(width).polygons(1) + added.space_check(space).polygons(1)
            added -= added.interacting(bad)
            top.shapes(layout.layer(layer, 22)).insert(added)
            pieces += added.count()
    print("fill: %d pieces on layer %d" % (pieces, layer))

# Density as the kit's deck counts it, over the whole die
chip = top.bbox().area()
for name, layers in (("Activ", [(1, 0), (1, 22)]), ("GatPoly", [(5, 0), (5, 22)]),
                     ("Metal1", [(8, 0), (8, 22)]), ("Metal2", [(10, 0), (10, 22)]), ("Metal3", [(30, 0), (30, 22)]),
                     ("Metal4", [(50, 0), (50, 22)]), ("Metal5", [(67, 0), (67, 22)])):
    region = pya.Region()
    for layer, datatype in layers:
        region += pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
    print("fill: %s density %.1f%%" % (name, 100.0 * region.merged().area() / chip))

layout.write(out_file)
