#!/usr/bin/env python3
"""Fill of a metal-only change against the released fill"""

import argparse
import re
import sys

from fill_picture import read_fill


def overlaps(box, area):
    return box[2] > area[0] and box[0] < area[2] and box[3] > area[1] and box[1] < area[3]


def contains(area, box):
    return area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def touched_ports(path, units, nets_file):
    """Block ports on the touched nets, with their pin boxes in um."""
    nets = {line.strip() for line in open(nets_file) if line.strip()}
    text = open(path).read()
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    ports = []
    for entry in pins.split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head or head[2] not in nets:
            continue
        shape = re.search(r"\+ LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        if not shape or not place or place[3] != "N":
            sys.exit(f"fill round: FAIL port {head[1]} has no shape or an orientation other than N")
        x, y = float(place[1]), float(place[2])
        x0, y0, x1, y1 = (float(value) for value in shape.groups())
        ports.append((head[1], head[2], ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="released DEF")
    parser.add_argument("--after", required=True, help="DEF after the change's round")
    parser.add_argument("--areas", required=True, help="boxes the round cleared, in database units, one a line")
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--net", default="FILL")
    parser.add_argument("--nets", help="nets that the change touched, one a line; their block ports are checked")
    parser.add_argument("--min-ports", type=int, default=0, help="block ports that the change must touch")
    args = parser.parse_args()

    # Read both fills and the cleared boxes
    _, _, before = read_fill(args.before, args.net)
    _, _, after = read_fill(args.after, args.net)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.before).read(), re.M)[1])
    areas = [tuple(float(value) / units for value in line.split()) for line in open(args.areas) if line.strip()]
    if not areas:
        sys.exit("fill round: FAIL no cleared box listed")
    log = open(args.eco_log).read()
    taken = re.search(r"^eco: (\d+) fill shapes taken out", log, re.M)
    markers = re.search(r"^router markers left: (\d+)", log, re.M)
    if not taken or not markers:
        sys.exit("fill round: FAIL the change's log has no fill or marker line")

    def inside(box):
        return any(box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1 for x0, y0, x1, y1 in areas)

    # Every removed or added shape must touch a cleared box
    failures = 0
    total_removed = total_added = 0
    for layer in before:
        old, new = set(before[layer]), set(after[layer])
        removed, added = old - new, new - old
        stray = [box for box in removed | added if not inside(box)]
        total_removed += len(removed)
        total_added += len(added)
        print(f"fill round: {layer}: {len(old)} shapes before, {len(new)} after, {len(removed)} removed, "
              f"{len(added)} added, {len(stray)} outside the cleared boxes")
        failures += len(stray)
    # Each block port on a touched net must lie inside a cleared box, so that fill near it is taken
    # out before the router reaches it
    ports = touched_ports(args.after, units, args.nets) if args.nets else []
    kept = {(layer, shape) for layer in after for shape in after[layer]}
    for name, net, box in ports:
        holders = [index for index, area in enumerate(areas) if contains(area, box)]
        near = [(layer, shape) for layer in before for shape in before[layer] if overlaps(shape, grow(box, 10.0))]
        gone = [item for item in near if item not in kept]
        if holders:
            print(f"fill round: port {name} of net {net} at ({box[0]:.2f}, {box[1]:.2f}) lies in cleared box "
                  f"{holders[0] + 1}; {len(near)} fill shapes within 10 um of it before, {len(gone)} of them changed")
        else:
            print(f"fill round: FAIL port {name} of net {net} at ({box[0]:.2f}, {box[1]:.2f}) lies outside the cleared boxes")
            failures += 1
    if len(ports) < args.min_ports:
        print(f"fill round: FAIL the change touched {len(ports)} block ports, and at least {args.min_ports} are asked for")
        failures += 1
    print(f"fill round: {len(areas)} cleared boxes, {taken[1]} shapes taken out by the change, router markers {markers[1]}")
    if total_removed > int(taken[1]):
        print(f"fill round: FAIL the change took out {taken[1]} shapes, and {total_removed} are gone")
        failures += 1
    if int(markers[1]):
        failures += 1
    if failures:
        print(f"fill round: FAIL {failures} faults")
        return 1
    print(f"fill round: PASS {taken[1]} shapes taken out, {total_removed} of them gone and {total_added} new, all within the cleared boxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
