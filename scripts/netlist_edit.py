#!/usr/bin/env python3
# Netlist edit between two syntheses

import argparse
import gzip
import hashlib
import itertools
import random
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC_DFF")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
INVERTERS = ("INV", "CKINVDC")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}:;,.=])|(\s+)")
MAX_ORDERS = 100000
GROUPS_SHOWN = 30


class NetlistError(Exception):
    pass


def family(master):
    """Cell master without its drive strength and threshold voltage."""
    match = re.match(r"(.+?)x[0-9p]+f?_ASAP7_75t_\w+$", master)
    if match:
        return match.group(1)
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).digest()


# Cell library

def read_lef(paths):
    """Signal pins and their direction, and the class, of every LEF macro."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = {"pins": {}, "block": False}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                    masters[master]["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[master]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None and pin != "power":
                    masters[master]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    del masters[master]["pins"][pin]
                    pin = "power"
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in (pin, "power"):
                        pin = None
                    elif words[1] == master:
                        master = pin = None
    if not masters:
        raise NetlistError("no LEF macro read from %s" % " ".join(paths))
    return masters


def read_functions(paths):
    """Function of every output pin of every Liberty cell."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        raise NetlistError("no cell function read from %s" % " ".join(paths))
    return functions


def compile_function(function, pins):
    """A Liberty function as a bitwise expression over values[i], the value of pins[i], under a mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|()]|\S", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            return "(mask ^ %s)" % factor()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise NetlistError("unbalanced cell function %r" % function)
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if token in pins:
            return "values[%d]" % pins.index(token)
        raise NetlistError("cannot read %r in the cell function %r" % (token, function))

    def term():
        text = factor()
        while peek() in ("*", "&"):
            take()
            text = "(%s & %s)" % (text, factor())
        return text

    def expression():
        text = term()
        while peek() in ("+", "|"):
            take()
            text = "(%s | %s)" % (text, term())
        return text

    text = expression()
    if position != len(tokens):
        raise NetlistError("cannot read the cell function %r" % function)
    return eval("lambda values, mask: " + text)


class CellModel:
    """Inputs, output functions and the input orders that keep every output of one cell family."""

    def __init__(self, master, pins, functions):
        self.inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
        self.outputs = {pin: compile_function(functions[pin], self.inputs)
                        for pin, direction in pins.items() if direction == "OUTPUT" and pin in functions}
        if not self.outputs:
            raise NetlistError("cell %s has no output function in the Liberty files" % master)
        self.orders = self.symmetries(master)

    def tables(self, values):
        count = len(self.inputs)
        mask = (1 << (1 << count)) - 1
        return [self.outputs[pin](values, mask) for pin in sorted(self.outputs)]

    def symmetries(self, master):
        count = len(self.inputs)
        patterns = 1 << count
        inputs = [sum(1 << pattern for pattern in range(patterns) if pattern >> i & 1) for i in range(count)]
        tables = self.tables(inputs)

        # Pins can trade places only where they weigh alike in every output
        classes = {}
        for i in range(count):
            weight = tuple(bin(table & inputs[i]).count("1") for table in tables)
            classes.setdefault(weight, []).append(i)
        groups = list(classes.values())
        candidates = 1
        for group in groups:
            for size in range(2, len(group) + 1):
                candidates *= size
        if candidates > MAX_ORDERS:
            raise NetlistError("%d input orders of %s to try, more than %d" % (candidates, master, MAX_ORDERS))

        # Keep the orders under which every output table stays the same
        orders = []
        for choice in itertools.product(*(itertools.permutations(group) for group in groups)):
            order = [0] * count
            for group, permuted in zip(groups, choice):
                for source, target in zip(group, permuted):
                    order[source] = target
            moved = [0] * count
            for source, target in enumerate(order):
                moved[target] = inputs[source]
            if self.tables(moved) == tables:
                orders.append(tuple(order))
        return orders

    def canonical(self, children):
        """The least order of the input signatures among those that keep the function."""
        best = None
        for order in self.orders:
            placed = [None] * len(children)
            for source, target in enumerate(order):
                placed[target] = children[source]
            placed = tuple(placed)
            if best is None or placed < best:
                best = placed
        return best


class Library:
    def __init__(self, lefs, liberties):
        self.masters = read_lef(lefs)
        self.functions = read_functions(liberties)
        self.models = {}

    def model(self, master):
        pins = self.masters[master]["pins"]
        key = (family(master), tuple(sorted(pins.items())))
        if key not in self.models:
            if master not in self.functions:
                raise NetlistError("cell %s has no function in the Liberty files" % master)
            self.models[key] = CellModel(master, pins, self.functions[master])
        return self.models[key]


# Netlist reader

class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.cells = {}
        self.ranges = {}
        self.aliases = {}
        self.drivers = {}
        self.parse()
        self.connect()

    # Split the text into tokens with their lines
    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        line = 1
        position = 0
        result = []
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError("%s line %d: unexpected character %r" % (self.path, line, text[position]))
            kind = match.lastindex
            if kind != 6:
                result.append((kind, match.group(kind), line))
            line += match.group(0).count("\n")
            position = match.end()
        return result

    def parse(self):
        with open(self.path) as handle:
            self.stream = self.tokens(handle.read())
        self.index = 0
        if not self.stream:
            raise NetlistError("%s is empty" % self.path)
        self.expect("module")
        self.top = self.name()
        self.expect("(")
        while not self.accept(")"):
            self.name()
            self.accept(",")
        self.expect(";")
        while not self.accept("endmodule"):
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        if self.index != len(self.stream):
            raise NetlistError("%s line %d: text after endmodule" % (self.path, self.stream[self.index][2]))
        if not self.cells:
            raise NetlistError("%s holds no cell" % self.path)

    def peek(self):
        if self.index >= len(self.stream):
            raise NetlistError("%s ends before endmodule" % self.path)
        return self.stream[self.index][1]

    def line(self):
        return self.stream[min(self.index, len(self.stream) - 1)][2]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def accept(self, value):
        if self.peek() == value:
            self.index += 1
            return True
        return False

    def expect(self, value):
        if not self.accept(value):
            raise NetlistError("%s line %d: expected %r, found %r" % (self.path, self.line(), value, self.peek()))

    def typed(self, kinds, what):
        self.peek()
        kind, value, line = self.stream[self.index]
        if kind not in kinds:
            raise NetlistError("%s line %d: expected %s, found %r" % (self.path, line, what, value))
        self.index += 1
        return value

    def name(self):
        return self.typed((1, 2), "a name")

    def number(self):
        return int(self.typed((4,), "a number"))

    def bits(self, high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def declaration(self):
        kind = self.take()
        bits = None
        if self.accept("["):
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            bits = self.bits(high, low)
        while True:
            net = self.name()
            if bits is not None:
                self.ranges[net] = bits
            if kind in ("input", "output", "inout"):
                for bit in ([net] if bits is None else ["%s[%d]" % (net, b) for b in bits]):
                    self.ports[bit] = kind
            if self.accept(";"):
                break
            self.expect(",")

    # One bit or a list of bits, most significant first
    def expression(self):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.expression())
                if self.accept("}"):
                    return bits
                self.expect(",")
        self.peek()
        kind, value, line = self.stream[self.index]
        if kind == 3:
            self.index += 1
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            text = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", text):
                raise NetlistError("%s line %d: unknown constant %s" % (self.path, line, value))
            number = int(text, base)
            count = int(width) if width else max(number.bit_length(), 1)
            return ["1'b%d" % ((number >> b) & 1) for b in range(count - 1, -1, -1)]
        net = self.name()
        if self.accept("["):
            high = self.number()
            if self.accept(":"):
                low = self.number()
                self.expect("]")
                return ["%s[%d]" % (net, b) for b in self.bits(high, low)]
            self.expect("]")
            return ["%s[%d]" % (net, high)]
        if net in self.ranges:
            return ["%s[%d]" % (net, b) for b in self.ranges[net]]
        return [net]

    def assignment(self):
        self.expect("assign")
        line = self.line()
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            raise NetlistError("%s line %d: assignment of %d bits to %d" % (self.path, line, len(right), len(left)))
        for target, source in zip(left, right):
            if target in self.aliases:
                raise NetlistError("%s line %d: %s is assigned twice" % (self.path, line, target))
            self.aliases[target] = source

    def instance(self):
        line = self.line()
        master = self.name()
        if master not in self.library.masters:
            raise NetlistError("%s line %d: cell master %s is in no LEF file" % (self.path, line, master))
        known = self.library.masters[master]["pins"]
        cell = self.name()
        if cell in self.cells:
            raise NetlistError("%s line %d: instance %s appears twice" % (self.path, line, cell))
        pins = {}
        self.expect("(")
        while not self.accept(")"):
            self.expect(".")
            pin = self.name()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            self.accept(",")
            if len(bits) <= 1 and pin in known:
                if bits:
                    pins[pin] = bits[0]
                continue
            for offset, bit in enumerate(bits):
                name = "%s[%d]" % (pin, len(bits) - 1 - offset)
                if name not in known:
                    raise NetlistError("%s line %d: %s has no pin %s" % (self.path, line, master, name))
                pins[name] = bit
            if not bits:
                raise NetlistError("%s line %d: %s has no pin %s" % (self.path, line, master, pin))
        self.expect(";")
        self.cells[cell] = (master, pins)

    # Find the one driver of every net, and sort each cell by its role in a cone
    def connect(self):
        masters = self.library.masters
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if masters[master]["pins"].get(pin) == "OUTPUT":
                    if net.startswith("1'b"):
                        raise NetlistError("%s: output %s/%s drives a constant" % (self.path, cell, pin))
                    if net in self.drivers:
                        raise NetlistError("%s: net %s has two drivers, %s and %s/%s"
                                           % (self.path, net, self.drivers[net][1], cell, pin))
                    self.drivers[net] = ("cell", cell, pin)
        for target in self.aliases:
            if target in self.drivers:
                raise NetlistError("%s: net %s is assigned and driven" % (self.path, target))

        self.kinds = {}
        self.input_pins = {}
        for cell, (master, pins) in self.cells.items():
            name = family(master)
            if masters[master]["block"] or name.startswith(SEQUENTIAL):
                self.kinds[cell] = "stop"
            elif name in BUFFERS:
                self.kinds[cell] = "buffer"
            elif name in INVERTERS:
                self.kinds[cell] = "inverter"
            else:
                self.kinds[cell] = "logic"
            inputs = sorted(pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT")
            self.input_pins[cell] = [(pin, pins.get(pin)) for pin in inputs]

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError("%s: assignments of %s form a loop" % (self.path, net))
            seen.add(net)
            net = self.aliases[net]
        return net

    def kind(self, cell):
        return self.kinds[cell]

    def inputs(self, cell):
        return self.input_pins[cell]

    def driver(self, net):
        """The cell and pin that drive a net, or None for a port, a constant or an undriven net."""
        if net is None:
            return None
        driver = self.drivers.get(self.resolve(net))
        if driver and driver[0] == "cell":
            return driver[1], driver[2]
        return None

    def leaf(self, net):
        """Name of a net where a cone stops: port, constant, register or macro output, or nothing."""
        if net is None:
            return "open"
        net = self.resolve(net)
        if net.startswith("1'b"):
            return net
        driver = self.drivers.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return "port " + driver[1]
        if self.kinds[driver[1]] == "stop":
            return "%s/%s" % (driver[1], driver[2])
        return None


def evaluate(netlist, start, values, leaf_value, cell_value):
    """Value of every net in the cone of start, kept in values and computed without recursion since cones run deep."""
    stack = [start]
    on_path = set()
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        name = netlist.leaf(net)
        if name is not None:
            values[net] = leaf_value(name)
            stack.pop()
            continue
        cell, pin = netlist.driver(net)
        pending = [input_net for _, input_net in netlist.inputs(cell) if input_net not in values]
        if pending:
            if net in on_path:
                raise NetlistError("%s: a combinational loop passes through %s" % (netlist.path, cell))
            on_path.add(net)
            stack.extend(pending)
            continue
        on_path.discard(net)
        values[net] = cell_value(cell, pin, [values[input_net] for _, input_net in netlist.inputs(cell)])
        stack.pop()
    return values[start]


class Signatures:
    """Canonical signature of every net, stopping at registers, latches, clock gates, macros and ports."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.nets = {}

    # Let buffers pass and two inverters in a row cancel, since synthesis buffers a net by its load
    def cell_value(self, cell, pin, children):
        netlist = self.netlist
        kind = netlist.kind(cell)
        if kind == "buffer":
            return children[0]
        if kind == "inverter":
            inner = netlist.driver(netlist.inputs(cell)[0][1])
            while inner and netlist.kind(inner[0]) == "buffer":
                inner = netlist.driver(netlist.inputs(inner[0])[0][1])
            if inner and netlist.kind(inner[0]) == "inverter":
                return self.nets[netlist.inputs(inner[0])[0][1]]
        master = netlist.cells[cell][0]
        return digest("cell", family(master), pin, netlist.library.model(master).canonical(children))

    def of(self, net):
        return evaluate(self.netlist, net, self.nets, lambda name: digest("leaf", name), self.cell_value)

    def cell_key(self, cell):
        master = self.netlist.cells[cell][0]
        children = [self.of(net) for _, net in self.netlist.inputs(cell)]
        return digest("cell", family(master), self.netlist.library.model(master).canonical(children))


class Values:
    """Values of every net on random patterns, the same at a leaf of the same name in both netlists.

    The patterns come in blocks, and every leaf is 1 with the same chance within a block, from 1/2 down to 1/64
    and up to 63/64, so that decoded conditions such as one register address are met too.
    """

    # Words drawn for each bit of a block, and whether they are ORed (towards 1) or ANDed (towards 0)
    BIASES = [(1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1), (5, 0), (5, 1), (6, 0), (6, 1)]

    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.block = max(width // len(self.BIASES), 1)
        self.width = self.block * len(self.BIASES)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.nets = {}

    def leaf_value(self, name):
        if name in ("1'b0", "open", "undriven"):
            return 0
        if name == "1'b1":
            return self.mask
        draw = random.Random(digest(self.seed, name))
        value = 0
        for index, (words, high) in enumerate(self.BIASES):
            bits = draw.getrandbits(self.block)
            for _ in range(words - 1):
                more = draw.getrandbits(self.block)
                bits = bits | more if high else bits & more
            value |= bits << (index * self.block)
        return value

    def cell_value(self, cell, pin, children):
        master = self.netlist.cells[cell][0]
        return self.netlist.library.model(master).outputs[pin](children, self.mask)

    def of(self, net):
        return evaluate(self.netlist, net, self.nets, self.leaf_value, self.cell_value)


def endpoints(netlist):
    """Every input pin of a register, latch, clock gate or macro, and every output port bit."""
    result = {}
    for cell in netlist.cells:
        if netlist.kind(cell) == "stop":
            for pin, net in netlist.inputs(cell):
                result["%s/%s" % (cell, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result["port %s" % port] = port
    return result


def cone(netlist, net):
    """Cells of the combinational cone behind a net."""
    cells = []
    seen = set()
    stack = [net]
    while stack:
        driver = netlist.driver(stack.pop())
        if not driver or driver[0] in seen or netlist.kind(driver[0]) == "stop":
            continue
        seen.add(driver[0])
        cells.append(driver[0])
        stack.extend(input_net for _, input_net in netlist.inputs(driver[0]))
    return cells


def registers(netlist):
    """Flops, latches and clock gates by instance name."""
    return {cell for cell in netlist.cells
            if netlist.kind(cell) == "stop" and not netlist.library.masters[netlist.cells[cell][0]]["block"]}


def group(name):
    """Register or port of an endpoint without its bit and cell suffix."""
    return re.sub(r"(\[\d+\])+|\$_\w+_|/\w+(\[\d+\])?$", "", name.replace("port ", ""))


def compare(options):
    library = Library(options.lef, options.liberty)
    print("netlist_edit: reading %s" % options.base)
    base = Netlist(options.base, library)
    print("netlist_edit: reading %s" % options.patched)
    patched = Netlist(options.patched, library)

    # Compare registers by name and endpoints by structure, then by value
    print("netlist_edit: comparing the cones")
    base_points = endpoints(base)
    patched_points = endpoints(patched)
    base_shapes = Signatures(base)
    patched_shapes = Signatures(patched)
    base_values = Values(base, options.patterns, options.seed)
    patched_values = Values(patched, options.patterns, options.seed)
    added = sorted(registers(patched) - registers(base))
    removed = sorted(registers(base) - registers(patched))
    new = sorted(name for name in patched_points if name not in base_points)
    lost = sorted(name for name in base_points if name not in patched_points)
    changed = [name for name in sorted(patched_points) if name in base_points
               and base_shapes.of(base_points[name]) != patched_shapes.of(patched_points[name])]
    function = [name for name in changed
                if base_values.of(base_points[name]) != patched_values.of(patched_points[name])]
    shape = [name for name in changed if name not in function]

    # Find the cells of the changed cones that have no twin in the base netlist
    print("netlist_edit: looking for twins of %d changed cones" % len(changed))
    base_keys = {base_shapes.cell_key(cell) for cell in base.cells if base.kind(cell) != "stop"}
    new_cells = {}
    for name in new + changed:
        for cell in cone(patched, patched_points[name]):
            if patched_shapes.cell_key(cell) not in base_keys:
                new_cells.setdefault(cell, []).append(name)
    edit = set(new) | set(function)
    edit_cells = sorted(cell for cell, ends in new_cells.items() if edit & set(ends))

    def twins(name):
        return sum(1 for ends in new_cells.values() if name in ends)

    lines = ["Netlist edit", "",
             "Base:    %s (%d cells, %d registers)" % (options.base, len(base.cells), len(registers(base))),
             "Patched: %s (%d cells, %d registers)" % (options.patched, len(patched.cells), len(registers(patched))),
             "",
             "Registers are flops, latches and clock gates, by instance name. Endpoints are their input pins, the",
             "input pins of the macros and the output port bits. A cone stops at registers, macros and ports, lets",
             "buffers pass, cancels two inverters in a row and takes the inputs of a cell in every order that keeps",
             "its function. A changed function is shown by values that differ on %d random patterns (seed %d);"
             % (base_values.width, options.seed),
             "equal values are no proof.",
             "",
             "Registers added: %d" % len(added)]
    lines += ["  %s %s" % (cell, patched.cells[cell][0]) for cell in added]
    lines += ["Registers removed: %d" % len(removed)]
    lines += ["  %s %s" % (cell, base.cells[cell][0]) for cell in removed]
    lines += ["",
              "Endpoints: %d in the base netlist, %d in the patched one" % (len(base_points), len(patched_points)),
              "Endpoints new: %d" % len(new)]
    lines += ["  %-52s %d cells without a twin in its cone" % (name, twins(name)) for name in new]
    lines += ["Endpoints missing from the patched netlist: %d" % len(lost)]
    lines += ["  %s" % name for name in lost]
    lines += ["Endpoints whose function changed: %d" % len(function)]
    lines += ["  %-52s %d cells without a twin in its cone" % (name, twins(name)) for name in function]
    lines += ["Endpoints whose structure changed with the same values: %d, by register or port" % len(shape)]
    counts = {}
    for name in shape:
        counts[group(name)] = counts.get(group(name), 0) + 1
    ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    for name, count in ranked[:GROUPS_SHOWN]:
        lines.append("  %-52s %d" % (name, count))
    if len(ranked) > GROUPS_SHOWN:
        rest = ranked[GROUPS_SHOWN:]
        lines.append("  and %d more registers or ports with %d endpoints" % (len(rest), sum(c for _, c in rest)))
    lines += ["",
              "Cells without a structural twin in the base netlist: %d in every changed cone, %d in the cones of the"
              % (len(new_cells), len(edit_cells)),
              "new endpoints and of those whose function changed:"]
    for cell in edit_cells:
        ends = sorted(edit & set(new_cells[cell]))
        more = " and %d more" % (len(ends) - 1) if len(ends) > 1 else ""
        lines.append("  %-12s %-26s feeds %s%s" % (cell, patched.cells[cell][0], ends[0], more))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Report the difference of a patched netlist from a base netlist.")
    parser.add_argument("--base", required=True, help="netlist of release 2.0")
    parser.add_argument("--patched", required=True, help="netlist of the patched sources")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, once a file")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells, once a file")
    parser.add_argument("--patterns", type=int, default=49152)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        lines = compare(options)
    except (NetlistError, OSError) as error:
        print("netlist_edit: FAIL %s" % error)
        return 2
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  "):
            print(line)
    print("netlist_edit: wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
