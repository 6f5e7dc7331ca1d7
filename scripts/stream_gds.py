# ============================================================================
#  stream_gds.py    Routed DEF to GDS with the kit's cell layouts
# ============================================================================
# Run as: klayout -zz -r scripts/stream_gds.py -rd tech_file=X.lyt -rd map_file=X.map
#         -rd def_file=X.def -rd lefs=A.lef,B.lef -rd gds_files=A.gds,B.gds -rd top=NAME -rd out_file=X.gds

import sys

import pya

# LEF paths are given absolute, because the technology file would count
# them from the DEF's folder and drop every via without an error
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.map_file = map_file
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the LEFs give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split(","):
    layout.read(path)

# Only the design's own tree goes out
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
# No time stamps, so that a rebuild can be compared with the release byte
# for byte
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(out_file, save_options)
print(f"stream_gds: {out_file}, {streamed.cells()} cells, {errors} without layout")
sys.exit(1 if errors else 0)
