# GDS merge of a routed level

import os
import klayout.db as db


def fail(message):
    # KLayout's batch mode ends quietly with status 0 on SystemExit, so
    # print the reason and leave with a failing status ourselves.
    print(f"gds_merge: {message}", flush=True)
    os._exit(1)


platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split() + os.environ.get("MACRO_GDS", "").split()
top = os.environ["DESIGN_TOP"]

# take the layer map and reader settings of the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Name every LEF by its full path: the technology's own paths count from
# the DEF's folder, and a DEF read from elsewhere loses its vias.
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False

# draw cells from their GDS, and macros without one from their LEF
layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
config.macro_layouts = layouts

print(f"merging {os.environ['MERGE_DEF']} with {len(cell_gds)} GDS files")
main = db.Layout()
main.read(os.environ["MERGE_DEF"], options)

cell = main.cell(top)
if cell is None:
    fail(f"no cell {top} in the DEF")

# refuse cells that came out empty, but for macros that have no GDS
empty = []
allowed = os.environ.get("GDS_ALLOW_EMPTY", "").split()
for index in cell.called_cells():
    child = main.cell(index)
    if child.bbox().empty() and not any(child.name.startswith(prefix) for prefix in allowed):
        empty.append(child.name)
if empty:
    fail(f"empty cells {', '.join(sorted(empty)[:10])}")

# keep only the top and what it calls
for index in list(main.each_top_cell()):
    if index != cell.cell_index():
        main.delete_cell_rec(index)

writer = db.SaveLayoutOptions()
writer.gds2_write_timestamps = False
main.write(os.environ["MERGE_GDS"], writer)
print(f"wrote {os.environ['MERGE_GDS']}")
