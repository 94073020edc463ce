import os
import re
import sys

import klayout.db as db

# The banks have an abstract only. Their cells stay empty in the GDS and are black boxes to
# the decks, and any other cell without a layout stops the merge.
ALLOWED_EMPTY = re.compile(r"^fakeregfile_.*$")
FLAVOURS = ("L", "SL")


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    lef_files.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in FLAVOURS]

    # DEF WITH THE PLATFORM'S LAYER MAP
    # The technology's LEF paths are relative to the DEF's folder, so they are replaced by full
    # paths, or the vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, merge)

    # MISSING LAYOUTS
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty())
    refused = [name for name in missing if not ALLOWED_EMPTY.match(name)]
    if refused:
        sys.exit(f"gds: no layout for {', '.join(refused)}")
    for name in missing:
        layout.cell(name).clear()
        layout.cell(name).ghost_cell = False
        print(f"gds: {name} left empty")

    # Cells of the kit's files that the design never uses are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(gds_path)
    print(f"gds: {gds_path}, top {top.name}, {len(used)} cells, {len(missing)} left empty")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    main(sys.argv[1], sys.argv[2])
