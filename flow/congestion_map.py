import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# pitch, wire width, preferred direction (um)
# M2 has no pitch in the technology LEF; its rows carry seven tracks in 0.27 um.
LAYERS = {
    "M2": (0.27 / 7, 0.018, "H"),
    "M3": (0.036, 0.018, "V"),
    "M4": (0.048, 0.024, "H"),
    "M5": (0.048, 0.024, "V"),
    "M6": (0.064, 0.032, "H"),
}
BIN = 2.7

# 0-10%, 10-20%, ... 90-100% and over 100%, then bins with no free track
COLOURS = [0x10204a, 0x1d3f7a, 0x206a9a, 0x1f9488, 0x4fb35a, 0x9cc63c, 0xe3cf35, 0xf39a2c, 0xe5562a, 0xc0182a, 0xff00ff, 0x585858]


def load(def_file):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    ] + sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.routing_suffix = ""
    lefdef.routing_datatype = 0
    lefdef.special_routing_suffix = ".STRAP"
    lefdef.special_routing_datatype = 5
    lefdef.via_geometry_suffix = ".VIA"
    lefdef.via_geometry_datatype = 7
    lefdef.obstructions_suffix = ".OBS"
    lefdef.obstructions_datatype = 3
    lefdef.pins_suffix = ".PIN"
    lefdef.pins_datatype = 2
    lefdef.lef_pins_suffix = ".LEFPIN"
    lefdef.lef_pins_datatype = 4
    layout = db.Layout(True)
    layout.read(def_file, options)
    return layout


def region(layout, name, depth=None):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            shapes = layout.top_cell().begin_shapes_rec(index)
            if depth is not None:
                shapes.max_depth = depth
            return db.Region(shapes)
    return db.Region()


# USAGE PER BIN
# Usage is the signal wire length in a bin over the track length left free by
# straps and obstructions. Via landing pads are not counted. A blockage is
# widened across the tracks by the space a wire needs beside it, so a strap one
# wire wide takes exactly one track.
def usage(layout, boxes):
    dbu = layout.dbu
    result = {}
    for name, (pitch, width, direction) in LAYERS.items():
        wires = region(layout, name)
        wires.merge()
        blocked = region(layout, name + ".STRAP") + region(layout, name + ".OBS")
        grow = int(round((pitch - width) / 2 / dbu))
        blocked = blocked.sized(0, grow) if direction == "H" else blocked.sized(grow, 0)
        blocked.merge()
        values = []
        for box in boxes:
            free = box.area() - blocked.area(box)
            length = wires.area(box) / (width / dbu)
            values.append((length, free / (pitch / dbu)))
        result[name] = values
    return result


def share(pairs):
    length = sum(pair[0] for pair in pairs)
    capacity = sum(pair[1] for pair in pairs)
    return 100.0 * length / capacity if capacity > 0 else 0.0


# DRAWING
def draw(die, banks, pins, grid, maps, run, png_file):
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("congestion")
    levels = [picture.layer(100, level) for level in range(len(COLOURS))]
    frame = picture.layer(1, 0)
    pin_layer = picture.layer(2, 0)
    label_layer = picture.layer(3, 0)

    panel_width = die.width() + 14.0
    panel_height = die.height() + 16.0
    columns, rows = grid
    for number, (title, values) in enumerate(maps):
        dx = (number % 2) * panel_width
        dy = -(number // 2) * panel_height
        for index, value in enumerate(values):
            box = db.DBox(index % columns * BIN, index // columns * BIN, min((index % columns + 1) * BIN, die.right), min((index // columns + 1) * BIN, die.top))
            level = len(COLOURS) - 1 if value is None else min(int(value // 10), len(COLOURS) - 2)
            cell.shapes(levels[level]).insert(box.moved(dx, dy))
        cell.shapes(frame).insert(db.DPolygon(die.moved(dx, dy)))
        for bank in banks:
            cell.shapes(frame).insert(db.DPolygon(bank.moved(dx, dy)))
        for pin in pins:
            cell.shapes(pin_layer).insert(pin.enlarged(0.6, 0.6).moved(dx, dy))
        cell.shapes(label_layer).insert(db.DText(title, dx, dy + die.height() + 4.0))

    # legend and run name below the panels
    base = -((len(maps) + 1) // 2 - 1) * panel_height - 14.0
    for level in range(len(COLOURS)):
        box = db.DBox(level * 16.0, base, level * 16.0 + 14.0, base + 5.0)
        cell.shapes(levels[level]).insert(box)
        name = [f"{level * 10}", ">100", "blocked"][max(0, level - len(COLOURS) + 3)]
        cell.shapes(label_layer).insert(db.DText(name, level * 16.0, base - 4.0))
    caption = [
        f"ulrx_lane, run {run}: routed signal wire over free track length, M2 to M6, per {BIN} um bin (%)",
        "white: lane outline and staging banks, cyan: signal pins",
        "drawn by flow/congestion_map.py from the routed DEF",
    ]
    for number, line in enumerate(caption):
        cell.shapes(label_layer).insert(db.DText(line, 0.0, base - 12.0 - 6.0 * number))

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.clear_layers()
    styles = [(levels[level], COLOURS[level], COLOURS[level], 0) for level in range(len(COLOURS))]
    styles += [(frame, 0xffffff, 0xffffff, 1), (pin_layer, 0x00ffff, 0x00ffff, 0), (label_layer, 0xffffff, 0xffffff, 0)]
    for index, frame_colour, fill_colour, dither in styles:
        node = lay.LayerPropertiesNode()
        info = picture.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = frame_colour
        node.fill_color = fill_colour
        node.dither_pattern = dither
        node.width = 2 if index == frame else 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    view.set_config("text-lazy-rendering", "false")
    view.max_hier()
    view.zoom_fit()
    box = cell.dbbox()
    scale = 1400 / box.width()
    view.save_image(png_file, 1400, int(box.height() * scale))


def main(def_file, png_file, run):
    layout = load(def_file)
    top = layout.top_cell()
    die = top.dbbox()
    columns = int(round(die.width() / BIN))
    rows = int(round(die.height() / BIN))

    # BINS
    # The last column and row take the remainder of the lane.
    boxes = []
    for row in range(rows):
        for column in range(columns):
            right = die.right if column == columns - 1 else (column + 1) * BIN
            upper = die.top if row == rows - 1 else (row + 1) * BIN
            boxes.append(db.DBox(column * BIN, row * BIN, right, upper).to_itype(layout.dbu))
    bins = usage(layout, boxes)
    percent = {layer: [100.0 * length / capacity if capacity > 0 else None for length, capacity in values] for layer, values in bins.items()}
    worst = [max((percent[layer][index] or 0.0) for layer in LAYERS) for index in range(len(boxes))]

    # REGIONS
    banks = sorted((instance.dbbox() for instance in top.each_inst() if instance.cell.name.startswith("fakeram")), key=lambda box: box.left)
    west, east = banks[0], banks[-1]
    regions = {
        "over the banks": [west, east],
        "between the banks": [db.DBox(west.right, west.bottom, east.left, west.top)],
        "east band (10 um)": [db.DBox(east.right, die.bottom, east.right + 10.0, die.top)],
        "rest of the logic": [db.DBox(east.right + 10.0, die.bottom, die.right, die.top)],
    }
    region_boxes = {name: [box.to_itype(layout.dbu) for box in boxes_] for name, boxes_ in regions.items()}
    figures = usage(layout, [box for boxes_ in region_boxes.values() for box in boxes_])
    print("region".ljust(22) + "".join(name.rjust(8) for name in LAYERS) + "  hottest bin")
    for name, boxes_ in region_boxes.items():
        line = name.ljust(22)
        for layer in LAYERS:
            values = figures[layer][: len(boxes_)]
            figures[layer] = figures[layer][len(boxes_):]
            line += f"{share(values):7.1f}%"
        inside = [index for index, box in enumerate(boxes) if any(area.contains(box.center()) for area in boxes_)]
        hottest = max(inside, key=lambda index: worst[index])
        layer = max(LAYERS, key=lambda layer: percent[layer][hottest] or 0.0)
        centre = boxes[hottest].to_dtype(layout.dbu).center()
        print(line + f"  {worst[hottest]:.1f}% {layer} at ({centre.x:.1f}, {centre.y:.1f})")

    # HOTTEST BINS
    ranking = sorted(((percent[layer][index], layer, index) for layer in LAYERS for index in range(len(boxes)) if percent[layer][index] is not None), reverse=True)
    for value, layer, index in ranking[:12]:
        centre = boxes[index].to_dtype(layout.dbu).center()
        print(f"hot bin {layer} {value:5.1f}% at ({centre.x:6.2f}, {centre.y:5.2f})")
    print("bins over 50%: " + ", ".join(f"{layer} {sum(1 for value in percent[layer] if value and value > 50.0)}" for layer in LAYERS))

    pins = []
    for name in ("M4.PIN", "M5.PIN", "M6.PIN"):
        for polygon in region(layout, name, 0).each():
            box = polygon.bbox().to_dtype(layout.dbu)
            # skip the supply straps
            if max(box.width(), box.height()) < 2.0:
                pins.append(box)
    maps = [(layer, percent[layer]) for layer in LAYERS] + [("worst layer", worst)]
    draw(die, banks, pins, (columns, rows), maps, run, png_file)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py DEF PNG RUN")
    main(*sys.argv[1:])
