#!/usr/bin/env python3
# Scan chains of a stitched netlist

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_PIN = "SCD"
LOCKUP_CELL = "sg13g2_dllrq_1"
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_PREFIX = "sg13g2_inv_"
SCAN_FLOP_PREFIXES = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
SPARE_PREFIX = "spare_"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"(?:{IDENTIFIER}\s*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NET})?\s*\)")
ASSIGN = re.compile(rf"^assign\s+({NET})\s*=\s*({NET})$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def statements(text, top):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        sys.exit(f"scan chains: module {top} not found")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"scan chains: module {top} has no end")
    body = text[start.end():end]
    header_end = body.find(");")
    return [part.strip() for part in body[header_end + 2:].split(";") if part.strip()]


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    loads = defaultdict(list)
    cells = {}
    aliases = {}
    unparsed = []
    for statement in statements(text, top):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire", "inout"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            unparsed.append(statement[:80])
            continue
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if "{" in pins:
            # Bus connections appear only on the memories, which no chain passes.
            cells[name] = (master, {})
            continue
        found = CONNECTION.findall(pins)
        if len(found) != len(re.findall(r"\.\w+\s*\(", pins)):
            unparsed.append(statement[:80])
            continue
        cells[name] = (master, {pin: clean(net) for pin, net in found if net})
    if unparsed:
        for statement in unparsed[:5]:
            print(f"scan chains: cannot parse: {statement}")
        sys.exit(f"scan chains: {len(unparsed)} statements not parsed")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            loads[resolve(net)].append((name, pin))
    return cells, loads, aliases, resolve


# Find the scan inputs behind a net, through buffers, delay cells and inverters
def follow(net, port_net, cells, loads, inversions=0, depth=0):
    found = []
    reaches_port = net == port_net and inversions % 2 == 0
    if depth > 64:
        sys.exit(f"scan chains: buffer tree too deep at {net}")
    for name, pin in loads[net]:
        master, connections = cells[name]
        if master.startswith(SCAN_FLOP_PREFIXES) and pin == SCAN_PIN:
            found.append((name, inversions))
        elif master == LOCKUP_CELL and pin == "D":
            found.append((name, inversions))
        elif master.startswith(BUFFER_PREFIXES) and pin == "A":
            more, more_port = follow(connections["X"], port_net, cells, loads, inversions, depth + 1)
            found += more
            reaches_port = reaches_port or more_port
        elif master.startswith(INVERTER_PREFIX) and pin == "A":
            more, more_port = follow(connections["Y"], port_net, cells, loads, inversions + 1, depth + 1)
            found += more
            reaches_port = reaches_port or more_port
    return found, reaches_port


def trace(cells, loads, resolve, chain):
    net = resolve(f"scan_in[{chain}]")
    port_net = resolve(f"scan_out[{chain}]")
    members = []
    inverted = 0
    lockups = 0
    seen = set()
    while True:
        found, reaches_port = follow(net, port_net, cells, loads)
        if reaches_port:
            if found:
                sys.exit(f"scan chains: chain {chain} goes on past scan_out[{chain}]")
            return members, inverted, lockups
        if len(found) != 1:
            sys.exit(f"scan chains: chain {chain} has {len(found)} successors after {len(members)} flops (net {net})")
        name, inversions = found[0]
        if name in seen:
            sys.exit(f"scan chains: chain {chain} loops at {name}")
        seen.add(name)
        inverted += inversions
        master, connections = cells[name]
        if master == LOCKUP_CELL:
            lockups += 1
        else:
            members.append(name)
        net = resolve(connections["Q"])


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="zapateado_dec")
    parser.add_argument("--plusargs", help="write the chain lengths as plusargs to this file")
    arguments = parser.parse_args()

    print(f"scan chains: reading {arguments.netlist}")
    cells, loads, aliases, resolve = read_netlist(arguments.netlist, arguments.top)
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith(SCAN_FLOP_PREFIXES)}
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    scan_flops -= spares
    print(f"scan chains: {len(cells)} cells, {len(scan_flops)} scan flops, {len(spares)} spare flip-flops left out")

    # Trace every chain from its input to its output
    lengths = []
    chained = set()
    for chain in range(CHAINS):
        members, inverted, lockups = trace(cells, loads, resolve, chain)
        if inverted % 2:
            sys.exit(f"scan chains: chain {chain} inverts the data")
        chained.update(members)
        lengths.append(len(members))
        print(f"scan chains: chain {chain} length {len(members)}, lockup latches {lockups}, last {members[-1] if members else '-'}")

    # Every scan flop must be in some chain, and no spare in any
    stray = spares & chained
    if stray:
        sys.exit(f"scan chains: {len(stray)} spare flip-flops are in a chain, for example {sorted(stray)[0]}")
    missing = scan_flops - chained
    if missing:
        sys.exit(f"scan chains: {len(missing)} scan flops are in no chain, for example {sorted(missing)[0]}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            for chain, length in enumerate(lengths):
                output.write(f"+length{chain}={length}\n")
    print(f"scan chains: lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
