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

# Blocks are placed again from their LEF outlines. The reader offsets a
# mirrored SRAM by its height, but it placed the mirrored partitions by their
# DEF location alone, a partition's height too low.
sizes = {}
for path in lefs.split():
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        if re.search(r"^\s*CLASS BLOCK", body, re.M):
            sizes[name] = tuple(float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
orientations = {"N": (0, False), "S": (180, False), "W": (90, False), "E": (270, False),
                "FS": (0, True), "FN": (180, True)}
with open(routed) as handle:
    text = handle.read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
targets = {}
for cell, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                     text, re.M):
    if cell not in sizes:
        continue
    if orient not in orientations:
        raise RuntimeError("gds: block %s in orientation %s" % (cell, orient))
    angle, mirror = orientations[orient]
    turn = pya.DCplxTrans(1, angle, mirror, 0, 0)
    corner = (turn * pya.DBox(0, 0, *sizes[cell])).p1
    location = pya.DPoint(int(x) / dbu, int(y) / dbu)
    target = pya.DCplxTrans(1, angle, mirror, location.x - corner.x, location.y - corner.y)
    targets[(cell, round(location.x, 3), round(location.y, 3), angle, mirror)] = target
    targets[(cell, round(target.disp.x, 3), round(target.disp.y, 3), angle, mirror)] = target
placed = 0
for inst in design.each_inst():
    cell = inst.cell.name
    if cell not in sizes:
        continue
    trans = inst.dcplx_trans
    key = (cell, round(trans.disp.x, 3), round(trans.disp.y, 3), round(trans.angle) % 360, trans.is_mirror())
    if key not in targets:
        raise RuntimeError("gds: no DEF placement for %s at %s" % (cell, trans))
    inst.dcplx_trans = targets[key]
    placed += 1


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
# no dates, so that an unchanged layout streams to the same file
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(design.cell_index())
layout.write(out, save)
print("gds: wrote %s, top cell %s, %d cells" % (out, design.name, len(design.called_cells()) + 1))
