# GDS merge

import glob
import os
import sys

import klayout.db as db


# Stop with a message and a failing exit code
# The layout viewer ends with code 0 on sys.exit with a message, so the code is given as a number.
def fail(message):
    print(f"gds: FAIL: {message}", flush=True)
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
top_cell = os.environ.get("TOP_CELL", "gdma_lane")
macro_lefs = [os.path.abspath(path) for path in os.environ.get("MACRO_LEFS", "").split()]
macro_layouts = [os.path.abspath(path) for path in os.environ.get("MACRO_GDS", "").split()]

# Take the reader settings and layer map from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Name every abstract and cell layout by its full path
# The technology lists its LEF relative to the flow folder, which a DEF read from elsewhere can't find, and the
# vias would then be lost with only a warning.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += macro_lefs
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
cell_layouts += macro_layouts
for path in lef_files + cell_layouts:
    if not os.path.isfile(path):
        fail(f"missing {path}")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 2

# Read the routed DEF with the cells' layouts
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    fail(f"no cell {top_cell} in {def_file}")
print(f"gds: read {def_file}, {top.child_instances()} instances")

# Check that every placed cell has drawn geometry
# The kit's SRAMs are abstracts without a layout, so they stay empty cells of their own name.
empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).bbox().empty() and not layout.cell(index).name.startswith("fakeram"))
if empty:
    fail(f"{len(empty)} cells without layout, such as {', '.join(empty[:5])}")

# Write the merged layout, cells kept as instances
# The file carries no time stamps, so a rebuild from the same DEF gives the same bytes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: written {gds_file}, {layout.cells()} cells")
