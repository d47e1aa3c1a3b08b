#!/usr/bin/env python3
# Net capacitance from SPEF files

import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def read(path):
    """Total capacitance in pF of every net, by its name, with the file's unit and scale."""
    text = open(path).read()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not unit or unit[2].upper() not in UNITS:
        sys.exit(f"net_capacitance: no capacitance unit in {path}")
    scale = float(unit[1]) * UNITS[unit[2].upper()]
    header = text[:text.find("*D_NET")]
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", header[header.find("*NAME_MAP"):], re.M))
    totals = {}
    for index, value in re.findall(r"^\*D_NET\s+\*?(\S+)\s+(\S+)", text, re.M):
        totals[names.get(index, index).replace("\\", "")] = float(value) * scale
    if not totals:
        sys.exit(f"net_capacitance: no net in {path}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="SPEF without fill")
    parser.add_argument("--after", required=True, help="SPEF with fill")
    parser.add_argument("--net", action="append", default=[], help="net to print, may repeat")
    parser.add_argument("--clock-nets", help="file of clock net names, one a line, to total apart")
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    common = sorted(set(before) & set(after))
    print(f"nets: {len(before)} before, {len(after)} after, {len(common)} in both")
    for name in args.net:
        if name not in before or name not in after:
            sys.exit(f"net_capacitance: net {name} is not in both files")
        print(f"net {name}: {before[name] * 1e3:.3f} fF before, {after[name] * 1e3:.3f} fF after, "
              f"{(after[name] / before[name] - 1) * 100:+.1f} %")
    groups = {"all": common}
    if args.clock_nets:
        clocks = {line.strip() for line in open(args.clock_nets) if line.strip()}
        groups["clock"] = [name for name in common if name in clocks]
        groups["signal"] = [name for name in common if name not in clocks]
    for group, names in groups.items():
        total_before = sum(before[name] for name in names)
        total_after = sum(after[name] for name in names)
        changed = sum(1 for name in names if after[name] > before[name] * 1.001)
        print(f"{group}: {len(names)} nets, {changed} gained over 0.1 %, {total_before:.2f} pF before, "
              f"{total_after:.2f} pF after, {(total_after / total_before - 1) * 100:+.2f} %")


if __name__ == "__main__":
    main()
