#!/usr/bin/env python3
# Sign-off configuration of a placed layout

import argparse
import re
import sys
import tomllib

DROPPED = ("frozen", "rebuilt")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a sign-off configuration for a placed layout: [files] def is the placed DEF, "
                    "gds is left out, and the [frozen] and [[rebuilt]] tables, which judge the shipped layout, are dropped.")
    parser.add_argument("config", help="the project's sign-off configuration")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--synth", help="synthesized netlist, if not the configuration's own")
    parser.add_argument("--out", required=True, help="configuration to write, under build/")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.config).read().splitlines()
    except OSError as error:
        sys.exit(f"placed_config: FAIL cannot read {arguments.config}: {error.strerror}")

    # Split into tables, each with the comments just above its header
    blocks = [[None, []]]
    pending = []
    for line in lines:
        header = re.match(r"\s*\[\[?\s*([\w.]+)\s*\]\]?\s*(#.*)?$", line)
        if header:
            blocks.append([header[1], pending + [line]])
            pending = []
        elif line.lstrip().startswith("#") or (not line.strip() and pending):
            pending.append(line)
        else:
            blocks[-1][1] += pending + [line]
            pending = []
    blocks[-1][1] += pending

    kept = []
    for name, body in blocks:
        if name in DROPPED:
            print(f"placed_config: dropped [{name}]")
            continue
        if name == "files":
            replaced = "synth|def|gds" if arguments.synth else "def|gds"
            body = [line for line in body if not re.match(rf"\s*({replaced})\s*=", line)]
            at = next(index for index, line in enumerate(body) if line.lstrip().startswith("[")) + 1
            body[at:at] = ([f'synth = "{arguments.synth}"'] if arguments.synth else []) + [f'def = "{arguments.layout}"']
        kept += body
    text = "\n".join([f"# Written by scripts/placed_config.py from {arguments.config} for {arguments.layout}", *kept]) + "\n"

    # Check the copy before it is used
    try:
        parsed = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        sys.exit(f"placed_config: FAIL the copy does not parse: {error}")
    if parsed.get("files", {}).get("def") != arguments.layout or any(key in parsed for key in DROPPED):
        sys.exit("placed_config: FAIL the copy lacks the placed DEF or keeps a dropped table")
    with open(arguments.out, "w") as target:
        target.write(text)
    print(f"placed_config: wrote {arguments.out}")


if __name__ == "__main__":
    main()
