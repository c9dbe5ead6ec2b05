#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

# kit views, read here since the flow's settings are Tcl
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
VT_TAGS = ["L", "SL", "R"]
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VT_TAGS]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ("fakeram7_256x32", "fakeram7_256x256")]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in VT_TAGS]
# the kit's SRAMs come as abstracts only and stay empty cells, which the decks take as black boxes
EMPTY_ALLOWED = re.compile(r"fakeram7_.*")
# the decks read pins from this datatype of each metal layer
PIN_DATATYPE = 251


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main(design, def_file, gds_file):
    technology = db.Technology()
    technology.load(TECHNOLOGY)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, where it is not found and the vias
    # would go missing with only a warning, so every LEF is given by its full path.
    lefdef.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"{def_file} has no cell {design}")

    # cell views from the LEF give way to the kit's layouts
    masters = macro_names(CELL_LEFS + MACRO_LEFS)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in CELL_GDS:
        layout.read(path, merge)

    # pin shapes on the datatype that the decks read
    pins_datatype = lefdef.pins_datatype
    if pins_datatype != PIN_DATATYPE:
        for index in list(layout.layer_indexes()):
            info = layout.get_info(index)
            if info.datatype == pins_datatype:
                target = layout.layer(info.layer, PIN_DATATYPE)
                top.shapes(target).insert(top.shapes(index))

    # only the design's own tree, with every cell kept as an instance
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design)
    result_top.copy_tree(top)

    missing = sorted(cell.name for cell in result.each_cell()
                     if cell.is_empty() and cell.cell_index() != result_top.cell_index()
                     and cell.name in masters and not EMPTY_ALLOWED.fullmatch(cell.name))
    if missing:
        sys.exit(f"cells without a layout: {', '.join(missing[:10])}")
    labels = sum(1 for index in result.layer_indexes() for shape in result_top.shapes(index).each(db.Shapes.STexts))
    pins = sum(result_top.shapes(index).size() for index in result.layer_indexes()
               if result.get_info(index).datatype == PIN_DATATYPE)
    if not pins or not labels:
        sys.exit(f"the GDS has {pins} pin shapes and {labels} labels")

    result.write(gds_file)
    print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells, {pins} pin shapes, {labels} labels")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds.py DESIGN DEF GDS")
    main(*sys.argv[1:])
