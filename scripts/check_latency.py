#!/usr/bin/env python3
# Latency and frame length of the bench runs

import argparse
import json
import os
import re
import sys

LATENCY_CYCLES = 4
FRAME_CYCLES = 25600
WORKLOAD = "test=workload"
FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(-?\d+)\s*$")


def run_names(design_path):
    with open(design_path) as source:
        design = json.load(source)
    names = []
    for plusargs in design["bench"]["plusargs"]:
        names.append(",".join(word.lstrip("+") for word in plusargs.split()))
    return names


def figures(path):
    found = {}
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            if not line.startswith("FIGURE"):
                continue
            match = FIGURE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot parse: {line.rstrip()}")
            found.setdefault(match.group(1), []).append(int(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description="check the latency and frame figures of the bench logs")
    parser.add_argument("bench_dir", help="the sign-off run's bench folder")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    names = run_names(arguments.design)
    print(f"latency: {len(names)} runs in {arguments.design}, logs in {arguments.bench_dir}")
    problems = []
    if WORKLOAD not in names:
        problems.append(f"no run named {WORKLOAD}")

    # Read each run's figures
    for name in names:
        path = os.path.join(arguments.bench_dir, f"run.{name}.log")
        if not os.path.exists(path):
            problems.append(f"{name}: no log {path}")
            continue
        try:
            found = figures(path)
        except ValueError as error:
            problems.append(str(error))
            continue
        latencies = found.get("latency_cycles", [])
        frames = found.get("frame_cycles", [])
        print(f"latency: {name}: latency_cycles {sorted(set(latencies)) or 'none'}, frame_cycles {frames or 'none'}")
        if not latencies:
            problems.append(f"{name}: no FIGURE latency_cycles line")
        elif set(latencies) != {LATENCY_CYCLES}:
            problems.append(f"{name}: latency_cycles {sorted(set(latencies))}, not {LATENCY_CYCLES} alone")
        if name == WORKLOAD and frames != [FRAME_CYCLES]:
            problems.append(f"{name}: frame_cycles {frames or 'missing'}, not {FRAME_CYCLES}")

    for problem in problems:
        print(f"latency: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("latency: PASS")


if __name__ == "__main__":
    main()
