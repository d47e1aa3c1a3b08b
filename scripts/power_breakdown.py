#!/usr/bin/env python3
# Power by unit and by class

import argparse
import json
import math
import re
import sys
import time
from collections import Counter, defaultdict

RULES = """\
Classes, by cell:
  macros                 RM_IHPSG13_* (the SRAMs)
  registers and latches  the kit's flip-flops and latches (sg13g2_*df*, sg13g2_dlh*, sg13g2_dll*)
  clock gates            sg13g2_slgcp_*, sg13g2_lgcp_*
  clock network          buffers and inverters reached from the clock ports through buffers,
                         inverters and clock-gate outputs; without a netlist, cells named clkbuf_*
  physical cells         fill, decap, tap, antenna and tie cells
  other logic            every other cell

Units, by instance name:
  A cell named u_NAME.rest belongs to unit u_NAME, so each SRAM wrapper (u_cic_mem0 and so on)
  has a row of its own. Clock-network cells go to 'clock tree', and fill, decap, tap, antenna
  and tie cells without such a name to 'physical'. Every other cell (tool-made names such as
  _12345_, rebuffer*, fanout* and hold*, and flat names such as the engineering-change gates)
  is traced forward through cells of that kind to the named cells and output ports it drives,
  and goes to the unit that most of those belong to, an output port counting as 'top' (between
  equal counts, the unit whose name sorts first). A cell that reaches neither goes to 'unattributed',
  as does every such cell when no netlist is given. With a netlist, the clock tree is also split
  by the unit that most of the clocked cells below each of its buffers belong to.

Checks (exit 1 with a message):
  the table is missing, lacks its header, or has a row with a wrong column count or a value
  that is not a finite number; the netlist is given but cannot be read, or lacks a table
  instance that is not a physical cell; the rows of either table do not add up to the total
  within 1e-6 mW; the total differs from the report's power_mw by more than 0.01 mW.
"""

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["macros", "registers and latches", "clock gates", "clock network", "other logic", "physical cells"]
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna|tie)")
SUM_TOLERANCE_MW = 1e-6
REPORT_TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def cell_class(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if REGISTER.match(cell):
        return "registers and latches"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if PHYSICAL.match(cell):
        return "physical cells"
    return "other logic"


def named_unit(instance):
    head, dot, _ = instance.partition(".")
    return head if dot else None


# Read the per-instance table
def read_table(path):
    try:
        source = open(path)
    except OSError as error:
        raise Failure(f"cannot read the power table {path}: {error.strerror}")
    rows = []
    with source:
        header = source.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: the header is not '{' '.join(HEADER)}'")
        seen = set()
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} columns where the header has {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power value is not a number: {' '.join(fields[2:])}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: a power value is not finite: {' '.join(fields[2:])}")
            if not fields[0] or not fields[1] or fields[0] in seen:
                raise Failure(f"{path}:{number}: the instance name is empty or repeated: {fields[0]!r}")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: the table has no rows")
    return rows


# Split a structural netlist into tokens
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        try:
            with open(path) as source:
                text = source.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read the netlist {path}: {getattr(error, 'strerror', None) or error}")
        self.items = list(tokens_of(text))
        self.at = 0
        try:
            self.parse()
        except IndexError:
            raise Failure(f"{path}: the netlist ends inside a statement")
        except ValueError:
            raise Failure(f"{path}: a range or bit select is not a number (token {self.at})")

    def fail(self, text):
        raise Failure(f"{self.path}: {text} (token {self.at})")

    def peek(self):
        return self.items[self.at]

    def take(self, kind=None, value=None):
        item = self.items[self.at]
        if (kind and item[0] != kind) or (value and item[1] != value):
            self.fail(f"expected {value or kind}, found '{item[1]}'")
        self.at += 1
        return item[1]

    def parse(self):
        modules = 0
        while self.at < len(self.items):
            if self.take("name") != "module":
                self.fail("expected module")
            modules += 1
            if modules > 1:
                self.fail("more than one module; the netlist must be flat")
            self.take("name")
            while self.take() != ";":
                pass
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take()
        if not modules:
            raise Failure(f"{self.path}: no module in the netlist")

    def range_of(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = int(self.take("number"))
        self.take("mark", ":")
        low = int(self.take("number"))
        self.take("mark", "]")
        return high, low

    def statement(self):
        keyword = self.take("name")
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            span = self.range_of()
            while True:
                name = self.take("name")
                if span:
                    self.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = keyword
                if self.take("mark") == ";":
                    return
        if keyword == "assign":
            left = self.expression()
            self.take("mark", "=")
            right = self.expression()
            if len(left) != len(right):
                self.fail("an assignment joins buses of unequal width")
            for one, other in zip(left, right):
                if one is not None and other is not None and one != other:
                    self.alias[one] = other
            self.take("mark", ";")
            return
        cell, instance = keyword, self.take("name")
        self.take("mark", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.cells[instance] = cell
        self.pins[instance] = pins

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take("mark") == "}":
                    return bits
        if kind == "number":
            self.take()
            return [None]
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number"))
                self.take("mark", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("mark", "]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def root(self, net):
        seen = {net}
        while net in self.alias and self.alias[net] not in seen:
            net = self.alias[net]
            seen.add(net)
        return net

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    # Find the drivers and loads of every net
    def connect(self):
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        for instance, pins in self.pins.items():
            for pin, bits in pins.items():
                for net in bits:
                    if net is None:
                        continue
                    net = self.root(net)
                    if pin in OUTPUT_PINS:
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
        self.output_ports = defaultdict(list)
        for bit in self.port_bits("output"):
            self.output_ports[self.root(bit)].append(bit)


# Trace the clock network from the clock ports, through clock gates
def clock_network(netlist, ports):
    missing = [port for port in ports if port not in netlist.ports]
    if missing:
        raise Failure(f"{netlist.path}: no clock port {', '.join(missing)}")
    found = set()
    gates = set()
    pending = [netlist.root(port) for port in ports]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if BUFFER.match(cell):
                found.add(instance)
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                gates.add(instance)
            else:
                continue
            for out in netlist.outputs[instance]:
                if out not in seen:
                    seen.add(out)
                    pending.append(out)
    return found, gates


# Give each cell without a unit the unit of most of the cells it drives
def attribute(netlist, unit_of, loose):
    sink_units = {}
    sink_ids = {}

    def sink(key, unit):
        if key not in sink_ids:
            sink_ids[key] = len(sink_ids)
            sink_units[sink_ids[key]] = unit
        return sink_ids[key]

    direct = {}
    children = {}
    for instance in loose:
        own, next_cells = set(), []
        for net in netlist.outputs.get(instance, []):
            for bit in netlist.output_ports.get(net, []):
                own.add(sink(("port", bit), "top"))
            for load, _ in netlist.loads.get(net, []):
                if load in loose:
                    next_cells.append(load)
                elif unit_of.get(load) not in (None, "clock tree", "physical"):
                    own.add(sink(("cell", load), unit_of[load]))
        direct[instance] = own
        children[instance] = next_cells

    reached = {}
    state = {}
    for start in loose:
        if start in state:
            continue
        state[start] = 1
        stack = [(start, iter(children[start]))]
        while stack:
            node, walk = stack[-1]
            for child in walk:
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(children[child])))
                    break
            else:
                stack.pop()
                union = set(direct[node])
                for child in children[node]:
                    # A child still on the stack closes a loop, and its sinks are left out here.
                    if state[child] == 2:
                        union |= reached[child]
                reached[node] = frozenset(union)
                state[node] = 2
                direct[node] = None

    units = {}
    for instance in loose:
        count = Counter(sink_units[key] for key in reached[instance])
        if count:
            best = max(count.values())
            units[instance] = min(unit for unit, number in count.items() if number == best)
        else:
            units[instance] = "unattributed"
    return units


def milliwatts(value):
    text = f"{value:.4f}"
    return text[1:] if text == "-0.0000" else text


def rst_table(headings, rows):
    width = [max(len(str(row[column])) for row in [headings, *rows]) for column in range(len(headings))]
    rule = "  ".join("=" * size for size in width)

    def line(row):
        cells = [str(value).ljust(size) if column == 0 else str(value).rjust(size)
                 for column, (value, size) in enumerate(zip(row, width))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headings), rule, *map(line, rows), rule])


def report_power(path):
    try:
        with open(path) as source:
            figure = json.load(source)["figures"]["power_mw"]
    except OSError as error:
        raise Failure(f"cannot read the report {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no figures.power_mw in the report")
    if not isinstance(figure, (int, float)):
        raise Failure(f"{path}: figures.power_mw is not a number")
    return float(figure)


def breakdown(arguments):
    started = time.time()
    progress(f"reading {arguments.table}")
    rows = read_table(arguments.table)
    progress(f"{len(rows)} instances, {sum(row[5] for row in rows) * 1e3:.4f} mW")

    classes = {row[0]: cell_class(row[1]) for row in rows}
    unit_of = {row[0]: named_unit(row[0]) for row in rows}
    by_fanout = set()
    netlist = None
    if arguments.netlist:
        progress(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        netlist.connect()
        progress(f"{len(netlist.cells)} cells, {len(netlist.ports)} ports")
        absent = [row[0] for row in rows if row[0] not in netlist.cells and classes[row[0]] != "physical cells"]
        if absent:
            raise Failure(f"{len(absent)} instances of the table are not in the netlist, such as {', '.join(absent[:3])}")
        extra = len(set(netlist.cells) - set(classes))
        if extra:
            progress(f"note: {extra} netlist cells are not in the table and are left out")
        clocks, gates = clock_network(netlist, arguments.clock_ports)
        clocks &= classes.keys()
        progress(f"clock network from {', '.join(arguments.clock_ports)}: {len(clocks)} buffers and inverters, "
                 f"{len(gates)} clock gates passed")
    else:
        clocks = {row[0] for row in rows if row[0].startswith("clkbuf_")}
        progress(f"no netlist: {len(clocks)} cells named clkbuf_* taken as the clock network")

    for name in clocks:
        classes[name] = "clock network"
        unit_of[name] = "clock tree"
    for name, unit in unit_of.items():
        if unit is None and classes[name] == "physical cells":
            unit_of[name] = "physical"
    loose = {name for name, unit in unit_of.items() if unit is None}
    if netlist:
        progress(f"tracing the fan-out of {len(loose)} cells without a unit")
        unit_of |= attribute(netlist, unit_of, loose)
        by_fanout = loose
    else:
        unit_of |= dict.fromkeys(loose, "unattributed")

    # Split the clock tree by the unit of the clocked cells it reaches
    feeds = attribute(netlist, unit_of, clocks) if netlist and clocks else {}

    # Sum by unit and by class
    unit_power = defaultdict(float)
    unit_cells = Counter()
    unit_traced = Counter()
    unit_traced_power = defaultdict(float)
    class_parts = {name: [0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    class_cells = Counter()
    total = 0.0
    for name, _, internal, switching, leakage, watts in rows:
        unit = unit_of[name]
        unit_power[unit] += watts
        unit_cells[unit] += 1
        if name in by_fanout:
            unit_traced[unit] += 1
            unit_traced_power[unit] += watts
        parts = class_parts[classes[name]]
        for index, value in enumerate((internal, switching, leakage, watts)):
            parts[index] += value
        class_cells[classes[name]] += 1
        total += watts
    total_mw = total * 1e3
    unit_sum = sum(unit_power.values()) * 1e3
    class_sum = sum(parts[3] for parts in class_parts.values()) * 1e3
    for label, value in (("units", unit_sum), ("classes", class_sum)):
        if abs(value - total_mw) > SUM_TOLERANCE_MW:
            raise Failure(f"the rows of the {label} add up to {value:.6f} mW, and the table to {total_mw:.6f} mW")
    if sum(unit_cells.values()) != len(rows) or sum(class_cells.values()) != len(rows):
        raise Failure("a table row is missing from the sums")
    if arguments.report:
        recorded = report_power(arguments.report)
        if abs(recorded - total_mw) > REPORT_TOLERANCE_MW:
            raise Failure(f"the table adds up to {total_mw:.4f} mW, and the report gives {recorded:.4f} mW")
        progress(f"the total agrees with the report's {recorded:.4f} mW")

    # Format the tables
    traced_cells = sum(unit_traced.values())
    traced_mw = sum(unit_traced_power.values()) * 1e3
    unit_rows = []
    for unit in sorted(unit_power, key=lambda unit: (-unit_power[unit], unit)):
        unit_rows.append([unit, unit_cells[unit], milliwatts(unit_power[unit] * 1e3), f"{100 * unit_power[unit] / total:.2f}",
                          unit_traced[unit], milliwatts(unit_traced_power[unit] * 1e3)])
    unit_rows.append(["total", len(rows), milliwatts(total_mw), "100.00", traced_cells, milliwatts(traced_mw)])
    if not netlist:
        unit_rows = [row[:4] for row in unit_rows]
    class_rows = []
    for name in CLASSES:
        internal, switching, leakage, watts = (value * 1e3 for value in class_parts[name])
        class_rows.append([name, class_cells[name], *map(milliwatts, (internal, switching, leakage, watts)),
                           f"{100 * watts / total_mw:.2f}"])
    sums = [sum(class_parts[name][index] for name in CLASSES) * 1e3 for index in range(4)]
    class_rows.append(["total", len(rows), *map(milliwatts, sums), "100.00"])

    feed_power = defaultdict(float)
    feed_cells = Counter()
    for name, _, _, _, _, watts in rows:
        if name in feeds:
            feed_power[feeds[name]] += watts
            feed_cells[feeds[name]] += 1
    feed_rows = [[unit, feed_cells[unit], milliwatts(feed_power[unit] * 1e3)]
                 for unit in sorted(feed_power, key=lambda unit: (-feed_power[unit], unit))]
    feed_rows.append(["total", sum(feed_cells.values()), milliwatts(sum(feed_power.values()) * 1e3)])

    sources = [arguments.table] + ([arguments.netlist] if arguments.netlist else [])
    if netlist:
        clock_rule = (f"The clock network is every buffer and inverter reached from {' and '.join(arguments.clock_ports)} "
                      "through buffers, inverters and clock-gate outputs in the netlist.")
        unit_rule = ("A cell named u_NAME.rest belongs to unit u_NAME. Every other cell but the clock network and the "
                     "physical cells is given the unit of most of the named cells and output ports (unit top) "
                     "that it drives through cells of its own kind.")
        traced_line = (f"{traced_cells} cells of {traced_mw:.4f} mW were attributed by fan-out, "
                       f"{unit_cells['unattributed']} of them reaching no named cell or port.")
    else:
        clock_rule = "No netlist was given, so the clock network is taken to be the cells named clkbuf_*."
        unit_rule = ("A cell named u_NAME.rest belongs to unit u_NAME. Without a netlist, every other cell but the "
                     "clock network and the physical cells is left unattributed.")
        traced_line = f"{unit_cells['unattributed']} cells of {unit_power['unattributed'] * 1e3:.4f} mW are unattributed."
    text = "\n".join([
        f".. Written by scripts/power_breakdown.py from {' and '.join(sources)}",
        "",
        clock_rule + " " + unit_rule + " " + traced_line,
        "",
        rst_table(["Unit", "Cells", "Power (mW)", "Share (%)", "By fan-out (cells)", "By fan-out (mW)"][:len(unit_rows[0])], unit_rows),
        "",
        rst_table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Power (mW)", "Share (%)"], class_rows),
        "",
        *(["The clock tree by the unit that most of the clocked cells below each buffer or inverter belong to:",
           "", rst_table(["Unit fed", "Cells", "Power (mW)"], feed_rows), ""] if feeds else []),
        f"total_mw {total_mw:.6f}",
        "",
    ])
    if arguments.out:
        with open(arguments.out, "w") as target:
            target.write(text)
        progress(f"wrote {arguments.out}")
        print(f"total_mw {total_mw:.6f}")
    else:
        print(text, end="")
    progress(f"done in {time.time() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(
        description="Sum the sign-off power table (power/instances.tsv) by unit and by class.",
        epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", help="flat structural Verilog of the same layout, for the clock network and the fan-out")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the total must match")
    parser.add_argument("--clock-ports", default="clk,pclk", type=lambda text: [port for port in text.split(",") if port],
                        help="clock ports to trace from (default: clk,pclk)")
    parser.add_argument("--out", help="RST file to write; standard output if left out")
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except Failure as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
