#!/usr/bin/env python3
import argparse
import re
import sys

# CELL CLASSES
# ASAP7 scan flops (SDFH, SDFL) have only QN, so each one inverts the chain.
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")

ICG_PINS = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# PARSING
def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
    return result


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        value = format(int(digits), "b")
    else:
        value = "".join(format(int(d, 16), f"0{width}b") if d not in "xz?" else d * width for d in digits)
    size = int(size) if size else len(value)
    value = value.rjust(size, "0")[-size:]
    return [f"const:{bit}" for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction), in header order
        self.ranges = {}         # name -> (msb, lsb)
        self.directions = {}     # port name -> direction
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for name in self.ports:
            if direction is None or self.directions[name] == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.source = source
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise NetlistError(f"{self.source}: expected a number, found {value!r}")
        return int(self.take())

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        result = {}
        while self.index < len(self.items):
            keyword = self.take()
            if keyword != "module":
                raise NetlistError(f"{self.source}: expected module, found {keyword!r}")
            module = self.module()
            if module.name in result:
                raise NetlistError(f"{self.source}: module {module.name} defined twice")
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise NetlistError(f"{self.source}: ANSI port lists are not read")
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        keyword = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = self.range()
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            elif keyword in ("supply0", "supply1"):
                module.assigns.append(([name], ["const:" + keyword[-1]]))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek(1)[1] == "{":
                    raise NetlistError(f"{self.source}: replication in {module.name} is not read")
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            return constant_bits(self.take())
        if kind == "number":
            return constant_bits("'d" + self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            if len(lhs) != len(rhs):
                raise NetlistError(f"{self.source}: assign of {len(rhs)} bits to {len(lhs)} in {module.name}")
            module.assigns.append((lhs, rhs))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameter override on {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.source}: positional connection on {name} in {module.name}")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# Port directions of the cell models, from their declarations.
def read_cell_pins(path):
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                current = cells.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*(input|output)\s+(?:wire\s+)?(\w+)\s*;", line)
            if match and current is not None:
                current[match.group(2)] = match.group(1)
    return cells


# CONNECTIVITY
# Nets of one module with their loads, after assigns are merged.
class Connectivity:

    def __init__(self, module, design):
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        self.loads = {}
        self.outputs = {}    # net -> output port bits
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.find(bit), []).append(bit)
        for index, (cell, name, pins) in enumerate(module.instances):
            directions = design.pin_directions(cell, name, pins, module.name)
            for pin, bits in pins.items():
                if directions.get(pin) != "input":
                    continue
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((index, pin, position))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second


class Design:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock_gates = set()
        self.physical = set()
        self.connectivity = {}
        self.segments = {}
        self.segment_flops = {}
        self.flop_counts = {}

    def pin_directions(self, cell, name, pins, where):
        if cell in self.modules:
            return self.modules[cell].directions
        if cell in self.cells:
            return self.cells[cell]
        if CLOCK_GATE.match(cell):
            self.clock_gates.add(cell)
            return ICG_PINS
        if not any(pins.values()):
            self.physical.add(cell)
            return {}
        raise NetlistError(f"no model for cell {cell} ({name} in {where})")

    def nets(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self)
        return self.connectivity[name]

    def scan_flops(self, name, stack=()):
        if name in stack:
            raise NetlistError(f"module {name} instantiates itself")
        if name not in self.flop_counts:
            scan = plain = 0
            for cell, _, _ in self.modules[name].instances:
                if cell in self.modules:
                    child_scan, child_plain = self.scan_flops(cell, stack + (name,))
                    scan += child_scan
                    plain += child_plain
                elif SCAN_FLOP.match(cell):
                    scan += 1
                elif PLAIN_FLOP.match(cell):
                    plain += 1
            self.flop_counts[name] = (scan, plain)
        return self.flop_counts[name]

    # Every flop of the hierarchy by its path, scan or plain.
    def all_flops(self, name, prefix=""):
        result = []
        for cell, instance, _ in self.modules[name].instances:
            if cell in self.modules:
                result.extend(self.all_flops(cell, f"{prefix}{instance}/"))
            elif SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                result.append(f"{prefix}{instance}")
        return result

    # TRACING
    # The next chain element from a net, through buffers, inverters and
    # latches. Only SI pins and the scan ports of a level count, since a
    # register's output also feeds functional logic and ports.
    def step(self, module_name, net, where):
        nets = self.nets(module_name)
        module = self.modules[module_name]
        scan_out = set(module.bits(self.scan_out))
        found = []
        queue = [(net, 0, 0)]
        seen = set()
        while queue:
            net, parity, latches = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in nets.outputs.get(net, []):
                if bit in scan_out:
                    found.append(("port", bit, parity, latches))
            for index, pin, position in nets.loads.get(net, []):
                cell, name, pins = module.instances[index]
                if cell in self.modules:
                    if pin == self.scan_in:
                        found.append(("block", (index, pin, position), parity, latches))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity, latches))
                elif BUFFER.match(cell) and pin == "A":
                    queue.append((nets.find(pins["Y"][0]), parity, latches))
                elif INVERTER.match(cell) and pin == "A":
                    queue.append((nets.find(pins["Y"][0]), parity ^ 1, latches))
                elif LATCH.match(cell) and pin == "D":
                    queue.append((nets.find(pins["Q"][0]), parity, latches + 1))
        if len(found) > 1:
            names = [describe(module, item) for item in found[:3]]
            raise NetlistError(f"{where}: chain forks to {', '.join(names)}")
        return found[0] if found else None

    # A chain inside one module, from an input port bit to a scan output bit.
    # A hardened block on the way counts with its own segment.
    def walk(self, module_name, start_bit, where, stop_at=None):
        module = self.modules[module_name]
        nets = self.nets(module_name)
        net = nets.find(start_bit)
        flops = parity = latches = 0
        visited = set()
        names = []
        members = []
        while True:
            item = self.step(module_name, net, where)
            if item is None:
                if flops == 0 and not names:
                    raise NetlistError(f"{where}: {start_bit} reaches no scan flop")
                last = names[-1] if names else start_bit
                raise NetlistError(f"{where}: chain ends after {flops} flops at {last}, short of an output port")
            kind, target, step_parity, step_latches = item
            parity ^= step_parity
            latches += step_latches
            if kind == "port":
                if stop_at is not None and target != stop_at:
                    raise NetlistError(f"{where}: chain from {start_bit} leaves at {target}, not {stop_at}")
                return target, flops, parity, latches, names, members
            if kind == "flop":
                if target in visited:
                    raise NetlistError(f"{where}: chain loops at {module.instances[target][1]}")
                visited.add(target)
                cell, name, pins = module.instances[target]
                names.append(name)
                members.append(name)
                flops += 1
                parity ^= 1
                net = nets.find(pins["QN"][0])
                continue
            index, pin, position = target
            cell, name, pins = module.instances[index]
            child = self.modules[cell]
            port_bit = child.bits(pin)[position]
            end_bit, child_flops, child_parity, child_latches, child_members = \
                self.segment(cell, port_bit, f"{where}/{name}")
            key = (index, port_bit)
            if key in visited:
                raise NetlistError(f"{where}: chain enters {name} at {port_bit} twice")
            visited.add(key)
            names.append(f"{name}/{end_bit}")
            members.extend(f"{name}/{member}" for member in child_members)
            flops += child_flops
            parity ^= child_parity
            latches += child_latches
            end_pin, end_position = split_bit(child, end_bit)
            net = nets.find(pins[end_pin][end_position])

    def segment(self, module_name, port_bit, where):
        key = (module_name, port_bit)
        if key not in self.segments:
            end_bit, flops, parity, latches, names, members = self.walk(module_name, port_bit, where)
            taken = self.segment_flops.setdefault(module_name, set())
            shared = taken.intersection(names)
            if shared:
                raise NetlistError(f"{where}: two chains share {sorted(shared)[0]}")
            taken.update(names)
            self.segments[key] = (end_bit, flops, parity, latches, members)
        return self.segments[key]


def split_bit(module, bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.ranges:
        name = match.group(1)
        return name, module.bits(name).index(bit)
    return bit, 0


def describe(module, item):
    kind, target = item[0], item[1]
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return module.instances[target][1]
    return f"{module.instances[target[0]][1]}/{target[1]}"


# TESTBENCH
def write_bench(path, module, chains, cycles, clocks, scan_enable, resets, period):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name in module.ports:
        direction = module.directions[name]
        width = module.ranges.get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = "1'b1" if name in resets or name == scan_enable else "'0"
            lines.append(f"  logic {declared}{name} = {value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]

    half = period / 2
    for clock in clocks:
        lines.append(f"  always #{half:g} {clock} = ~{clock};")

    count = len(chains)
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  int length [CHAINS] = '{{{', '.join(str(chain['flops']) for chain in chains)}}};",
        f"  bit invert [CHAINS] = '{{{', '.join(str(chain['parity']) for chain in chains)}}};",
        "  bit [CHAINS-1:0] applied [CYCLES];",
        "  logic [CHAINS-1:0] observed [CYCLES];",
        "  int compared;",
        "  int mismatches;",
        "  int unknown;",
        "",
        "  // Inputs change on the falling edge and outputs are read 1 ns",
        "  // before the rising edge, after any lockup latch has opened.",
        "  initial begin",
        "    bit [CHAINS-1:0] pattern;",
        "    for (int t = 0; t < CYCLES; t++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int c = 0; c < CHAINS; c++)",
        "        pattern[c] = 1'($urandom);",
        "      applied[t] = pattern;",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['in']} = pattern[{index}];")
    lines.append(f"      #{half - 1:g};")
    for index, chain in enumerate(chains):
        lines.append(f"      observed[t][{index}] = {chain['out']};")
    lines += [
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      int chain_mismatches;",
        "      int chain_compared;",
        "      chain_mismatches = 0;",
        "      chain_compared = 0;",
        "      for (int t = 0; t + length[c] < CYCLES; t++) begin",
        "        chain_compared++;",
        "        if ($isunknown(observed[t + length[c]][c]))",
        "          unknown++;",
        "        else if (observed[t + length[c]][c] != (applied[t][c] ^ invert[c]))",
        "          chain_mismatches++;",
        "      end",
        "      $display(\"CHAIN %0d length %0d inverted %0d compared %0d mismatches %0d\", c, length[c], invert[c], chain_compared, chain_mismatches);",
        "      compared += chain_compared;",
        "      mismatches += chain_mismatches;",
        "    end",
        "    $display(\"SCAN_SHIFT chains %0d compared %0d mismatches %0d unknown %0d\", CHAINS, compared, mismatches, unknown);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_support(path, design):
    lines = []
    for cell in sorted(design.clock_gates):
        lines += [
            f"module {cell} (CLK, ENA, SE, GCLK);",
            "  input CLK;",
            "  input ENA;",
            "  input SE;",
            "  output GCLK;",
            "  reg enable_latched;",
            "  always @*",
            "    if (!CLK)",
            "      enable_latched = ENA | SE;",
            "  assign GCLK = CLK & enable_latched;",
            "endmodule",
            "",
        ]
    for cell in sorted(design.physical):
        lines += [f"module {cell} ();", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="cell models written from Liberty")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--support", required=True, help="clock gate models and empty physical cells")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clocks", default="clk hclk")
    parser.add_argument("--resets", default="rst_n hresetn")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--extra-cycles", type=int, default=128)
    parser.add_argument("--unchained", help="flops left off the chains: a name pattern and its reason a line")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlists:
            with open(path) as handle:
                found = Parser(tokens(handle.read(), path), path).modules()
            for name in found:
                if name in modules:
                    raise NetlistError(f"module {name} defined twice")
            modules.update(found)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in the netlists")
        design = Design(modules, read_cell_pins(options.models), options.scan_in, options.scan_out)
        top = modules[options.top]

        inputs = top.bits(options.scan_in) if options.scan_in in top.directions else []
        outputs = top.bits(options.scan_out) if options.scan_out in top.directions else []
        if not inputs or len(inputs) != len(outputs):
            raise NetlistError(f"{options.top} has {len(inputs)} {options.scan_in} and {len(outputs)} {options.scan_out} bits")
        if options.scan_enable not in top.directions:
            raise NetlistError(f"{options.top} has no {options.scan_enable} port")
        clocks = [name for name in options.clocks.split() if top.directions.get(name) == "input"]
        if not clocks:
            raise NetlistError(f"{options.top} has none of the clock ports {options.clocks}")
        resets = [name for name in options.resets.split() if top.directions.get(name) == "input"]

        chains = []
        for index, (start, stop) in enumerate(zip(sorted(inputs, key=bit_index), sorted(outputs, key=bit_index))):
            end, flops, parity, latches, _, members = design.walk(options.top, start, f"chain {index}", stop_at=stop)
            chains.append({"in": start, "out": stop, "flops": flops, "parity": parity, "latches": latches,
                           "members": members})
            print(f"chain {index:2d}: {flops:5d} scan flops, {latches:2d} lockup latches, {'inverted' if parity else 'upright'}")

        # FLOP COUNT
        # Every flop of the netlist, scan or plain, is on exactly one chain or
        # is listed off the chains with a reason.
        scan, plain = design.scan_flops(options.top)
        chained = sum(chain["flops"] for chain in chains)
        every = design.all_flops(options.top)
        members = [member for chain in chains for member in chain["members"]]
        if len(set(members)) != len(members):
            raise NetlistError("a flop is on two chains")
        unchained = sorted(set(every) - set(members))
        listed = read_unchained(options.unchained) if options.unchained else []
        unlisted = [name for name in unchained if not any(match.fullmatch(name) for _, match, _ in listed)]
        stale = [text for text, match, _ in listed if not any(match.fullmatch(name) for name in unchained)]
        print(f"{len(every)} flops ({scan} scan, {plain} plain), {len(members)} on chains, "
              f"{len(unchained) - len(unlisted)} listed off the chains")
        for name in unlisted[:20]:
            print(f"  on no chain: {name}")
        if unlisted:
            raise NetlistError(f"{len(unlisted)} of {len(every)} flops on no chain and not listed, first {unlisted[0]}")
        if stale:
            raise NetlistError(f"listed off the chains but on one or missing: {stale[0]}")
    except NetlistError as error:
        print(f"SCAN_TRACE FAIL: {error}")
        return 1

    cycles = max(chain["flops"] for chain in chains) + options.extra_cycles
    write_bench(options.bench, top, chains, cycles, clocks, options.scan_enable, resets, options.period)
    write_support(options.support, design)
    print(f"SCAN_TRACE PASS: {len(chains)} chains, {chained} scan flops, longest {cycles - options.extra_cycles}, "
          f"{len(every)} flops counted")
    return 0


# Lines of a name pattern and its reason; # starts a comment and * is the
# only wildcard, since flop names hold brackets.
def read_unchained(path):
    listed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            pattern, _, reason = text.partition(" ")
            if not reason.strip():
                raise NetlistError(f"{path}:{number}: {pattern} has no reason")
            match = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
            listed.append((pattern, match, reason.strip()))
    return listed


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


if __name__ == "__main__":
    sys.exit(main())
