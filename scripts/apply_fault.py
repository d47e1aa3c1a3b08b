#!/usr/bin/env python3
# Faulty copy of a check input

import re
import sys


def read_fault(path):
    fault = {"note": "", "count": "1"}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                fault["note"] = fault["note"] or line.lstrip("# ")
                continue
            if not line.strip():
                continue
            key, separator, value = line.partition(":")
            if not separator or key not in ("find", "replace", "count"):
                sys.exit(f"{path}:{number}: cannot parse: {line}")
            fault[key] = value[1:] if value.startswith(" ") else value
    for key in ("find", "replace"):
        if key not in fault:
            sys.exit(f"{path}: no '{key}' line")
    if fault["count"] not in ("1", "all"):
        sys.exit(f"{path}: count must be 1 or all")
    return fault


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: apply_fault.py FAULT INPUT OUTPUT")
    fault_path, input_path, output_path = sys.argv[1:]
    fault = read_fault(fault_path)
    print(f"fault: {fault['note']}")

    with open(input_path) as source:
        text = source.read()
    limit = 1 if fault["count"] == "1" else 0
    changed, hits = re.subn(fault["find"], fault["replace"], text, count=limit, flags=re.S)
    if hits == 0:
        sys.exit(f"fault: '{fault['find']}' matches nothing in {input_path}")
    with open(output_path, "w") as target:
        target.write(changed)
    print(f"fault: {hits} change(s) written to {output_path}")


if __name__ == "__main__":
    main()
