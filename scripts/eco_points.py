#!/usr/bin/env python3
# Points of difference against the expected list

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the equivalence run")
    parser.add_argument("--expect", required=True, help="expected points, one a line")
    args = parser.parse_args()

    expected = [line.strip() for line in Path(args.expect).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    try:
        report = json.loads(Path(args.report).read_text())
        verdict = report["verdict"]
        diagnosis = report.get("diagnosis") or {}
        found = diagnosis.get("failing_found", 0)
        listed = [point["candidate"] for point in diagnosis.get("failing", [])]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"points: FAIL cannot read {args.report}: {error}")
        return 1
    print(f"points: verdict {verdict}, {found} points differ, {len(listed)} of them listed")

    # The run must refute equality at exactly the expected points
    failures = 0
    if verdict != "NOT-EQUIVALENT":
        print(f"points: FAIL the verdict is {verdict}, not NOT-EQUIVALENT")
        failures += 1
    if found != len(expected):
        print(f"points: FAIL {found} points differ, {len(expected)} expected")
        failures += 1
    for point in listed:
        if point in expected:
            print(f"points: {point}")
        else:
            print(f"points: FAIL {point} differs and is not expected")
            failures += 1
    if failures:
        return 1
    print(f"points: PASS {found} points differ, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
