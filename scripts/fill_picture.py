#!/usr/bin/env python3
"""Fill picture"""

import argparse
import re
import sys

import numpy

from unit_picture import write_png

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BACKGROUND = numpy.array((16, 16, 20), dtype=float)
FULL = numpy.array((250, 210, 90), dtype=float)
MACRO_EDGE = (200, 200, 210)
GAP = 8


def read_fill(path, net):
    """Die, memory boxes and the fill net's rectangles by layer, in um."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    macros = [(float(x) / units, float(y) / units) for x, y in
              re.findall(r"^\s*- \S+ RM_IHPSG13\S* \+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", text, re.M)]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    start = re.search(rf"^\s*- {re.escape(net)}\b", special, re.M)
    if not start:
        sys.exit(f"fill picture: FAIL no special net {net} in {path}")
    end = special.find("\n    - ", start.end())
    body = special[start.end():end if end > 0 else len(special)]
    shapes = {layer: [] for layer in LAYERS}
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE FILLWIRE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
        if layer not in shapes:
            continue
        half = float(width) / 2
        x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
        if x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        shapes[layer].append(tuple(value / units for value in box))
    return die, macros, shapes


def coverage(boxes, die, width, height):
    """Share of each pixel that the boxes cover, from their areas binned by centre."""
    area = numpy.zeros((height, width))
    if boxes:
        boxes = numpy.array(boxes)
        scale = (die[2] - die[0]) / width
        columns = numpy.clip(((boxes[:, 0] + boxes[:, 2]) / 2 - die[0]) / scale, 0, width - 1).astype(int)
        rows = numpy.clip((die[3] - (boxes[:, 1] + boxes[:, 3]) / 2) / scale, 0, height - 1).astype(int)
        numpy.add.at(area, (rows, columns), (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]))
        area /= scale * scale
    return numpy.clip(area, 0.0, 1.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", default="FILL")
    parser.add_argument("--panel", type=int, default=300, help="width of each layer's panel in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the fill
    die, macros, shapes = read_fill(args.def_file, args.net)
    width = args.panel
    height = int(round(width * (die[3] - die[1]) / (die[2] - die[0])))
    print("fill picture: " + ", ".join(f"{layer} {len(boxes)} shapes" for layer, boxes in shapes.items()))
    if not any(shapes.values()):
        sys.exit("fill picture: FAIL the fill net has no shapes")

    # Shade each layer's panel by its fill coverage, brighter where denser
    image = numpy.empty((height, len(LAYERS) * (width + GAP) - GAP, 3))
    image[:] = 0
    scale = (die[2] - die[0]) / width
    for index, layer in enumerate(LAYERS):
        share = coverage(shapes[layer], die, width, height)
        panel = BACKGROUND + share[:, :, None] * (FULL - BACKGROUND)
        left = index * (width + GAP)
        image[:, left:left + width] = panel

        # Mark each memory's lower-left corner
        for x, y in macros:
            column = left + min(width - 1, int((x - die[0]) / scale))
            row = min(height - 1, int((die[3] - y) / scale))
            image[max(0, row - 3):row + 1, column:column + 4] = MACRO_EDGE
        print(f"fill picture: {layer} covers {share.mean() * 100:.1f} % of the die")
    write_png(args.out, image, "zapateado_dec fill: " + " ".join(LAYERS) + ", left to right")
    print(f"fill picture: wrote {args.out}")


if __name__ == "__main__":
    main()
