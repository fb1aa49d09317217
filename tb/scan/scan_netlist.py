# Scan chain tracing on a flat netlist

import re

BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate|dlygate4sd\d)_?\w*$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE_CELL = re.compile(r"sg13g2_slgcp_\w+$")
BUFFER_PINS = ("A", "X")
INVERTER_PINS = ("A", "Y")


class NetlistError(Exception):
    pass


def read_cell_ports(path):
    """Pin directions of every cell module in a Verilog model file."""
    ports = {}
    sequential = set()
    text = open(path).read()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, header, body = match.group(1), match.group(2), match.group(3)
        directions = {}
        direction = None
        for item in header.split(","):
            words = re.sub(r"\[[^\]]*\]", " ", item).split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            if direction and words:
                directions[words[-1]] = direction
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([^;]+);", body):
            for pin in declaration.group(3).split(","):
                directions[pin.strip()] = declaration.group(1)
        ports[name] = directions
        if re.search(r"@\s*\(\s*posedge\s+CLK", body):
            sequential.add(name)
    return ports, sequential


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class _Scanner:
    def __init__(self, text):
        self.text = text
        self.position = 0

    def skip_space(self):
        while self.position < len(self.text) and self.text[self.position].isspace():
            self.position += 1

    def peek(self):
        self.skip_space()
        return self.text[self.position] if self.position < len(self.text) else ""

    def expect(self, character):
        if self.peek() != character:
            context = self.text[self.position:self.position + 60]
            raise NetlistError(f"expected '{character}' at '{context}'")
        self.position += 1

    def identifier(self):
        self.skip_space()
        start = self.position
        if self.text.startswith("\\", start):
            while self.position < len(self.text) and not self.text[self.position].isspace():
                self.position += 1
            return self.text[start:self.position]
        while self.position < len(self.text) and (self.text[self.position].isalnum() or self.text[self.position] in "_$"):
            self.position += 1
        if self.position == start:
            raise NetlistError(f"expected a name at '{self.text[start:start + 60]}'")
        return self.text[start:self.position]

    def net(self):
        """One net: a name, a bit of a bus, or a constant; a concatenation gives a list."""
        if self.peek() == "{":
            self.position += 1
            nets = []
            while True:
                nets.extend(self.net())
                if self.peek() == ",":
                    self.position += 1
                    continue
                self.expect("}")
                return nets
        self.skip_space()
        constant = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+").match(self.text, self.position)
        if constant:
            self.position = constant.end()
            return ["'" + constant.group(0)]
        name = self.identifier()
        if self.peek() == "[":
            end = self.text.index("]", self.position)
            name += self.text[self.position:end + 1].replace(" ", "")
            self.position = end + 1
        return [name]


class Netlist:
    """Cells, pins and nets of one flat module."""

    def __init__(self, path, cell_ports):
        self.path = path
        self.cell_ports = cell_ports
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.module = None
        self._read(path)

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def _add_driver(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {self.plain(net)} has two drivers")
        self.drivers[net] = driver

    def _read(self, path):
        text = _strip_comments(open(path).read())
        modules = re.findall(r"\bmodule\s+(\S+)", text)
        if len(modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(modules)}")
        self.module = modules[0]
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        scanner = _Scanner(body)
        while scanner.peek():
            self._statement(scanner)

    def _statement(self, scanner):
        keyword = scanner.identifier()
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            end = scanner.text.index(";", scanner.position)
            declaration = scanner.text[scanner.position:end]
            scanner.position = end + 1
            if keyword in ("input", "output", "inout"):
                bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", declaration, re.S)
                names = bus.group(3) if bus else declaration
                for name in names.split(","):
                    name = name.strip()
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self._port(f"{name}[{bit}]", keyword)
                    else:
                        self._port(name, keyword)
            return
        if keyword == "assign":
            target = scanner.net()
            scanner.expect("=")
            source = scanner.net()
            scanner.expect(";")
            if len(target) != len(source):
                raise NetlistError("assign of unequal widths")
            for lhs, rhs in zip(target, source):
                self._add_driver(lhs, ("assign", rhs))
                self.loads.setdefault(rhs, []).append(("assign", lhs))
            return
        cell = keyword
        name = scanner.identifier()
        scanner.expect("(")
        pins = {}
        while scanner.peek() != ")":
            scanner.expect(".")
            pin = scanner.identifier()
            scanner.expect("(")
            pins[pin] = scanner.net() if scanner.peek() != ")" else []
            scanner.expect(")")
            if scanner.peek() == ",":
                scanner.position += 1
        scanner.expect(")")
        scanner.expect(";")
        self._instance(cell, self.plain(name), pins)

    def _port(self, name, direction):
        self.ports[name] = direction
        if direction == "input":
            self._add_driver(name, ("port", name))
        else:
            self.loads.setdefault(name, []).append(("port", name))

    def _instance(self, cell, name, pins):
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        directions = self.cell_ports.get(cell)
        connections = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                connections[pin] = nets[0]
            if directions is None:
                continue
            direction = directions.get(pin)
            if direction is None:
                raise NetlistError(f"cell {cell} has no pin {pin} ({name})")
            for net in nets:
                if net.startswith("'"):
                    continue
                if direction == "output":
                    self._add_driver(net, ("cell", name, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))
        self.instances[name] = (cell, connections)

    def cell_of(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)


def _follow(netlist, net, stop, through_clock_gates=False):
    """Walk back from a net through buffers, inverters and assigns until stop() accepts a driver.

    Returns (driver, inversions, cells passed)."""
    inversions = 0
    passed = []
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"buffer loop at net {Netlist.plain(net)}")
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions, passed
        if stop(driver):
            return driver, inversions, passed
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] != "cell":
            return driver, inversions, passed
        cell = netlist.cell_of(driver[1])
        if BUFFER_CELL.match(cell) and driver[2] == BUFFER_PINS[1]:
            net = netlist.pin_net(driver[1], BUFFER_PINS[0])
        elif INVERTER_CELL.match(cell) and driver[2] == INVERTER_PINS[1]:
            net = netlist.pin_net(driver[1], INVERTER_PINS[0])
            inversions += 1
        elif through_clock_gates and CLOCK_GATE_CELL.match(cell) and driver[2] == "GCLK":
            net = netlist.pin_net(driver[1], "CLK")
        else:
            return driver, inversions, passed
        passed.append(driver[1])
        if net is None:
            return None, inversions, passed


def scan_flops(netlist, sequential):
    """Every edge-triggered cell, split into scan flops and others."""
    scan, plain = [], []
    for name, (cell, connections) in netlist.instances.items():
        if cell not in sequential:
            continue
        ports = netlist.cell_ports[cell]
        (scan if "SCD" in ports and "SCE" in ports else plain).append(name)
    return sorted(scan), sorted(plain)


def clock_root(netlist, flop, cache):
    """Input port that clocks a flop, through buffers and clock gates."""
    net = netlist.pin_net(flop, "CLK")
    if net in cache:
        return cache[net]
    driver, inversions, _ = _follow(netlist, net, lambda d: d[0] == "port", through_clock_gates=True)
    if driver is None or driver[0] != "port":
        root = f"?{Netlist.plain(net)}"
    else:
        root = driver[1] + ("(inverted)" if inversions % 2 else "")
    cache[net] = root
    return root


def enable_root(netlist, flop, cache):
    """Input port that drives a flop's scan enable, through buffers."""
    net = netlist.pin_net(flop, "SCE")
    if net in cache:
        return cache[net]
    driver, inversions, _ = _follow(netlist, net, lambda d: d[0] == "port")
    if driver is None or driver[0] != "port":
        root = f"?{Netlist.plain(net) if net else 'unconnected'}"
    else:
        root = driver[1] + ("(inverted)" if inversions % 2 else "")
    cache[net] = root
    return root


def trace_chain(netlist, index, flops):
    """Walk chain `index` back from scan_out to scan_in along Q -> SCD.

    Returns a dict with the flops in shift order (scan_in side first), the
    inversions along the path, the cells passed on the way, and the error
    that stopped the walk, if any."""
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    result = {"flops": [], "inversions": 0, "cells": 0, "error": None}
    if scan_in not in netlist.ports or scan_out not in netlist.ports:
        result["error"] = f"port {scan_in} or {scan_out} is missing"
        return result
    is_flop_q = lambda d: d[0] == "cell" and d[1] in flops and d[2] in ("Q", "Q_N")
    reverse = []
    seen = set()
    net = scan_out
    while True:
        driver, inversions, passed = _follow(netlist, net, lambda d: is_flop_q(d) or d[0] == "port")
        result["inversions"] += inversions
        result["cells"] += len(passed)
        if driver is None:
            where = reverse[-1] if reverse else scan_out
            result["error"] = f"scan path into {where} has no driver (net {Netlist.plain(net) if net else 'unconnected'})"
            break
        if driver[0] == "port":
            if driver[1] != scan_in:
                result["error"] = f"chain starts at port {driver[1]}, not {scan_in}"
            break
        if not is_flop_q(driver):
            cell = netlist.cell_of(driver[1]) if driver[0] == "cell" else driver[0]
            result["error"] = f"scan path reaches {cell} {driver[1]}, which is neither a scan flip-flop nor a buffer"
            break
        flop = driver[1]
        if flop in seen:
            result["error"] = f"chain loops at {flop}"
            break
        seen.add(flop)
        if driver[2] == "Q_N":
            result["inversions"] += 1
        reverse.append(flop)
        net = netlist.pin_net(flop, "SCD")
        if net is None or net.startswith("'"):
            result["error"] = f"{flop} has no net on SCD"
            break
    result["flops"] = list(reversed(reverse))
    return result
