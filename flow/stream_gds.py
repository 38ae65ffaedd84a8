import re
import sys

import pya


def stream(design, def_file, lef_files, gds_files, layer_map, output, allow_empty):
    options = pya.LoadLayoutOptions()
    options.lefdef_config.map_file = layer_map
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)

    # cell views from the LEF abstracts are replaced by the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
            print(f"error: {cell.name} has no layout")
            errors += 1
    result.write(output)
    print(f"streamed {design} to {output}, {result.cells()} cells")
    return errors


lefs = lef_files.split()  # noqa: F821
layouts = gds_files.split()  # noqa: F821
# the SRAMs' bit-cell placeholders are empty by design
placeholders = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
sys.exit(1 if stream(design, def_file, lefs, layouts, layer_map, output, placeholders) else 0)  # noqa: F821
