#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
from scan_chains import NetlistError, Parser, tokens  # noqa: E402

# CELL CLASSES
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^BUF")

# Scan ports and pins that only the layout has, left out of every comparison.
SCAN_ONLY = re.compile(r"^(port:scan_out\[|macro:.*/scan_in\.)")

# Signatures: each source gets the same pseudo-random word in every netlist,
# drawn from its name. The blocks are biased so that wide AND and OR terms
# are exercised too; 0.5 alone rarely sets twelve inputs at once.
BLOCK = 1024
BIASES = (1, 1, 2, -2, 3, -3, 4, -4)    # n: all of n words high; -n: any of n words
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


def source_word(name):
    generator = random.Random(f"txmap-eco:{name}")
    word = 0
    for index, bias in enumerate(BIASES):
        words = [generator.getrandbits(BLOCK) for _ in range(abs(bias))]
        part = words[0]
        for other in words[1:]:
            part = part & other if bias > 0 else part | other
        word |= part << (index * BLOCK)
    return word


# LIBERTY FUNCTIONS
class Function:
    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")

    def __init__(self, text):
        self.items = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"cannot read function {text!r}")
            position = match.end()
            kind = match.lastgroup
            self.items.append((kind, match.group(kind)))
        self.index = 0
        self.tree = self.disjunction()
        if self.index != len(self.items):
            raise NetlistError(f"trailing text in function {text!r}")

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.index += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.index += 1
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction(self):
        terms = [self.factor()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.index += 1
            terms.append(self.factor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def factor(self):
        kind, value = self.items[self.index]
        self.index += 1
        if value == "!":
            node = ("not", [self.factor()])
        elif value == "(":
            node = self.disjunction()
            if self.peek() != ")":
                raise NetlistError("unbalanced parentheses in a Liberty function")
            self.index += 1
        elif kind == "const":
            node = ("const", int(value))
        elif kind == "name":
            node = ("pin", value)
        else:
            raise NetlistError(f"unexpected {value!r} in a Liberty function")
        while self.peek() == "'":
            self.index += 1
            node = ("not", [node])
        return node

    def inputs(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.inputs(child) for child in node[1]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        parts = [self.evaluate(values, child) for child in node[1]]
        if kind == "not":
            return parts[0] ^ MASK
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result &= part
            elif kind == "or":
                result |= part
            else:
                result ^= part
        return result


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = pin = None
            for line in stream:
                text = line.strip()
                if depth == 1:
                    match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                    if match:
                        cell = cells.setdefault(match.group(1), {"directions": {}, "functions": {}})
                elif depth == 2 and cell is not None:
                    match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                    pin = match.group(1) if match else None
                elif depth == 3 and cell is not None and pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cell["directions"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["functions"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
    return cells


# NETLIST
class Netlist:
    def __init__(self, path, top, library):
        with open(path) as stream:
            modules = Parser(tokens(stream.read(), path), path).modules()
        if top not in modules:
            raise NetlistError(f"no module {top} in {path}")
        module = modules[top]
        self.path = path
        self.library = library
        self.inputs = module.port_bits("input")
        self.outputs = module.port_bits("output")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        for master, name, pins in module.instances:
            if master not in library:
                raise NetlistError(f"{path}: no Liberty cell {master} ({name})")
            directions = library[master]["directions"]
            self.cells[name] = (master, pins)
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{path}: {master} has no pin {pin} ({name})")
                for position, bit in enumerate(bits):
                    if bit.startswith("const:"):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise NetlistError(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = (name, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, position))
        for bit in self.outputs:
            self.loads.setdefault(bit, []).append(("port", bit, 0))
        self.values = {}

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin, position=0):
        bits = self.cells[name][1].get(pin, [])
        return bits[position] if position < len(bits) else None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = Function(self.library[master]["functions"][pin])
        return self.functions[key]

    # A net's source variable, constant, or None where a gate computes it.
    def source(self, net):
        if net.startswith("const:"):
            return MASK if net.endswith("1") else 0
        driver = self.driver.get(net)
        if driver is None:
            return 0
        if driver[0] == "port":
            return source_word(f"port:{net}")
        name, pin, position = driver
        master = self.master(name)
        if FLOP.match(master):
            return source_word(f"reg:{name}")
        if LATCH.match(master):
            return source_word(f"latch:{name}")
        if CLOCK_GATE.match(master):
            return None
        if not self.library[master]["functions"].get(pin):
            return source_word(f"macro:{name}/{pin}.{position}")
        return None

    def gate_inputs(self, net):
        name, pin, _ = self.driver[net]
        master = self.master(name)
        if CLOCK_GATE.match(master):
            return name, master, {p: self.net(name, p) for p in ("CLK", "ENA", "SE")}
        function = self.function(master, pin)
        return name, master, {p: self.net(name, p) for p in function.inputs()}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                self.values[current] = source
                stack.pop()
                continue
            name, master, inputs = self.gate_inputs(current)
            missing = [bit for bit in inputs.values() if bit not in self.values]
            if missing:
                if len(stack) > 100000:
                    raise NetlistError(f"{self.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            values = {pin: self.values[bit] for pin, bit in inputs.items()}
            if CLOCK_GATE.match(master):
                result = values["CLK"] & (values["ENA"] | values["SE"])
            else:
                result = self.function(master, self.driver[current][1]).evaluate(values)
            self.values[current] = result
            stack.pop()
        return self.values[net]

    # Every point whose function the comparison covers, with the net it reads.
    def sinks(self):
        result = {}
        for bit in self.outputs:
            result[f"port:{bit}"] = bit
        for name, (master, pins) in self.cells.items():
            if FLOP.match(master):
                result[f"reg:{name}/D"] = pins["D"][0]
                result[f"reg:{name}/CLK"] = pins["CLK"][0]
            elif not self.library[master]["functions"] and not LATCH.match(master) \
                    and not CLOCK_GATE.match(master):
                directions = self.library[master]["directions"]
                for pin, bits in pins.items():
                    if directions.get(pin) == "input":
                        for position, bit in enumerate(bits):
                            result[f"macro:{name}/{pin}.{position}"] = bit
        return {key: net for key, net in result.items() if not SCAN_ONLY.match(key)}


# COMPARISON
def compare(old, new):
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    added, removed, changed = [], [], []
    for key in sorted(set(old_sinks) | set(new_sinks)):
        if key not in old_sinks:
            added.append(key)
        elif key not in new_sinks:
            removed.append(key)
        elif old.value(old_sinks[key]) != new.value(new_sinks[key]):
            changed.append(key)
    return added, removed, changed


# PATCH
class Patch:
    def __init__(self, new, start, clocks):
        self.new = new
        self.start = start
        self.clocks = clocks
        # A net that carries an output port is never tapped, since a new load
        # there would hang on the port's own buffer.
        self.index = {}
        outputs = set(start.outputs)
        for net in start.driver:
            if not net.startswith("const:"):
                self.index.setdefault(start.value(net), []).append(net)
        for value, nets in self.index.items():
            inside = [net for net in nets if net not in outputs]
            self.index[value] = inside or nets
        self.realized = {}
        self.flops = []
        self.gates = []
        self.signals = {}
        self.counter = 0
        self.notes = {}

    def fresh(self):
        self.counter += 1
        return f"eco_net_{self.counter}"

    # A net of the new netlist as a net of the patched database: an existing
    # net of equal function, or the output of a copied gate.
    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        value = self.new.value(net)
        driver = self.new.driver.get(net)
        added_flop = driver and driver[0] != "port" and driver[0] in self.added_flops
        if not added_flop and value in (0, MASK):
            raise NetlistError(f"{net} of the new netlist is constant; the patch has no tie cells")
        if not added_flop and value in self.index:
            local = self.fresh()
            self.signals[local] = sorted(self.index[value])
            self.notes[local] = net
            self.realized[net] = local
            return local
        if added_flop:
            local = self.fresh()
            self.realized[net] = local
            self.notes[local] = net
            return local
        if driver is None or driver[0] == "port":
            raise NetlistError(f"{net} has no equal in the database and no gate to copy")
        name, pin, _ = driver
        master = self.new.master(name)
        if FLOP.match(master) or LATCH.match(master) or CLOCK_GATE.match(master):
            raise NetlistError(f"{net} comes from {master} {name}, which the patch cannot copy")
        local = self.fresh()
        self.realized[net] = local
        self.notes[local] = net
        pins = {pin: local}
        for input_pin, input_net in sorted(self.new.gate_inputs(net)[2].items()):
            pins[input_pin] = self.realize(input_net)
        self.gates.append((f"eco_gate_{len(self.gates) + 1}", master, pins, name))
        return local

    def build(self, added_flops, changed):
        self.added_flops = set(added_flops)
        for name in sorted(added_flops):
            master = self.new.master(name)
            clock_net = self.new.net(name, "CLK")
            clock = next((port for port in self.clocks if self.new.value(clock_net) == self.new.value(port)), None)
            if clock is None:
                raise NetlistError(f"added flop {name} is not clocked straight from a clock port")
            qn = self.realize(self.new.net(name, "QN"))
            self.flops.append([name, master, clock, {"QN": qn}])
        for flop in self.flops:
            flop[3]["D"] = self.realize(self.new.net(flop[0], "D"))
        self.sinks = []
        new_sinks = self.new.sinks()
        for key in changed:
            kind, _, rest = key.partition(":")
            if kind == "port":
                self.sinks.append(("port", rest, self.realize(new_sinks[key])))
            elif kind == "reg" and rest.endswith("/D"):
                self.sinks.append(("pin", rest, self.realize(new_sinks[key])))
            else:
                raise NetlistError(f"the patch does not handle a change at {key}")


# DEAD LOGIC
# Cells of the database whose outputs load nothing once the patch takes
# the given loads away, followed back through their inputs. Nets in keep
# stay loaded.
def dead_cells(start, released, keep):
    loads = {net: list(items) for net, items in start.loads.items()}
    for net, load in released:
        loads[net] = [item for item in loads.get(net, []) if item != load]
    dead = set()
    pending = [net for net, _ in released]
    while pending:
        net = pending.pop()
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead:
            continue
        name = driver[0]
        master = start.master(name)
        if FLOP.match(master) or LATCH.match(master) or CLOCK_GATE.match(master) \
                or not start.library[master]["functions"]:
            continue
        directions = start.library[master]["directions"]
        pins = start.cells[name][1]
        outputs = [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits]
        if any(loads.get(bit) or bit in keep for bit in outputs):
            continue
        dead.add(name)
        for pin, bits in pins.items():
            if directions.get(pin) != "input":
                continue
            for bit in bits:
                loads[bit] = [item for item in loads.get(bit, []) if item[0] != name]
                if not loads[bit]:
                    pending.append(bit)
    return dead


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", default="clk hclk")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        library = read_liberty(options.liberty)
        old = Netlist(options.old, options.top, library)
        new = Netlist(options.new, options.top, library)
        start = Netlist(options.start, options.top, library)

        # The start database must do what the released netlist does.
        start_sinks = start.sinks()
        differ = [key for key, net in old.sinks().items()
                  if key not in start_sinks or start.value(start_sinks[key]) != old.value(net)]
        if differ:
            raise NetlistError(f"the start database differs from {options.old} at {len(differ)} points, "
                               f"first {differ[:3]}")

        added, removed, changed = compare(old, new)
        if removed:
            raise NetlistError(f"the change removes {removed[:3]}; the patch only adds and rewires")
        added_flops = sorted({key[4:-2] for key in added if key.startswith("reg:") and key.endswith("/D")})
        unexpected = [key for key in added if not key.startswith("reg:")]
        if unexpected:
            raise NetlistError(f"new points other than registers: {unexpected[:3]}")
        changed_clocks = [key for key in changed if key.endswith("/CLK")]
        if changed_clocks:
            raise NetlistError(f"clock of an existing register changes: {changed_clocks[:3]}")

        patch = Patch(new, start, options.clocks.split())
        patch.build(added_flops, changed)

        # Existing pins that the sinks take over, and the port buffers to add.
        reconnects = []
        port_buffers = []
        released = []
        for kind, name, local in patch.sinks:
            if kind == "pin":
                cell, pin = name.rsplit("/", 1)
                released.append((start.net(cell, pin), (cell, pin, 0)))
                reconnects.append((cell, pin, local))
                continue
            driver = start.driver.get(name)
            if driver and driver[0] != "port" and BUFFER.match(start.master(driver[0])) \
                    and len(start.loads.get(name, [])) == 1:
                released.append((start.net(driver[0], "A"), (driver[0], "A", 0)))
                reconnects.append((driver[0], "A", local))
            else:
                port_buffers.append((f"eco_port_buffer_{len(port_buffers) + 1}", name, local))
                released.append((name, ("port", name, 0)))

        # A cell that dies cannot serve as an existing signal; where a signal
        # has no other equal, its cell stays.
        keep = set()
        while True:
            dead = dead_cells(start, released, keep)
            kept = False
            for local, candidates in patch.signals.items():
                alive = [net for net in candidates if start.driver.get(net, ("port",))[0] not in dead]
                if alive:
                    patch.signals[local] = alive
                elif not keep.issuperset(candidates):
                    keep.update(candidates)
                    kept = True
            if not kept:
                break
    except NetlistError as error:
        print(f"NETLIST_DIFF FAIL: {error}")
        return 1

    # PATCH LIST
    lines = [f"# Written by flow/eco/netlist_diff.py from {options.old}, {options.new} and {options.start}.", ""]
    lines.append("# ADDED FLOPS")
    for name, master, clock, pins in patch.flops:
        lines.append(f"eco_flop {tcl(name)} {master} {clock} {tcl(' '.join(f'{p} {n}' for p, n in sorted(pins.items())))}")
    lines += ["", "# COPIED GATES"]
    for name, master, pins, origin in patch.gates:
        lines.append(f"eco_gate {name} {master} {tcl(' '.join(f'{p} {n}' for p, n in sorted(pins.items())))}"
                     f" ;# {origin}")
    lines += ["", "# EXISTING SIGNALS", "# Each takes the nearest of the database's nets of its function."]
    for local, candidates in sorted(patch.signals.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        lines.append(f"eco_signal {local} {tcl(' '.join(tcl(net) for net in candidates))} ;# {patch.notes[local]}")
    lines += ["", "# SINKS"]
    for cell, pin, local in reconnects:
        lines.append(f"eco_reconnect {tcl(cell)} {pin} {local}")
    for name, port, local in port_buffers:
        lines.append(f"eco_port_buffer {name} {options.port_buffer} {tcl(port)} {local}")
    lines += ["", "# DEAD CELLS"]
    for name in sorted(dead):
        lines.append(f"eco_remove {tcl(name)} ;# {start.master(name)}")
    with open(options.patch, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # REPORT
    report = [f"old netlist   {options.old}", f"new netlist   {options.new}", f"start netlist {options.start}", ""]
    report.append(f"compared points: {len(new.sinks())} in the new netlist, {len(old.sinks())} in the old")
    report.append("added registers:")
    report += [f"  {name}" for name in added_flops]
    report.append("changed registers and outputs:")
    report += [f"  {key}" for key in changed]
    report.append(f"cells added: {len(patch.flops) + len(patch.gates) + len(port_buffers)} "
                  f"({len(patch.flops)} flops, {len(patch.gates)} gates, {len(port_buffers)} port buffers)")
    report.append(f"existing signals used: {len(patch.signals)}")
    report.append(f"cells removed: {len(dead)}")
    report += [f"  {name} {start.master(name)}" for name in sorted(dead)]
    with open(options.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"NETLIST_DIFF PASS: {len(added_flops)} added registers, {len(changed)} changed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
