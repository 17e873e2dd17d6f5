#!/usr/bin/env python3
"""Wide-line spacing on TopMetal2 (IHP SG13G2 rule TM2.bR) in a GDS."""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

# Rule values from the kit's rule table
MIN_SPACE_UM = 5.0
WIDE_ABOVE_UM = 5.0
RUN_ABOVE_UM = 50.0


def parse_layer(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def parallel_run(pair):
    # Overlap of the two edges projected on the first one's direction
    first, second = pair.first, pair.second
    if first.dx() == 0 and first.dy() == 0:
        return 0
    horizontal = abs(first.dx()) >= abs(first.dy())
    if horizontal:
        a0, a1 = sorted((first.p1.x, first.p2.x))
        b0, b1 = sorted((second.p1.x, second.p2.x))
    else:
        a0, a1 = sorted((first.p1.y, first.p2.y))
        b0, b1 = sorted((second.p1.y, second.p2.y))
    return max(0, min(a1, b1) - max(a0, b0))


def write_example(kind, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_" + kind)
    metal = layout.layer(134, 0)
    um = db.DBox

    # Two 10 um lines over 100 um, 3 um apart (bad) or 5 um apart (good)
    gap = 3.0 if kind == "bad" else 5.0
    top.shapes(metal).insert(um(0, 0, 100, 10))
    top.shapes(metal).insert(um(0, 10 + gap, 100, 20 + gap))

    if kind == "good":
        # Wide lines 3 um apart, side by side for 40 um only
        top.shapes(metal).insert(um(200, 0, 240, 10))
        top.shapes(metal).insert(um(200, 13, 240, 23))
        # Two 5 um lines 3 um apart over 100 um, neither wider than 5 um
        top.shapes(metal).insert(um(300, 0, 400, 5))
        top.shapes(metal).insert(um(300, 8, 400, 13))

    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS file, or the output path with --write-example")
    parser.add_argument("--top", help="top cell name (default: the only top cell)")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer/datatype")
    parser.add_argument("--inductor-layer", default="27/0",
                        help="IND layer/datatype; wide lines inside it are exempt")
    parser.add_argument("--require-shapes", action="store_true",
                        help="fail if the layer holds no shapes (levels with TopMetal2 straps)")
    parser.add_argument("--markers", help="write the violations to a KLayout marker database")
    parser.add_argument("--write-example", choices=("good", "bad"),
                        help="write a small test layout to GDS and exit")
    args = parser.parse_args()

    if args.write_example:
        write_example(args.write_example, args.gds)
        print(f"wrote {args.write_example} example {args.gds}")
        return 0

    metal_layer = parse_layer(args.layer)
    inductor_layer = parse_layer(args.inductor_layer)

    # Read the two layers only
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*metal_layer), 0)
    options.layer_map.map(db.LayerInfo(*inductor_layer), 1)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except Exception as error:
        print(f"ERROR cannot read {args.gds}: {error}")
        return 2

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"ERROR no cell {args.top} in {args.gds}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            print(f"ERROR {len(tops)} top cells in {args.gds} ({names}); name one with --top")
            return 2
        top = tops[0]

    metal_index = layout.find_layer(db.LayerInfo(*metal_layer))
    inductor_index = layout.find_layer(db.LayerInfo(*inductor_layer))
    metal = db.Region()
    inductor = db.Region()
    if metal_index is not None:
        metal = db.Region(top.begin_shapes_rec(metal_index))
    if inductor_index is not None:
        inductor = db.Region(top.begin_shapes_rec(inductor_index))
    metal.merge()

    dbu = layout.dbu

    def to_dbu(value):
        return int(round(value / dbu))

    print(f"{args.gds}: top {top.name}, layer {args.layer} holds {metal.count()} merged shapes")

    if metal.is_empty():
        if args.require_shapes:
            print(f"FAIL TopMetal2 ({args.layer}) holds no shapes in {top.name}, "
                  "which should carry the supply straps")
            return 1
        print("PASS TopMetal2 holds no shapes, nothing to check")
        return 0

    # Wide parts: what survives shrinking by half the width threshold
    half = to_dbu(WIDE_ABOVE_UM / 2)
    wide = (metal - inductor).sized(-half).sized(half) & metal
    print(f"shapes wider than {WIDE_ABOVE_UM} um: {wide.count()}")

    # Shielding is off. The wide lines are a copy of the metal, and with
    # shielding their shared edges hide every pair (the kit's own deck reports
    # nothing on the bad example). Without a TM2.b fault no third line fits in
    # a gap below 5 um, so nothing is reported through another shape.
    # The projection limit is one database unit above the run length, as
    # the run must be longer than 50 um and the filter keeps lengths >= min.
    found = metal.separation_check(
        wide, to_dbu(MIN_SPACE_UM), False, db.Metrics.Euclidian, None,
        to_dbu(RUN_ABOVE_UM) + 1, None, False)

    # Two wide lines give each gap twice, once from either side
    def ends(edge):
        return tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))

    pairs = {}
    for pair in found.each():
        pairs.setdefault(tuple(sorted((ends(pair.first), ends(pair.second)))), pair)

    violations = []
    for pair in pairs.values():
        box = pair.bbox()
        violations.append((
            box.center().x * dbu, box.center().y * dbu,
            pair.distance() * dbu, parallel_run(pair) * dbu,
            box.to_dtype(dbu)))
    violations.sort()

    for x, y, space, run, box in violations:
        print(f"TM2.bR at ({x:.3f}, {y:.3f}) um: space {space:.3f} um, "
              f"parallel run {run:.3f} um, box {box}")

    if args.markers:
        report = rdb.ReportDatabase("TM2.bR")
        report.top_cell_name = top.name
        category = report.create_category("TM2.bR")
        category.description = (f"TopMetal2 space below {MIN_SPACE_UM} um where one line is wider "
                                f"than {WIDE_ABOVE_UM} um and the run exceeds {RUN_ABOVE_UM} um")
        marker_cell = report.create_cell(top.name)
        for pair in pairs.values():
            item = report.create_item(marker_cell, category)
            item.add_value(pair.to_dtype(dbu))
        report.save(args.markers)

    if violations:
        print(f"FAIL {len(violations)} TM2.bR violations in {top.name}")
        return 1
    print(f"PASS no TM2.bR violation in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
