#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE_MW = 0.01

STD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
SRAM = re.compile(r"^fakeram\w*$")
FAMILIES = (
    ("physical", re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")),
    ("clock gates", re.compile(r"^ICG")),
    ("registers", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("repeaters", re.compile(r"^(BUF|INV|HB\d|CKINV)")),
    ("combinational", re.compile(r"^(A2O1A1|O2A1O1I|AOI?\d|OAI?\d|N?AND\d|N?OR\d|XN?OR\d|MAJI?x|FAx|HAx)")),
)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload)|_(clock|clk)(_delay_\d+)?$")
ENABLE_FLOP = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_[A-Z0-9]*_$")

KINDS = ("SRAM macros, Liberty", "SRAM macros, fixed allowance", "hardened partitions",
         "clock tree buffers", "clock gates", "registers", "repeaters", "combinational",
         "physical")
TOP_LEVEL = "top level"


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


# report
def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return report


# per-instance table
def read_table(path):
    rows = []
    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error}")
    with file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        place = [header.index(name) for name in COLUMNS]
        for line_number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(header):
                raise Failure(f"{where}: {len(fields)} fields, the header has {len(header)}")
            name, cell, *values = (fields[index] for index in place)
            if not name or not cell:
                raise Failure(f"{where}: empty instance or cell")
            internal, switching, leakage, total = (number(value, where) for value in values)
            # the total is the timer's own sum, so allow for rounding
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{where}: total_w {total} is not the sum of its parts")
            rows.append((name, cell, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    if not rows:
        raise Failure(f"{path}: no rows")
    names = Counter(row[0] for row in rows)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        raise Failure(f"{path}: instance {repeated[0]} appears {names[repeated[0]]} times")
    return rows


# gate-level netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=]|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.aliases = {}


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    statement = []
    for token in tokens:
        if token in (";", "endmodule"):
            if statement:
                parse_statement(netlist, statement, path)
            statement = []
            if token == "endmodule" and netlist.module is None:
                raise Failure(f"{path}: endmodule before module")
        else:
            statement.append(token)
    if statement:
        raise Failure(f"{path}: unterminated statement starting '{' '.join(statement[:4])}'")
    if netlist.module is None or not netlist.cells:
        raise Failure(f"{path}: no module with instances")
    return netlist


def bit_range(tokens, position, where):
    if tokens[position:position + 1] != ["["]:
        return None, position
    try:
        high, colon, low, close = tokens[position + 1:position + 5]
        if colon != ":" or close != "]":
            raise ValueError
        return (int(high), int(low)), position + 5
    except ValueError:
        raise Failure(f"{where}: cannot read the range at '{' '.join(tokens[position:position + 5])}'")


def expand(name, bits):
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_statement(netlist, tokens, path):
    keyword = tokens[0]
    where = f"{path}: {' '.join(tokens[:3])}"
    if keyword == "module":
        if netlist.module is not None:
            raise Failure(f"{path}: a second module {plain(tokens[1])}, the netlist must be flat")
        netlist.module = plain(tokens[1])
    elif keyword in ("input", "output", "inout", "wire"):
        bits, position = bit_range(tokens, 1, where)
        names = [plain(token) for token in tokens[position:] if token != ","]
        for name in names:
            if keyword in ("output", "inout"):
                netlist.outputs.update(expand(name, bits))
    elif keyword == "assign":
        nets, position = reference(tokens, 1, where)
        if tokens[position:position + 1] != ["="]:
            raise Failure(f"{where}: cannot read the assignment")
        sources, position = reference(tokens, position + 1, where)
        if position != len(tokens) or len(nets) != len(sources):
            raise Failure(f"{where}: cannot read the assignment")
        for net, source in zip(nets, sources):
            if net is not None and source is not None:
                netlist.aliases[net] = source
    else:
        if netlist.module is None:
            raise Failure(f"{where}: instance outside a module")
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Failure(f"{where}: cannot read the instance")
        cell, name = plain(tokens[0]), plain(tokens[1])
        pins = []
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Failure(f"{path}: {name}: cannot read the connection at '{' '.join(tokens[position:position + 4])}'")
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                position += 4
                continue
            nets, position = reference(tokens, position + 3, f"{path}: {name}")
            if tokens[position] != ")":
                raise Failure(f"{path}: {name}: cannot read pin {pin}")
            position += 1
            pins.extend((pin, net) for net in nets if net is not None)
        if name in netlist.cells:
            raise Failure(f"{path}: instance {name} appears twice")
        netlist.cells[name] = cell
        netlist.pins[name] = pins


def reference(tokens, position, where):
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while True:
            part, position = reference(tokens, position, where)
            nets.extend(part)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return nets, position + 1
            else:
                raise Failure(f"{where}: cannot read the concatenation at '{tokens[position]}'")
    if "'" in token:
        return [None], position + 1
    if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
        raise Failure(f"{where}: cannot read the net at '{token}'")
    name = plain(token)
    if tokens[position + 1:position + 2] == ["["]:
        if tokens[position + 3] == "]":
            return [f"{name}[{int(tokens[position + 2])}]"], position + 4
        bits, after = bit_range(tokens, position + 1, where)
        return expand(name, bits), after
    return [name], position + 1


# kinds
def family(cell):
    match = STD_CELL.match(cell)
    if not match:
        return None
    for kind, pattern in FAMILIES:
        if pattern.match(match.group(1)):
            return kind
    raise Failure(f"cell {cell} belongs to no known family")


def classify(rows, netlist, partitions):
    kinds = {}
    for name, cell, *_ in rows:
        kind = family(cell)
        if kind is None:
            if SRAM.match(cell):
                kind = "SRAM"
            elif cell in partitions:
                kind = "hardened partitions"
            else:
                raise Failure(f"instance {name}: cell {cell} is neither a standard cell nor an SRAM,"
                              f" and no partition report was given for it (--partition {cell}=REPORT)")
        # the netlist leaves out cells without signal pins
        if name not in netlist.cells and (kind != "physical" or cell.startswith("TIE")):
            raise Failure(f"instance {name} ({cell}) is missing from the netlist")
        kinds[name] = kind
    for name in netlist.cells:
        if name not in kinds:
            raise Failure(f"instance {name} of the netlist has no row in the table")
    return kinds


# connectivity
class Graph:
    def __init__(self, netlist, kinds):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, pins in netlist.pins.items():
            standard = STD_CELL.match(netlist.cells[name]) is not None
            for pin, net in pins:
                net = self.resolve(net)
                if standard and pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise Failure(f"net {net} is driven by {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def input_net(self, name):
        nets = [self.resolve(net) for pin, net in self.netlist.pins[name] if pin not in OUTPUT_PINS]
        return nets[0] if len(nets) == 1 else None


def clock_tree(graph, kinds):
    named = {name for name, kind in kinds.items()
             if kind in ("repeaters", "combinational") and CLOCK_TREE_NAME.search(name)}
    traced = set()
    pending = []
    for name, pins in graph.netlist.pins.items():
        if kinds[name] in ("registers", "clock gates", "SRAM", "hardened partitions"):
            pending.extend(graph.resolve(net) for pin, net in pins if pin in CLOCK_PINS)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in graph.driver:
            continue
        seen.add(net)
        name = graph.driver[net][0]
        if kinds[name] == "repeaters" or name in named:
            traced.add(name)
            upstream = graph.input_net(name)
            if upstream is not None:
                pending.append(upstream)
    return named, traced


def gated(graph, kinds, register):
    nets = [graph.resolve(net) for pin, net in graph.netlist.pins.get(register, []) if pin in CLOCK_PINS]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net not in graph.driver:
            continue
        seen.add(net)
        name = graph.driver[net][0]
        if kinds[name] == "clock gates":
            return True
        if kinds[name] in ("repeaters", "clock tree buffers"):
            upstream = graph.input_net(name)
            if upstream is not None:
                nets.append(upstream)
    return False


# units
def name_unit(name):
    return name.split(".", 1)[0] if "." in name else None


def assign_units(graph, kinds, macros):
    units, rules = {}, {}
    walked = []
    for name, kind in kinds.items():
        unit = name_unit(name)
        if kind == "clock tree buffers":
            units[name], rules[name] = "clock tree", "clock tree"
        elif kind == "physical" and name not in graph.netlist.cells:
            units[name], rules[name] = "physical", "physical cell"
        elif unit is not None:
            units[name], rules[name] = unit, "hierarchical name"
        elif kind in macros:
            units[name], rules[name] = name, "macro instance"
        elif kind in ("registers", "clock gates"):
            units[name], rules[name] = TOP_LEVEL, "top-level register"
        else:
            walked.append(name)

    index = {}
    reached = {}
    loops = 0
    empty = (frozenset(), False)
    for start in walked:
        if start in reached:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            children = [load for net in graph.outputs[name] for load, _ in graph.loads[net]]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for child in children:
                    if child in units or child in reached:
                        continue
                    if child in active:
                        loops += 1
                        continue
                    stack.append((child, False))
                continue
            active.discard(name)
            sinks = set()
            found = []
            port = any(net in graph.netlist.outputs for net in graph.outputs[name])
            for child in children:
                if child in units:
                    sinks.add(index.setdefault(child, len(index)))
                else:
                    child_sinks, child_port = reached.get(child, empty)
                    found.append(child_sinks)
                    port = port or child_port
            # share the set of a lone unnamed load to keep buffer chains cheap
            if not sinks and len({id(part) for part in found}) == 1:
                reached[name] = (found[0], port)
            else:
                reached[name] = (frozenset(sinks.union(*found)), port)

    names = {number: name for name, number in index.items()}
    for name in walked:
        sinks, port = reached[name]
        votes = Counter(units[names[sink]] for sink in sinks)
        if votes:
            best = max(votes.values())
            leaders = sorted(unit for unit, count in votes.items() if count == best)
            units[name] = leaders[0]
            rules[name] = "sinks, tie broken alphabetically" if len(leaders) > 1 else "majority of sinks"
        elif port:
            units[name], rules[name] = "ports", "ports only"
        else:
            units[name], rules[name] = "no sink", "no sink"
    return units, rules, loops


# tables
def table(title, heads, rows, total=None):
    lines = [title, ""]
    cells = [heads] + rows + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(heads))]

    def line(row):
        first = str(row[0]).ljust(widths[0])
        return "  ".join([first] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]).rstrip()

    lines.append(line(heads))
    lines.append("  ".join("-" * width for width in widths))
    lines.extend(line(row) for row in rows)
    if total:
        lines.append("  ".join("-" * width for width in widths))
        lines.append(line(total))
    return "\n".join(lines) + "\n"


def mw(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off run by kind of cell and by unit.")
    parser.add_argument("--report", required=True, help="the run's report.json")
    parser.add_argument("--instances", required=True, help="the run's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the flat netlist that the power run read")
    parser.add_argument("--limits", help="the limits file with power.macro_mw, to check the SRAM allowance")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened partition's own sign-off report")
    parser.add_argument("--name", help="label of the configuration")
    arguments = parser.parse_args()

    report = read_report(arguments.report)
    figures = report["figures"]
    rows = read_table(arguments.instances)
    netlist = read_netlist(arguments.netlist)
    name = arguments.name or report.get("name", netlist.module)

    partitions = {}
    for entry in arguments.partition:
        cell, _, path = entry.partition("=")
        if not path:
            raise Failure(f"--partition {entry}: expected CELL=REPORT")
        partitions[cell] = read_report(path)["figures"]["power_mw"]
    allowances = {}
    if arguments.limits:
        try:
            with open(arguments.limits, "rb") as file:
                limits = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"{arguments.limits}: {error}")
        allowances = limits.get("power", {}).get("macro_mw", {})

    kinds = classify(rows, netlist, partitions)
    graph = Graph(netlist, kinds)
    named, traced = clock_tree(graph, kinds)
    for instance in named | traced:
        kinds[instance] = "clock tree buffers"

    # power of each kind
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    cells = {row[0]: row[1] for row in rows}
    for instance, cell, internal, switching, leakage, total in rows:
        kind = kinds[instance]
        key = "SRAM macros, Liberty" if kind == "SRAM" else kind
        entry = sums[key]
        entry[0] += 1
        for position, value in enumerate((internal, switching, leakage, total), 1):
            entry[position] += value

    sram = [instance for instance, kind in kinds.items() if kind == "SRAM"]
    hardened = [instance for instance, kind in kinds.items() if kind == "hardened partitions"]
    table_total = sum(row[5] for row in rows)
    table_macros = sums["SRAM macros, Liberty"][4] + sums["hardened partitions"][4]
    beyond = figures["macro_power_mw"] - table_macros
    partition_power = {instance: partitions[cells[instance]] for instance in hardened}
    partition_total = sum(partition_power.values())
    allowance_total = beyond - partition_total
    if sram and arguments.limits:
        missing = sorted({cells[instance] for instance in sram} - set(allowances))
        if missing:
            raise Failure(f"{arguments.limits}: no power.macro_mw for {', '.join(missing)}")
        expected = sum(allowances[cells[instance]] for instance in sram)
        if abs(expected - allowance_total) > TOLERANCE_MW:
            raise Failure(f"the SRAM allowance is {allowance_total:.3f} mW, and the limits give {expected:.3f} mW")
    if not sram and abs(allowance_total) > TOLERANCE_MW:
        raise Failure(f"macro_power_mw exceeds the table's macros and the partitions' own figures by "
                      f"{allowance_total:.3f} mW, with no SRAM at this level")
    if arguments.limits:
        allowance = {instance: allowances[cells[instance]] for instance in sram}
    else:
        allowance = {instance: allowance_total / len(sram) for instance in sram}
    sums["SRAM macros, fixed allowance"] = [len(sram), None, None, None, sum(allowance.values())]
    hardened_entry = sums["hardened partitions"]
    hardened_entry[0] = len(hardened)
    hardened_entry[4] += partition_total

    # checks against the report
    problems = []
    for position, figure in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        value = sum(row[position + 1] for row in rows)
        if abs(value - figures[figure]) > TOLERANCE_MW:
            problems.append(f"the table's {figure[:-9]} power is {value:.3f} mW, the report {figures[figure]:.3f} mW")
    grand = sum(sums[kind][4] for kind in KINDS)
    if abs(grand - figures["power_mw"]) > TOLERANCE_MW:
        problems.append(f"the kinds add up to {grand:.3f} mW, and power_mw is {figures['power_mw']:.3f} mW")

    # units
    macro_kinds = ("SRAM", "hardened partitions")
    units, rules, loops = assign_units(graph, kinds, macro_kinds)
    unit_columns = ("macros", "registers", "clock gates", "repeaters", "combinational", "other")
    column_of = {"SRAM": "macros", "hardened partitions": "macros", "registers": "registers",
                 "clock gates": "clock gates", "repeaters": "repeaters", "combinational": "combinational",
                 "clock tree buffers": "other", "physical": "other"}
    by_unit = defaultdict(lambda: defaultdict(float))
    count_unit = Counter()
    for instance, cell, internal, switching, leakage, total in rows:
        unit = units[instance]
        extra = allowance.get(instance, 0.0) + partition_power.get(instance, 0.0)
        by_unit[unit][column_of[kinds[instance]]] += total + extra
        count_unit[unit] += 1
    unit_total = sum(sum(columns.values()) for columns in by_unit.values())
    if abs(unit_total - figures["power_mw"]) > TOLERANCE_MW:
        problems.append(f"the units add up to {unit_total:.3f} mW, and power_mw is {figures['power_mw']:.3f} mW")

    # flops
    flops = defaultdict(Counter)
    for instance, kind in kinds.items():
        if kind != "registers":
            continue
        enable = ENABLE_FLOP.search(instance) is not None
        behind = gated(graph, kinds, instance)
        counts = flops[units[instance]]
        counts["flops"] += 1
        counts["enable"] += enable
        counts["gated"] += behind
        counts["both"] += enable and behind

    # output
    output = [f"{name}: {figures['power_mw']:.3f} mW (power_mw of {arguments.report})", ""]
    kind_rows = []
    for kind in KINDS:
        count, internal, switching, leakage, total = sums[kind]
        kind_rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(total)])
    total_row = ["total", sum(sums[kind][0] for kind in KINDS if kind != "SRAM macros, fixed allowance"),
                 mw(sum(row[2] for row in rows)), mw(sum(row[3] for row in rows)), mw(sum(row[4] for row in rows)),
                 mw(grand)]
    output.append(table("By kind (mW)", ["kind", "cells", "internal", "switching", "leakage", "total"],
                        kind_rows, total_row))

    output.append(f"The table holds {table_total:.3f} mW. macro_power_mw is {figures['macro_power_mw']:.3f} mW, "
                  f"of which {table_macros:.3f} mW are the macros' rows of the table.")
    if sram:
        per = sorted({round(value, 3) for value in allowance.values()})
        source = f"power.macro_mw of {arguments.limits}" if arguments.limits else "the remainder"
        output.append(f"The fixed allowance of {', '.join(f'{value:.3f}' for value in per)} mW per SRAM "
                      f"({source}) appears in power_mw and macro_power_mw only, never in the table nor in "
                      f"internal_, switching_ or leakage_power_mw.")
    if hardened:
        per = ", ".join(f"{cell} {power:.3f} mW" for cell, power in sorted(partitions.items()))
        output.append(f"Each hardened partition counts with its own sign-off figure ({per}), which appears in "
                      f"power_mw and macro_power_mw only, its rows of the table being {sums['hardened partitions'][4] - partition_total:.3f} mW.")
    output.append("")

    macro_rows = []
    row_of = {row[0]: row for row in rows if kinds[row[0]] in macro_kinds}
    for instance in sorted(sram + hardened):
        row = row_of[instance]
        added = allowance.get(instance, partition_power.get(instance, 0.0))
        macro_rows.append([instance, row[1], mw(row[2]), mw(row[3]), mw(row[4]), mw(row[5]), mw(added),
                           mw(row[5] + added)])
    if macro_rows:
        output.append(table("Macros (mW)", ["instance", "cell", "internal", "switching", "leakage", "table",
                                            "added", "total"], macro_rows))

    group_rows = [
        ["clock tree buffers + clock gates", mw(sums["clock tree buffers"][4] + sums["clock gates"][4]),
         "clock_power_mw", mw(figures["clock_power_mw"])],
        ["registers", mw(sums["registers"][4]), "sequential_power_mw", mw(figures["sequential_power_mw"])],
        ["repeaters + combinational + physical",
         mw(sums["repeaters"][4] + sums["combinational"][4] + sums["physical"][4]),
         "combinational_power_mw", mw(figures["combinational_power_mw"])],
        ["macros, allowance and partitions", mw(sums["SRAM macros, Liberty"][4] + sums["hardened partitions"][4]
                                                + sums["SRAM macros, fixed allowance"][4]),
         "macro_power_mw", mw(figures["macro_power_mw"])],
    ]
    output.append(table("Kinds beside the report's groups (mW)", ["kinds", "here", "figure", "report"], group_rows))

    unit_rows = []
    for unit in sorted(by_unit, key=lambda unit: (-sum(by_unit[unit].values()), unit)):
        columns = by_unit[unit]
        unit_rows.append([unit, count_unit[unit]] + [mw(columns[column]) for column in unit_columns]
                         + [mw(sum(columns.values()))])
    unit_sum = ["total", sum(count_unit.values())] + \
        [mw(sum(by_unit[unit][column] for unit in by_unit)) for column in unit_columns] + [mw(unit_total)]
    output.append(table("By unit (mW, other = clock tree buffers and physical cells)",
                        ["unit", "cells"] + list(unit_columns) + ["total"], unit_rows, unit_sum))

    rule_counts = Counter(rules.values())
    order = ("hierarchical name", "macro instance", "top-level register", "majority of sinks",
             "sinks, tie broken alphabetically", "ports only", "no sink", "clock tree", "physical cell")
    rule_rows = [[rule, rule_counts[rule]] for rule in order]
    output.append(table("Unit rules", ["rule", "cells"], rule_rows, ["total", sum(rule_counts.values())]))
    output.append(f"Clock tree buffers: {len(named)} by name, {len(traced)} found on clock pins' fan-in, "
                  f"{len(traced - named)} of them not named as such, {len(named - traced)} named but not found.")
    if loops:
        output.append(f"The walk cut {loops} loops through unnamed cells.")
    output.append("")

    flop_rows = []
    for unit in sorted(flops):
        counts = flops[unit]
        flop_rows.append([unit, counts["flops"], counts["enable"], counts["gated"], counts["both"]])
    flop_total = ["total"] + [sum(flops[unit][key] for unit in flops) for key in ("flops", "enable", "gated", "both")]
    output.append(table("Flip-flops by unit", ["unit", "flops", "enable mux", "behind clock gate", "both"],
                        flop_rows, flop_total))

    print("\n".join(output), end="")
    if problems:
        for problem in problems:
            print(f"BREAKDOWN FAIL: {problem}", file=sys.stderr)
        return 1
    print("BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"BREAKDOWN FAIL: {error}", file=sys.stderr)
        sys.exit(1)
