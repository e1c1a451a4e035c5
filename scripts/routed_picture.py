# Picture of the routed GDS: signal metal by layer, the supply mesh faint, macro outlines
#
# klayout -zz -r scripts/routed_picture.py -rd gds_path=FINAL.gds -rd png_path=PICTURE.png

import pya

width_pixels = int(globals().get("width", "1200"))

# GDS layer numbers of the platform's map, with a colour each
layers = [
    (235, 0, "outline", 0x000000, False),
    (20, 0, "M2", 0xc6dbef, True),
    (30, 0, "M3", 0x9ecae1, True),
    (40, 0, "M4", 0xfdae6b, True),
    (50, 0, "M5", 0x74c476, True),
    (60, 0, "M6", 0xe6550d, True),
    (70, 0, "M7", 0x6a51a3, True),
    (80, 0, "M8", 0xd9d9d9, True),
    (90, 0, "M9", 0xbdbdbd, True),
]

view = pya.LayoutView()
view.load_layout(gds_path, 0)
view.max_hier()
view.clear_layers()
for number, datatype, name, colour, filled in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (number, datatype)
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.transparent = name in ("M8", "M9")
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height_pixels = int(width_pixels * box.height() / box.width())
view.save_image(png_path, width_pixels, height_pixels)
print("wrote %s, %d x %d" % (png_path, width_pixels, height_pixels))
