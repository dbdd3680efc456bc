"""Stream a routed DEF to GDS, with the kit's layouts of its cells and SRAMs.

Run as: klayout -zz -r scripts/merge_gds.py -rd def=FINAL.def -rd out=FINAL.gds
        -rd top=NAME -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd map=KIT.map
"""

import sys

import klayout.db as db

settings = {name: globals()[name] for name in ("def", "out", "top", "lefs", "gds", "map")}

# cell and SRAM layouts that the DEF's instances take
libraries = []
for path in settings["gds"].split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = settings["map"]
config.lef_files = settings["lefs"].split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_layouts = libraries
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_blockages = False
config.produce_regions = False
config.produce_obstructions = False

layout = db.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    sys.exit(f"merge_gds: the DEF has no cell {settings['top']}")

# Every instance must have found its layout: a cell that kept only its LEF
# view, or stayed empty, would pass as a black box downstream.
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Without timestamps the same DEF gives the same bytes, so that a rebuilt GDS
# matches the one that sign-off has seen.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(settings["out"], save_options)
print(f"gds: {settings['out']} with {len(used)} cells under {settings['top']}")
