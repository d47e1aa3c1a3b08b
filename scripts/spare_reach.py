#!/usr/bin/env python3
"""Delay that a metal-only fix adds at the slow corner, against the distance to the spare it uses.

A fix taps a net, runs a wire of length D to a spare cell, and runs a second wire of length D from the
spare's output back to the load it now drives. The tapped net's driver sees the first wire, and the
spare drives the second. Both are taken as x1 cells of the spare mix, with an input slew of 0.2 ns.
The wire is the flow's signal wire (resistance and capacitance per micron from the kit's RC script),
with its Elmore delay added. The script prints the added delay for each spare type and distance, and
the largest distance at which the worst gate stays within each budget: the slack of each canceller
stage (from the stage table) and the design's worst setup slack, less a reserve kept for the change's
own routing. A spare flip-flop starts a new path, so its clock-to-output with the wire is printed apart.
"""

import argparse
import bisect
import re
import sys


def cell_text(library, name):
    start = library.find(f"cell ({name})")
    if start < 0:
        sys.exit(f"spare reach: cell {name} not in the library")
    end = library.find("\n  cell (", start + 10)
    return library[start:end if end > 0 else len(library)]


def tables(text, kind):
    found = []
    pattern = kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]+)\);"
    for match in re.finditer(pattern, text):
        index_1 = [float(value) for value in match.group(1).split(",")]
        index_2 = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        found.append((index_1, index_2, rows))
    if not found:
        sys.exit(f"spare reach: no {kind} table found")
    return found


def lookup(table, slew, load):
    index_1, index_2, rows = table

    def span(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    a0, a1 = span(index_1, slew)
    b0, b1 = span(index_2, load)
    fs = (slew - index_1[a0]) / (index_1[a1] - index_1[a0])
    fl = (load - index_2[b0]) / (index_2[b1] - index_2[b0])
    low = rows[a0][b0] + (rows[a0][b1] - rows[a0][b0]) * fl
    high = rows[a1][b0] + (rows[a1][b1] - rows[a1][b0]) * fl
    return low + (high - low) * fs


def worst_delay(text, slew, load):
    """Worst arc of the cell, rise or fall, at this slew and load (ns)."""
    return max(lookup(table, slew, load) for kind in ("cell_rise", "cell_fall") for table in tables(text, kind))


def input_capacitance(text):
    values = [float(value) for value in re.findall(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", text)]
    if not values:
        sys.exit("spare reach: no pin capacitance found")
    return max(values)


def wire_rc(path):
    with open(path) as source:
        match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", source.read())
    if not match:
        sys.exit(f"spare reach: no signal wire RC in {path}")
    return float(match.group(1)), float(match.group(2))  # kOhm/um, pF/um


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--rc", required=True, help="the kit's RC script with set_wire_rc -signal")
    parser.add_argument("--cells", nargs="+", required=True, help="spare types, each also taken as the tapped net's driver")
    parser.add_argument("--distances", nargs="+", type=float, default=[50, 100, 150, 200, 250, 300])
    parser.add_argument("--flops", nargs="*", default=[], help="spare flip-flop types, printed apart")
    parser.add_argument("--stage-table", help="the stage table (reStructuredText) with each stage's slack")
    parser.add_argument("--worst-slack", type=float, required=True, help="the design's worst setup slack (ns)")
    parser.add_argument("--reserve", type=float, default=0.5, help="slack kept for the change's own routing (ns)")
    parser.add_argument("--slew", type=float, default=0.2)
    parser.add_argument("--wire-scale", type=float, default=1.0, help="capacitance of a filled wire over the kit's figure")
    arguments = parser.parse_args()

    with open(arguments.lib) as source:
        library = source.read()
    resistance, capacitance = wire_rc(arguments.rc)
    capacitance *= arguments.wire_scale
    texts = {name: cell_text(library, name) for name in arguments.cells + arguments.flops}
    pin = {name: input_capacitance(text) for name, text in texts.items()}
    load = max(pin.values())

    def added(spare, driver, distance):
        wire = capacitance * distance
        elmore = resistance * distance * (wire / 2 + load)
        tap = worst_delay(texts[driver], arguments.slew, wire + pin[spare]) - worst_delay(texts[driver], arguments.slew, 0.0)
        own = worst_delay(texts[spare], arguments.slew, wire + load)
        return tap + own + 2 * elmore

    print(f"wire {resistance * 1000:.2f} Ohm/um, {capacitance * 1000:.4f} fF/um ({arguments.wire_scale:.2f} times the kit's); input slew {arguments.slew} ns; "
          f"load {load * 1000:.2f} fF; reserve {arguments.reserve:.3f} ns")
    print("spare type           " + " ".join(f"{distance:>7.0f}" for distance in arguments.distances))
    worst_by_distance = []
    for distance in arguments.distances:
        worst_by_distance.append(max(added(spare, driver, distance) for spare in arguments.cells for driver in arguments.cells))
    for spare in arguments.cells:
        row = [max(added(spare, driver, distance) for driver in arguments.cells) for distance in arguments.distances]
        print(f"{spare:<20} " + " ".join(f"{value:7.3f}" for value in row))
    print("worst                " + " ".join(f"{value:7.3f}" for value in worst_by_distance))

    for flop in arguments.flops:
        row = [worst_delay(texts[flop], arguments.slew, capacitance * distance + load) for distance in arguments.distances]
        print(f"{flop:<20} " + " ".join(f"{value:7.3f}" for value in row) + "  (clock to output, a new path)")

    def reach(budget):
        found = 0.0
        distance = 0.0
        while distance <= 2000:
            if max(added(spare, driver, distance) for spare in arguments.cells for driver in arguments.cells) > budget:
                break
            found = distance
            distance += 5
        return found

    slacks = [("design", arguments.worst_slack)]
    if arguments.stage_table:
        with open(arguments.stage_table) as source:
            for line in source:
                match = re.match(r"``(s\d_)``\s+\d+\s+(-?[0-9.]+)\s", line)
                if match:
                    slacks.append((match.group(1), float(match.group(2))))
        if len(slacks) == 1:
            sys.exit(f"spare reach: no stage rows read from {arguments.stage_table}")
    for name, slack in slacks:
        budget = slack - arguments.reserve
        print(f"reach: {name:<7} slack {slack:6.3f} ns, budget {budget:6.3f} ns, {reach(budget):5.0f} um")

if __name__ == "__main__":
    main()
