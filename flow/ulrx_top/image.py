"""Draws the placed top as a PNG: partitions, top cells, M7 straps and pins.

Usage: image.py DEF PNG
"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# Name: (frame colour, fill colour, dither pattern), drawn in this order
STYLE = {
    "OUTLINE": (0xc0c0c0, 0x000000, 1),
    "M7": (0x806030, 0x806030, 1),
    "M4.PIN": (0xff3030, 0xff3030, 0),
    "M5.PIN": (0x30ff30, 0x30ff30, 0),
    "M6.PIN": (0xffff30, 0xffff30, 0),
    "M7.PIN": (0x30ffff, 0x30ffff, 0),
}


def main(def_file, png_file):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    build = os.path.dirname(os.path.dirname(os.path.abspath(def_file)))
    folder = os.environ.get("PARTITION_VIEWS", "views")
    views = [os.path.join(build, name, folder, name + ".lef") for name in ("ulrx_lane", "ulrx_merge")]
    for view in views:
        if not os.path.exists(view):
            sys.exit(f"image.py: missing {view}")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    ] + views
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.produce_obstructions = False
    lefdef.produce_special_routes = True
    lefdef.special_routing_suffix = ""

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.clear_layers()
    layout = view.active_cellview().layout()
    names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    for name, (frame, fill, dither) in STYLE.items():
        if name not in names:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(names[name]).layer}/{layout.get_info(names[name]).datatype}@1"
        node.name = name
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    width = 2000
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
