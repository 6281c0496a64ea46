# ==============================================================================
# layout_image.py
# Pictures of the placed and the routed layout
# ==============================================================================

import os
import re

import pya

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# With IMAGE_ROUTED set, the signal wires on M4 to M7 are drawn over the
# SRAM outlines, and cells and the lower layers are left out, since at this
# scale they fill the whole core.
def routed_picture():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = os.environ["IMAGE_LEFS"].split()
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False

    layout = pya.Layout()
    layout.read(os.environ["IMAGE_DEF"], options)
    top = layout.top_cell()
    die = top.bbox()

    # Macro outlines come from the LEF sizes, since the cells carry no shapes.
    sizes = {}
    for path in config.lef_files:
        with open(path) as lef:
            for name, size_x, size_y in re.findall(r"^MACRO (fake\S+).*?SIZE ([\d.]+) BY ([\d.]+)",
                                                   lef.read(), re.M | re.S):
                sizes[name] = pya.Box(0, 0, round(float(size_x) / layout.dbu), round(float(size_y) / layout.dbu))

    outline_layer = layout.layer(pya.LayerInfo(200, 0, "OUTLINE"))
    top.shapes(outline_layer).insert(die)
    for instance in list(top.each_inst()):
        if instance.cell.name in sizes:
            top.shapes(outline_layer).insert(sizes[instance.cell.name].transformed(instance.trans))
        instance.delete()

    view = pya.LayoutView()
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("background-color", "#ffffff")
    cellview = view.show_layout(layout, False)
    view.clear_layers()

    colours = {
        "M4": 0xffe0a000,
        "M5": 0xffd03030,
        "M6": 0xff8040c0,
        "M7": 0xff20a0a0,
        "OUTLINE": 0xff1b5e20,
    }
    for name, colour in colours.items():
        for index in layout.layer_indexes():
            if layout.get_info(index).name == name:
                node = pya.LayerPropertiesNode()
                node.source_layer_index = index
                node.source_cellview = cellview
                node.fill_color = colour
                node.frame_color = colour
                node.dither_pattern = 1 if name == "OUTLINE" else 0
                node.width = 2 if name == "OUTLINE" else 0
                view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_box(pya.DBox.new(die.enlarged(1000, 1000)) * layout.dbu)
    view.save_image(os.environ["IMAGE_PNG"], 640, 760)


if os.environ.get("IMAGE_ROUTED"):
    routed_picture()
    raise SystemExit(0)

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["IMAGE_LEFS"].split()
config.produce_inst_names = True
config.inst_property_name = 1
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (236/0)"
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_labels = False

layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
top = layout.top_cell()
die = top.bbox()

# Cells carry no shapes here, so their outlines come from the LEF sizes.
sizes = {}
for path in config.lef_files:
    with open(path) as lef:
        for name, size_x, size_y in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.M | re.S):
            sizes[name] = pya.Box(0, 0, round(float(size_x) / layout.dbu), round(float(size_y) / layout.dbu))

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

# Four pixels a micron, the picture one pixel larger than the die all round
scale = 4.0 * layout.dbu
width = int(die.width() * scale) + 3
height = int(die.height() * scale) + 3
picture = pya.PixelBuffer(width, height)
picture.fill(0xffffffff)


def fill(box, colour, edge=None, hatch=None):
    left = int((box.left - die.left) * scale) + 1
    right = max(left, int((box.right - die.left) * scale))
    bottom = int((box.bottom - die.bottom) * scale) + 1
    top_row = max(bottom, int((box.top - die.bottom) * scale))
    for x in range(left, min(right, width - 1) + 1):
        for y in range(bottom, min(top_row, height - 1) + 1):
            on_edge = x in (left, right) or y in (bottom, top_row)
            if edge is not None and on_edge:
                value = edge
            elif hatch is not None and (x + y) % 6 == 0:
                value = hatch
            else:
                value = colour
            picture.set_pixel(x, height - 1 - y, value)


fill(die, 0xffffffff, edge=0xff000000)

blockage_layer = layout.find_layer(236, 0)
if blockage_layer is not None:
    for shape in top.shapes(blockage_layer).each():
        fill(shape.bbox(), 0xfff4dada, hatch=0xffc04040)

# Logic grey, spares blue, taps dark, macros green
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    name = str(instance.property(1))
    box = sizes[master].transformed(instance.trans)
    if master.startswith("fake"):
        fill(box, 0xff9fd08a, edge=0xff3c7a28)
    elif master.startswith("TAPCELL"):
        fill(box, 0xff505050)
    elif name.startswith("spare_"):
        fill(box, 0xff2050d0)
    else:
        fill(box, 0xffa0a0a0)

for layer, datatype in ((18, 2), (20, 2)):
    pin_layer = layout.find_layer(layer, datatype)
    if pin_layer is not None:
        for shape in top.shapes(pin_layer).each():
            if not shape.is_text():
                fill(shape.bbox().enlarged(300, 300), 0xffd02020)

picture.write_png(os.environ["IMAGE_PNG"])
