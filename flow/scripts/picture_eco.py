# ==============================================================================
# picture_eco.py
# Layout picture with a metal-only patch marked
# ==============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

NET_KEY          = "net"
INSTANCE_KEY     = "instance"

BACKGROUND       = "#000000"
NET_COLOUR       = 0xffff00
CELL_COLOUR      = 0xff30ff
MARK_WIDTH       = 3
CELL_MARK_PIXELS = 9

# Dim layer styles, frame and fill colour
DIM_STYLES = {
    "OUTLINE":   (0x404040, None),
    "Metal2":    (0x302018, 0x201510),
    "Metal3":    (0x182830, 0x101a20),
    "Metal4":    (0x283018, 0x1a2010),
    "Metal5":    (0x301828, 0x20101a),
    "TopMetal1": (0x1c2a30, 0x10181c),
    "TopMetal2": (0x302818, 0x1c1810),
}

SOLID  = 0
HOLLOW = 1


def fail(message):
    print(f"picture_eco: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_record(path):
    nets = []
    cells = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # Names are compared as the reader gives them, without the DEF
            # escapes in front of bus brackets and dividers.
            keyword = words[0]
            arguments = [word.replace("\\", "") for word in words[1:]]
            if keyword == "net" and len(arguments) == 1:
                nets.append(arguments[0])
            elif keyword == "cells" and arguments:
                cells.extend(arguments)
            elif keyword == "group" and len(arguments) == 1:
                continue
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    if not nets:
        fail(f"{path}: no net listed")
    return nets, cells


def spacer_macros(lef_paths):
    spacers = set()
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:3] == ["CLASS", "CORE", "SPACER"]:
                    spacers.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return spacers


def read_layout(def_path, lef_paths):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.net_property_name = NET_KEY
    config.instance_property_name = INSTANCE_KEY
    config.produce_cell_outlines = True

    # The kit's LEF macros carry FOREIGN, which would leave every cell empty
    # without a GDS, so the LEF geometry is always taken.
    config.macro_resolution_mode = 1

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    if len(layout.top_cells()) != 1:
        fail(f"{def_path}: expected one top cell")
    return layout


# ------------------------------------------------------------------------------
# Patch shapes
# ------------------------------------------------------------------------------

def net_shapes(layout, top, nets):
    wanted = set(nets)
    found = {}
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            if shape.is_text():
                continue
            name = shape.property(NET_KEY)
            if name in wanted:
                found.setdefault(name, []).append((layer, shape.polygon))
    return found


def via_shapes(layout, top, wires):
    # Via instances carry no net name, so a via counts where one of its own
    # metal shapes touches a patched wire on the same layer.
    shapes = []
    seen = set()
    for layer, wire in wires:
        wire_region = db.Region(wire)
        for instance in top.each_overlapping_inst(wire.bbox()):
            cell = instance.cell
            if not cell.name.startswith("VIA_"):
                continue
            key = (cell.cell_index(), str(instance.trans))
            if key in seen:
                continue
            pads = db.Region(cell.shapes(layer)).transformed(instance.trans)
            if pads.is_empty() or not pads.interacting(wire_region).count():
                continue
            seen.add(key)
            for via_layer in layout.layer_indexes():
                for shape in cell.shapes(via_layer).each():
                    shapes.append(shape.polygon.transformed(instance.trans))
    return shapes


def cell_boxes(top, cells):
    wanted = set(cells)
    found = {}
    for instance in top.each_inst():
        name = instance.property(INSTANCE_KEY)
        if name in wanted:
            found[name] = instance.bbox()
    return found


def remove_spacers(top, spacers):
    doomed = [instance for instance in top.each_inst()
              if instance.cell.name in spacers]
    for instance in doomed:
        instance.delete()
    return len(doomed)


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def add_layer(view, layout, layer, frame, fill, width=1, name=None):
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = name or info.name
    node.frame_color = frame
    if fill is None:
        node.dither_pattern = HOLLOW
    else:
        node.fill_color = fill
        node.dither_pattern = SOLID
    node.width = width
    node.transparent = False
    view.insert_layer(view.end_layers(), node)


def render(view, layout, top, cell_layer, cells, box, png, size):
    if box.width() >= box.height():
        width = size
        height = max(1, round(size * box.height() / box.width()))
    else:
        width = max(1, round(size * box.width() / box.height()))
        height = size

    # Each spare cell is a few pixels at most, so its mark is grown to a
    # fixed size in pixels before every picture.
    pixel = box.width() / width
    reach = round(CELL_MARK_PIXELS * pixel / 2)
    top.shapes(cell_layer).clear()
    for cell_box in cells.values():
        centre = cell_box.center()
        half_width = max(cell_box.width() // 2, reach)
        half_height = max(cell_box.height() // 2, reach)
        top.shapes(cell_layer).insert(db.Box(
            centre.x - half_width, centre.y - half_height,
            centre.x + half_width, centre.y + half_height))

    target = db.DBox(box.left * layout.dbu, box.bottom * layout.dbu,
                     box.right * layout.dbu, box.top * layout.dbu)
    view.save_image_with_options(png, width, height, 0, 1, 0, target, False)
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=560,
                        help="longer side of each picture in pixels")
    parser.add_argument("--zoom-png")
    parser.add_argument("--zoom-margin", type=float, default=25.0,
                        help="margin around the patch in um")
    options = parser.parse_args()

    nets, cells = read_record(options.record)
    spacers = spacer_macros(options.lef)
    if not spacers:
        fail("no fill cell class found in the LEF files")

    layout = read_layout(options.def_path, options.lef)
    top = layout.top_cell()

    # Patch lookup
    wires = net_shapes(layout, top, nets)
    missing = [name for name in nets if name not in wires]
    for name in missing:
        print(f"picture_eco: net {name} has no routed shape in "
              f"{options.def_path}", file=sys.stderr)
    placed = cell_boxes(top, cells)
    missing_cells = [name for name in cells if name not in placed]
    for name in missing_cells:
        print(f"picture_eco: cell {name} not found in {options.def_path}",
              file=sys.stderr)
    if missing or missing_cells:
        sys.exit(1)

    for name in nets:
        print(f"picture_eco: net {name}: {len(wires[name])} shapes")
    all_wires = [item for name in nets for item in wires[name]]
    vias = via_shapes(layout, top, all_wires)

    net_layer = layout.layer(db.LayerInfo(1000, 0, "PATCH_NETS"))
    cell_layer = layout.layer(db.LayerInfo(1001, 0, "PATCH_CELLS"))
    for _, polygon in all_wires:
        top.shapes(net_layer).insert(polygon)
    for polygon in vias:
        top.shapes(net_layer).insert(polygon)

    removed = remove_spacers(top, spacers)

    # View set-up
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Layers further down the list are drawn over the earlier ones
    by_name = {layout.get_info(index).name: index
               for index in layout.layer_indexes()}
    for name, (frame, fill) in DIM_STYLES.items():
        if name in by_name:
            add_layer(view, layout, by_name[name], frame, fill)
    add_layer(view, layout, net_layer, NET_COLOUR, NET_COLOUR,
              MARK_WIDTH, "patch nets")
    add_layer(view, layout, cell_layer, CELL_COLOUR, CELL_COLOUR,
              MARK_WIDTH, "patch cells")

    # Pictures
    die = top.bbox()
    size = render(view, layout, top, cell_layer, placed, die,
                  options.png, options.width)
    print(f"picture_eco: {options.png} {size[0]}x{size[1]}, "
          f"{len(nets)} nets ({len(all_wires)} wires, "
          f"{len(vias)} via shapes), "
          f"{len(cells)} cells, {removed} fill cells left out")

    if options.zoom_png:
        patch = db.Box()
        for _, polygon in all_wires:
            patch += polygon.bbox()
        for cell_box in placed.values():
            patch += cell_box
        margin = round(options.zoom_margin / layout.dbu)
        zoom = patch.enlarged(margin, margin) & die
        size = render(view, layout, top, cell_layer, placed, zoom,
                      options.zoom_png, options.width)
        print(f"picture_eco: {options.zoom_png} {size[0]}x{size[1]}, "
              f"window {zoom.width() * layout.dbu:.1f} x "
              f"{zoom.height() * layout.dbu:.1f} um")


if __name__ == "__main__":
    main()
