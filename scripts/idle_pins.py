#!/usr/bin/env python3
# Memory pin comparison of two builds

import argparse
import re
import sys
from collections import Counter

# Trace lines: P for a macro port at its clock edge, O for the outputs at a clk or pclk edge
PORT_PINS = ("MEN", "WEN", "REN", "ADDR", "DIN", "BM", "DLY",
             "BIST_CLK", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_DIN", "BIST_BM")
OUTPUTS = ("scan_out", "fe_imp_ready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "prdata", "pready",
           "pslverr")
BIT = "([01])"
HEX = "([0-9a-f]+)"
PORT_LINE = re.compile(r"P (\d+) (\S+\.u_trace_[ab]) " + " ".join([BIT] * 3 + [HEX] * 3 + [BIT] * 6 + [HEX] * 3)
                       + r"\n?$")
OUTPUT_LINE = re.compile(r"O (\d+) (clk|pclk) " + " ".join([HEX, BIT, HEX, BIT, BIT, HEX, BIT, BIT]) + r"\n?$")
WRAPPER = re.compile(r"^\s*sram_(1p|2p)_\w+\s+(u_\w+)\s*\(", re.M)


class TraceError(Exception):
    pass


def read_trace(path):
    ports = {}
    outputs = {}
    seen = Counter()
    try:
        source = open(path)
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            match = PORT_LINE.match(line)
            table = ports
            if not match:
                match = OUTPUT_LINE.match(line)
                table = outputs
            if not match:
                raise TraceError(f"{path}:{number}: cannot parse: {line.rstrip()}")
            # A second edge at the same time gets a key of its own.
            time, where = int(match.group(1)), match.group(2)
            seen[(line[0], time, where)] += 1
            table[(time, where, seen[(line[0], time, where)])] = match.groups()[2:]
    return ports, outputs


def bench_result(log_path, code_path):
    try:
        code = int(open(code_path).read().strip())
    except (OSError, ValueError):
        return f"no exit code in {code_path}"
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError:
        return f"no log {log_path}"
    verdicts = [line for line in lines if line.startswith("BENCH")]
    if code != 0:
        return f"exit {code}" + (" (time-out)" if code == 124 else "") + f", log {log_path}"
    if not verdicts or verdicts[-1] != "BENCH PASS" or any("BENCH FAIL" in line or "ERROR" in line
                                                            for line in lines):
        return f"no BENCH PASS, log {log_path}"
    return None


def port_values(tokens):
    return {pin: (int(token, 16), 4 * len(token)) for pin, token in zip(PORT_PINS, tokens)}


# The kit's models ignore more than this counts as idle: ADDR when MEN is 1 and both WEN and REN
# are 0, DLY in every cycle, and every non-BIST pin while BIST_EN is 1. Those are taken as used,
# so that a difference there fails the check. Both ports of the two-port macro follow the same rule.
def idle_bits(fields, pin):
    every = (1 << fields[pin][1]) - 1
    if fields["BIST_EN"][0] != 0:
        return 0
    if pin == "MEN" or pin == "DLY" or pin.startswith("BIST_"):
        return 0
    if fields["MEN"][0] == 0:
        return every
    if pin in ("WEN", "REN", "ADDR"):
        return 0
    if fields["WEN"][0] == 0:
        return every
    if pin == "BM":
        return 0
    return every & ~fields["BM"][0]


def port_name(where):
    # zapateado_tb.dut.u_dl_mem0.u_mem.u_trace_a gives u_dl_mem0 A
    parts = where.split(".")
    return f"{parts[-3]} {parts[-1][-1].upper()}"


def compare(run, reference, mutant, details, limit):
    reference_ports, reference_outputs = reference
    mutant_ports, mutant_outputs = mutant
    idle = Counter()
    used = Counter()

    def note_used(text):
        if len(details) < limit:
            details.append(text)

    # Edges that only one run has count as used clock pins.
    for key in sorted(set(reference_ports) ^ set(mutant_ports)):
        which = "reference" if key in reference_ports else "mutant"
        used[(port_name(key[1]), "CLK")] += 1
        note_used(f"{run} {key[0]} ps {port_name(key[1])}: CLK edge only in the {which} run")

    for key in sorted(set(reference_ports) & set(mutant_ports)):
        if reference_ports[key] == mutant_ports[key]:
            continue
        before = port_values(reference_ports[key])
        after = port_values(mutant_ports[key])
        for pin in PORT_PINS:
            changed = before[pin][0] ^ after[pin][0]
            if not changed:
                continue
            ignored = idle_bits(before, pin) & idle_bits(after, pin)
            idle_count = bin(changed & ignored).count("1")
            used_count = bin(changed & ~ignored).count("1")
            if idle_count:
                idle[(port_name(key[1]), pin)] += idle_count
            if used_count:
                used[(port_name(key[1]), pin)] += used_count
                bits = [bit for bit in range(before[pin][1]) if (changed & ~ignored) >> bit & 1]
                note_used(f"{run} {key[0]} ps {port_name(key[1])}: {pin} bits {bits[:8]} used, "
                          f"reference {before[pin][0]:x} mutant {after[pin][0]:x} "
                          f"(MEN {before['MEN'][0]} WEN {before['WEN'][0]})")

    output_changes = []
    for key in sorted(set(reference_outputs) | set(mutant_outputs)):
        before = reference_outputs.get(key)
        after = mutant_outputs.get(key)
        if before != after:
            names = [name for index, name in enumerate(OUTPUTS)
                     if before is None or after is None or before[index] != after[index]]
            output_changes.append(f"{run} {key[0]} ps {key[1]}: {', '.join(names)}")

    cycles = len({key[0] for key in reference_ports})
    return cycles, idle, used, output_changes


def pin_summary(counts):
    return ", ".join(f"{port} {pin} {count}" for (port, pin), count in sorted(counts.items())) or "none"


def expected_ports(design):
    ports = set()
    for kind, instance in WRAPPER.findall(open(design).read()):
        ports.add(f"{instance} A")
        if kind == "2p":
            ports.add(f"{instance} B")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Compare the memory pins and outputs of two bench runs")
    parser.add_argument("--label", required=True)
    parser.add_argument("--design", required=True, help="top RTL file that instantiates the memory wrappers")
    parser.add_argument("--runs", required=True, help="folder of CASE.START.reference.* and CASE.START.mutant.*")
    parser.add_argument("--limit", type=int, default=10, help="used differences printed")
    parser.add_argument("run", nargs="+", help="CASE/START, such as errors/random:1")
    arguments = parser.parse_args()
    label = arguments.label

    def fail(message):
        print(f"{label}: FAIL {message}")
        sys.exit(1)

    ports_wanted = expected_ports(arguments.design)
    if not ports_wanted:
        fail(f"no memory wrapper found in {arguments.design}")

    total_cycles = 0
    total_idle = Counter()
    total_used = Counter()
    details = []
    output_changes = []
    starts_seen = {}
    for run in arguments.run:
        case, _, start = run.partition("/")
        base = f"{arguments.runs}/{case}.{start.replace(':', '_')}"
        traces = {}
        for build in ("reference", "mutant"):
            problem = bench_result(f"{base}.{build}.log", f"{base}.{build}.code")
            if problem:
                fail(f"{build} run {run}: {problem}")
            try:
                traces[build] = read_trace(f"{base}.{build}.trace")
            except TraceError as error:
                fail(str(error))
            found = {port_name(key[1]) for key in traces[build][0]}
            if found != ports_wanted:
                fail(f"{build} run {run} traced {sorted(found)}, not the ports {sorted(ports_wanted)}")

        # Two starts of a case with equal pins mean that the start options did not act.
        for other, ports in starts_seen.items():
            if other.partition("/")[0] == case and ports == traces["reference"][0]:
                fail(f"runs {other} and {run} gave the same memory pins")
        starts_seen[run] = traces["reference"][0]

        cycles, idle, used, changes = compare(run, traces["reference"], traces["mutant"], details,
                                              arguments.limit)
        if cycles == 0:
            fail(f"no memory clock edge traced in {run}")
        total_cycles += cycles
        total_idle.update(idle)
        total_used.update(used)
        output_changes.extend(changes)
        print(f"{label}: {run}: {cycles} cycles, {sum(idle.values())} idle pin-cycles differ "
              f"({pin_summary(idle)}), {sum(used.values())} used pin-cycles differ, "
              f"{len(changes)} output edges differ")

    for line in details:
        print(f"{label}: used pin differs: {line}")
    for line in output_changes[:arguments.limit]:
        print(f"{label}: output differs: {line}")

    figures = (f"{total_cycles} cycles compared in {len(arguments.run)} runs, "
               f"{sum(total_idle.values())} idle pin-cycles differ, "
               f"{sum(total_used.values())} used pin-cycles differ, {len(output_changes)} output edges differ")
    if total_used or output_changes:
        print(f"{label}: FAIL {figures} (used: {pin_summary(total_used)})")
        sys.exit(1)
    print(f"{label}: PASS {figures} (idle: {pin_summary(total_idle)})")


if __name__ == "__main__":
    main()
