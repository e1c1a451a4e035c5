# Picture of a placed DEF: cell density, macros with their pin edges, the lane and the ports
#
# klayout -zz -r scripts/layout_picture.py -rd def_path=PLACE.def -rd lef_paths="TECH.lef CELLS.lef ..." -rd png_path=PICTURE.png

import pya

width_pixels = int(globals().get("width", "1200"))
tile_microns = 2.16
density_colours = [0xeef3f8, 0xcfdcec, 0xa9c1de, 0x7ea2cc, 0x5682b8, 0x2f5f9c, 0x173f75]
port_colours = {
    "pt_": 0x1a9850,
    "frame_": 0xd73027,
    "result_": 0x984ea3,
    "reg_": 0xff7f00,
    "scan_": 0x4d4d4d,
    "test_mode": 0x4d4d4d,
    "clk": 0x000000,
    "rst_n": 0x000000,
}

# Layout from the DEF, cells and macros from the kit's LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths.split()
# Every kit macro names a FOREIGN cell, which the reader would leave empty
# unless told to use the LEF geometry.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_lef_pins = True
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_pins = True
config.pin_property_name = "pin"
config.produce_special_routing = False
config.produce_routing = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = False
config.read_lef_with_def = False

source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()
dbu = source.dbu
die = top.dbbox()

# Instances: macros as they stand, every other cell into density tiles
macros = []
macro_pins = []
columns = int(die.width() / tile_microns) + 1
rows = int(die.height() / tile_microns) + 1
area = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]
for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    box = instance.dbbox()
    if cell.name.startswith("fakeram"):
        macros.append(box)
        for layer in source.layer_indexes():
            if source.get_info(layer).name.endswith(".PIN"):
                for shape in cell.shapes(layer).each():
                    if shape.dbbox().area() < 0.01:
                        macro_pins.append(shape.dbbox().transformed(instance.dcplx_trans))
        continue
    if cell.name.startswith("TAPCELL"):
        continue
    x = (box.left + box.right) / 2
    y = (box.bottom + box.top) / 2
    area[int((y - die.bottom) / tile_microns)][int((x - die.left) / tile_microns)] += box.width() * box.height()

# Tile area left free by the macros, so that a tile beside a macro is not read as sparse
for box in macros:
    for row in range(int((box.bottom - die.bottom) / tile_microns), int((box.top - die.bottom) / tile_microns) + 1):
        for column in range(int((box.left - die.left) / tile_microns), int((box.right - die.left) / tile_microns) + 1):
            tile = pya.DBox(die.left + column * tile_microns, die.bottom + row * tile_microns,
                            die.left + (column + 1) * tile_microns, die.bottom + (row + 1) * tile_microns)
            blocked[row][column] += (tile & box).area() if tile.overlaps(box) else 0.0

# Regions and ports from the shapes that the reader made
regions = []
ports = []
for layer in source.layer_indexes():
    name = source.get_info(layer).name
    if name == "REGIONS":
        regions += [shape.dbbox() for shape in top.shapes(layer).each()]
    elif name.endswith(".PIN"):
        for shape in top.shapes(layer).each():
            pin = shape.property("pin")
            if pin and pin not in ("VDD", "VSS"):
                ports.append((str(pin), shape.dbbox().center()))

# Picture layout, one layer for each colour
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
styles = []


def layer(colour, frame=None, pattern=0, line=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, colour, frame if frame is not None else colour, pattern, line))
    return index


density_layers = [layer(colour) for colour in density_colours]
for row in range(rows):
    for column in range(columns):
        free = tile_microns * tile_microns - blocked[row][column]
        if free < 0.1 * tile_microns * tile_microns or area[row][column] == 0.0:
            continue
        level = min(len(density_layers) - 1, int(area[row][column] / free * len(density_layers)))
        x = die.left + column * tile_microns
        y = die.bottom + row * tile_microns
        canvas.shapes(density_layers[level]).insert(pya.DBox(x, y, x + tile_microns, y + tile_microns))

region_layer = layer(0x1a9850, 0x1a9850, 5, 2)
for box in regions:
    canvas.shapes(region_layer).insert(box)

macro_layer = layer(0xf4d8a8, 0x8c510a, 0, 2)
for box in macros:
    canvas.shapes(macro_layer).insert(box)
macro_pin_layer = layer(0xb2182b)
for box in macro_pins:
    canvas.shapes(macro_pin_layer).insert(box.enlarged(0.3, 0.0) if box.width() < box.height() else box.enlarged(0.3, 0.3))

outline_layer = layer(0xffffff, 0x000000, 1, 2)
canvas.shapes(outline_layer).insert(die)

port_layers = {}
marker = 0.9
for name, centre in ports:
    prefix = next((key for key in port_colours if name.startswith(key)), None)
    colour = port_colours[prefix] if prefix else 0xff00ff
    if colour not in port_layers:
        port_layers[colour] = layer(colour)
    canvas.shapes(port_layers[colour]).insert(pya.DBox(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))

# Rendering, a margin around the die for the port markers
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, colour, frame, pattern, line in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = 3.0
frame = die.enlarged(margin, margin)
height_pixels = int(width_pixels * frame.height() / frame.width())
view.save_image_with_options(png_path, width_pixels, height_pixels, 0, 1, 0, frame, False)
print("picture %s: %d x %d px, %d macros, %d ports, %d regions" % (png_path, width_pixels, height_pixels, len(macros), len(ports), len(regions)))
