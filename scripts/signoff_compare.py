#!/usr/bin/env python3
"""Sign-off runs side by side"""

import argparse
import json
import sys


def load(path):
    report = json.load(open(path))
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        sys.exit(f"signoff compare: FAIL {path} has no checks")
    return report


def summary(check):
    if check is None:
        return "not run"
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    text = check["status"]
    if items:
        text += f" {passed}/{len(items)}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=report.json")
    args = parser.parse_args()

    # Read each run's report
    labels, reports = [], []
    for entry in args.runs:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"signoff compare: FAIL {entry} is not LABEL=PATH")
        labels.append(label)
        reports.append(load(path))
        print(f"signoff compare: {label}: {reports[-1]['name']}, {reports[-1]['verdict']}", file=sys.stderr)

    # One row a check, in the first run's order
    names = []
    for report in reports:
        names += [name for name in report["checks"] if name not in names]
    width = max(len(label) for label in labels + ["not applicable 00/00"])
    rule = "=" * 12 + "  " + "  ".join("=" * width for _ in labels)
    print(rule)
    print(f"{'Check':12}  " + "  ".join(f"{label:{width}}" for label in labels))
    print(rule)
    for name in names:
        cells = [summary(report["checks"].get(name)) for report in reports]
        print(f"{name:12}  " + "  ".join(f"{cell:{width}}" for cell in cells))
    print(rule)

    # Items that are in one run and not another, or differ in status, among the runs of each check
    print()
    differences = 0
    for name in names:
        found = {}
        ran = [label for label, report in zip(labels, reports) if report["checks"].get(name)]
        for label, report in zip(labels, reports):
            check = report["checks"].get(name)
            for item in (check or {}).get("items", []):
                status = item["status"] + (" (pending)" if item.get("pending") else "")
                found.setdefault(item["name"], {})[label] = status
            for note in (check or {}).get("notes", []):
                found.setdefault("note: " + note[:60], {})[label] = "note"
        for item, statuses in found.items():
            row = [statuses.get(label, "-") for label in ran]
            if len(set(row)) > 1:
                differences += 1
                print(f"{name}/{item}: " + ", ".join(f"{label} {value}" for label, value in zip(ran, row)))
    print(f"signoff compare: {len(names)} checks, {differences} items or notes that differ between the runs")

    # Figures of every run that has them
    figures = []
    for report in reports:
        figures += [name for name in report.get("figures", {}) if name not in figures]
    unequal = 0
    for name in figures:
        values = [report.get("figures", {}).get(name) for report in reports]
        present = [value for value in values if value is not None]
        if len(set(map(str, present))) > 1:
            unequal += 1
            print(f"figure {name}: " + ", ".join(f"{label} {value}" for label, value in zip(labels, values)))
    print(f"signoff compare: {len(figures)} figures, {unequal} of them unequal between the runs that give them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
