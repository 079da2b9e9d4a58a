# GDS of a routed DEF: the DEF's wiring over the kit's cell layouts, streamed
# with the platform's layer map. Run as
#   klayout -zz -r flow/gds.py -rd tech=LYT -rd def=DEF -rd lefs="..." \
#     -rd cells="..." -rd out=GDS
# The kit ships the SRAM macro as an abstract without a layout, so its cell
# stays empty, as in the platform's own flow.

import sys

import klayout.db as db

tech_file = globals()["tech"]
def_file = globals()["def"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
out_file = globals()["out"]

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
# Every path is given whole: the technology file's own LEF path counts from
# the DEF's folder, and vias go missing when it does not resolve.
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_files
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells that the DEF places but that no layout defines
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
print(f"gds: top {top.name}, {top.child_instances()} instances, cells without layout: {missing or 'none'}")

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(out_file, writer)
print(f"gds: wrote {out_file}")
sys.exit(0)
