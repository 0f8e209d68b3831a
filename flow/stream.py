import os
import re
import sys

import pya

# LEF paths are given absolute, since the technology file's own count from the DEF's folder
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.macro_resolution_mode = 1
main = pya.Layout()
main.read(def_file, options)
top_index = main.cell(top).cell_index()

# cell outlines from the LEFs make way for the cells' own layouts
for cell in main.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    main.read(path)

# A hardened block's layout brings copies of kit cells and vias that are
# already here. Those are emptied in a scratch copy first, so that the merge
# adds only the block's own cells.
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell().name
    for cell in block.each_cell():
        if cell.name != block_top and main.has_cell(cell.name):
            cell.clear()
    scratch = os.path.join(os.path.dirname(out_file), f"merge_{block_top}.gds")
    block.write(scratch)
    main.read(scratch)
    os.remove(scratch)

result = pya.Layout()
result.dbu = main.dbu
result.create_cell(top).copy_tree(main.cell(top))
# the memories' bit-cell kit has a few cells without shapes of their own
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
for name in empty:
    print(f"error: cell {name} has no layout")
result.write(out_file)
print(f"wrote {out_file} with {result.cells()} cells")
sys.exit(1 if empty else 0)
