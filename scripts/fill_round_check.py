#!/usr/bin/env python3
"""Fill of a metal-only change against the released fill"""

import argparse
import re
import sys

from fill_picture import read_fill


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="released DEF")
    parser.add_argument("--after", required=True, help="DEF after the change's round")
    parser.add_argument("--areas", required=True, help="boxes the round cleared, in database units, one a line")
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--net", default="FILL")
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
