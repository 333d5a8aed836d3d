# KLayout batch script: DEF to GDS with the kit's cell layouts and the seal ring.
# Run as: klayout -b -r flow/gds_stream.py -rd platform=DIR -rd kit=DIR -rd build=DIR
import os
import re
import pya

top_name = "drb_chip"
def_file = os.path.join(build, "final.def")
seal_file = os.path.join(build, "sealring.gds")
out_file = os.path.join(build, "stream.gds")

# Technology with LEF paths that resolve
# KLayout looks for a technology's LEF files relative to the DEF's folder, and a DEF whose
# LEFs it cannot find loses its vias with only a warning. The run-time copy names every
# LEF and the layer map by absolute path.
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
gds_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x64_c2_bm_bist.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds"),
]

with open(os.path.join(platform, "sg13g2.lyt")) as source:
    text = source.read()
text = text.replace("<map-file>sg13g2.map</map-file>",
                    "<map-file>%s</map-file>" % os.path.join(platform, "sg13g2.map"))
text = text.replace("<lef-files></lef-files>",
                    "".join("<lef-files>%s</lef-files>" % path for path in lef_files))
tech_dir = os.path.join(build, "klayout")
os.makedirs(tech_dir, exist_ok=True)
tech_file = os.path.join(tech_dir, "sg13g2.lyt")
with open(tech_file, "w") as copy:
    copy.write(text)

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# DEF, then the cells' own layouts in place of their LEF views
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Only the design's tree, with every cell drawn
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
# The SRAM layouts carry a few empty placeholder cells of their bit-cell kit
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                     r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
missing = [name for name in empty if not allowed.match(name)]
if missing:
    raise RuntimeError("cells without layout: %s" % ", ".join(missing))

# Seal ring as shapes of the top cell, since sign-off allows extra shapes there but no
# extra cell
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(True)
for layer_index in seal.layer_indexes():
    info = seal.get_info(layer_index)
    target = stream.layer(info)
    for shape in seal_top.shapes(layer_index).each():
        stream_top.shapes(target).insert(shape)

# Routed vias, which a LEF that was not found would have dropped with only a warning
vias = sum(1 for instance in stream_top.each_inst() if instance.cell.name.startswith("VIA_"))
print("stream: %d cells, %d via instances" % (stream.cells(), vias))
if vias == 0:
    raise RuntimeError("the stream has no vias")
stream.write(out_file)
