#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only revision may change, with every datatype
BACK_END = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
DEFAULT_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                  "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


class Unreadable(Exception):
    pass


def layer_names(path):
    """Names of the kit's layer properties by GDS layer and datatype."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise Unreadable(f"layer properties {path} name no GDS layer")
    missing = BACK_END - {name.split(".")[0] for name in names.values()}
    if missing:
        raise Unreadable(f"layer properties {path} do not name {', '.join(sorted(missing))}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    if not layers:
        raise Unreadable(f"{path} has no layers")
    if top.bbox().empty():
        raise Unreadable(f"{path}: cell {top_name} holds no shapes")
    return layout, top, layers


def shapes(layout, top, layers, key, flags):
    if key not in layers:
        layers[key] = layout.insert_layer(db.LayerInfo(*key))
    iterator = top.begin_shapes_rec(layers[key])
    iterator.shape_flags = flags
    return iterator


def compare(earlier, later, keys, threads):
    """XOR of each layer's polygons, and the texts found in one layout only."""
    store = db.DeepShapeStore()
    store.threads = threads
    # text labels become 2 x 2 dbu boxes that carry their string, so that a
    # moved or renamed label shows as a difference.
    store.text_enlargement = 1
    store.text_property_name = "string"
    same = db.PropertyConstraint.SamePropertiesConstraint
    dbu = earlier[0].dbu

    results = {}
    for key in keys:
        start = time.time()
        polygons = [db.Region(shapes(*layout, key, db.Shapes.SRegions), store) for layout in (earlier, later)]
        difference = polygons[0] ^ polygons[1]
        labels = [db.Region(shapes(*layout, key, db.Shapes.STexts), store) for layout in (earlier, later)]
        unmatched = labels[0].not_(labels[1], same) + labels[1].not_(labels[0], same)
        results[key] = {
            "polygons": difference.count(),
            "area": difference.area() * dbu * dbu,
            "texts": unmatched.count(),
            "counts": [region.count() for region in polygons + labels],
            "seconds": time.time() - start,
        }
    return results


def layer_label(names, key):
    if key in names:
        return names[key]
    known = {name.split(".")[0] for (layer, _), name in names.items() if layer == key[0]}
    return f"{'/'.join(sorted(known))}.unnamed" if known else "unknown"


def write_report(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Compares every GDS layer of two layouts of one top cell by a geometric XOR, "
                    "and allows differences on the metal and via layers only.",
        epilog="Exits 1 when a layer below Metal1 differs, and when the check cannot run.")
    parser.add_argument("--earlier", required=True, help="GDS of the earlier revision")
    parser.add_argument("--later", required=True, help="GDS of the later revision")
    parser.add_argument("--top", required=True, help="top cell in both")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-properties", default=DEFAULT_PROPERTIES,
                        help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    header = [f"earlier {args.earlier}", f"later   {args.later}", f"top cell {args.top}",
              f"layer names {args.layer_properties}", f"deep mode, thread count {args.threads}"]

    try:
        if args.threads < 1:
            raise Unreadable(f"{args.threads} threads")
        names = layer_names(args.layer_properties)
        back_end = {layer for (layer, _), name in names.items() if name.split(".")[0] in BACK_END}

        start = time.time()
        earlier = read_layout(args.earlier, args.top)
        later = read_layout(args.later, args.top)
        if abs(earlier[0].dbu - later[0].dbu) > 1e-12:
            raise Unreadable(f"database units differ: {earlier[0].dbu} and {later[0].dbu} um")
        read_seconds = time.time() - start

        keys = sorted(set(earlier[2]) | set(later[2]))
        start = time.time()
        results = compare(earlier, later, keys, args.threads)
        compare_seconds = time.time() - start
    except Exception as error:
        lines = header + ["", f"mask check: cannot check: {error}"]
        print("\n".join(lines))
        write_report(args.report, lines)
        return 1

    def group(key):
        return "back end" if key[0] in back_end else "base"

    differ = [key for key in keys if results[key]["polygons"] or results[key]["texts"]]
    same = [key for key in keys if key not in differ]
    # report
    lines = header + [f"read {read_seconds:.1f} s, compared {compare_seconds:.1f} s", ""]

    lines.append(f"layers that differ: {len(differ)}")
    if differ:
        lines.append(f"  {'layer':<22} {'gds':>7}  {'group':<8} {'xor area um2':>16} {'xor polygons':>12} "
                     f"{'texts':>7} {'seconds':>7}")
        for key in differ:
            result = results[key]
            lines.append(f"  {layer_label(names, key):<22} {'%d/%d' % key:>7}  {group(key):<8} "
                         f"{result['area']:>16.6f} {result['polygons']:>12} {result['texts']:>7} "
                         f"{result['seconds']:>7.1f}")
    lines.append("")

    lines.append(f"layers that are identical: {len(same)}")
    if same:
        lines.append(f"  {'layer':<22} {'gds':>7}  {'group':<8} {'polygons':>12} {'texts':>9} {'seconds':>7}")
        for key in same:
            result = results[key]
            lines.append(f"  {layer_label(names, key):<22} {'%d/%d' % key:>7}  {group(key):<8} "
                         f"{result['counts'][0]:>12} {result['counts'][2]:>9} {result['seconds']:>7.1f}")
    lines.append("")

    base = [key for key in differ if group(key) == "base"]
    listed = ", ".join(f"{layer_label(names, key)} {key[0]}/{key[1]}" for key in (base or differ))
    if base:
        lines.append(f"mask check: FAIL, base layers differ: {listed}")
    elif differ:
        lines.append(f"mask check: pass, back-end layers differ: {listed}")
    else:
        lines.append("mask check: pass, every layer is identical")

    print("\n".join(lines))
    write_report(args.report, lines)
    return 1 if base else 0


if __name__ == "__main__":
    sys.exit(main())
