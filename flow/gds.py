import re
import sys

import pya


def setting(name):
    """A value given to klayout with -rd NAME=VALUE."""
    if name not in globals():
        sys.exit(f"ERROR: -rd {name}=... is missing")
    return globals()[name]


tech_file = setting("tech_file")
def_file = setting("def_file")
lef_files = setting("lef_files").split()
gds_files = setting("gds_files").split()
block_gds_files = setting("block_gds_files").split()
top_name = setting("top")
allow_empty = re.compile(setting("allow_empty"))
out_file = setting("out_file")

# LAYER MAP

# The platform's technology gives the LEF/DEF layer map. Its LEF list is
# relative to wherever the DEF lies, so the LEFs are named here in full, or
# the signal vias would be dropped with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.paths_relative_to_cwd = True
options.lefdef_config.read_lef_with_def = False

# DEF

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"ERROR: {def_file} has no cell {top_name}")

# The LEF abstracts are cleared, so that each cell takes its drawing from the
# kit's GDS. Vias that the DEF defines stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS

for path in gds_files:
    layout.read(path)

# A partition's GDS repeats the kit's cells and the vias of its own DEF under
# the same names and with the same drawing, so each of its cells replaces the
# cell of that name rather than adding a second copy of every shape.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds_files:
    layout.read(path, block_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allow_empty.fullmatch(cell.name):
            print(f"WARNING: {cell.name} has no drawing and is left empty")
        else:
            print(f"ERROR: {cell.name} has no drawing in any GDS file")
            errors += 1
for cell in streamed.top_cells():
    if cell.name != top_name:
        print(f"ERROR: {cell.name} is a second top cell")
        errors += 1

if errors:
    sys.exit(f"ERROR: {errors} problems, {out_file} not written")
# Without dates, a rebuild from the same database streams the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(out_file, save_options)
print(f"Wrote {out_file}: {sum(1 for _ in streamed.each_cell())} cells")
