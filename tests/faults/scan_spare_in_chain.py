#!/usr/bin/env python3
# Spare flip-flop stitched into a scan chain

import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
NEW_NET = "spare_chained_q"


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", statement)
    return match.group(1).strip() if match else None


def set_pin(statement, pin, net):
    changed, count = re.subn(rf"(\.{pin}\s*\()[^()]*(\))", lambda m: m.group(1) + net + m.group(2), statement)
    if count != 1:
        sys.exit(f"fault: FAIL pin {pin} found {count} times in {statement.split('(')[0].strip()}")
    return changed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_spare_in_chain.py NETLIST OUTPUT")
    netlist, output = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()
    print("fault: a spare flip-flop is stitched into a scan chain")

    # Find the scan flops
    statements = list(re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(([^;]*)\);", text, flags=re.M))
    flops = [match for match in statements if SCAN_FLOP.match(match.group(1))]
    spare = next((match for match in flops if match.group(2).startswith("spare_")), None)
    if spare is None:
        sys.exit(f"fault: FAIL no spare scan flip-flop in {netlist}")
    chain_outputs = {pin_net(match.group(0), "Q"): match for match in flops if not match.group(2).startswith("spare_")}

    # Take the first chain flop whose scan input comes straight from another chain flop
    following = None
    for match in flops:
        if match.group(2).startswith("spare_"):
            continue
        scan_input = pin_net(match.group(0), "SCD")
        if scan_input in chain_outputs and chain_outputs[scan_input] is not match:
            following = match
            break
    if following is None:
        sys.exit(f"fault: FAIL no chain flop is fed by another in {netlist}")
    previous = chain_outputs[pin_net(following.group(0), "SCD")]
    spare_name = spare.group(2).strip()
    print(f"fault: {spare_name} between {previous.group(2).strip()} and {following.group(2).strip()}")

    # Join the spare to the chain, on the chain's clock and scan enable
    spare_text = spare.group(0)
    for pin, net in (("SCD", pin_net(following.group(0), "SCD")), ("SCE", pin_net(following.group(0), "SCE")),
                     ("CLK", pin_net(following.group(0), "CLK"))):
        if net is None:
            sys.exit(f"fault: FAIL {following.group(2).strip()} has no {pin} net")
        spare_text = set_pin(spare_text, pin, net + " ")
    if pin_net(spare_text, "Q") is None:
        spare_text, count = re.subn(r"^(\s*\S+\s+\S+\s*\()", lambda m: m.group(1) + f".Q({NEW_NET}),\n    ", spare_text, count=1)
        if count != 1:
            sys.exit(f"fault: FAIL cannot connect the output of {spare_name}")
    else:
        spare_text = set_pin(spare_text, "Q", NEW_NET)
    following_text = set_pin(following.group(0), "SCD", NEW_NET)

    # Write the copy with the new net declared
    edits = sorted([(spare.start(), spare.end(), spare_text), (following.start(), following.end(), following_text)])
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    changed = "".join(pieces)
    declaration = re.search(r"^\s*wire\s", changed, flags=re.M)
    if declaration is None:
        sys.exit(f"fault: FAIL no wire declaration in {netlist}")
    changed = changed[:declaration.start()] + f"\n wire {NEW_NET};" + changed[declaration.start():]
    with open(output, "w") as target:
        target.write(changed)
    print(f"fault: written to {output}")


if __name__ == "__main__":
    main()
