"""Empty layer check of a GDS"""

# The requirements' Layers line leaves TopMetal2 to the chip, and the density variant's pending row
# on TM2.c rests on the block drawing nothing there. Every datatype of the layer counts, in the top
# cell and in every cell below it, the memories included.

import argparse
import sys

import klayout.db as db

LAYERS = {"TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer", default="TopMetal2", choices=sorted(LAYERS))
    parser.add_argument("--add-box", action="store_true", help="write a copy with one 10 um box on the layer")
    parser.add_argument("--out", help="the copy's path, with --add-box")
    args = parser.parse_args()

    # Read the layout
    number = LAYERS[args.layer]
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"layer check: FAIL {args.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]
    print(f"layer check: {args.gds}, top cell {top.name}, {layout.cells()} cells")

    # Write the bad input of the check's fault
    if args.add_box:
        if not args.out:
            sys.exit("layer check: FAIL --add-box needs --out")
        index = layout.layer(number, 0)
        box = top.bbox()
        centre = box.center()
        half = int(5.0 / layout.dbu)
        top.shapes(index).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        layout.write(args.out)
        print(f"layer check: wrote {args.out} with one box on {args.layer} ({number}/0)")
        return 0

    # Count the layer's shapes under the top cell, every datatype
    total = 0
    found = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        print(f"layer check: {args.layer} ({info.layer}/{info.datatype}): {count} shapes")
        total += count
        found = True
    if not found:
        print(f"layer check: {args.layer} ({number}) has no datatype in the layout")
    if total:
        print(f"layer check: FAIL {total} shapes on {args.layer}, which the block must leave empty")
        return 1
    print(f"layer check: PASS no shape on {args.layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
