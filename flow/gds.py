import re

import pya

# klayout -zz -r flow/gds.py -rd routed=DEF -rd lefs="LEF.." -rd cells="GDS.." -rd layer_map=MAP
#     -rd out=GDS [-rd empty=REGEX]
empty_allowed = re.compile(globals().get("empty", "^$"))

# routed design, with the LEF macros as empty ghost cells
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_pins = True
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_fills = True
lefdef.produce_labels = True
layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cells()
design_cells = [cell for cell in top if not cell.name.startswith("VIA_")]
if len(design_cells) != 1:
    raise RuntimeError("gds: the DEF gave %d top cells" % len(design_cells))
design = design_cells[0]


def outline(cell):
    """bounding box and shape count of a cell, enough to tell two drawings apart"""
    count = sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())
    return (cell.dbbox().to_s(), count, cell.child_instances())


# The cells' own layouts fill the ghost cells. A cell that another file
# brought first is kept, so that shared library cells are not drawn twice,
# and two drawings under one name stop the merge.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        present = layout.cell(cell.name)
        if present is None or present.is_ghost_cell() or present.is_empty():
            continue
        if outline(present) != outline(cell):
            raise RuntimeError("gds: %s in %s differs from the cell of that name already read" % (cell.name, path))
    layout.read(path, merge)

missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and not empty_allowed.search(cell.name)):
        missing.append(cell.name)
if missing:
    raise RuntimeError("gds: no layout for %s" % " ".join(sorted(set(missing))[:20]))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(design.cell_index())
layout.write(out, save)
print("gds: wrote %s, top cell %s, %d cells" % (out, design.name, len(design.called_cells()) + 1))
