"""Compare two GDS files of one level on every layer that a metal-only change must keep.

A metal-only change may alter Metal1 to Metal5, TopMetal1 and the vias
Via1 to TopVia1, every datatype of them (drawing, pin, label, fill). Every
other layer that either file holds (wells, active, poly, implants, contacts,
TopVia2, TopMetal2 and any layer without a name in the kit's map) must be
the same: the flattened shapes of the top cell are compared by XOR, tile by
tile. The changeable layers are counted too, so that the report shows what
the change touched.

Exit status 0 only if every kept layer's XOR is empty and the old file holds
shapes on at least one kept layer. Anything that cannot be read fails.

usage: base_layers.py --map KIT.map OLD.gds NEW.gds [--top CELL] [--threads N]
                      [--tile UM] [--markers FILE.lyrdb]
       base_layers.py --write-example KIND FILE.gds
The examples for the self-test: base, metal (base with a new Metal2/Via1/
Metal3 wire), moved (one cell moved by 0.48 um), tm2 (a new TopMetal2
shape), contact (a new contact), metal_only (no kept layer at all).
"""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

# Layers that a metal-only change may alter, by their names in the kit's map
CHANGEABLE = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
              "Via1", "Via2", "Via3", "Via4", "TopVia1"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def changeable_numbers(map_file):
    """GDS layer numbers of the changeable layers, from the kit's stream map."""
    numbers = {}
    try:
        lines = open(map_file).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the layer map {map_file}: {error}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 4 or not fields[-2].isdigit() or not fields[-1].isdigit():
            fail(f"unparsed line in {map_file}: {line!r}")
        if fields[0] in CHANGEABLE:
            numbers.setdefault(fields[0], set()).add(int(fields[-2]))
    missing = [name for name in CHANGEABLE if name not in numbers]
    if missing:
        fail(f"the layer map {map_file} names no GDS layer for {', '.join(missing)}")
    result = set()
    for name, found in numbers.items():
        if len(found) != 1:
            fail(f"the layer map {map_file} gives {name} several layer numbers: {sorted(found)}")
        result |= found
    return result


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # klayout raises RuntimeError with the reader's text
        fail(f"cannot read {path}: {error}")
    if top_name:
        cell = layout.cell(top_name)
        if cell is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with --top")
        cell = tops[0]
    return layout, cell


def flat_counts(layout, top):
    """How many times each cell appears in the flattened top cell."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = counts.get(index, 0)
        if not times:
            continue
        for inst in layout.cell(index).each_inst():
            counts[inst.cell_index] = counts.get(inst.cell_index, 0) + times * inst.size()
    return counts


def shape_count(layout, counts, layer):
    return sum(times * layout.cell(index).shapes(layer).size() for index, times in counts.items())


def layer_index(layout, info):
    for index in layout.layer_indexes():
        found = layout.get_info(index)
        if found.layer == info.layer and found.datatype == info.datatype:
            return index
    return layout.layer(info)  # absent: an empty layer


def write_example(kind, path):
    """A small two-level layout for the self-test, with one change by kind."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("example_cell")
    top = layout.create_cell("example")
    def box(target, layer, x1, y1, x2, y2):
        target.shapes(layout.layer(layer, 0 if layer != 189 else 4)).insert(
            db.DBox(x1, y1, x2, y2))
    if kind != "metal_only":
        box(cell, 1, 0.2, 0.3, 1.2, 1.5)      # active
        box(cell, 5, 0.6, 0.1, 0.8, 1.7)      # poly
        box(cell, 6, 0.3, 0.5, 0.46, 0.66)    # contact
        box(cell, 189, 0.0, 0.0, 1.44, 3.78)  # cell boundary
    box(cell, 8, 0.25, 0.45, 0.51, 0.71)      # Metal1
    places = [0.0, 2.88, 5.76]
    if kind == "moved":
        places[1] += 0.48
    for x in places:
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    box(top, 10, 0.3, 0.5, 6.2, 0.7)          # Metal2 wire
    box(top, 19, 0.3, 0.5, 0.49, 0.69)        # Via1
    if kind != "metal_only":
        box(top, 134, 0.0, 2.0, 7.2, 3.6)     # TopMetal2 strap
    if kind == "metal":
        box(top, 10, 0.3, 1.2, 6.2, 1.4)
        box(top, 19, 6.0, 1.2, 6.19, 1.39)
        box(top, 30, 6.0, 0.5, 6.2, 1.4)
    elif kind == "tm2":
        box(top, 134, 0.0, 4.0, 7.2, 5.6)
    elif kind == "contact":
        box(top, 6, 3.3, 0.5, 3.46, 0.66)
    elif kind not in ("base", "moved", "metal_only"):
        print(f"unknown example {kind}")
        sys.exit(2)
    layout.write(path)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--write-example":
        write_example(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", required=True, help="the kit's GDS stream layer map")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="", help="top cell name (default: the only top cell)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--markers", default="", help="write the differences as a marker database")
    args = parser.parse_args()

    changeable = changeable_numbers(args.map)
    old_layout, old_cell = load(args.old, args.top)
    new_layout, new_cell = load(args.new, args.top or old_cell.name)
    if old_cell.name != new_cell.name:
        fail(f"top cells differ: {old_cell.name} and {new_cell.name}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")

    infos = {}
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    keys = sorted(infos)
    if not keys:
        fail("neither file holds a layer")

    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    outputs = {}
    for number, (layer, datatype) in enumerate(keys):
        info = infos[(layer, datatype)]
        processor.input(f"a{number}", old_layout, old_cell.cell_index(), layer_index(old_layout, info))
        processor.input(f"b{number}", new_layout, new_cell.cell_index(), layer_index(new_layout, info))
        outputs[(layer, datatype)] = db.Region()
        processor.output(f"o{number}", outputs[(layer, datatype)])
        processor.queue(f"_output(o{number}, a{number} ^ b{number}, true)")
    processor.execute("base layer XOR")

    old_counts = flat_counts(old_layout, old_cell)
    kept_with_shapes = 0
    failures = []
    print(f"{'layer':>9} {'kind':>10} {'old shapes':>11} {'differences':>12}")
    for layer, datatype in keys:
        info = infos[(layer, datatype)]
        shapes = shape_count(old_layout, old_counts, layer_index(old_layout, info))
        difference = outputs[(layer, datatype)]
        difference.merge()
        count = difference.count()
        kind = "changeable" if layer in changeable else "kept"
        print(f"{layer:>6}/{datatype:<2} {kind:>10} {shapes:>11} {count:>12}")
        if kind == "kept":
            if shapes:
                kept_with_shapes += 1
            if count:
                box = difference.bbox()
                failures.append(f"layer {layer}/{datatype}: {count} differences, first within "
                                f"({box.left * old_layout.dbu:.3f}, {box.bottom * old_layout.dbu:.3f}) to "
                                f"({box.right * old_layout.dbu:.3f}, {box.top * old_layout.dbu:.3f}) um")

    if args.markers:
        report = rdb.ReportDatabase("base layers")
        top = report.create_cell(old_cell.name)
        for layer, datatype in keys:
            if outputs[(layer, datatype)].count():
                category = report.create_category(f"{layer}/{datatype}")
                report.create_items(top.rdb_id(), category.rdb_id(), db.CplxTrans(old_layout.dbu),
                                    outputs[(layer, datatype)])
        report.save(args.markers)

    if kept_with_shapes == 0:
        fail(f"{args.old} holds no shapes on any kept layer")
    if failures:
        for line in failures:
            print(f"  {line}")
        fail(f"{len(failures)} kept layers differ between {args.old} and {args.new}")
    print(f"PASS the {kept_with_shapes} kept layers with shapes are the same in both files")


if __name__ == "__main__":
    main()
