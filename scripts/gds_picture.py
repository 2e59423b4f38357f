"""Draws a block GDS as a PNG with KLayout, upper metals and macro outlines only."""

import argparse
import glob
import os
import struct
import sys

import klayout.db as db
import klayout.lay as lay

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms/asap7")
LONG_SIDE = 900

# M2 to M9, the die area and the macro outlines. M1, the vias and the device
# layers fill every row and hide the routing, so they are left out. The die
# area is on 235/0, where the DEF reader puts it, not on the .lyp's 235/5.
DEFAULT_LAYERS = "M2,M3,M4,M5,M6,M7,M8,M9,235/0"

# The kit's .lyp gives every layer a near-white solid fill, so the metals get
# colours and hatching of their own to stay apart on a black background.
METAL_STYLES = {
    (19, 0): (0x203070, 5),
    (20, 0): (0x283C90, 5),
    (30, 0): (0xE03030, 9),
    (40, 0): (0x30C040, 5),
    (50, 0): (0xF0A020, 9),
    (60, 0): (0x30C0E0, 5),
    (70, 0): (0xD040D0, 9),
    (80, 0): (0xE0E040, 5),
    (90, 0): (0xF0F0F0, 9),
}

# Cells without layout (the fake SRAM) are outlined on a layer of our own.
OUTLINE_LAYER = (1000, 0)
DIE_AREA_LAYER = (235, 0)
FRAME_COLOUR = 0xFFFFFF


def fail(message):
    print(f"gds_picture: {message}", file=sys.stderr)
    sys.exit(1)


def lyp_names(path):
    """Drawing layers of the .lyp by name, for example M2 -> (20, 0)."""
    names = {}
    view = lay.LayoutView()
    view.load_layer_props(path)
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        words = node.name.replace("/", " ").split()
        if len(words) >= 4 and words[3] == "drawing":
            names[words[2]] = (node.source_layer, node.source_datatype)
        iterator.next()
    return names


def parse_layers(text, names):
    shown = set()
    for word in text.split(","):
        word = word.strip()
        if "/" in word:
            layer, datatype = word.split("/", 1)
            if not (layer.isdigit() and datatype.isdigit()):
                fail(f"--layers: {word} is neither LAYER/DATATYPE nor a layer name")
            shown.add((int(layer), int(datatype)))
        elif word in names:
            shown.add(names[word])
        else:
            fail(f"--layers: no drawing layer named {word} in the layer properties")
    return shown


def lef_sizes(paths, wanted):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1] if words[1] in wanted else None
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def png_size(path):
    with open(path, "rb") as png:
        header = png.read(24)
    if len(header) < 24 or header[:8] != b"\x89PNG\r\n\x1a\n":
        return None
    return struct.unpack(">II", header[16:24])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, by default the only one in the file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layers", default=DEFAULT_LAYERS,
                        help="comma-separated layer names of the .lyp (M2) or LAYER/DATATYPE pairs")
    parser.add_argument("--lyp", default=os.path.join(PLATFORM_DIR, "KLayout/asap7.lyp"))
    parser.add_argument("--lef-dir", default=os.path.join(PLATFORM_DIR, "lef"),
                        help="LEFs giving the size of cells that are empty in the GDS")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
        fail(f"{arguments.gds} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")

    # top cell
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    if top.bbox().empty():
        fail(f"cell {top.name} of {arguments.gds} is empty")

    names = lyp_names(arguments.lyp) if os.path.isfile(arguments.lyp) else {}
    shown = parse_layers(arguments.layers, names)

    # macro outlines
    empty = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()}
    sizes = lef_sizes(glob.glob(os.path.join(arguments.lef_dir, "*.lef")), empty) if empty else {}
    if empty - sizes.keys():
        print(f"gds_picture: no outline for the empty cells {', '.join(sorted(empty - sizes.keys()))}")
    outline = layout.layer(*OUTLINE_LAYER)
    outlines = 0
    for instance in top.each_inst():
        size = sizes.get(instance.cell.name)
        if size:
            top.shapes(outline).insert(instance.dcplx_trans * db.DBox(0, 0, size[0], size[1]))
            outlines += 1

    drawn = [index for index in layout.layer_indexes()
             if (layout.get_info(index).layer, layout.get_info(index).datatype) in shown
             and not top.begin_shapes_rec(index).at_end()]
    if not drawn:
        fail(f"{top.name} has no shapes on the layers {arguments.layers}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    if names:
        view.load_layer_props(arguments.lyp)
    view.add_missing_layers()
    view.max_hier()

    # chosen layers only
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        source = (node.source_layer, node.source_datatype)
        node.visible = source in shown or source == OUTLINE_LAYER
        if source in METAL_STYLES:
            node.fill_color, node.dither_pattern = METAL_STYLES[source]
            node.frame_color = node.fill_color
        elif source in (OUTLINE_LAYER, DIE_AREA_LAYER):
            node.frame_color = FRAME_COLOUR
            node.dither_pattern = 1
            node.width = 2
        iterator.next()

    # a small margin keeps the die outline inside the picture
    bounds = top.dbbox()
    box = bounds.enlarged(0.01 * max(bounds.width(), bounds.height()))
    scale = LONG_SIDE / max(box.width(), box.height())
    width = max(1, round(box.width() * scale))
    height = max(1, round(box.height() * scale))
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    try:
        view.save_image_with_options(arguments.output, width, height, 0, 2, 0, box, False)
    except RuntimeError as error:
        fail(f"cannot write {arguments.output}: {error}")

    if not os.path.isfile(arguments.output) or png_size(arguments.output) != (width, height):
        fail(f"{arguments.output} was not written as a {width} x {height} PNG")
    print(f"{arguments.output}: {width} x {height} px, cell {top.name} {bounds.width():.2f} x {bounds.height():.2f} um, "
          f"{len(drawn)} layers drawn, {outlines} macro outlines")


if __name__ == "__main__":
    main()
