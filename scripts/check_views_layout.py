#!/usr/bin/env python3
# Hand-off abstract and netlist against the final DEF

import argparse
import fnmatch
import math
import re
import sys

# DEF components that the netlist leaves out, by master
PHYSICAL_ONLY = ("sg13g2_fill_*", "sg13g2_decap_*")

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ReadError(f"{where}: '{token}' is not a number")


# DEF

def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
        if not match:
            raise ReadError(f"{path}: no {name} section")
        statements = [part.split() for part in match.group(2).split(";")]
        statements = [tokens for tokens in statements if tokens]
        if len(statements) != int(match.group(1)):
            raise ReadError(f"{path}: {name} announces {match.group(1)} items and holds {len(statements)}")
        sections[name] = statements
    header = {}
    for key, pattern in (("design", r"^DESIGN\s+(\S+)\s*;"), ("units", r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;"),
                         ("die", r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReadError(f"{path}: no {key} line (a DIEAREA must be one rectangle)")
        header[key] = match.groups()
    return header, sections


def def_components(statements, path):
    components = {}
    for tokens in statements:
        if tokens[0] != "-" or len(tokens) < 3:
            raise ReadError(f"{path}: unparsed component: {' '.join(tokens[:6])}")
        name = plain(tokens[1])
        if name in components:
            raise ReadError(f"{path}: component {name} appears twice")
        components[name] = tokens[2]
    return components


def def_pins(statements, path):
    pins = {}
    for tokens in statements:
        if tokens[0] != "-" or len(tokens) < 2:
            raise ReadError(f"{path}: unparsed pin: {' '.join(tokens[:6])}")
        name = plain(tokens[1])
        pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        clauses = " ".join(tokens[2:]).split("+")
        if clauses[0].strip():
            raise ReadError(f"{path}: pin {name}: unparsed '{clauses[0].strip()}'")
        port = None
        for clause in clauses[1:]:
            words = clause.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                raise ReadError(f"{path}: pin {name}: empty option")
            keyword = words[0]
            if keyword == "NET" and len(words) == 2:
                pin["net"] = plain(words[1])
            elif keyword == "SPECIAL" and len(words) == 1:
                pass
            elif keyword == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif keyword == "PORT" and len(words) == 1:
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                numbers = [word for word in words[2:] if word not in "()"]
                options = [word for word in words[2:] if not re.fullmatch(r"[-\d()]+", word)]
                if options or len(numbers) != 4:
                    raise ReadError(f"{path}: pin {name}: unsupported layer shape '{clause.strip()}'")
                if port is None:
                    port = {"shapes": [], "location": None}
                    pin["ports"].append(port)
                port["shapes"].append((words[1], *[int(value) for value in numbers]))
            elif keyword in ("PLACED", "FIXED", "COVER") and len(words) == 6 and words[1] == "(" and words[4] == ")":
                if port is None or port["location"] is not None:
                    raise ReadError(f"{path}: pin {name}: placement without a port")
                port["location"] = (int(words[2]), int(words[3]), words[5])
            else:
                raise ReadError(f"{path}: pin {name}: unsupported option '{clause.strip()}'")
        if pin["net"] is None or pin["direction"] is None:
            raise ReadError(f"{path}: pin {name} has no NET or DIRECTION")
        shapes = []
        for port in pin["ports"]:
            if port["location"] is None or not port["shapes"]:
                raise ReadError(f"{path}: pin {name} has a port without shapes or placement")
            x, y, orientation = port["location"]
            if orientation not in ORIENTATIONS:
                raise ReadError(f"{path}: pin {name}: orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            boxes = []
            for layer, x0, y0, x1, y1 in port["shapes"]:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            shapes.append(sorted(boxes))
        pin["shapes"] = shapes
        if name in pins:
            raise ReadError(f"{path}: pin {name} appears twice")
        pins[name] = pin
    return pins


def def_nets(statements, path):
    nets = {}
    for tokens in statements:
        if tokens[0] != "-" or len(tokens) < 2:
            raise ReadError(f"{path}: unparsed net: {' '.join(tokens[:6])}")
        name = plain(tokens[1])
        connections = set()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens):
                raise ReadError(f"{path}: net {name}: unparsed connection")
            owner, terminal = tokens[index + 1], tokens[index + 2]
            end = index + 3
            if tokens[end] == "+" and tokens[end + 1] == "SYNTHESIZED":
                end += 2
            if tokens[end] != ")" or owner in ("*", "MUSTJOIN"):
                raise ReadError(f"{path}: net {name}: unsupported connection {' '.join(tokens[index:end + 1])}")
            connections.add(("PIN", plain(terminal)) if owner == "PIN" else (plain(owner), terminal))
            index = end + 1
        if index < len(tokens) and tokens[index] != "+":
            raise ReadError(f"{path}: net {name}: unparsed '{tokens[index]}'")
        if name in nets:
            raise ReadError(f"{path}: net {name} appears twice")
        nets[name] = connections
    return nets


# LEF

def lef_tokens(path):
    with open(path) as handle:
        text = handle.read()
    return re.sub(r"#[^\n]*", "", text).split()


def lef_statement(tokens, index, path):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise ReadError(f"{path}: statement '{' '.join(tokens[index:index + 4])}' has no ';'")
    return tokens[index:end], end + 1


def lef_shapes(tokens, index, path, where):
    """Read LAYER and RECT statements up to END; return the shapes and the index after END."""
    shapes = []
    layer = None
    while True:
        if index >= len(tokens):
            raise ReadError(f"{path}: {where} has no END")
        if tokens[index] == "END":
            return shapes, index + 1
        statement, index = lef_statement(tokens, index, path)
        keyword = statement[0]
        if keyword == "LAYER" and len(statement) == 2:
            layer = statement[1]
        elif keyword == "RECT" and len(statement) == 5 and layer is not None:
            shapes.append((layer, *[number(value, f"{path}: {where}") for value in statement[1:]]))
        elif keyword == "CLASS" and where.startswith("pin"):
            pass
        else:
            raise ReadError(f"{path}: {where}: unsupported statement '{' '.join(statement)}'")


def read_abstract(path):
    tokens = lef_tokens(path)
    macros = {}
    units = None
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "UNITS":
            index += 1
            while tokens[index] != "END":
                statement, index = lef_statement(tokens, index, path)
                if statement[:2] == ["DATABASE", "MICRONS"]:
                    units = int(statement[2])
            if tokens[index + 1] != "UNITS":
                raise ReadError(f"{path}: unterminated UNITS")
            index += 2
        elif keyword == "MACRO":
            name = tokens[index + 1]
            macro = {"size": None, "pins": {}, "obstructions": [], "class": None}
            index += 2
            while tokens[index] != "END":
                if tokens[index] == "PIN":
                    pin_name = tokens[index + 1]
                    pin = {"direction": None, "use": "SIGNAL", "ports": []}
                    index += 2
                    while tokens[index] != "END":
                        if tokens[index] == "PORT":
                            shapes, index = lef_shapes(tokens, index + 1, path, f"pin {pin_name}")
                            pin["ports"].append(sorted(shapes))
                            continue
                        statement, index = lef_statement(tokens, index, path)
                        if statement[0] == "DIRECTION":
                            pin["direction"] = statement[1]
                        elif statement[0] == "USE":
                            pin["use"] = statement[1]
                        elif not (statement[0].startswith("ANTENNA") or statement[0] == "SHAPE"):
                            raise ReadError(f"{path}: pin {pin_name}: unsupported statement '{' '.join(statement)}'")
                    if tokens[index + 1] != pin_name:
                        raise ReadError(f"{path}: pin {pin_name} ends as {tokens[index + 1]}")
                    if pin_name in macro["pins"]:
                        raise ReadError(f"{path}: pin {pin_name} appears twice")
                    macro["pins"][pin_name] = pin
                    index += 2
                elif tokens[index] == "OBS":
                    shapes, index = lef_shapes(tokens, index + 1, path, "OBS")
                    macro["obstructions"].extend(shapes)
                else:
                    statement, index = lef_statement(tokens, index, path)
                    if statement[0] == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                        macro["size"] = (number(statement[1], path), number(statement[3], path))
                    elif statement[0] == "CLASS":
                        macro["class"] = " ".join(statement[1:])
                    elif statement[0] == "ORIGIN":
                        if [number(value, path) for value in statement[1:]] != [0.0, 0.0]:
                            raise ReadError(f"{path}: ORIGIN {' '.join(statement[1:])} is not 0 0")
                    elif statement[0] not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                        raise ReadError(f"{path}: macro {name}: unsupported statement '{' '.join(statement)}'")
            if tokens[index + 1] != name:
                raise ReadError(f"{path}: macro {name} ends as {tokens[index + 1]}")
            macros[name] = macro
            index += 2
        elif keyword == "END" and tokens[index + 1] == "LIBRARY":
            index += 2
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            _, index = lef_statement(tokens, index, path)
        else:
            raise ReadError(f"{path}: unsupported statement at '{' '.join(tokens[index:index + 4])}'")
    if units is None:
        raise ReadError(f"{path}: no DATABASE MICRONS")
    return units, macros


def read_cell_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    pins[macro] = set()
                    continue
                match = re.match(r"\s*PIN\s+(\S+)", line)
                if match and macro:
                    pins[macro].add(match.group(1))
        if macro is None:
            raise ReadError(f"{path}: no MACRO")
    return pins


def read_cell_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
    return directions


def read_grid(path):
    with open(path) as handle:
        match = re.search(r"^\s*MANUFACTURINGGRID\s+(\S+)\s*;", handle.read(), re.M)
    if not match:
        raise ReadError(f"{path}: no MANUFACTURINGGRID")
    return float(match.group(1))


# Verilog

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])", re.S)


def verilog_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"{path}:{line}: unparsed text '{text[position:position + 30]}'")
        position = match.end()
        escaped, word, constant, integer, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif word:
            tokens.append(("name", word))
        elif constant:
            tokens.append(("constant", constant))
        elif integer:
            tokens.append(("integer", integer))
        elif symbol:
            tokens.append(("symbol", symbol))
    return tokens


class Netlist:
    def __init__(self, path, cell_pins):
        self.path = path
        self.cell_pins = cell_pins
        self.tokens = verilog_tokens(path)
        self.index = 0
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.parent = {}
        self.instances = {}
        self.connections = []
        self.constants = []
        self.read()

    def fail(self, text):
        raise ReadError(f"{self.path}: {text} (token {self.index})")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]}")
        self.index += 1
        return token[1]

    def node(self, name):
        self.parent.setdefault(name, name)
        return name

    def find(self, name):
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def range(self):
        if self.peek() != ("symbol", "["):
            return None
        self.take()
        high = int(self.take("integer"))
        self.take("symbol", ":")
        low = int(self.take("integer"))
        self.take("symbol", "]")
        return high, low

    def declare(self, kind):
        bounds = self.range()
        while True:
            name = self.take("name")
            if bounds:
                self.vectors[name] = bounds
                names = self.bits(name, *bounds)
            else:
                names = [name]
            for bit in names:
                self.node(bit)
                if kind != "wire":
                    self.ports[bit] = kind
            if self.peek() == ("symbol", ","):
                self.take()
                continue
            self.take("symbol", ";")
            return

    def expression(self):
        token = self.peek()
        if token == ("symbol", "{"):
            self.take()
            items = self.expression()
            while self.peek() == ("symbol", ","):
                self.take()
                items += self.expression()
            self.take("symbol", "}")
            return items
        if token[0] == "constant":
            self.take()
            return [("constant", token[1])]
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            self.take()
            high = int(self.take("integer"))
            low = high
            if self.peek() == ("symbol", ":"):
                self.take()
                low = int(self.take("integer"))
            self.take("symbol", "]")
            names = self.bits(name, high, low)
        elif name in self.vectors:
            names = self.bits(name, *self.vectors[name])
        else:
            names = [name]
        for bit in names:
            if bit not in self.parent:
                self.fail(f"undeclared net {bit}")
        return [("net", bit) for bit in names]

    def pin_bits(self, master, pin, width):
        if width == 1 and pin in self.cell_pins.get(master, {pin}):
            return [pin]
        if master not in self.cell_pins:
            self.fail(f"bus pin {pin} of {master}, which no cell LEF describes")
        indices = sorted((int(match.group(1)) for match in
                          (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name) for name in self.cell_pins[master])
                          if match), reverse=True)
        if len(indices) != width:
            self.fail(f"{master} pin {pin} has {len(indices)} bits and is given {width}")
        return [f"{pin}[{index}]" for index in indices]

    def read(self):
        self.take("name", "module")
        self.module = self.take("name")
        self.take("symbol", "(")
        while self.peek() != ("symbol", ")"):
            self.take()
        self.take()
        self.take("symbol", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword)
            elif keyword == "assign":
                left = self.expression()
                self.take("symbol", "=")
                right = self.expression()
                self.take("symbol", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for (left_kind, left_bit), (right_kind, right_bit) in zip(left, right):
                    if left_kind != "net" or right_kind != "net":
                        self.constants.append(f"assign {left_bit} = {right_bit}")
                        continue
                    self.join(left_bit, right_bit)
            else:
                master = keyword
                name = self.take("name")
                if name in self.instances:
                    self.fail(f"instance {name} appears twice")
                self.instances[name] = master
                self.take("symbol", "(")
                while self.peek() != ("symbol", ")"):
                    self.take("symbol", ".")
                    pin = self.take("name")
                    self.take("symbol", "(")
                    items = [] if self.peek() == ("symbol", ")") else self.expression()
                    self.take("symbol", ")")
                    if items:
                        for bit, (kind, value) in zip(self.pin_bits(master, pin, len(items)), items):
                            if kind == "constant":
                                self.constants.append(f"{name} {bit} = {value}")
                            else:
                                self.connections.append((value, (name, bit)))
                    if self.peek() == ("symbol", ","):
                        self.take()
                self.take()
                self.take("symbol", ";")
        if self.index != len(self.tokens):
            self.fail("text after endmodule (a flat netlist has one module)")

    def nets(self):
        """Each connected group of nets: its names and its connections, ports as ('PIN', name)."""
        groups = {}
        for name in self.parent:
            root = self.find(name)
            group = groups.setdefault(root, (set(), set()))
            group[0].add(name)
            if name in self.ports:
                group[1].add(("PIN", name))
        for net, connection in self.connections:
            groups[self.find(net)][1].add(connection)
        return groups


# Scan DEF

def read_scan_def(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    header = {}
    for key, pattern in (("design", r"^\s*DESIGN\s+(\S+)\s*;"), ("units", r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReadError(f"{path}: no {key} line")
        header[key] = match.group(1)
    match = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no SCANCHAINS section")
    body = match.group(2).replace("(", " ( ").replace(")", " ) ")
    statements = [tokens for tokens in (part.split() for part in body.split(";")) if tokens]
    if len(statements) != int(match.group(1)):
        raise ReadError(f"{path}: SCANCHAINS announces {match.group(1)} chains and holds {len(statements)}")
    return header, [scan_chain(tokens, path) for tokens in statements]


def scan_chain(tokens, path):
    if tokens[0] != "-" or len(tokens) < 2:
        raise ReadError(f"{path}: unparsed scan chain: {' '.join(tokens[:6])}")
    name = tokens[1]
    chain = {"name": name, "partition": None, "start": None, "stop": None, "flops": None}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise ReadError(f"{path}: chain {name}: unparsed '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        words = tokens[index + 2:end]
        if keyword == "PARTITION" and len(words) == 1 and chain["partition"] is None:
            chain["partition"] = words[0]
        elif keyword in ("START", "STOP") and len(words) == 2 and words[0] == "PIN" and chain[keyword.lower()] is None:
            chain[keyword.lower()] = plain(words[1])
        elif keyword == "ORDERED" and chain["flops"] is None:
            chain["flops"] = ordered_elements(words, path, name)
        else:
            raise ReadError(f"{path}: chain {name}: unsupported '+ {keyword} {' '.join(words[:4])}'")
        index = end
    for key, keyword in (("partition", "PARTITION"), ("start", "START PIN"), ("stop", "STOP PIN"), ("flops", "ORDERED")):
        if chain[key] is None:
            raise ReadError(f"{path}: chain {name} has no {keyword}")
    return chain


def ordered_elements(words, path, name):
    elements = []
    index = 0
    while index < len(words):
        instance = plain(words[index])
        pins = {}
        index += 1
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")" or words[index + 1] not in ("IN", "OUT") \
                    or words[index + 1] in pins:
                raise ReadError(f"{path}: chain {name}: unparsed element {instance} {' '.join(words[index:index + 4])}")
            pins[words[index + 1]] = words[index + 2]
            index += 4
        elements.append((instance, pins.get("IN"), pins.get("OUT")))
    return elements


def trace_scan_chains(components, pins, nets, directions):
    """Each chain from its scan_in port through buffers, hold delay cells and pairs of inverters:
    the flip-flops in shift order, the scan_out port reached, the clock ports of the flip-flops,
    and what stopped the trace early."""
    net_of = {}
    for name, connections in nets.items():
        for connection in connections:
            net_of[connection] = name

    def scan_loads(start):
        loads, pending, seen = [], [(start, False)], set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, terminal in sorted(nets[net]):
                if owner == "PIN":
                    if terminal.startswith("scan_out") and pins[terminal]["direction"] == "OUTPUT":
                        loads.append((inverted, "port", terminal))
                    continue
                master = components.get(owner, "")
                if terminal == "SCD":
                    loads.append((inverted, "flop", owner))
                elif terminal == "A" and re.search(r"_(buf|dlygate\w*)_\d+$", master) and (owner, "X") in net_of:
                    pending.append((net_of[(owner, "X")], inverted))
                elif terminal == "A" and re.search(r"_inv_\d+$", master) and (owner, "Y") in net_of:
                    pending.append((net_of[(owner, "Y")], not inverted))
        return loads

    clock_of_net = {}

    def clock_port(net):
        path = []
        port = None
        for _ in range(64):
            if net is None:
                break
            if net in clock_of_net:
                port = clock_of_net[net]
                break
            path.append(net)
            driver = None
            for owner, terminal in nets[net]:
                if owner == "PIN" and pins[terminal]["direction"] == "INPUT":
                    port = terminal
                elif owner != "PIN" and directions.get(components.get(owner), {}).get(terminal) == "OUTPUT":
                    driver = owner
            if port is not None or driver is None:
                break
            net = net_of.get((driver, "CLK"), net_of.get((driver, "A")))
        for name in path:
            clock_of_net[name] = port
        return port

    ports = sorted((int(match.group(1)), name) for name in pins
                   for match in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if match)
    chains = []
    for index, scan_in in ports:
        chain = {"start": scan_in, "flops": [], "stop": None, "clocks": set(), "fault": None}
        chains.append(chain)
        net = net_of.get(("PIN", scan_in))
        seen = set()
        while chain["stop"] is None and chain["fault"] is None:
            loads = scan_loads(net) if net else []
            if len(loads) != 1:
                chain["fault"] = f"forks or breaks after {len(chain['flops'])} flip-flops ({len(loads)} scan loads)"
            elif loads[0][0]:
                chain["fault"] = f"is inverted after {len(chain['flops'])} flip-flops"
            elif loads[0][1] == "port":
                chain["stop"] = loads[0][2]
            elif loads[0][2] in seen:
                chain["fault"] = f"reaches {loads[0][2]} twice"
            else:
                flop = loads[0][2]
                seen.add(flop)
                chain["flops"].append(flop)
                chain["clocks"].add(clock_port(net_of.get((flop, "CLK"))))
                net = net_of.get((flop, "Q"))
    return chains


def check_scan_def(args, header, components, pins, nets, mismatches):
    scan_header, scan_chains = read_scan_def(args.scan_def)
    print(f"Scan DEF {args.scan_def}: design {scan_header['design']}, {len(scan_chains)} chains")
    if scan_header["design"] != header["design"][0]:
        mismatches.add(f"scan DEF design {scan_header['design']} is not the DEF design {header['design'][0]}")
    if scan_header["units"] != header["units"][0]:
        mismatches.add(f"scan DEF units {scan_header['units']} are not the DEF units {header['units'][0]}")

    traced = trace_scan_chains(components, pins, nets, read_cell_directions(args.cell_lef))
    print(f"  traced from the DEF: {len(traced)} chains, {sum(len(chain['flops']) for chain in traced)} flip-flops")
    if not traced:
        mismatches.add("the DEF has no scan_in port")
    written = {}
    for chain in scan_chains:
        if chain["start"] in written:
            mismatches.add(f"scan DEF chains {written[chain['start']]['name']} and {chain['name']} both start at {chain['start']}")
        written[chain["start"]] = chain
    for chain in traced:
        start = chain["start"]
        if chain["fault"]:
            mismatches.add(f"the DEF chain from {start} {chain['fault']}")
            continue
        clocks = sorted(str(clock) for clock in chain["clocks"])
        print(f"  {start}: {len(chain['flops'])} flip-flops on {', '.join(clocks)} to {chain['stop']}")
        if start not in written:
            mismatches.add(f"the DEF chain from {start} is not in the scan DEF")
            continue
        scan = written.pop(start)
        if scan["stop"] != chain["stop"]:
            mismatches.add(f"{scan['name']} stops at {scan['stop']} in the scan DEF, {chain['stop']} in the DEF")
        if [scan["partition"]] != clocks:
            mismatches.add(f"{scan['name']}: partition {scan['partition']}, flip-flops on {', '.join(clocks)} in the DEF")
        wrong_pins = [flop for flop, pin_in, pin_out in scan["flops"] if (pin_in, pin_out) != ("SCD", "Q")]
        if wrong_pins:
            mismatches.add(f"{scan['name']}: {len(wrong_pins)} elements without ( IN SCD ) ( OUT Q ), first {wrong_pins[0]}")
        order = [flop for flop, _, _ in scan["flops"]]
        if order != chain["flops"]:
            position = next((index for index, (first, second) in enumerate(zip(order, chain["flops"])) if first != second),
                            min(len(order), len(chain["flops"])))
            mismatches.add(f"{scan['name']}: {len(order)} flip-flops in the scan DEF, {len(chain['flops'])} in the DEF, "
                           f"first difference at position {position + 1}: "
                           f"{order[position] if position < len(order) else 'end'} against "
                           f"{chain['flops'][position] if position < len(chain['flops']) else 'end'}")
    for start, scan in sorted(written.items()):
        mismatches.add(f"scan DEF chain {scan['name']} from {start} is not a chain of the DEF")


# Comparison

class Mismatches:
    def __init__(self):
        self.count = 0

    def add(self, text):
        self.count += 1
        print(f"  mismatch: {text}")


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def intersects(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_abstract(args, header, pins, mismatches):
    units_def = int(header["units"][0])
    die = [int(value) for value in header["die"]]
    units, macros = read_abstract(args.lef)
    if units != units_def:
        raise ReadError(f"{args.lef}: {units} database units per micron, the DEF has {units_def}")
    design = header["design"][0]
    print(f"Abstract {args.lef}: macros {', '.join(sorted(macros))}")
    if list(macros) != [design]:
        mismatches.add(f"the abstract holds macros {sorted(macros)}, not exactly {design}")
        if design not in macros:
            return
    macro = macros[design]

    def dbu(value):
        return round(value * units)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None:
        raise ReadError(f"{args.lef}: no SIZE")
    size = (dbu(macro["size"][0]), dbu(macro["size"][1]))
    print(f"  SIZE {macro['size'][0]} by {macro['size'][1]} um, die {width / units} by {height / units} um")
    if size != (width, height):
        mismatches.add(f"SIZE {macro['size']} is not the die {width / units} by {height / units}")
    if macro["class"] != "BLOCK":
        mismatches.add(f"CLASS {macro['class']} is not BLOCK")

    # pins: name, direction, use and shapes in die coordinates
    lef_pins = macro["pins"]
    print(f"  pins: {len(pins)} in the DEF ({sum(pin['use'] in ('POWER', 'GROUND') for pin in pins.values())} supply), "
          f"{len(lef_pins)} in the abstract")
    shape_count = 0
    for name in sorted(set(pins) | set(lef_pins)):
        if name not in lef_pins:
            mismatches.add(f"pin {name} of the DEF is not in the abstract")
            continue
        if name not in pins:
            mismatches.add(f"pin {name} of the abstract is not in the DEF")
            continue
        pin, lef_pin = pins[name], lef_pins[name]
        if pin["direction"] != lef_pin["direction"]:
            mismatches.add(f"pin {name}: direction {pin['direction']} in the DEF, {lef_pin['direction']} in the abstract")
        if pin["use"] != lef_pin["use"]:
            mismatches.add(f"pin {name}: use {pin['use']} in the DEF, {lef_pin['use']} in the abstract")
        def_ports = sorted(sorted((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                                  for layer, x0, y0, x1, y1 in port) for port in pin["shapes"])
        lef_ports = sorted(sorted((layer, *[dbu(value) for value in box]) for layer, *box in port)
                           for port in lef_pin["ports"])
        shape_count += sum(len(port) for port in def_ports)
        if def_ports != lef_ports:
            def_shapes = {shape for port in def_ports for shape in port}
            lef_shapes = {shape for port in lef_ports for shape in port}
            for shape in sorted(def_shapes - lef_shapes):
                mismatches.add(f"pin {name}: DEF shape {fmt_shape(shape, units)} is not in the abstract")
            for shape in sorted(lef_shapes - def_shapes):
                mismatches.add(f"pin {name}: abstract shape {fmt_shape(shape, units)} is not in the DEF")
            if def_shapes == lef_shapes:
                mismatches.add(f"pin {name}: {len(def_ports)} ports in the DEF, {len(lef_ports)} in the abstract")
    print(f"  compared {shape_count} pin shapes")

    # keep-out from the die: the northeast square, its inner edges moved out to the manufacturing grid
    grid = dbu(read_grid(args.tech_lef))
    side = args.keepout_fraction * height
    keepout = (math.floor((die[2] - side) / grid + 1e-6) * grid, math.floor((die[3] - side) / grid + 1e-6) * grid,
               die[2], die[3])
    print(f"  keep-out {fmt_box(keepout, units)} ({args.keepout_fraction} of the die height at the northeast corner)")

    # obstructions and OVERLAP shapes
    layers = {}
    overlap = []
    for layer, *box in macro["obstructions"]:
        box = tuple(dbu(value) for value in box)
        if layer == "OVERLAP":
            overlap.append(box)
        else:
            layers[layer] = layers.get(layer, 0) + 1
        if intersects(box, keepout):
            mismatches.add(f"{layer} {'shape' if layer == 'OVERLAP' else 'obstruction'} {fmt_box(box, units)} reaches into the keep-out")
    for name, lef_pin in lef_pins.items():
        for port in lef_pin["ports"]:
            for layer, *box in port:
                box = tuple(dbu(value) for value in box)
                if intersects(box, keepout):
                    mismatches.add(f"pin {name}: {layer} shape {fmt_box(box, units)} reaches into the keep-out")
    print(f"  obstructions: {', '.join(f'{layer} {count}' for layer, count in layers.items()) or 'none'}")
    print(f"  OVERLAP shapes: {len(overlap)}")
    outside = [box for box in overlap
               if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
    for box in outside:
        mismatches.add(f"OVERLAP shape {fmt_box(box, units)} leaves the die")
    expected = width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    covered = union_area(overlap)
    print(f"  OVERLAP covers {covered / units ** 2:.3f} um2, the die less the keep-out is {expected / units ** 2:.3f} um2")
    if not overlap:
        mismatches.add("the abstract has no OVERLAP shapes")
    elif covered != expected or outside or any(intersects(box, keepout) for box in overlap):
        mismatches.add("the OVERLAP shapes are not the die less the keep-out")


def fmt_box(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


def fmt_shape(shape, units):
    return f"{shape[0]} {fmt_box(shape[1:], units)}"


def check_netlist(args, header, components, pins, nets, mismatches):
    cell_pins = read_cell_pins(args.cell_lef)
    netlist = Netlist(args.netlist, cell_pins)
    print(f"Netlist {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances, "
          f"{len(netlist.parent)} net names, {len(netlist.connections)} pin connections")
    if netlist.module != header["design"][0]:
        mismatches.add(f"module {netlist.module} is not the DEF design {header['design'][0]}")
    for text in netlist.constants:
        mismatches.add(f"netlist ties a pin to a constant, which the DEF has no net for: {text}")

    # ports
    supply = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    print(f"  rule: supply pins ({', '.join(sorted(supply))}) and special nets are not in the netlist")
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal_pins = {name: pin for name, pin in pins.items() if name not in supply}
    for name in sorted(set(signal_pins) | set(netlist.ports)):
        if name not in netlist.ports:
            mismatches.add(f"pin {name} of the DEF is not a port of the netlist")
        elif name not in signal_pins:
            mismatches.add(f"port {name} of the netlist is not a signal pin of the DEF")
        elif directions[netlist.ports[name]] != signal_pins[name]["direction"]:
            mismatches.add(f"port {name}: {netlist.ports[name]} in the netlist, {signal_pins[name]['direction']} in the DEF")
    print(f"  ports: {len(signal_pins)} signal pins in the DEF, {len(netlist.ports)} port bits in the netlist")

    # instances, with the physical-only cells of the DEF set aside
    connected = {owner for connections in nets.values() for owner, _ in connections}
    physical = {}
    for name, master in components.items():
        if name not in netlist.instances and any(fnmatch.fnmatch(master, pattern) for pattern in args.physical_only):
            if name in connected:
                mismatches.add(f"physical-only component {name} ({master}) is connected in the DEF")
            physical[master] = physical.get(master, 0) + 1
    print(f"  rule: DEF components of masters {', '.join(args.physical_only)} that the netlist lacks are left out, "
          f"{sum(physical.values())} of them ({', '.join(f'{master} {count}' for master, count in sorted(physical.items()))})")
    compared = {name: master for name, master in components.items()
                if name in netlist.instances or not any(fnmatch.fnmatch(master, pattern) for pattern in args.physical_only)}
    for name in sorted(set(compared) | set(netlist.instances)):
        if name not in netlist.instances:
            mismatches.add(f"component {name} ({compared[name]}) of the DEF is not in the netlist")
        elif name not in compared:
            mismatches.add(f"instance {name} ({netlist.instances[name]}) of the netlist is not in the DEF")
        elif compared[name] != netlist.instances[name]:
            mismatches.add(f"instance {name}: master {compared[name]} in the DEF, {netlist.instances[name]} in the netlist")
    print(f"  instances: {len(compared)} DEF components compared, {len(netlist.instances)} netlist instances")

    # nets and their connections
    groups = netlist.nets()
    matched = {}
    for name in nets:
        if name not in netlist.parent:
            mismatches.add(f"net {name} of the DEF is not in the netlist")
            continue
        matched.setdefault(netlist.find(name), []).append(name)
    unconnected = 0
    for root, (names, connections) in groups.items():
        def_names = matched.get(root)
        if not def_names:
            if connections:
                mismatches.add(f"netlist net {sorted(names)[0]} ({len(connections)} connections) is not in the DEF")
            else:
                unconnected += 1
            continue
        if len(def_names) > 1:
            mismatches.add(f"the netlist joins the DEF nets {', '.join(sorted(def_names))}")
            continue
        def_connections = nets[def_names[0]]
        for owner, terminal in sorted(def_connections - connections):
            mismatches.add(f"net {def_names[0]}: {owner} {terminal} is on it in the DEF, not in the netlist")
        for owner, terminal in sorted(connections - def_connections):
            mismatches.add(f"net {def_names[0]}: {owner} {terminal} is on it in the netlist, not in the DEF")
    connection_count = sum(len(connections) for connections in nets.values())
    print(f"  nets: {len(nets)} in the DEF with {connection_count} connections, {len(groups)} in the netlist "
          f"({len(netlist.parent) - len(groups)} names joined by assign, {unconnected} without connections)")
    if unconnected:
        mismatches.add(f"{unconnected} netlist nets have no connection and no DEF net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--scan-def", required=True, help="hand-off scan DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the manufacturing grid")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="cell and macro LEFs, for bus pin bits")
    parser.add_argument("--keepout-fraction", type=float, default=0.2)
    parser.add_argument("--physical-only", nargs="+", default=list(PHYSICAL_ONLY))
    args = parser.parse_args()

    mismatches = Mismatches()
    try:
        print(f"Reading {args.def_path}")
        header, sections = def_sections(args.def_path)
        components = def_components(sections["COMPONENTS"], args.def_path)
        pins = def_pins(sections["PINS"], args.def_path)
        nets = def_nets(sections["NETS"], args.def_path)
        print(f"  design {header['design'][0]}: {len(components)} components, {len(pins)} pins, {len(nets)} nets")

        print("Abstract against the DEF")
        before = mismatches.count
        check_abstract(args, header, pins, mismatches)
        print(f"abstract: {'PASS' if mismatches.count == before else 'FAIL'}, {mismatches.count - before} mismatches")

        print("Netlist against the DEF")
        before = mismatches.count
        check_netlist(args, header, components, pins, nets, mismatches)
        print(f"netlist: {'PASS' if mismatches.count == before else 'FAIL'}, {mismatches.count - before} mismatches")

        print("Scan DEF against the DEF")
        before = mismatches.count
        check_scan_def(args, header, components, pins, nets, mismatches)
        print(f"scan DEF: {'PASS' if mismatches.count == before else 'FAIL'}, {mismatches.count - before} mismatches")
    except (ReadError, OSError, IndexError, ValueError) as error:
        print(f"views check: FAIL, cannot read the views: {error}")
        return 1
    if mismatches.count:
        print(f"views check: FAIL, {mismatches.count} mismatches")
        return 1
    print("views check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
