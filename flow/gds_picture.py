# KLayout script: a small picture of the chip. Run as:
# klayout -zz -r flow/gds_picture.py -rd gds=FILE -rd layers=LYP -rd picture=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 800)
