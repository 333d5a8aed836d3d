# KLayout batch script: active and poly fill outside every cell, then the final GDS.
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

# Density as the kit's deck counts it, over the whole die
chip = top.bbox().area()
for name, layers in (("Activ", [(1, 0), (1, 22)]), ("GatPoly", [(5, 0), (5, 22)])):
    region = pya.Region()
    for layer, datatype in layers:
        region += pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
    print("fill: %s density %.1f%%" % (name, 100.0 * region.merged().area() / chip))

layout.write(out_file)
