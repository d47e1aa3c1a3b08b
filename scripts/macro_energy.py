#!/usr/bin/env python3
# Memory macro power from pin counts

import argparse
import json
import re
import sys
from pathlib import Path

CLOCK_MHZ = 102.4
CORNER = "typ_1p20V_25C"

MACROS = {
    "u_cic_mem0": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "AB"),
    "u_cic_mem1": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "AB"),
    "u_dl_mem0": ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "A"),
    "u_dl_mem1": ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "A"),
    "u_dl_mem2": ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "A"),
    "u_p_mem0": ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "A"),
    "u_p_mem1": ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "A"),
    "u_wz_mem": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "A"),
}

# A state number holds MEN, WEN and REN from its highest bit down, as the probe prints them.
ENABLES = ("MEN", "WEN", "REN")
STATES = range(8)
PINS = ("ADDR", "DIN", "BM", "MEN", "WEN", "REN")
READ_STATES = (0b101,)
WRITE_STATES = (0b110, 0b111)
IDLE_STATE = 0b100
ENABLE_STATES = [format(state, "03b") for state in STATES]

STATES_LINE = re.compile(r"probe: states (\S+) ([AB]) cycles (\d+) passes (\d+) unknown (\d+) init (\d+)((?: \d+){8})")
TOGGLES_LINE = re.compile(r"probe: toggles (\S+) ([AB])" + "".join(rf" {pin} (\d+) (\d+)" for pin in PINS))


def fail(message):
    print(f"macro_energy: FAIL {message}", flush=True)
    sys.exit(1)


def enable(state, name):
    return bool(state >> (2 - ENABLES.index(name)) & 1)


# Probe output

def read_counts(path):
    states = {}
    toggles = {}
    seen = {"bench": False, "probe": False}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    for number, line in enumerate(lines, 1):
        if line.startswith("probe: FAIL"):
            fail(f"{path}:{number}: the probe failed: {line}")
        if line.startswith("BENCH PASS"):
            seen["bench"] = True
        if line.startswith("probe: PASS"):
            seen["probe"] = True
        if line.startswith("probe: states "):
            match = STATES_LINE.fullmatch(line)
            if not match:
                fail(f"{path}:{number}: cannot parse: {line}")
            key = (match[1], match[2])
            if key in states:
                fail(f"{path}:{number}: second states line for {' '.join(key)}")
            states[key] = {"cycles": int(match[3]), "passes": int(match[4]), "unknown": int(match[5]),
                           "init": int(match[6]), "counts": [int(value) for value in match[7].split()]}
        elif line.startswith("probe: toggles "):
            match = TOGGLES_LINE.fullmatch(line)
            if not match:
                fail(f"{path}:{number}: cannot parse: {line}")
            key = (match[1], match[2])
            if key in toggles:
                fail(f"{path}:{number}: second toggles line for {' '.join(key)}")
            values = [int(value) for value in match.groups()[2:]]
            toggles[key] = {pin: (values[2 * index], values[2 * index + 1]) for index, pin in enumerate(PINS)}

    if not seen["bench"]:
        fail(f"{path}: no BENCH PASS line")
    if not seen["probe"]:
        fail(f"{path}: no probe PASS line")

    expected = {(instance, port) for instance, (_, ports) in MACROS.items() for port in ports}
    for table, kind in ((states, "states"), (toggles, "toggles")):
        for key in sorted(expected - table.keys()):
            fail(f"{path}: no {kind} line for {' '.join(key)}")
        for key in sorted(table.keys() - expected):
            fail(f"{path}: {kind} line for unknown port {' '.join(key)}")

    cycles = {entry["cycles"] for entry in states.values()}
    passes = {entry["passes"] for entry in states.values()}
    if len(cycles) != 1 or len(passes) != 1:
        fail(f"{path}: the ports disagree on the cycle or pass count")
    cycles = cycles.pop()
    passes = passes.pop()
    if cycles == 0 or passes == 0:
        fail(f"{path}: {cycles} cycles and {passes} passes counted")
    for key, entry in states.items():
        if sum(entry["counts"]) + entry["unknown"] != cycles:
            fail(f"{path}: the states of {' '.join(key)} do not add up to {cycles} cycles")
    return states, toggles, cycles, passes


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.arguments[:1] == [name])]


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{text.count(chr(10), 0, position) + 1}: cannot parse Liberty")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token.startswith("\\")):
            tokens.append((token, position))
        position = match.end()
    return tokens


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = tokenize(path, text)

    def error(index):
        position = tokens[min(index, len(tokens) - 1)][1]
        fail(f"{path}:{text.count(chr(10), 0, position) + 1}: cannot parse Liberty")

    def body(group, index):
        while index < len(tokens) and tokens[index][0] != "}":
            name = tokens[index][0]
            following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
            if following == ":":
                if index + 2 >= len(tokens):
                    error(index)
                group.attributes[name] = tokens[index + 2][0].strip('"')
                index += 3
            elif following == "(":
                index += 2
                arguments = [""]
                while index < len(tokens) and tokens[index][0] != ")":
                    token = tokens[index][0]
                    if token in ("{", "}", ";", "("):
                        error(index)
                    if token == ",":
                        arguments.append("")
                    else:
                        arguments[-1] += token.strip('"')
                    index += 1
                if index >= len(tokens):
                    error(index)
                arguments = [] if arguments == [""] else arguments
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(name, arguments)
                    index = body(child, index + 1)
                    if index >= len(tokens):
                        error(index)
                    group.groups.append(child)
                    index += 1
                else:
                    group.attributes[name] = arguments
            else:
                error(index)
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
        return index

    top = Group("file", [])
    if body(top, 0) != len(tokens):
        error(len(tokens) - 1)
    libraries = top.find("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def energy_unit(library, path):
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}
    if not isinstance(capacitance, list) or len(capacitance) != 2 or capacitance[1].lower() not in farads:
        fail(f"{path}: no capacitive_load_unit")
    match = re.fullmatch(r"([0-9.]+)(m?)V", voltage or "")
    if not match:
        fail(f"{path}: no voltage_unit")
    volts = float(match[1]) * (1e-3 if match[2] else 1.0)
    return float(capacitance[0]) * farads[capacitance[1].lower()] * volts ** 2


def scalar(group, path, pin):
    if group.arguments not in ([], ["scalar"]) or not isinstance(group.attributes.get("values"), list):
        fail(f"{path}: {pin} {group.kind} is not a scalar table")
    values = [float(value) for item in group.attributes["values"] for value in item.split(",")]
    if len(values) != 1:
        fail(f"{path}: {pin} {group.kind} has {len(values)} values")
    return values[0]


def read_cell(directory, cell_name):
    paths = sorted(Path(directory).glob(f"{cell_name}_{CORNER}.lib"))
    if len(paths) != 1:
        fail(f"no Liberty file {cell_name}_{CORNER}.lib in {directory}")
    path = paths[0]
    library = parse_liberty(path)
    unit = energy_unit(library, path)
    cells = library.find("cell", cell_name)
    if len(cells) != 1:
        fail(f"{path}: no cell {cell_name}")

    # Internal power of each pin or bus, in joules per toggle
    powers = {}
    for node in cells[0].groups:
        if node.kind not in ("pin", "bus"):
            continue
        sources = [group for group in [node] + node.find("pin") if group.find("internal_power")]
        if len(sources) > 1:
            fail(f"{path}: internal power of {node.arguments[0]} is split over its bits")
        entries = []
        for group in sources[0].find("internal_power") if sources else []:
            energies = {}
            for edge in ("rise_power", "fall_power"):
                tables = group.find(edge)
                energies[edge] = scalar(tables[0], path, node.arguments[0]) * unit if tables else 0.0
            entries.append((group.attributes.get("when"), energies["rise_power"], energies["fall_power"]))
        powers[node.arguments[0]] = entries
    return path, powers


# Conditions

def condition(text, port, path):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|*+()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"{path}: cannot parse condition '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return lambda state: any(term(state) for term in terms)

    def both():
        factors = [single()]
        while peek() in ("&", "*"):
            take()
            factors.append(single())
        return lambda state: all(factor(state) for factor in factors)

    def single():
        token = take() if peek() else ""
        if token == "!":
            inner = single()
            return lambda state: not inner(state)
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"{path}: cannot parse condition '{text}'")
            return inner
        name = token[len(port) + 1:] if token.startswith(port + "_") else ""
        if name not in ENABLES:
            fail(f"{path}: condition '{text}' names {token or 'nothing'}, not an enable of port {port}")
        return lambda state: enable(state, name)

    function = either()
    if position != len(tokens):
        fail(f"{path}: cannot parse condition '{text}'")
    return {state for state in STATES if function(state)}


def probability(states, duties):
    total = 0.0
    for state in states:
        product = 1.0
        for name in ENABLES:
            product *= duties[name] if enable(state, name) else 1.0 - duties[name]
        total += product
    return total


# Power of one port, in joules per cycle

def port_energy(powers, path, port, counts, toggles, cycles):
    duties = {name: sum(counts[state] for state in STATES if enable(state, name)) / cycles for name in ENABLES}
    result = {"clock_joint": 0.0, "clock_independent": 0.0, "pins_joint": 0.0, "pins_independent": 0.0}

    # Clock pin, rise and fall once a cycle
    clock = f"{port}_CLK"
    if not powers.get(clock):
        fail(f"{path}: no internal power on {clock}")
    covered = {state: 0 for state in STATES}
    for when, rise, fall in powers[clock]:
        states = condition(when, port, path) if when else set(STATES)
        for state in states:
            covered[state] += 1
        result["clock_joint"] += (rise + fall) * sum(counts[state] for state in states) / cycles
        result["clock_independent"] += (rise + fall) * probability(states, duties)
    for state, hits in covered.items():
        if hits != 1:
            text = " ".join(f"{name}={int(enable(state, name))}" for name in ENABLES)
            fail(f"{path}: {hits} conditions on {clock} for {text}")

    # Other input pins, each toggle charged half the rise and fall energy
    for pin in PINS:
        name = f"{port}_{pin}"
        if name not in powers:
            fail(f"{path}: no pin {name}")
        low, high = toggles[pin]
        for when, rise, fall in powers[name]:
            states = condition(when, port, path) if when else set(STATES)
            levels = {enable(state, "MEN") for state in states}
            if states != {state for state in STATES if enable(state, "MEN") in levels}:
                fail(f"{path}: condition '{when}' of {name} depends on more than MEN")
            energy = (rise + fall) / 2
            charged = (low if False in levels else 0) + (high if True in levels else 0)
            result["pins_joint"] += energy * charged / cycles
            result["pins_independent"] += energy * (low + high) / cycles * probability(states, duties)
    return result, duties


def read_limits(path):
    limits = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0].split()
        if not text:
            continue
        try:
            instance, reads, writes = text[0], float(text[1]), float(text[2])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse: {line}")
        if instance not in MACROS or len(text) != 3:
            fail(f"{path}:{number}: cannot parse: {line}")
        limits[instance] = (reads, writes)
    for instance in MACROS:
        if instance not in limits:
            fail(f"{path}: no limits for {instance}")
    return limits


def read_signoff(path):
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        fail(f"{path}: not a power table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0].endswith(".u_mem") and fields[0][:-6] in MACROS:
            figures[fields[0][:-6]] = float(fields[2])
    for instance in MACROS:
        if instance not in figures:
            fail(f"{path}: no row for {instance}.u_mem")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Price the probe's macro pin counts with the Liberty models")
    parser.add_argument("log", help="simulation log of tests/probes/macro_access.sv")
    parser.add_argument("--libs", required=True, help="folder of the macros' Liberty files")
    parser.add_argument("--clock-mhz", type=float, default=CLOCK_MHZ)
    parser.add_argument("--signoff", help="per-instance power table of the sign-off run, to set beside")
    parser.add_argument("--report", help="report.json of the same sign-off run, for its total with the macros replaced")
    parser.add_argument("--limit-mw", type=float, help="fail when that total exceeds this many mW")
    parser.add_argument("--access-limits", help="file of 'instance reads writes', the most accesses a pass of each macro")
    arguments = parser.parse_args()
    if (arguments.report or arguments.limit_mw is not None) and not arguments.signoff:
        fail("--report and --limit-mw need --signoff")
    if arguments.limit_mw is not None and not arguments.report:
        fail("--limit-mw needs --report")

    limits = read_limits(arguments.access_limits) if arguments.access_limits else None
    states, toggles, cycles, passes = read_counts(arguments.log)
    signoff = read_signoff(arguments.signoff) if arguments.signoff else None
    libraries = {cell: read_cell(arguments.libs, cell) for cell in sorted({cell for cell, _ in MACROS.values()})}
    hertz = arguments.clock_mhz * 1e6

    # Price every port before printing
    figures = {}
    rows = []
    for instance, (cell, ports) in MACROS.items():
        path, powers = libraries[cell]
        total = {"clock_joint": 0.0, "clock_independent": 0.0, "pins_joint": 0.0, "pins_independent": 0.0,
                 "reads": 0, "writes": 0, "init": 0, "idle": 0}
        for port in ports:
            counts = states[(instance, port)]["counts"]
            energy, duties = port_energy(powers, path, port, counts, toggles[(instance, port)], cycles)
            for key, value in energy.items():
                total[key] += value * hertz * 1e3
            total["reads"] += sum(counts[state] for state in READ_STATES)
            total["writes"] += sum(counts[state] for state in WRITE_STATES)
            total["init"] += states[(instance, port)]["init"]
            total["idle"] += counts[IDLE_STATE]
            rows.append(f"{instance + ' ' + port:<14}" + "".join(f"{duties[name]:>8.4f}" for name in ENABLES)
                        + "".join(f"{count:>8d}" for count in counts))
        figures[instance] = total

    print(f"Memory macro internal power, written by scripts/macro_energy.py from {arguments.log}")
    print(f"{cycles} cycles, {passes} passes, clock {arguments.clock_mhz:g} MHz, corner {CORNER}")
    for cell, (path, _) in libraries.items():
        print(f"Liberty {path}")

    # Port table
    print()
    print("Enable duties and cycles in each state (state bits MEN WEN REN)")
    print(f"{'port':<14}{'MEN':>8}{'WEN':>8}{'REN':>8}" + "".join(f"{state:>8}" for state in ENABLE_STATES))
    for row in rows:
        print(row)

    # Power table
    print()
    print(f"Internal power at {arguments.clock_mhz:g} MHz in mW: joint from the per-cycle states, independent from "
          "the duties as the sign-off engine takes them")
    header = (f"{'instance':<12}{'clock joint':>13}{'clock indep':>13}{'pins joint':>12}{'pins indep':>12}"
              f"{'total joint':>13}{'total indep':>13}")
    if signoff:
        header += f"{'sign-off':>10}{'indep/sign-off':>16}"
    print(header)
    sums = {key: 0.0 for key in ("clock_joint", "clock_independent", "pins_joint", "pins_independent", "signoff")}
    for instance, total in figures.items():
        joint = total["clock_joint"] + total["pins_joint"]
        independent = total["clock_independent"] + total["pins_independent"]
        row = (f"{instance:<12}{total['clock_joint']:>13.4f}{total['clock_independent']:>13.4f}"
               f"{total['pins_joint']:>12.4f}{total['pins_independent']:>12.4f}{joint:>13.4f}{independent:>13.4f}")
        for key in ("clock_joint", "clock_independent", "pins_joint", "pins_independent"):
            sums[key] += total[key]
        if signoff:
            reference = signoff[instance] * 1e3
            sums["signoff"] += reference
            row += f"{reference:>10.4f}{independent / reference:>16.4f}"
        print(row)
    joint = sums["clock_joint"] + sums["pins_joint"]
    independent = sums["clock_independent"] + sums["pins_independent"]
    row = (f"{'total':<12}{sums['clock_joint']:>13.4f}{sums['clock_independent']:>13.4f}{sums['pins_joint']:>12.4f}"
           f"{sums['pins_independent']:>12.4f}{joint:>13.4f}{independent:>13.4f}")
    if signoff:
        row += f"{sums['signoff']:>10.4f}{independent / sums['signoff']:>16.4f}"
    print(row)
    print("The pins columns cover the address, data, mask and enable pins. The BIST and DLY pins are tied and left out.")

    # Access table
    print()
    print("Accesses per pass over the run (read: MEN & REN & !WEN, write: MEN & WEN, idle: MEN alone), "
          "and writes per pass without those of the initialization")
    print(f"{'instance':<12}{'reads':>10}{'writes':>10}{'idle':>10}{'init writes':>13}{'pass writes':>13}")
    for instance, total in figures.items():
        print(f"{instance:<12}{total['reads'] / passes:>10.2f}{total['writes'] / passes:>10.2f}"
              f"{total['idle'] / passes:>10.2f}{total['init']:>13d}{(total['writes'] - total['init']) / passes:>13.2f}")

    # Accesses a pass against the limits, initialization writes aside
    if limits:
        over = []
        for instance, total in figures.items():
            reads = total["reads"] / passes
            writes = (total["writes"] - total["init"]) / passes
            idle = total["idle"] / passes
            most_reads, most_writes = limits[instance]
            if reads > most_reads + 0.005 or writes > most_writes + 0.005 or idle > 0:
                over.append(f"{instance} {reads:.2f} reads, {writes:.2f} writes and {idle:.2f} idle enables a pass "
                            f"(at most {most_reads:g} and {most_writes:g})")
        if over:
            fail("accesses over the limits: " + "; ".join(over))
        print(f"accesses a pass within the limits of {arguments.access_limits}")

    # Sign-off total with the macros' internal power taken from the joint states
    if arguments.report:
        try:
            report = json.loads(Path(arguments.report).read_text())
            total_mw = float(report["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{arguments.report}: no power_mw figure ({error})")
        corrected = total_mw - sums["signoff"] + joint
        print()
        print(f"sign-off workload power {total_mw:.3f} mW, of which macro internal {sums['signoff']:.3f} mW")
        print(f"with the macros at their joint states ({joint:.3f} mW): {corrected:.3f} mW")
        if arguments.limit_mw is not None:
            if corrected > arguments.limit_mw:
                fail(f"{corrected:.3f} mW with the macros at their joint states, over the limit of {arguments.limit_mw:g} mW")
            print(f"within the limit of {arguments.limit_mw:g} mW")
    print("macro_energy: PASS")


if __name__ == "__main__":
    main()
