#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "check_masks.py")

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)
TEXT = (63, 0)


def write_layout(path, activ_shift=0.0, metal2_end=20.0, label="net_a", extra=()):
    """A cell placed twice under trk_top, wired on Metal2 at the top level."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trk_top")
    cell = layout.create_cell("mask_case_cell")

    def put(target, layer, *box):
        target.shapes(layout.layer(*layer)).insert(db.DBox(*box))

    put(cell, ACTIV, 0.5 + activ_shift, 0.5, 1.5 + activ_shift, 2.0)
    put(cell, GATPOLY, 0.9, 0.2, 1.1, 2.3)
    put(cell, METAL1, 0.3, 1.0, 2.0, 1.3)
    cell.shapes(layout.layer(*TEXT)).insert(db.DText("mask_case_cell", db.DTrans(0.1, 0.1)))
    for x in (0.0, 10.0):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    put(top, VIA1, 1.8, 1.05, 1.99, 1.24)
    put(top, METAL2, 1.7, 1.0, metal2_end, 1.3)
    if label:
        top.shapes(layout.layer(*METAL2_TEXT)).insert(db.DText(label, db.DTrans(1.8, 1.1)))
    for layer, box in extra:
        put(top, layer, *box)
    layout.write(path)
    return path


def check(out, name, earlier, later, top="trk_top", *extra):
    report = os.path.join(out, f"{name}.rpt")
    result = subprocess.run([sys.executable, CHECK, "--earlier", earlier, "--later", later,
                             "--top", top, "--report", report, "--threads", "2", *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Runs the mask check on small layouts written into a folder.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    earlier = write_layout(os.path.join(args.out, "earlier.gds"))
    moved_activ = write_layout(os.path.join(args.out, "moved_activ.gds"), activ_shift=0.2)
    metal2_wire = write_layout(os.path.join(args.out, "metal2_wire.gds"), metal2_end=24.0)
    renamed_label = write_layout(os.path.join(args.out, "renamed_label.gds"), label="net_b")
    lost_label = write_layout(os.path.join(args.out, "lost_label.gds"), label=None)
    unknown_layer = write_layout(os.path.join(args.out, "unknown_layer.gds"), extra=[((255, 0), (3, 3, 4, 4))])
    back_metal = write_layout(os.path.join(args.out, "back_metal.gds"), extra=[((20, 0), (3, 3, 4, 4))])
    metal1_datatype = write_layout(os.path.join(args.out, "metal1_datatype.gds"),
                                   extra=[((8, 99), (3, 3, 4, 4))])
    truncated = os.path.join(args.out, "truncated.gds")
    with open(earlier, "rb") as source, open(truncated, "wb") as target:
        target.write(source.read()[:300])

    empty = db.Layout()
    empty.create_cell("trk_top")
    no_layers = os.path.join(args.out, "no_layers.gds")
    empty.write(no_layers)
    empty.create_cell("unplaced").shapes(empty.layer(*METAL2)).insert(db.DBox(0, 0, 1, 1))
    empty_top = os.path.join(args.out, "empty_top.gds")
    empty.write(empty_top)
    metal_only = os.path.join(args.out, "metal_only.lyp")
    with open(metal_only, "w") as handle:
        handle.write("<layer-properties><properties><name>Metal1.drawing</name><source>8/0</source>"
                     "</properties></layer-properties>\n")

    # name, inputs, exit code, lines the output must hold
    cases = [
        ("same", (earlier, earlier), 0, ["mask check: pass, every layer is identical"]),
        ("moved_activ", (earlier, moved_activ), 1,
         ["mask check: FAIL, base layers differ: Activ.drawing 1/0"]),
        ("metal2_wire", (earlier, metal2_wire), 0,
         ["mask check: pass, back-end layers differ: Metal2.drawing 10/0", "Activ.drawing"]),
        ("renamed_label", (earlier, renamed_label), 0, ["back-end layers differ: Metal2.text 10/25"]),
        ("lost_label", (earlier, lost_label), 0, ["back-end layers differ: Metal2.text 10/25"]),
        ("added_label", (lost_label, earlier), 0, ["back-end layers differ: Metal2.text 10/25"]),
        ("unknown_layer", (earlier, unknown_layer), 1, ["base layers differ: unknown 255/0"]),
        ("back_metal", (earlier, back_metal), 1, ["base layers differ: BackMetal1.drawing 20/0"]),
        ("metal1_datatype", (earlier, metal1_datatype), 0, ["back-end layers differ: Metal1.unnamed 8/99"]),
        ("missing_top", (earlier, metal2_wire, "trk_part"), 1, ["cannot check", "has no cell trk_part"]),
        ("truncated", (earlier, truncated), 1, ["cannot check"]),
        ("no_layers", (earlier, no_layers), 1, ["cannot check", "has no layers"]),
        ("empty_top", (earlier, empty_top), 1, ["cannot check", "holds no shapes"]),
        ("short_layer_names", (earlier, earlier, "trk_top", "--layer-properties", metal_only), 1,
         ["cannot check", "do not name Metal2"]),
        ("missing_file", (earlier, os.path.join(args.out, "none.gds")), 1, ["cannot check", "no file"]),
    ]

    passed = failed = 0
    for name, inputs, expected, needed in cases:
        code, text = check(args.out, name, *inputs)
        missing = [line for line in needed if line not in text]
        good = code == expected and not missing
        print(f"{'pass' if good else 'FAIL'} {name}: exit {code}, expected {expected}"
              + (f", output lacks {missing}" if missing else ""))
        if name in ("moved_activ", "metal2_wire") or not good:
            print("    " + text.rstrip().replace("\n", "\n    "))
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
