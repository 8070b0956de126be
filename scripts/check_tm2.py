#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TM2.bR of the IHP SG13G2 layout rules: a TopMetal2 line wider than 5 um
# keeps 5 um to a neighbour that runs beside it for more than 50 um.
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
# pairs up to this far apart are searched for the closest one, pass or fail
NEAR = 20.0


class Unreadable(Exception):
    pass


def drawn_layer(layer_map, name):
    """GDS layer and datatype of a LEF layer's drawn shapes in a layer map."""
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise Unreadable(f"{layer_map} has no drawn layer for {name}")


def read_layout(args):
    layout = db.Layout()
    if args.gds:
        layout.read(args.gds)
    else:
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = args.layer_map
        config.lef_files = args.lef
        config.read_lef_with_def = False
        config.produce_pins = True
        config.produce_special_routing = True
        config.produce_via_geometry = True
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_cell_outlines = False
        layout.read(args.def_file, options)
    tops = [cell for cell in layout.top_cells() if not cell.name.startswith("VIA_")]
    if args.top:
        tops = [cell for cell in tops if cell.name == args.top]
    if len(tops) != 1:
        raise Unreadable(f"{len(tops)} top cells, not one")
    return layout, tops[0]


def run_length(pair):
    """Length over which the two edges of a pair face each other."""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
    elif first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
    else:
        return None
    return high - low


def beside_wide(pairs, wide):
    """Edge pairs of which at least one edge lies on a wide line."""
    border = wide.sized(1)
    kept = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            if not db.Edges([edge]).inside(border).is_empty():
                kept.append(pair)
                break
    return kept


def main():
    parser = argparse.ArgumentParser(
        description="Measures the spacing of wide TopMetal2 lines (TM2.bR) in a GDS or DEF.",
        epilog="Exits 1 on a violation, and when the layout cannot be read or has no TopMetal2.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for --def")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--top", help="top cell, where the layout has several")
    parser.add_argument("--report", help="file for the report, besides the output")
    args = parser.parse_args()

    lines = []
    try:
        if args.def_file and not args.lef:
            raise Unreadable("a DEF needs the technology LEF (--lef)")
        for path in [args.gds or args.def_file, args.layer_map, *args.lef]:
            if not os.path.exists(path):
                raise Unreadable(f"no file {path}")
        number, datatype = drawn_layer(args.layer_map, "TopMetal2")
        layout, top = read_layout(args)
    except (Unreadable, OSError, RuntimeError) as error:
        print(f"tm2 spacing: cannot check: {error}")
        return 1

    index = layout.find_layer(number, datatype)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"tm2 spacing: cannot check: no TopMetal2 ({number}/{datatype}) in {top.name}")
        return 1

    def dbu(microns):
        return int(round(microns / layout.dbu))

    # lines wider than WIDE are what an opening by half of it leaves
    wide = metal.sized(-dbu(WIDE / 2)).sized(dbu(WIDE / 2))
    pairs = metal.space_check(dbu(NEAR), metrics=db.Region.Projection, min_projection=dbu(RUN) + 1)
    near = beside_wide(pairs, wide)
    faults = [pair for pair in near if pair.distance() < dbu(SPACE)]

    lines.append(f"layout {args.gds or args.def_file}, top cell {top.name}")
    lines.append(f"TopMetal2 {number}/{datatype}: {metal.count()} shapes, "
                 f"{wide.count()} wider than {WIDE:g} um")
    if near:
        closest = min(near, key=lambda pair: pair.distance())
        run = run_length(closest)
        lines.append(f"closest neighbour of a wide line over a run of more than {RUN:g} um: "
                     f"{closest.distance() * layout.dbu:.3f} um"
                     + (f" over {run * layout.dbu:.1f} um" if run is not None else "")
                     + f" at {closest.bbox().center().to_dtype(layout.dbu)}")
    else:
        lines.append(f"no wide line has a neighbour within {NEAR:g} um over a run of more than {RUN:g} um")
    for pair in faults:
        run = run_length(pair)
        box = pair.bbox().to_dtype(layout.dbu)
        lines.append(f"violation: space {pair.distance() * layout.dbu:.3f} um"
                     + (f", run {run * layout.dbu:.1f} um" if run is not None else "")
                     + f", at {box}")
    lines.append(f"tm2 spacing: {len(faults)} violations of {SPACE:g} um")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
