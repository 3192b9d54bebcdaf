import sys

import pya

# Variables from klayout -rd: def_file, lef_files, cell_files, map_file and out_file, the lists separated by
# spaces.

# ROUTED DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = map_file
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that a layout file holds is emptied of its LEF shapes and filled from that file. The other
# cells are the vias that the DEF defines, which keep their shapes and take the design's name, so that they
# never clash with the vias of another level merged later.
drawn = set()
for path in cell_files.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in drawn:
        cell.clear()
    elif not cell.name.startswith(top.name + "_"):
        layout.rename_cell(cell.cell_index(), top.name + "_" + cell.name)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files.split():
    layout.read(path, merge)

# Each cell that the design places must now have a layout. Cells further down may be empty in the kit's own
# layouts, such as the SRAMs' corner cells.
placed = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted(cell.name for cell in placed if cell.is_empty() or cell.is_ghost_cell())
if missing:
    print(f"merge: cells without a layout: {missing[:10]}")
    sys.exit(1)

# The layout files bring their whole libraries. Only the design's top cell and what it places are kept.
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

# No time stamps, so that the same layout gives the same file and sign-off's check of levels can pair them.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"merge: wrote {out_file} with {len(placed)} cells placed")
