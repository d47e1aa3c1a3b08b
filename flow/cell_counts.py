#!/usr/bin/env python3
"""Cell counts and areas of a gate netlist, with and without plain buffers."""
import collections
import os
import re
import sys

libraries = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")

areas = {}
for path in libraries + [os.path.join(sram_dir, name) for name in os.listdir(sram_dir) if name.endswith("_slow_1p08V_125C.lib")]:
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))

counts = collections.Counter()
for line in open(sys.argv[1]):
    match = re.match(r'\s*((?:sg13g2|RM_IHPSG13)\w*)\s+\S', line)
    if match:
        counts[match.group(1)] += 1

unknown = [cell for cell in counts if cell not in areas]
if unknown:
    sys.exit("cells without an area: " + " ".join(unknown))


def total(select):
    cells = [cell for cell in counts if select(cell)]
    return sum(counts[c] for c in cells), sum(counts[c] * areas[c] for c in cells)


def is_macro(cell):
    return cell.startswith("RM_")


def is_buffer(cell):
    return cell.startswith("sg13g2_buf_")


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


rows = [
    ("cells", total(lambda c: not is_macro(c))),
    ("cells without buffers", total(lambda c: not is_macro(c) and not is_buffer(c))),
    ("buffers", total(is_buffer)),
    ("registers", total(is_register)),
    ("macros", total(is_macro)),
]
for name, (count, area) in rows:
    print(f"{name:24s} {count:8d} {area:14.1f} um2")
