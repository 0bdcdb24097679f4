import glob
import os
import sys

import klayout.db as db


def main(design, def_file, gds_file, *partitions):
    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    lef_dir = os.path.join(platform_dir, "lef")

    # The technology's LEF paths count from the DEF's folder, and a DEF read
    # from elsewhere loses its vias with only a warning, so every LEF is named
    # here by its full path.
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [
        os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    ] + sorted(glob.glob(os.path.join(lef_dir, "fake*.lef")))
    # A partition is given as its abstract and its own GDS, LEF:GDS.
    options.lefdef_config.lef_files += [partition.split(":")[0] for partition in partitions]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds.py: {def_file} has no cell {design}")

    # CELLS
    # The DEF reader draws each cell from its LEF. Those drawings are cleared,
    # and the kit's layout of each cell is read in their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A partition's GDS holds the kit's cells too, so each file overwrites
    # the cells that it shares with those read before it.
    stream = db.LoadLayoutOptions()
    stream.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
        layout.read(os.path.join(platform_dir, "gds", gds), stream)
    for partition in partitions:
        layout.read(partition.split(":")[1], stream)

    # PARTITION PLACES
    # The DEF reader leaves a flipped partition (FS) one partition height below
    # its place, so each partition is moved until its box starts at the
    # location in the DEF.
    names = {os.path.basename(partition.split(":")[0])[:-4] for partition in partitions}
    places = {}
    def_units = 1000
    with open(def_file) as file:
        for line in file:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                def_units = int(fields[3])
            if len(fields) >= 9 and fields[0] == "-" and fields[2] in names and fields[3] == "+":
                places.setdefault(fields[2], []).append((int(fields[6]), int(fields[7])))
    scale = layout.dbu * def_units
    instances = [instance for instance in top.each_inst() if instance.cell.name in names]
    corners = {}
    for instance in instances:
        box = instance.bbox()
        corners[instance] = (round(box.left * scale), round(box.bottom * scale))
    used = {(instance.cell.name, corners[instance]) for instance in instances
            if corners[instance] in places[instance.cell.name]}
    for instance in instances:
        name = instance.cell.name
        if (name, corners[instance]) in used:
            continue
        column = [place for place in places[name]
                  if place[0] == corners[instance][0] and (name, place) not in used]
        if len(column) != 1:
            sys.exit(f"gds.py: {name} at {corners[instance]} matches no place in {def_file}")
        used.add((name, column[0]))
        instance.transform(db.Trans(0, round(column[0][1] / scale) - instance.bbox().bottom))
        print(f"gds.py: {name} moved from y {corners[instance][1]} to {column[0][1]}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    # The kit ships no layout for its memories, which stay empty black boxes.
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not cell.name.startswith("fake"):
            print(f"gds.py: cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"gds.py: cell {cell.name} is not placed in {design}")
            errors += 1
    if errors:
        sys.exit(1)
    # No time stamps, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(gds_file, save)
    print(f"gds.py: {gds_file} with {merged.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: gds.py DESIGN DEF GDS [PARTITION_LEF:PARTITION_GDS ...]")
    main(*sys.argv[1:])
