#!/usr/bin/env python3
# Rebuilt release layout against its record

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--flow", required=True, help="flow folder of the rebuilt layout")
    args = parser.parse_args()
    flow = Path(args.flow)

    failures = 0
    checked = 0
    expected_figures = []
    for number, line in enumerate(Path(args.record).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        kind, _, rest = line.partition(" ")
        if kind == "sha256":
            name, value = rest.split()
            path = flow / name
            if not path.exists():
                print(f"base: FAIL {path} is missing")
                failures += 1
                continue
            found = digest(path)
            checked += 1
            if found != value:
                print(f"base: FAIL {name} differs from the record ({found[:12]} against {value[:12]})")
                failures += 1
            else:
                print(f"base: {name} equals the record ({value[:12]})")
        elif kind == "figure":
            expected_figures.append(rest.strip())
        else:
            sys.exit(f"{args.record}:{number}: cannot parse: {line}")

    # Compare the flow's final figures line by line
    figures_path = flow / "figures_final.txt"
    if not figures_path.exists():
        print(f"base: FAIL {figures_path} is missing")
        failures += 1
    else:
        found_figures = [line.strip() for line in figures_path.read_text().splitlines() if line.strip()]
        checked += 1
        if found_figures != expected_figures:
            print("base: FAIL the final figures differ from the record")
            for line in found_figures:
                print(f"    found    {line}")
            for line in expected_figures:
                print(f"    recorded {line}")
            failures += 1
        else:
            print(f"base: {len(found_figures)} final figures equal the record: " + "; ".join(found_figures))

    if checked == 0 or failures:
        print(f"base: FAIL {failures} of {checked} items differ")
        return 1
    print(f"base: PASS {checked} items equal the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
