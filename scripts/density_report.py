"""Layer density of a GDS"""

# Each layer's density over the die and its lowest and highest over 800 um windows stepped by
# 400 um, as the kit's deck places them. Drawn and fill datatypes count together. These are
# measurements for the plan; the sign-off's density run judges the layout.

import argparse
import multiprocessing
import sys

import klayout.db as db

# name: (layer, drawn and fill datatypes, slit datatype or None,
#        global min %, global max %, window min %, window max %); None where the kit sets no figure
LAYERS = {
    "Activ":     (1,   (0, 22), None, 35, 55, 25, 65),
    "GatPoly":   (5,   (0, 22), None, 15, None, None, None),
    "Metal1":    (8,   (0, 22), 24,   35, 60, 25, 75),
    "Metal2":    (10,  (0, 22), 24,   35, 60, 25, 75),
    "Metal3":    (30,  (0, 22), 24,   35, 60, 25, 75),
    "Metal4":    (50,  (0, 22), 24,   35, 60, 25, 75),
    "Metal5":    (67,  (0, 22), 24,   35, 60, 25, 75),
    "TopMetal1": (126, (0, 22), 24,   25, 70, None, None),
    "TopMetal2": (134, (0, 22), 24,   25, 70, None, None),
}
WINDOW_UM, STEP_UM = 800.0, 400.0


def windows(box, dbu):
    """Window boxes in database units, clipped to the die."""
    size, step = int(WINDOW_UM / dbu), int(STEP_UM / dbu)

    def starts(low, high):
        width = high - low
        if width <= size:
            return [low]
        found = list(range(low, high - size + 1, step))
        if found[-1] + size < high:
            found.append(high - size)
        return found

    for x in starts(box.left, box.right):
        for y in starts(box.bottom, box.top):
            yield db.Box(x, y, min(x + size, box.right), min(y + size, box.top))


def region(layout, cell, layer, datatypes, slit):
    found = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            found += db.Region(cell.begin_shapes_rec(index))
    found.merge()
    if slit is not None:
        index = layout.find_layer(layer, slit)
        if index is not None:
            found -= db.Region(cell.begin_shapes_rec(index))
    return found


def measure(job):
    path, top, name = job
    layer, datatypes, slit = LAYERS[name][:3]
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top) if top else layout.top_cell()
    box, dbu = cell.bbox(), layout.dbu
    shapes = region(layout, cell, layer, datatypes, slit)
    total = (shapes & db.Region(box)).area() / box.area() * 100
    figures = [((shapes & db.Region(window)).area() / window.area() * 100,
                (round(window.left * dbu), round(window.bottom * dbu))) for window in windows(box, dbu)]
    return name, total, min(figures), max(figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--tsv")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top) if args.top else layout.top_cell()
    if cell is None or cell.bbox().empty():
        sys.exit(f"density_report: no cell with shapes named {args.top or 'as the top'} in {args.gds}")
    box, dbu = cell.bbox(), layout.dbu
    count = len(list(windows(box, dbu)))
    print(f"die {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um, {count} windows of {WINDOW_UM:.0f} um stepped {STEP_UM:.0f} um")
    del layout

    # Measure the layers side by side
    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(measure, [(args.gds, args.top, name) for name in LAYERS])

    def limits(low, high):
        return f"{'-' if low is None else low}..{'-' if high is None else high}"

    print(f"{'layer':<10} {'global %':>9} {'limits':>12} {'window min %':>13} {'at':>12} {'window max %':>13} {'at':>12} {'window limits':>14}")
    for name, total, low, high in rows:
        gmin, gmax, wmin, wmax = LAYERS[name][3:]
        print(f"{name:<10} {total:9.2f} {limits(gmin, gmax):>12} {low[0]:13.2f} {str(low[1]):>12} {high[0]:13.2f} {str(high[1]):>12} {limits(wmin, wmax):>14}")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("layer\tglobal_pct\twindow_min_pct\twindow_max_pct\n")
            for name, total, low, high in rows:
                out.write(f"{name}\t{total:.3f}\t{low[0]:.3f}\t{high[0]:.3f}\n")


if __name__ == "__main__":
    main()
