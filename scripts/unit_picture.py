#!/usr/bin/env python3
"""Placement picture"""

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy

# Units by instance prefix, and their colours
GROUPS = [
    ("front end", (80, 200, 90), ("u_fe", "u_imp")),
    ("CIC", (70, 120, 230), ("u_cic", "u_cic_mem0", "u_cic_mem1")),
    ("FIR", (60, 200, 220), ("u_dec", "u_dl_mem0", "u_dl_mem1", "u_dl_mem2")),
    ("canceller", (240, 140, 40), ("u_rls", "u_p_mem0", "u_p_mem1", "u_wz_mem")),
    ("output and registers", (220, 80, 200), ("u_out", "u_regs", "u_apb", "u_init", "u_rst_clk", "u_rst_pclk")),
    ("spare cells", (255, 255, 255), ()),
]
SPARE_PREFIX = "spare_"
UNPLACED = (150, 150, 150)
BACKGROUND = (16, 16, 20)
MACRO_FILL = (95, 95, 105)
MACRO_EDGE = (200, 200, 210)
SKIPPED_MASTERS = re.compile(r"^sg13g2_(fill|decap|antenna)")
LARGEST_FANOUT = 200


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    nets = []
    section = None
    with open(path) as handle:
        text = handle.read()

    # End every section statement with a semicolon, as the rest are
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[-1])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = [value / units for value in numbers[:4]]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        elif words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            if "(" not in words:
                continue
            at = words.index("(")
            components[words[1].replace("\\", "")] = (words[2], float(words[at + 1]) / units,
                                                        float(words[at + 2]) / units, words[at + 4])
        elif section == "NETS" and words[0] == "-":
            if "+" in words:
                words = words[:words.index("+")]
            members = []
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words) and words[index + 1] not in ("PIN", "*"):
                    members.append(words[index + 1].replace("\\", ""))
            nets.append(members)
    if die is None:
        sys.exit("picture: FAIL no DIEAREA in " + path)
    return die, components, nets


def group_of(name):
    if name.startswith(SPARE_PREFIX):
        return len(GROUPS) - 1
    prefix = name.split(".")[0]
    for index, (_, _, prefixes) in enumerate(GROUPS):
        if prefix in prefixes:
            return index
    return None


def spread_groups(components, nets):
    """Give each unnamed cell the group of its nearest named neighbour, by net hops."""
    neighbours = collections.defaultdict(list)
    for members in nets:
        if 1 < len(members) <= LARGEST_FANOUT:
            for member in members:
                neighbours[member].append(members)
    group = {}
    frontier = collections.deque()
    for name in components:
        found = group_of(name)
        if found is not None:
            group[name] = found
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        for members in neighbours[name]:
            for member in members:
                if member not in group:
                    group[member] = group[name]
                    frontier.append(member)
    return group


def write_png(path, image, comment):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout
    sizes = read_sizes(args.lef)
    die, components, nets = read_def(args.def_file)
    print(f"picture: {len(components)} placed instances, {len(nets)} nets")
    group = spread_groups(components, nets)

    # Accumulate cell area per pixel and group
    x0, y0, x1, y1 = die
    scale = (x1 - x0) / args.width
    height = int(round((y1 - y0) / scale))
    area = numpy.zeros((len(GROUPS) + 1, height, args.width))
    macros = []
    counts = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            sys.exit(f"picture: FAIL no size for {master}")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if master.startswith("RM_IHPSG13"):
            macros.append((x, y, x + width, y + tall))
            continue
        if SKIPPED_MASTERS.match(master):
            continue
        plane = group.get(name, len(GROUPS))
        counts[plane] += 1
        column = min(args.width - 1, int((x + width / 2 - x0) / scale))
        row = min(height - 1, int((y1 - y - tall / 2) / scale))
        area[plane, row, column] += width * tall
    for index, (label, _, _) in enumerate(GROUPS):
        print(f"picture: {label:22s} {counts[index]:6d} cells")
    print(f"picture: {'no unit':22s} {counts[len(GROUPS)]:6d} cells")

    # Smooth over three pixels, since one pixel is about one cell wide
    padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
    area = sum(padded[:, 1 + dy:1 + dy + height, 1 + dx:1 + dx + args.width]
               for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0

    # Colour each pixel by its main group, brighter where denser
    colours = numpy.array([colour for _, colour, _ in GROUPS] + [UNPLACED], dtype=float)
    total = area.sum(axis=0)
    main = area.argmax(axis=0)
    density = numpy.clip(total / (scale * scale * 0.7), 0.0, 1.0)
    shade = 0.25 + 0.75 * density
    image = numpy.empty((height, args.width, 3))
    image[:] = BACKGROUND
    filled = total > 0
    image[filled] = colours[main[filled]] * shade[filled][:, None]

    # Draw the macros and the die edge
    for mx0, my0, mx1, my1 in macros:
        c0 = int((mx0 - x0) / scale)
        c1 = int((mx1 - x0) / scale)
        r0 = int((y1 - my1) / scale)
        r1 = int((y1 - my0) / scale)
        image[r0:r1, c0:c1] = MACRO_FILL
        image[r0:r1, [c0, max(c0, c1 - 1)]] = MACRO_EDGE
        image[[r0, max(r0, r1 - 1)], c0:c1] = MACRO_EDGE
    image[[0, height - 1], :] = MACRO_EDGE
    image[:, [0, args.width - 1]] = MACRO_EDGE

    write_png(args.out, image, "generated by make picture (scripts/unit_picture.py) from the final DEF")
    print(f"picture: wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
