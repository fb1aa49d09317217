#!/usr/bin/env python3
# Register cones changed by a functional ECO

import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(200000)


def say(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    print(f"eco_cones: FAIL, {message}", flush=True)
    sys.exit(1)


# Cell pins and classes from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    fail(f"unbalanced braces in cell {name} of {path}")
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            body = text[start:position]
            outputs = set()
            inputs = set()
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if direction is None:
                    continue
                (outputs if direction.group(1) == "output" else inputs).add(pin.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                width = re.search(r"bus_type\s*:\s*\"?\w*?(\d+)", segment)
                if direction and direction.group(1) == "output":
                    outputs.add(bus.group(1))
                elif direction:
                    inputs.add(bus.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or name.startswith("RM_")
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential, "functions": functions}
    return cells


# Cell name without its drive strength
def function(master):
    return re.sub(r"_\d+$", "", master)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(instance):
    return instance.split("$", 1)[0]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.index(";") + 1:]
        aliases = {}
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = plain(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for left, right in re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+?)\s*;", body):
            aliases[plain(left)] = plain(right)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
        for master, instance, pins in statement.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            if master not in library:
                fail(f"{path}: cell {master} of {instance} is not in the Liberty files")
            instance = plain(instance)
            connections = {}
            for pin, net in connection.findall(pins + ","):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    items = [plain(item) for item in net.strip("{}").split(",")]
                    for index, item in enumerate(items):
                        connections[f"{pin}[{len(items) - 1 - index}]"] = item
                    continue
                connections[pin] = plain(net)
            for pin, net in connections.items():
                if "'b" in net or not re.match(r"^[^\s{}]+$", net):
                    fail(f"{path}: {instance}/{pin} is tied to '{net}', which this script does not read")
            self.cells[instance] = {"master": master, "pins": connections}
            for pin, net in connections.items():
                if pin.split("[")[0] in library[master]["outputs"]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for name in self.inputs:
            self.driver[name] = ("", name)
        self.output_net = {name: aliases.get(name, name) for name in self.outputs}
        self.library = library
        say(f"{path}: {len(self.cells)} cells, {len(self.inputs)} input and {len(self.outputs)} output bits")

    def is_sequential(self, instance):
        return self.library[self.cells[instance]["master"]]["sequential"]

    def is_buffer(self, instance):
        return function(self.cells[instance]["master"]) == "sg13g2_buf"

    def is_tie(self, instance):
        return self.cells[instance]["master"].startswith("sg13g2_tie")

    def input_pins(self, instance):
        cell = self.cells[instance]
        return {pin: net for pin, net in cell["pins"].items()
                if pin.split("[")[0] not in self.library[cell["master"]]["outputs"]}

    # Follow a net back through buffers
    def source(self, net):
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "" or not self.is_buffer(driver[0]):
                return net
            net = self.cells[driver[0]]["pins"]["A"]


# Value of a net over patterns of the registers, ports and macros behind it. A source's random
# pattern comes from its name alone, so that two netlists see the same patterns. Where a pin's
# sources are few, every combination of them is tried instead.
RANDOM_PATTERNS = 1 << 16
EXHAUSTIVE_SOURCES = 18


def random_pattern(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(RANDOM_PATTERNS // 8), "little")


def column(index, sources):
    size = 1 << sources
    block = (1 << (1 << index)) - 1
    period = 1 << (index + 1)
    value = 0
    for start in range(1 << index, size, period):
        value |= block << start
    return value


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    if not re.match(r"^[\w\s~&|^()]+$", expression):
        fail(f"Liberty function '{function}' is not read by this script")
    return compile(expression.strip(), function, "eval")


class Values:
    compiled = {}

    def __init__(self, netlist, patterns=None, mask=None):
        self.netlist = netlist
        self.memo = {}
        self.patterns = patterns
        self.mask = mask if mask is not None else (1 << RANDOM_PATTERNS) - 1

    # Name of the source behind a net, or None for a combinational cell
    def source_name(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            fail(f"{self.netlist.path}: net {net} has no driver")
        if driver[0] == "":
            return f"port {driver[1]}"
        if self.netlist.is_sequential(driver[0]):
            pin = "Q" if driver[1] == "Q_N" else driver[1]
            return f"register {register_key(driver[0])}/{pin}"
        return None

    def sources(self, net, found=None, seen=None):
        found = set() if found is None else found
        seen = set() if seen is None else seen
        stack = [net]
        while stack:
            net = self.netlist.source(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            name = self.source_name(net)
            if name is not None:
                found.add(name)
            else:
                stack.extend(self.netlist.input_pins(self.netlist.driver[net][0]).values())
        return found

    def of(self, net):
        net = self.netlist.source(net)
        if net in self.memo:
            return self.memo[net]
        name = self.source_name(net)
        driver = self.netlist.driver[net]
        if name is not None:
            value = self.patterns[name] if self.patterns is not None else random_pattern(name)
            if driver[1] == "Q_N":
                value = ~value & self.mask
        else:
            instance, pin = driver
            master = self.netlist.cells[instance]["master"]
            function = self.netlist.library[master]["functions"].get(pin)
            if function is None:
                fail(f"{master}/{pin} has no Liberty function")
            if function in ("0", "1"):
                value = self.mask if function == "1" else 0
            else:
                if function not in Values.compiled:
                    Values.compiled[function] = python_expression(function)
                inputs = {name: self.of(source) for name, source in self.netlist.input_pins(instance).items()}
                value = eval(Values.compiled[function], {"__builtins__": {}}, inputs) & self.mask
        self.memo[net] = value
        return value


# Structure of a net back to its sources, drive strengths and buffers aside
class Structures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        net = self.netlist.source(net)
        if net in self.memo:
            return self.memo[net]
        name = Values(self.netlist).source_name(net)
        if name is not None:
            value = f"{name} {self.netlist.driver[net][1]}"
        else:
            instance, pin = self.netlist.driver[net]
            parts = [function(self.netlist.cells[instance]["master"]), pin]
            for input_pin, source in sorted(self.netlist.input_pins(instance).items()):
                parts.append(f"{input_pin}={self.of(source)}")
            value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = value
        return value


# Whether two nets of the two netlists carry the same function: equal structure, else equal
# values over random patterns and, for few sources, over all of them
class Comparison:
    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.structures = (Structures(before), Structures(after))
        self.values = (Values(before), Values(after))
        self.exhaustive = 0

    def same(self, before_net, after_net):
        if self.structures[0].of(before_net) == self.structures[1].of(after_net):
            return True
        if self.values[0].of(before_net) != self.values[1].of(after_net):
            return False
        names = sorted(Values(self.before).sources(before_net) | Values(self.after).sources(after_net))
        if len(names) > EXHAUSTIVE_SOURCES:
            return True
        self.exhaustive += 1
        patterns = {name: column(index, len(names)) for index, name in enumerate(names)}
        mask = (1 << (1 << len(names))) - 1
        return Values(self.before, patterns, mask).of(before_net) == Values(self.after, patterns, mask).of(after_net)


def registers(netlist):
    found = {}
    for instance in netlist.cells:
        if netlist.is_sequential(instance):
            key = register_key(instance)
            if key in found:
                fail(f"{netlist.path}: two sequential cells share the name {key}")
            found[key] = instance
    return found


# Combinational cells between a net and the registers, ports and ties behind it
def cone(netlist, nets, stops=frozenset()):
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "":
            continue
        instance = driver[0]
        if netlist.is_sequential(instance) or instance in stops:
            continue
        cells.add(instance)
        stack.extend(netlist.input_pins(instance).values())
    return cells


def tcl_word(text):
    if re.match(r"^[\w.:/\[\]$-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Compare register cones of two synthesized netlists and "
                                     "plan the change on a routed netlist.")
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--plan", required=True, help="plan to write, as Tcl")
    parser.add_argument("--report", required=True, help="readable report to write")
    parser.add_argument("--expect", nargs="*", default=[], help="registers that must be among the changed ones")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    before = Netlist(arguments.before, library)
    after = Netlist(arguments.after, library)
    routed = Netlist(arguments.routed, library)
    comparison = Comparison(before, after)
    before_registers = registers(before)
    after_registers = registers(after)
    routed_registers = registers(routed)

    if set(before.inputs) != set(after.inputs) or set(before.outputs) != set(after.outputs):
        fail("the ports differ between the two netlists")

    # Compare every register pin and output port
    changed = {}
    new_registers = []
    for key, instance in sorted(after_registers.items()):
        if key not in before_registers:
            new_registers.append(key)
            continue
        if function(before.cells[before_registers[key]]["master"]) != function(after.cells[instance]["master"]):
            changed.setdefault(key, []).append("master")
        old_pins = before.input_pins(before_registers[key])
        for pin, net in sorted(after.input_pins(instance).items()):
            if pin not in old_pins:
                fail(f"pin {pin} of {key} is new")
            if not comparison.same(old_pins[pin], net):
                changed.setdefault(key, []).append(pin)
    removed_registers = sorted(set(before_registers) - set(after_registers))
    changed_outputs = [name for name in after.outputs
                       if not comparison.same(before.output_net[name], after.output_net[name])]
    for key, pins in changed.items():
        if "master" in pins or "CLK" in pins:
            fail(f"{key}: the change moves its cell or clock ({', '.join(pins)}), which this ECO does not carry")
        if key not in routed_registers:
            fail(f"{key} changed but is not in the routed netlist")
    if removed_registers:
        fail(f"registers removed by the change: {', '.join(removed_registers)}")
    if changed_outputs:
        fail(f"output ports whose cone changed without a register: {', '.join(changed_outputs)}")
    missing = [key for key in arguments.expect if key not in changed and key not in new_registers]
    if missing:
        fail(f"expected among the changed registers but not found: {', '.join(missing)}")
    say(f"{len(new_registers)} new registers, {len(changed)} registers with changed inputs "
        f"({comparison.exhaustive} pins compared over every pattern of their sources)")

    # Routed cells that only the changed pins need
    changed_pins = {(routed_registers[key], pin) for key, pins in changed.items() for pin in pins}
    live_nets = []
    for instance, cell in routed.cells.items():
        if routed.is_sequential(instance):
            for pin, net in routed.input_pins(instance).items():
                if (instance, pin) not in changed_pins:
                    live_nets.append(net)
    live_nets.extend(routed.output_net.values())
    live = cone(routed, live_nets)
    old_cone = cone(routed, [routed.cells[instance]["pins"][pin] for instance, pin in changed_pins])
    removed = sorted(old_cone - live)

    # New cone cells from the patched netlist, buffers left out
    new_pins = [(after_registers[key], pin) for key, pins in changed.items() for pin in pins]
    for key in new_registers:
        new_pins.append((after_registers[key], "D"))
    # Cells instantiated by name in the RTL (the reset bypass multiplexers) stay as they are routed
    named = {instance for instance in after.cells
             if not instance.startswith("_") and not after.is_sequential(instance) and instance in routed.cells
             and function(routed.cells[instance]["master"]) == function(after.cells[instance]["master"])}
    added = sorted(cell for cell in cone(after, [after.cells[instance]["pins"][pin] for instance, pin in new_pins], named)
                   if not after.is_buffer(cell))

    def new_net(net):
        return "eco_net" + re.sub(r"\W", "_", net).strip("_")

    # Where a patched-netlist net comes from in the routed database
    def leaf(net):
        net = after.source(net)
        driver = after.driver.get(net)
        if driver is None:
            fail(f"net {net} of the patched netlist has no driver")
        if driver[0] == "":
            return f"port {driver[1]}"
        instance, pin = driver
        if after.is_tie(instance):
            return "tie " + ("high" if after.cells[instance]["master"] == "sg13g2_tiehi" else "low")
        if instance in named:
            return f"pin {{{instance}}} {pin}"
        if after.is_sequential(instance):
            key = register_key(instance)
            if key in new_registers:
                return f"net {after.cells[instance]['pins'][pin]}"
            return f"pin {{{routed_registers[key]}}} {pin}"
        if instance in added:
            return f"net {new_net(net)}"
        fail(f"net {net} comes from {instance}, outside the cone")

    # Other routed registers whose pin shares a patched-netlist net, for pins of new registers outside the cone
    shared = {}
    for key, instance in after_registers.items():
        if key in new_registers or key in changed:
            continue
        for pin, net in after.input_pins(instance).items():
            shared.setdefault(after.source(net), []).append((routed_registers[key], pin))

    lines = ["# ECO plan, written by scripts/eco_cones.py", ""]
    lines.append("set eco_remove {")
    lines.extend(f"  {tcl_word(instance)}" for instance in removed)
    lines.append("}")
    lines.append("set eco_cells {")
    for instance in added:
        cell = after.cells[instance]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if pin.split("[")[0] in library[cell["master"]]["outputs"]:
                pins.append(f"{pin} {{net {new_net(net)}}}")
            else:
                pins.append(f"{pin} {{{leaf(net)}}}")
        name = "eco_" + re.sub(r"\W", "_", instance).strip("_")
        lines.append(f"  {{{tcl_word(name)} {cell['master']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for key, pins in sorted(changed.items()):
        for pin in pins:
            lines.append(f"  {{{tcl_word(routed_registers[key])} {pin} {{{leaf(after.cells[after_registers[key]]['pins'][pin])}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for key in new_registers:
        instance = after_registers[key]
        cell = after.cells[instance]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if pin.split("[")[0] in library[cell["master"]]["outputs"]:
                pins.append(f"{pin} {{net {net}}}")
            elif pin == "D":
                pins.append(f"{pin} {{{leaf(net)}}}")
            else:
                source = after.source(net)
                driver = after.driver.get(source)
                if driver and driver[0] and after.is_tie(driver[0]):
                    pins.append(f"{pin} {{{leaf(net)}}}")
                    continue
                like = [f"{{{routed} {routed_pin}}}" for routed, routed_pin in shared.get(source, []) if routed_pin == pin]
                if not like:
                    fail(f"{key}/{pin}: no unchanged register shares its net {net}")
                pins.append(f"{pin} {{like {' '.join(like)}}}")
        lines.append(f"  {{{tcl_word(instance)} {cell['master']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    with open(arguments.plan, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as stream:
        stream.write(f"before: {arguments.before}\nafter: {arguments.after}\nrouted: {arguments.routed}\n\n")
        stream.write(f"new registers ({len(new_registers)}):\n")
        for key in new_registers:
            stream.write(f"  {key} ({after.cells[after_registers[key]]['master']})\n")
        stream.write(f"registers with changed inputs ({len(changed)}):\n")
        for key, pins in sorted(changed.items()):
            stream.write(f"  {key}: {', '.join(pins)}\n")
        stream.write(f"routed cells removed ({len(removed)}):\n")
        for instance in removed:
            stream.write(f"  {instance} ({routed.cells[instance]['master']})\n")
        stream.write(f"cone cells added ({len(added)}), new registers ({len(new_registers)}) aside:\n")
        for instance in added:
            stream.write(f"  {instance} ({after.cells[instance]['master']})\n")
    say(f"{len(removed)} routed cells removed, {len(added)} cone cells and {len(new_registers)} registers added")
    say(f"wrote {arguments.plan} and {arguments.report}")


if __name__ == "__main__":
    main()
