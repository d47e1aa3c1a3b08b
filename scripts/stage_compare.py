#!/usr/bin/env python3
"""Worst slack per canceller stage, the flow's parasitics against the sign-off's."""
import argparse
import re
import sys

LINE = re.compile(r"^stages: (\S+) (\d+) registers, worst slack (-?[\d.]+) ns, (\S+) -> (\S+)$")


def read(path):
    stages = {}
    for line in open(path):
        if line.startswith("stages: s") or line.startswith("stages: other"):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"stage-compare: FAIL cannot parse {path}: {line.rstrip()}")
            stages[match.group(1)] = float(match.group(3))
    if not stages:
        sys.exit(f"stage-compare: FAIL no stage lines in {path}")
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="stage table log on the flow's parasitics")
    parser.add_argument("--signoff", required=True, help="stage table log on the sign-off's parasitics")
    parser.add_argument("--limit", type=float, default=0.1)
    args = parser.parse_args()

    flow = read(args.flow)
    signoff = read(args.signoff)
    if set(flow) != set(signoff):
        sys.exit(f"stage-compare: FAIL the logs name other stages: {sorted(flow)} and {sorted(signoff)}")
    worst = 0.0
    for stage in flow:
        difference = flow[stage] - signoff[stage]
        worst = max(worst, abs(difference))
        verdict = "ok" if abs(difference) <= args.limit else "over"
        print(f"stage-compare: {stage:6s} flow {flow[stage]:7.3f} sign-off {signoff[stage]:7.3f} "
              f"difference {difference:+.3f} ns {verdict}")
    if worst > args.limit:
        print(f"stage-compare: FAIL a stage differs by {worst:.3f} ns, over {args.limit} ns")
        return 1
    print(f"stage-compare: PASS every stage within {worst:.3f} ns of the sign-off's (limit {args.limit} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
