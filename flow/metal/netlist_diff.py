#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

SPLIT = 20
MAX_EXACT = 32
SIMULATION_BITS = 4096

# spare functions that the layout may hold, in order of preference
SPARE_GATES = {
    "and2": lambda a, b, mask: a & b,
    "or2": lambda a, b, mask: a | b,
    "nand2": lambda a, b, mask: mask ^ (a & b),
    "nor2": lambda a, b, mask: mask ^ (a | b),
    "xor2": lambda a, b, mask: a ^ b,
}


class MappingError(Exception):
    pass


# liberty
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start, end):
    """(kind, name, body start, body end) of each group directly inside text[start:end]."""
    pattern = re.compile(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index, brace)
            if opening != -1:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"\b" + name + r'\s*:\s*"([^"]*)"', text)
    return match.group(1) if match else None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for kind, name, start, end in groups(text, 0, len(text)):
            if kind != "library":
                continue
            for cell_kind, cell, cell_start, cell_end in groups(text, start, end):
                if cell_kind != "cell" or cell not in wanted or cell in cells:
                    continue
                cells[cell] = read_cell(text, cell_start, cell_end)
    return cells


def read_cell(text, start, end):
    cell = {"inputs": [], "outputs": {}, "state": None, "next_state": None, "kind": "logic"}
    body = text[start:end]
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "gate"
    for kind, name, group_start, group_end in groups(text, start, end):
        inner = text[group_start:group_end]
        if kind in ("pin", "bus"):
            direction = re.search(r"\bdirection\s*:\s*(\w+)", inner)
            direction = direction.group(1) if direction else ""
            if direction == "input":
                cell["inputs"].append(name)
            elif direction == "output":
                cell["outputs"][name] = attribute(inner, "function")
        elif kind == "ff":
            cell["kind"] = "flop"
            cell["state"] = [part.strip() for part in name.split(",")]
            cell["next_state"] = attribute(inner, "next_state")
        elif kind in ("latch", "statetable"):
            cell["kind"] = "other"
    return cell


# boolean expressions of liberty, as nested tuples
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise MappingError("unbalanced function " + text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    node = parse_or()
    if position != len(tokens):
        raise MappingError("function not understood: " + text)
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def net_name(tokens):
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[":
        name += "[" + tokens[2] + "]"
    elif len(tokens) != 1:
        raise MappingError("connection not understood: " + " ".join(tokens))
    return name


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
    netlist = {"inputs": set(), "outputs": set(), "instances": {}}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        read_statement(statement, netlist)
        statement = []
    return netlist


def read_statement(statement, netlist):
    if statement and statement[0] == "assign":
        raise MappingError("assign statements are not read: " + " ".join(statement))
    if statement and statement[0] == "endmodule":
        raise MappingError("a netlist of more than one module is not read")
    if not statement or statement[0] in ("module", "wire"):
        return
    if statement[0] in ("input", "output", "inout"):
        bits = None
        names = statement[1:]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            bits = range(min(high, low), max(high, low) + 1)
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            name = name.lstrip("\\")
            expanded = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
            netlist["inputs" if statement[0] == "input" else "outputs"].update(expanded)
        return
    cell = statement[0]
    instance = statement[1].lstrip("\\")
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            close = index + 3
            while True:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                close += 1
            inside = statement[index + 3:close]
            if inside and inside[0] == "{":
                # a bus of a macro, most significant bit first
                bits = []
                current = []
                for token in inside[1:-1] + [","]:
                    if token == ",":
                        bits.append(net_name(current))
                        current = []
                    else:
                        current.append(token)
                for offset, net in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = net
            elif inside:
                pins[pin] = net_name(inside)
            index = close + 1
        else:
            index += 1
    netlist["instances"][instance] = (cell, pins)


# functions of nets over leaves: registers by instance name, input ports,
# constants, and the outputs of macros and clock gates
class Design:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.driver = {}
        self.loads = {}
        self.parsed = {}
        for instance, (cell, pins) in netlist["instances"].items():
            description = cells.get(cell)
            outputs = description["outputs"] if description else {}
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.support_cache = {}

    def function(self, cell, text):
        key = (cell, text)
        if key not in self.parsed:
            self.parsed[key] = parse_function(text)
        return self.parsed[key]

    def leaf(self, net):
        """('const', value), ('var', name, inverted) or None for logic."""
        if net in self.netlist["inputs"]:
            if net in self.constants:
                return ("const", self.constants[net])
            return ("var", "port " + net, False)
        if net not in self.driver:
            if net in self.netlist["outputs"]:
                raise MappingError("output %s has no driver" % net)
            raise MappingError("net %s has no driver" % net)
        instance, pin = self.driver[net]
        cell_name, pins = self.netlist["instances"][instance]
        cell = self.cells.get(cell_name)
        if cell is None or cell["kind"] in ("gate", "other") or cell["outputs"].get(pin.split("[")[0]) is None:
            return ("var", "pin %s/%s" % (instance, pin), False)
        if cell["kind"] == "flop":
            return ("var", "register " + instance, self.flop_inverted(cell_name, cell, pin))
        return None

    def flop_inverted(self, cell_name, cell, pin):
        """Whether the pin gives the complement of the value sampled from D."""
        first, second = cell["state"]
        values = {name: 0 for name in cell["inputs"]}
        values["D"] = 1
        state = evaluate(self.function(cell_name, cell["next_state"]), values, 1)
        output = self.function(cell_name, cell["outputs"][pin])
        value = evaluate(output, {first: state, second: 1 - state}, 1)
        return value == 0

    def support(self, net):
        if net in self.support_cache:
            return self.support_cache[net]
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.support_cache:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.support_cache[current] = frozenset([leaf[1]]) if leaf[0] == "var" else frozenset()
                continue
            instance, pin = self.driver[current]
            cell_name, pins = self.netlist["instances"][instance]
            inputs = [self.input_net(instance, name) for name in self.cells[cell_name]["inputs"]]
            pending = [item for item in inputs if item is not None and item not in self.support_cache]
            if pending:
                stack.append(current)
                stack.extend(pending)
                if len(stack) > 10_000_000:
                    raise MappingError("cone of %s does not end" % net)
                continue
            self.support_cache[current] = frozenset().union(*[self.support_cache[item] for item in inputs if item])
        return self.support_cache[net]

    def input_net(self, instance, pin):
        cell_name, pins = self.netlist["instances"][instance]
        if pin not in pins:
            raise MappingError("input %s/%s is unconnected" % (instance, pin))
        return pins[pin]

    def values(self, nets, variables, mask):
        """Value of each net given each leaf variable's pattern."""
        cache = {}
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    if leaf[0] == "const":
                        cache[current] = mask if leaf[1] else 0
                    else:
                        value = variables[leaf[1]]
                        cache[current] = mask ^ value if leaf[2] else value
                    stack.pop()
                    continue
                instance, pin = self.driver[current]
                cell_name, pins = self.netlist["instances"][instance]
                cell = self.cells[cell_name]
                inputs = {name: self.input_net(instance, name) for name in cell["inputs"]}
                pending = [item for item in inputs.values() if item not in cache]
                if pending:
                    stack.extend(pending)
                    continue
                function = self.function(cell_name, cell["outputs"][pin])
                cache[current] = evaluate(function, {name: cache[item] for name, item in inputs.items()}, mask)
                stack.pop()
        return cache

    def cone(self, net):
        """Every net of the cone behind net, up to its leaves."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            instance, pin = self.driver[current]
            cell_name, pins = self.netlist["instances"][instance]
            stack.extend(self.input_net(instance, name) for name in self.cells[cell_name]["inputs"])
        return seen


def exact_patterns(variables):
    count = len(variables)
    width = 1 << count
    mask = (1 << width) - 1
    patterns = {}
    for index, name in enumerate(sorted(variables)):
        run = 1 << index
        block = ((1 << run) - 1) << run
        length = 2 * run
        while length < width:
            block |= block << length
            length *= 2
        patterns[name] = block & mask
    return patterns, mask


def exact_runs(support):
    """Truth tables over the first SPLIT leaves, once for each value of the
    others, so that a wide cone is proved in slices."""
    names = sorted(support)
    low, high = names[:SPLIT], names[SPLIT:]
    base, mask = exact_patterns(low)
    for bits in range(1 << len(high)):
        patterns = dict(base)
        for index, name in enumerate(high):
            patterns[name] = mask if bits >> index & 1 else 0
        yield patterns, mask


def random_patterns(variables, generator):
    mask = (1 << SIMULATION_BITS) - 1
    return {name: generator.getrandbits(SIMULATION_BITS) for name in sorted(variables)}, mask


def one_input(design, instance):
    """'buffer' or 'inverter' for a one-input cell, else None."""
    cell_name, pins = design.netlist["instances"][instance]
    cell = design.cells.get(cell_name)
    if cell is None or cell["kind"] != "logic" or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    function = design.function(cell_name, next(iter(cell["outputs"].values())))
    pin = cell["inputs"][0]
    if function == ("var", pin):
        return "buffer"
    if function == ("not", ("var", pin)):
        return "inverter"
    return None


def describe(support, value, patterns, mask):
    """A short name for a function: a register, its complement, or the
    registers and ports that it reads."""
    for name, pattern in patterns.items():
        if value == pattern:
            return name
        if value == mask ^ pattern:
            return "not " + name
    return "function of %d leaves" % len(support)


def main():
    parser = argparse.ArgumentParser(description="change list of a metal-only ECO")
    parser.add_argument("--synth", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and block")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held constant, NAME=0 or NAME=1")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports left out, * allowed")
    parser.add_argument("--changes", required=True, help="change list written for the layout stage")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    constants = {}
    for item in arguments.hold:
        name, value = item.split("=")
        constants[name] = int(value)
    ignored = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in arguments.ignore]

    synth_netlist = read_verilog(arguments.synth)
    layout_netlist = read_verilog(arguments.layout)
    wanted = {cell for netlist in (synth_netlist, layout_netlist) for cell, pins in netlist["instances"].values()}
    cells = read_liberty(arguments.lib, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise MappingError("cells without a Liberty view: " + ", ".join(missing[:10]))
    synth = Design(synth_netlist, cells, constants)
    layout = Design(layout_netlist, cells, constants)

    if synth_netlist["outputs"] != layout_netlist["outputs"] or synth_netlist["inputs"] != layout_netlist["inputs"]:
        raise MappingError("the netlists differ in their ports")
    ports = sorted(port for port in layout_netlist["outputs"] if not any(p.match(port) for p in ignored))

    # every output, by truth table where its cone is small and by random
    # patterns where it is not
    generator = random.Random(arguments.seed)
    changed = []
    unchanged_exact = 0
    unchanged_simulated = 0
    for port in ports:
        support = synth.support(port) | layout.support(port)
        if len(support) <= SPLIT:
            patterns, mask = exact_patterns(support)
        else:
            patterns, mask = random_patterns(support, generator)
        new = synth.values([port], patterns, mask)[port]
        old = layout.values([port], patterns, mask)[port]
        if new == old:
            if len(support) <= SPLIT:
                unchanged_exact += 1
            else:
                unchanged_simulated += 1
            continue
        for name in sorted(synth.support(port)):
            kind, item = name.split(" ", 1)
            if kind != "port" and item.split("/")[0] not in layout_netlist["instances"]:
                raise MappingError("%s reads %s, which the layout lacks" % (port, name))
        if len(support) > MAX_EXACT:
            raise MappingError("%s changed, and its cone reads %d leaves, more than the %d taken exactly"
                               % (port, len(support), MAX_EXACT))
        changed.append((port, support))

    # candidate inputs: nets of every output cone of the layout
    candidates = set()
    for port in layout_netlist["outputs"]:
        candidates |= layout.cone(port)
    candidates -= layout_netlist["outputs"]

    classes = {}
    changes = []
    for port, support in changed:
        options = []
        for cut_pin, data, invert in cuts(layout, port):
            option = make_option(synth, layout, port, support, candidates, cut_pin, data, invert, generator)
            if option:
                options.append(option)
        if not options:
            raise MappingError("%s: no spare gate of %s makes the new function from its old one and a net of the layout"
                               % (port, ", ".join(SPARE_GATES)))
        for option in options:
            nets = option["second"]
            number = next((known for known, known_nets in classes.items() if known_nets == nets), None)
            if number is None:
                number = len(classes) + 1
                classes[number] = nets
            option["class"] = number
        served = sorted(name.split(" ", 1)[1] for name in support if name.startswith("register ")
                        and name in layout.support(options[0]["data"]))
        changes.append((port, served, options))

    with open(arguments.changes, "w") as handle:
        for number, nets in sorted(classes.items()):
            handle.write("class %d {%s}\n" % (number, " ".join("{%s}" % net for net in nets)))
        for port, served, options in changes:
            handle.write("change {%s} {%s}\n" % (port, " ".join("{%s}" % name for name in served)))
            for option in options:
                cut = option["cut"] or ("", "")
                handle.write("option {%s} %s {%s} {%s} {%s} %d {%s} {%s}\n" % (port, option["gate"], cut[0], cut[1], option["data"],
                                                                          option["class"], option["data_name"], option["other_name"]))

    print("outputs compared: %d, %d unchanged by truth table, %d unchanged by %d random patterns"
          % (len(ports), unchanged_exact, unchanged_simulated, SIMULATION_BITS))
    print("outputs changed: %d" % len(changes))
    for port, served, options in changes:
        for index, option in enumerate(options):
            where = "%s/%s" % option["cut"] if option["cut"] else "port net"
            print("  %-14s %s(%s, %s) at %s, second input one of class %d (%d nets)"
                  % (port if index == 0 else "", option["gate"], option["data_name"], option["other_name"], where,
                     option["class"], len(classes[option["class"]])))


def cuts(layout, port):
    """Where a port's function can be taken off its old driver: at the input
    of each buffer or inverter of the chain that drives the port, from the
    port back towards its logic, or else at the port's own net."""
    found = []
    net = port
    invert = False
    while net in layout.driver:
        instance, pin = layout.driver[net]
        role = one_input(layout, instance)
        if not role:
            break
        cell_name, pins = layout.netlist["instances"][instance]
        input_pin = layout.cells[cell_name]["inputs"][0]
        invert ^= role == "inverter"
        found.append(((instance, input_pin), pins[input_pin], invert))
        net = pins[input_pin]
    if not found:
        found.append((None, port, False))
    found.reverse()
    return found


def make_option(synth, layout, port, support, candidates, cut_pin, data, invert, generator):
    """The gate and the nets of its second input that make the port's new
    function from the data net at one cut, found on random patterns and
    proved on every pattern of the cone's leaves; None where none does."""
    patterns, mask = random_patterns(support, generator)
    target = synth.values([port], patterns, mask)[port] ^ (mask if invert else 0)
    usable = [net for net in candidates if net != data and layout.support(net) <= support]
    values = layout.values([data] + usable, patterns, mask)
    found = None
    for gate, function in SPARE_GATES.items():
        matches = [net for net in usable if function(values[data], values[net], mask) == target]
        if matches:
            found = (gate, matches)
            break
    if not found:
        return None
    gate, matches = found

    # the second input takes one function: a port's, else the one that
    # most nets carry
    port_values = {}
    for other in layout.netlist["outputs"]:
        if layout.support(other) <= support:
            port_values[other] = layout.values([other], patterns, mask)[other]
    by_value = {}
    for net in matches:
        by_value.setdefault(values[net], []).append(net)
    signature = max(by_value, key=lambda value: (value in port_values.values(), len(by_value[value])))
    matches = sorted(by_value[signature])
    valid_port = next((other for other, value in sorted(port_values.items()) if value == signature), None)

    for exact, exact_mask in exact_runs(support):
        new = synth.values([port], exact, exact_mask)[port] ^ (exact_mask if invert else 0)
        old = layout.values([data] + matches, exact, exact_mask)
        if SPARE_GATES[gate](old[data], old[matches[0]], exact_mask) != new:
            raise MappingError("%s: %s of %s and %s holds on random patterns only" % (port, gate, data, matches[0]))
        for net in matches[1:]:
            if old[net] != old[matches[0]]:
                raise MappingError("%s: %s and %s differ on some pattern" % (port, net, matches[0]))

    registers = {name.split(" ", 1)[1]: patterns[name] for name in support if name.startswith("register ")}
    data_name = describe(layout.support(data), values[data], registers, mask)
    if data_name.startswith("function"):
        data_name = "%sold %s, a %s" % ("inverted " if invert else "", port, data_name)
    if valid_port:
        other_name = "as port " + valid_port
    else:
        other_name = describe(layout.support(matches[0]), signature, registers, mask)
    return {"gate": gate, "cut": cut_pin, "data": data, "second": matches, "data_name": data_name,
            "other_name": other_name}


if __name__ == "__main__":
    try:
        main()
    except MappingError as error:
        print("METAL DIFF FAIL " + str(error), file=sys.stderr)
        sys.exit(1)
