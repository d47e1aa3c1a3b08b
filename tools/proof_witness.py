#!/usr/bin/env python3
# Witness of a failed block proof

import json
import re
import sys


def words(witness):
    ports = {}
    for name, value in witness.items():
        # Skip the checker's own variables, which are not ports
        if name.startswith("$"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        port, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        ports.setdefault(port, {})[index] = value
    for port, values in sorted(ports.items()):
        width = max(values) + 1
        text = "".join(str(values.get(index, "x")) for index in reversed(range(width)))
        yield f"{port}={width}'b{text}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: proof_witness.py REPORT")
    with open(sys.argv[1]) as source:
        report = json.load(source)
    print(report.get("why", ""))
    differences = report.get("comparison", {}).get("differences", [])
    if differences:
        # Show bits that the witness leaves out as x
        first = differences[0]
        print(f"first difference at {first['golden']}: " + " ".join(words(first["witness"])))


if __name__ == "__main__":
    main()
