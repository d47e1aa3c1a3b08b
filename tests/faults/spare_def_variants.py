#!/usr/bin/env python3
# Placed DEFs that the spare list must refuse

import os
import re
import sys

SPARE = re.compile(r"^spare_g\d+_r\d+_")
SUPPORT_CELLS = ("sg13g2_tielo", "sg13g2_antennanp")


# Split a DEF into its lines, with the statements of COMPONENTS and NETS gathered
def read_sections(path):
    sections, order = {}, []
    current = None
    with open(path) as source:
        lines = source.readlines()
    pending = []
    for line in lines:
        start = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", line)
        if start:
            current = start.group(1)
            sections[current] = []
            order.append(("section", current))
            continue
        if current and line.startswith(f"END {current}"):
            if pending:
                sys.exit(f"fault: FAIL unfinished statement in {current} of {path}: {pending[0].strip()[:60]}")
            order.append(("line", line))
            current = None
            continue
        if current:
            if not pending and not line.strip():
                continue
            pending.append(line)
            if line.rstrip().endswith(";"):
                statement = "".join(pending)
                words = statement.split()
                if words[0] != "-":
                    sys.exit(f"fault: FAIL cannot parse in {current} of {path}: {statement.strip()[:60]}")
                sections[current].append((words[1].replace("\\", ""), statement))
                pending = []
            continue
        order.append(("line", line))
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            sys.exit(f"fault: FAIL no {name} section in {path}")
    return order, sections


def write_def(path, order, sections):
    with open(path, "w") as target:
        for kind, value in order:
            if kind == "line":
                target.write(value)
            else:
                target.write(f"{value} {len(sections[value])} ;\n")
                target.writelines(statement for _, statement in sections[value])


# Drop the given cells from the components and from every net
def without_cells(sections, cells):
    components = [(name, text) for name, text in sections["COMPONENTS"] if name not in cells]
    def drop(match):
        return "" if match.group(1).replace("\\", "") in cells else match.group(0)

    nets = [(name, re.sub(r"\(\s*(\S+)\s+\S+\s*\)\s*", drop, text)) for name, text in sections["NETS"]]
    return {"COMPONENTS": components, "NETS": nets}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_def_variants.py PLACED_DEF OUTPUT_DIR")
    def_file, output_dir = sys.argv[1:]
    order, sections = read_sections(def_file)
    spares = [(name, text) for name, text in sections["COMPONENTS"] if SPARE.match(name)]
    if not spares:
        sys.exit(f"fault: FAIL no spare cells in {def_file}")
    print(f"fault: {len(spares)} spare cells in {def_file}")
    os.makedirs(output_dir, exist_ok=True)

    # Take out every spare cell and tie net
    names = {name for name, _ in spares}
    variant = without_cells(sections, names)
    variant["NETS"] = [(name, text) for name, text in variant["NETS"] if not name.startswith("spare_")]
    left = sum(text.count("spare_") for _, text in variant["COMPONENTS"] + variant["NETS"])
    if left:
        sys.exit(f"fault: FAIL {left} references to spare cells are left")
    write_def(os.path.join(output_dir, "no_spares.def"), order, variant)
    print(f"fault: no_spares.def without {len(names)} spare cells and "
          f"{len(sections['NETS']) - len(variant['NETS'])} tie nets")

    # Pick the spare logic cell of the other two copies
    cell = next((name for name, text in spares if text.split()[2] not in SUPPORT_CELLS), None)
    if cell is None:
        sys.exit(f"fault: FAIL no spare logic cell in {def_file}")

    # Leave that cell PLACED
    statement = dict(spares)[cell]
    if "+ FIXED" not in statement:
        sys.exit(f"fault: FAIL {cell} is not FIXED in {def_file}")
    components = [(name, text.replace("+ FIXED", "+ PLACED") if name == cell else text)
                  for name, text in sections["COMPONENTS"]]
    write_def(os.path.join(output_dir, "spare_placed.def"), order, {"COMPONENTS": components, "NETS": sections["NETS"]})
    print(f"fault: spare_placed.def with {cell} PLACED")

    # Take the same cell out of its group
    write_def(os.path.join(output_dir, "group_short.def"), order, without_cells(sections, {cell}))
    print(f"fault: group_short.def without {cell}")


if __name__ == "__main__":
    main()
