#!/usr/bin/env python3
# Hand-off views check

import argparse
import fnmatch
import re
import sys
import tomllib

DESIGN = "zapateado_dec"

# Frozen outline (specification, Floorplan and RTL freeze)
SPEC_DIE = (2457.12, 1640.52)
TOLERANCE = 0.005

# Pin sides and layers (specification, Floorplan: "Pins follow the data flow")
SIDES = [
    ("west", ["fe_*"]),
    ("east", ["m_axis_*", "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]),
    ("south", ["clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "scan_in", "scan_out"]),
]
SIDE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}

POWER_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CLOCKS = ["clk", "pclk"]


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"views: {'ok  ' if passed else 'FAIL'} {text}", flush=True)
        if not passed:
            self.failures += 1
        return passed

    def note(self, text):
        print(f"views:      {text}", flush=True)


def bit_names(ports):
    bits = []
    for name, direction, high, low in ports:
        if high is None:
            bits.append((name, name, direction))
            continue
        step = -1 if high >= low else 1
        for index in range(high, low + step, step):
            bits.append((f"{name}[{index}]", name, direction))
    return bits


def bus_range(bits):
    indices = sorted(int(bit[bit.index("[") + 1:-1]) for bit in bits if "[" in bit)
    return f"[{indices[-1]}:{indices[0]}]" if indices else ""


# RTL ports

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise ParseError("unbalanced parentheses")


PORT_DECLARATION = re.compile(
    r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|bit|var)\s+)*(?:(?:signed|unsigned)\s+)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$"
)


def read_rtl_ports(path, module):
    with open(path) as source:
        text = strip_comments(source.read())
    match = re.search(rf"\bmodule\s+{module}\b", text)
    if not match:
        raise ParseError(f"{path}: no module {module}")
    position = match.end()

    # Skip the parameter list
    while text[position].isspace():
        position += 1
    if text[position] == "#":
        position = matching_paren(text, text.index("(", position)) + 1
        while text[position].isspace():
            position += 1
    if text[position] != "(":
        raise ParseError(f"{path}: no port list after module {module}")
    body = text[position + 1:matching_paren(text, position)]

    # Read each declaration, which inherits direction and range when it names neither
    ports = []
    direction, high, low = None, None, None
    for item in body.split(","):
        item = " ".join(item.split())
        match = PORT_DECLARATION.match(item)
        if not match:
            raise ParseError(f"{path}: cannot parse port declaration '{item}'")
        if match.group(1):
            direction = match.group(1)
            high = int(match.group(2)) if match.group(2) else None
            low = int(match.group(3)) if match.group(3) else None
        elif match.group(2):
            high, low = int(match.group(2)), int(match.group(3))
        if direction is None:
            raise ParseError(f"{path}: port {match.group(4)} has no direction")
        ports.append((match.group(4), direction, high, low))
    return ports


# DEF die area

def read_def_die(path):
    units = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if units is None or len(numbers) != 4:
                    raise ParseError(f"{path}: cannot parse {line.strip()}")
                x0, y0, x1, y1 = (number / units for number in numbers)
                return x1 - x0, y1 - y0
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ParseError(f"{path}: no DIEAREA before COMPONENTS")


# LEF abstract

LEF_SKIPPED = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "FOREIGN", "CLASS", "ORIGIN",
    "SYMMETRY", "SITE", "SHAPE", "PROPERTY", "MANUFACTURINGGRID", "DATABASE", "TAPERRULE",
}


def lef_statements(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0]
            words = line.replace(";", " ; ").split()
            if words:
                yield number, words


def read_lef(path, macro_name):
    macro = {"size": None, "pins": {}, "obs": []}
    found = False
    stack = []
    pending = []
    layer = None
    for number, words in lef_statements(path):
        where = f"{path}:{number}"
        words = pending + words
        pending = []
        keyword = words[0]

        # Blocks without a closing semicolon
        if keyword == "END":
            if not stack:
                if words[1:2] == ["LIBRARY"]:
                    continue
                raise ParseError(f"{where}: END outside any block")
            stack.pop()
            continue
        if keyword in ("UNITS", "PORT", "OBS") and len(words) == 1:
            if keyword == "PORT" and stack[-1:] != ["PIN"]:
                raise ParseError(f"{where}: PORT outside a PIN")
            stack.append(keyword)
            layer = None
            if keyword == "PORT":
                macro["pins"][current_pin]["ports"].append([])
            continue
        if keyword in ("MACRO", "PIN") and len(words) == 2:
            stack.append(keyword)
            if keyword == "MACRO":
                if words[1] != macro_name:
                    raise ParseError(f"{where}: macro {words[1]}, expected {macro_name}")
                found = True
            else:
                current_pin = words[1]
                macro["pins"][current_pin] = {"direction": None, "use": "SIGNAL", "ports": []}
            continue

        # Statements up to the semicolon
        if words[-1] != ";":
            pending = words
            continue
        words = words[:-1]
        context = stack[-1] if stack else None
        if keyword in LEF_SKIPPED or context == "UNITS" or keyword.startswith("ANTENNA") and context == "PIN":
            continue
        if keyword == "SIZE" and context == "MACRO" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "DIRECTION" and context == "PIN":
            macro["pins"][current_pin]["direction"] = words[1].lower()
        elif keyword == "USE" and context == "PIN":
            macro["pins"][current_pin]["use"] = words[1]
        elif keyword == "LAYER" and context in ("PORT", "OBS"):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and context in ("PORT", "OBS"):
            if layer is None:
                raise ParseError(f"{where}: shape before any LAYER")
            coordinates = words[1:]
            if coordinates[:1] == ["MASK"]:
                coordinates = coordinates[2:]
            try:
                values = [float(value) for value in coordinates]
            except ValueError:
                raise ParseError(f"{where}: cannot read the coordinates of {keyword}")
            if keyword == "RECT" and len(values) != 4 or len(values) % 2:
                raise ParseError(f"{where}: cannot read the coordinates of {keyword}")
            xs, ys = values[0::2], values[1::2]
            shape = (layer, min(xs), min(ys), max(xs), max(ys))
            if context == "PORT":
                macro["pins"][current_pin]["ports"][-1].append(shape)
            else:
                macro["obs"].append(shape)
        else:
            raise ParseError(f"{where}: cannot parse '{' '.join(words)} ;' in {context or 'the header'}")
    if stack or pending:
        raise ParseError(f"{path}: ends inside {stack[-1] if stack else 'a statement'}")
    if not found:
        raise ParseError(f"{path}: no macro {macro_name}")
    return macro


def pin_side(shapes, width, height):
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        touching = []
        if abs(x0) < TOLERANCE:
            touching.append("west")
        if abs(x1 - width) < TOLERANCE:
            touching.append("east")
        if abs(y0) < TOLERANCE:
            touching.append("south")
        if abs(y1 - height) < TOLERANCE:
            touching.append("north")
        sides.add(touching[0] if len(touching) == 1 else "none" if not touching else "corner")
    return sides


def expected_side(port):
    for side, patterns in SIDES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return side
    return None


# Liberty models

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(path):
    with open(path) as source:
        text = source.read()
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield line, token.strip('"') if token.startswith('"') else token
        line += token.count("\n")
        position = match.end()


def read_liberty(path):
    tokens = list(liberty_tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: ends early")
        line, token = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"{path}:{line}: '{expected}' expected, found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    # Groups hold their simple attributes and their subgroups
    def group_body(kind, arguments):
        group = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = take()
                take(";")
                group["attributes"][name] = value
                continue
            take("(")
            values = []
            while peek() != ")":
                token = take()
                if token != ",":
                    values.append(token)
            take(")")
            if peek() == "{":
                take("{")
                group["groups"].append(group_body(name, values))
                take("}")
            else:
                take(";")
        return group

    take("library")
    take("(")
    name = take()
    take(")")
    take("{")
    library = group_body("library", [name])
    take("}")
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][0]}: text after the library group")
    return library


def liberty_pins(library, cell_name):
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [cell_name]]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {cell_name}")
    pins = {}

    def add(group, direction):
        for name in group["arguments"]:
            arcs = []
            for timing in group["groups"]:
                if timing["kind"] == "timing":
                    arcs.append((timing["attributes"].get("related_pin", ""),
                                 timing["attributes"].get("timing_type", "combinational")))
            pins[name] = {
                "direction": group["attributes"].get("direction", direction),
                "clock": group["attributes"].get("clock", "false"),
                "arcs": arcs,
            }

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            add(group, None)
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    add(member, group["attributes"].get("direction"))
    return pins


# Constrained ports of the SDC

def tcl_words(command):
    words = []
    position = 0
    while position < len(command):
        if command[position].isspace():
            position += 1
            continue
        start = position
        depth = 0
        quoted = False
        while position < len(command):
            character = command[position]
            if character in "[{":
                depth += 1
            elif character in "]}":
                depth -= 1
            elif character == '"' and depth == 0:
                quoted = not quoted
            elif character.isspace() and depth == 0 and not quoted:
                break
            position += 1
        if depth != 0 or quoted:
            raise ParseError(f"unbalanced word in '{command}'")
        words.append(command[start:position])
    return words


def sdc_commands(path):
    with open(path) as source:
        lines = source.read().splitlines()
    number = 0
    while number < len(lines):
        start = number + 1
        line = lines[number].strip()
        number += 1
        while line.endswith("\\") and number < len(lines):
            line = line[:-1] + " " + lines[number].strip()
            number += 1
        if not line or line.startswith("#") or line == "}":
            continue

        # Read the body of a block as if its condition held
        words = line.split()
        if line.endswith("{") and (words[0] in ("if", "elseif", "else", "foreach") or line.startswith("}")):
            continue
        yield start, line


# Ports of a [get_ports ...], [all_inputs] or [all_outputs] word
def expand_ports(words, bits, where):
    inner = tcl_words(words[1:-1])
    if inner[0] == "all_inputs":
        return {bit for bit, _, direction in bits if direction == "input"}
    if inner[0] == "all_outputs":
        return {bit for bit, _, direction in bits if direction == "output"}
    if inner[0] != "get_ports":
        raise ParseError(f"{where}: cannot expand {words}")
    found = set()
    for argument in inner[1:]:
        if argument.startswith("-"):
            continue
        for pattern in argument.strip("{}").split():
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
            matches = {bit for bit, port, _ in bits if regex.match(bit) or regex.match(port)}
            if not matches:
                raise ParseError(f"{where}: get_ports {pattern} matches no port")
            found |= matches
    return found


def read_sdc(path, bits):
    variables = {}
    clocks = {}
    constant = set()
    constrained = {}
    for number, line in sdc_commands(path):
        where = f"{path}:{number}"
        words = tcl_words(line)
        command = words[0]
        if command == "set" and len(words) == 3:
            value = words[2]
            if value.startswith("[get_ports") or value.startswith("[all_"):
                variables[words[1]] = expand_ports(value, bits, where)
            else:
                variables[words[1]] = value
        elif command == "create_clock":
            name = words[words.index("-name") + 1]
            clocks[name] = expand_ports(words[-1], bits, where)
        elif command == "set_case_analysis":
            constant |= expand_ports(words[-1], bits, where)
        elif command in ("set_input_delay", "set_output_delay"):
            target = words[-1]
            if target.startswith("$"):
                ports = variables.get(target[1:])
                if not isinstance(ports, set):
                    raise ParseError(f"{where}: {target} is not a set of ports")
            elif target.startswith("["):
                ports = expand_ports(target, bits, where)
            else:
                raise ParseError(f"{where}: cannot read the ports of '{line}'")

            # Find the clock named in the command or in the variable it expands
            text = " ".join(str(variables.get(word.lstrip("{*}$"), word)) for word in words[1:-1])
            named = {name for name in clocks if re.search(rf"(?<![\w.]){re.escape(name)}(?![\w.])", text)}
            if len(named) != 1:
                raise ParseError(f"{where}: cannot tell the clock of '{line}'")
            clock_ports = clocks[named.pop()]
            if len(clock_ports) != 1:
                raise ParseError(f"{where}: the clock has {len(clock_ports)} source ports")
            for port in ports:
                constrained.setdefault(port, set()).update(clock_ports)
    if not clocks:
        raise ParseError(f"{path}: no create_clock")
    return constrained, constant


def read_unread_inputs(path):
    with open(path, "rb") as source:
        configuration = tomllib.load(source)
    names = set()
    for allow in configuration.get("allow", []):
        if allow.get("what") == "unread_input":
            names.update(allow.get("names", []))
    return names


# Checks

def check_lef(report, lef, die, bits):
    width, height = die
    size = lef["size"]
    if not report.check(size is not None, "LEF has a SIZE"):
        return
    report.check(abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
                 f"LEF size {size[0]:.2f} x {size[1]:.2f} um equals the routed die {width:.2f} x {height:.2f} um")
    report.check(abs(size[0] - SPEC_DIE[0]) < TOLERANCE and abs(size[1] - SPEC_DIE[1]) < TOLERANCE,
                 f"LEF size equals the specification's frozen die {SPEC_DIE[0]:.2f} x {SPEC_DIE[1]:.2f} um")

    # Compare the signal pins with the RTL ports
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    rtl_bits = {bit: direction for bit, _, direction in bits}
    missing = sorted(set(rtl_bits) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(rtl_bits))
    report.check(not missing, f"LEF has every RTL port bit ({len(rtl_bits)})"
                 + (f", missing {' '.join(missing)}" if missing else ""))
    report.check(not extra, "LEF has no pin beyond the RTL ports" + (f", extra {' '.join(extra)}" if extra else ""))

    # Check direction, side and layer per RTL port
    ports = {}
    for bit, port, direction in bits:
        ports.setdefault(port, []).append(bit)
    for port, port_bits in ports.items():
        present = [bit for bit in port_bits if bit in signal_pins]
        if not present:
            continue
        direction = rtl_bits[present[0]]
        side = expected_side(port)
        label = f"{port}{bus_range(port_bits)}"
        if side is None:
            report.check(False, f"{label} belongs to no side group of the script")
            continue
        problems = []
        wrong_direction = [bit for bit in present if signal_pins[bit]["direction"] != direction]
        if wrong_direction:
            problems.append(f"direction differs at {' '.join(wrong_direction[:4])}")
        found = {}
        layers = set()
        for bit in present:
            shapes = [shape for port_shapes in signal_pins[bit]["ports"] for shape in port_shapes]
            if not shapes:
                found.setdefault("no shape", []).append(bit)
                continue
            layers |= {shape[0] for shape in shapes}
            for where in pin_side(shapes, width, height):
                found.setdefault(where, []).append(bit)
        for where, names in found.items():
            if where != side:
                problems.append(f"{len(names)} on {where} ({' '.join(names[:4])})")
        if layers != {SIDE_LAYERS[side]}:
            problems.append(f"layers {' '.join(sorted(layers))}")
        report.check(not problems, f"{label} {direction} on the {side} edge, {SIDE_LAYERS[side]}"
                     + (f": {'; '.join(problems)}" if problems else ""))

    # Check the front-end bit order, fe_bits[0] at the north end
    heights = []
    for bit in ports.get("fe_bits", []):
        shapes = [shape for port_shapes in signal_pins.get(bit, {}).get("ports", []) for shape in port_shapes]
        if shapes:
            heights.append((int(bit[bit.index("[") + 1:-1]), shapes[0][2]))
    heights.sort()
    report.check(len(heights) > 1 and all(a[1] > b[1] for a, b in zip(heights, heights[1:])),
                 "fe_bits in channel order, fe_bits[0] at the north end")

    # Check the supplies and the chip's layer
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not report.check(pin is not None, f"{name} is a pin"):
            continue
        shapes = [shape for port_shapes in pin["ports"] for shape in port_shapes]
        report.check(pin["use"] == use, f"{name} has USE {use}" + ("" if pin["use"] == use else f", found {pin['use']}"))
        on_top = [shape for shape in shapes if shape[0] == POWER_LAYER]
        others = sorted({shape[0] for shape in shapes} - {POWER_LAYER})
        report.check(bool(on_top), f"{name} has {len(on_top)} shapes on {POWER_LAYER}"
                     + (f", others on {' '.join(others)}" if others else ""))
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    report.check(supplies == ["VDD", "VSS"], f"supply pins are VDD and VSS alone (found {' '.join(supplies) or 'none'})")
    all_shapes = [shape for pin in lef["pins"].values() for port_shapes in pin["ports"] for shape in port_shapes]
    all_shapes += lef["obs"]
    on_chip_layer = [shape for shape in all_shapes if shape[0] == CHIP_LAYER]
    report.check(not on_chip_layer, f"no pin or OBS shape on {CHIP_LAYER} ({len(on_chip_layer)} found)")


def check_liberty(report, corner, pins, bits, constrained, constant, unread):
    rtl_bits = {bit: direction for bit, _, direction in bits}
    missing = sorted(set(rtl_bits) - set(pins))
    extra = sorted(set(pins) - set(rtl_bits))
    report.check(not missing, f"{corner}: model has every RTL port bit ({len(rtl_bits)})"
                 + (f", missing {' '.join(missing)}" if missing else ""))
    report.check(not extra, f"{corner}: model has no pin beyond the RTL ports"
                 + (f", extra {' '.join(extra)}" if extra else ""))
    for clock in CLOCKS:
        report.check(clock in pins and pins[clock]["clock"] == "true", f"{corner}: {clock} has clock : true")

    # Check the arcs of every constrained port, a line per RTL port
    ports = {}
    for bit, port, _ in bits:
        ports.setdefault(port, []).append(bit)
    for port, port_bits in ports.items():
        label = f"{corner}: {port}{bus_range(port_bits)}"
        present = [bit for bit in port_bits if bit in pins]
        wrong_direction = [bit for bit in present if pins[bit]["direction"] != rtl_bits[bit]]
        if wrong_direction:
            report.check(False, f"{label} direction differs from the RTL at {' '.join(wrong_direction)}")
        kinds = sorted({f"{kind} {related}".strip() for bit in present for related, kind in pins[bit]["arcs"]})
        found = ", ".join(kinds) if kinds else "no arc"
        timed = [bit for bit in present if bit in constrained]
        if not timed:
            report.note(f"{label} not in a delay constraint, {found}")
            continue

        lacking = []
        excused = []
        for bit in timed:
            arcs = pins[bit]["arcs"]
            clocks = constrained[bit]
            clocked = {kind for related, kind in arcs if related in clocks}
            if rtl_bits[bit] == "input":
                complete = clocked & {"setup_rising", "setup_falling"} and clocked & {"hold_rising", "hold_falling"}
            else:
                complete = clocked & {"rising_edge", "falling_edge"} or any(kind == "combinational" for _, kind in arcs)
            if complete:
                continue
            reason = None
            if bit in constant:
                reason = "held constant by set_case_analysis"
            elif bit in unread:
                reason = "unread input allowed by the sign-off configuration"
            if reason and not arcs:
                excused.append((bit, reason))
            else:
                lacking.append(bit)
        clock_text = "/".join(sorted({clock for bit in timed for clock in constrained[bit]}))
        report.check(not lacking, f"{label} constrained on {clock_text}: {found}"
                     + (f"; arcs missing at {' '.join(lacking[:8])}" if lacking else "")
                     + (f" and {len(lacking) - 8} more bits" if len(lacking) > 8 else ""))
        for reason in sorted({reason for _, reason in excused}):
            names = [bit for bit, text in excused if text == reason]
            report.note(f"{label} no arc at {' '.join(names)}: {reason}")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against the die, the RTL and the constraints")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="slow corner Liberty model")
    parser.add_argument("--fast", required=True, help="fast corner Liberty model")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--rtl", default=f"rtl/{DESIGN}.sv")
    parser.add_argument("--sdc", default=f"constraints/{DESIGN}.func.sdc")
    parser.add_argument("--config", default=f"signoff/{DESIGN}.toml")
    arguments = parser.parse_args()
    report = Report()

    # Read the references
    try:
        bits = bit_names(read_rtl_ports(arguments.rtl, DESIGN))
        print(f"views: {len(bits)} port bits in module {DESIGN} of {arguments.rtl}", flush=True)
        die = read_def_die(arguments.def_path)
        print(f"views: die {die[0]:.2f} x {die[1]:.2f} um from {arguments.def_path}", flush=True)
        constrained, constant = read_sdc(arguments.sdc, bits)
        print(f"views: {len(constrained)} port bits under input or output delays in {arguments.sdc}", flush=True)
        unread = read_unread_inputs(arguments.config)
    except (OSError, ParseError, tomllib.TOMLDecodeError, ValueError, IndexError) as error:
        report.check(False, f"cannot read the references: {error}")
        print("views: FAIL")
        return 1

    # Check the abstract
    try:
        lef = read_lef(arguments.lef, DESIGN)
        print(f"views: {len(lef['pins'])} pins and {len(lef['obs'])} OBS shapes in {arguments.lef}", flush=True)
        check_lef(report, lef, die, bits)
    except (OSError, ParseError, ValueError, IndexError) as error:
        report.check(False, f"cannot read {arguments.lef}: {error}")

    # Check each timing model
    for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
        try:
            pins = liberty_pins(read_liberty(path), DESIGN)
            print(f"views: {len(pins)} pins in {path}", flush=True)
            check_liberty(report, corner, pins, bits, constrained, constant, unread)
        except (OSError, ParseError, ValueError, IndexError) as error:
            report.check(False, f"cannot read {path}: {error}")

    if report.failures:
        print(f"views: FAIL {report.failures} checks failed")
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
