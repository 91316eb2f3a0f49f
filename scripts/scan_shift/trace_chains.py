#!/usr/bin/env python3
# ============================================================================
# trace_chains.py: scan chains of a gate-level netlist, and their bench
# ============================================================================

import argparse
import os
import re
import sys

# ASAP7 cells that a chain may pass through
SCAN_FLOP  = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER     = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER   = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


# ============================================================================
# Netlist reading
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return


def read_range(reader):
    if reader.peek() != "[":
        return None
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return (msb, lsb)


def read_expression(reader):
    """Returns the bits of an expression, most significant first."""
    if reader.peek() == "{":
        reader.take("{")
        bits = []
        while True:
            bits.append(read_expression(reader))
            if reader.take() == "}":
                break
        return [("concat", part) for part in bits]
    value = reader.take()
    if re.match(r"^\d+'", value):
        width, digits = value.split("'")
        base = digits.lstrip("sS")[0].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "")
        if base == "b":
            bits = digits.rjust(int(width), digits[0] if digits[0] in "xz" else "0")
        else:
            bits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:].rjust(int(width), "0")
        return [("const", bit) for bit in bits[-int(width):]]
    if value.isdigit():
        return [("const", bit) for bit in bin(int(value))[2:]]
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            return [("select", value, (msb, lsb))]
        reader.take("]")
        return [("bit", value, msb)]
    return [("whole", value)]


def read_module(reader):
    module = Module(reader.take())
    if reader.peek() == "#":
        reader.take("#")
        reader.skip_group()
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            value = reader.take()
            if value in ("input", "output", "inout"):
                direction = value
                if reader.peek() in ("wire", "logic", "reg"):
                    reader.take()
                width = read_range(reader)
                name = reader.take()
                module.direction[name] = direction
                module.ranges[name] = width
                module.ports.append(name)
            elif value != ",":
                module.ports.append(value)
        reader.take(")")
    reader.take(";")

    while True:
        keyword = reader.take()
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            width = read_range(reader)
            while True:
                name = reader.take()
                if keyword in ("input", "output", "inout"):
                    module.direction[name] = keyword
                if width is not None or name not in module.ranges:
                    module.ranges[name] = width
                if reader.take() == ";":
                    break
        elif keyword == "assign":
            while True:
                target = read_expression(reader)
                reader.take("=")
                source = read_expression(reader)
                module.assigns.append((target, source))
                if reader.take() == ";":
                    break
        else:
            cell = keyword
            if reader.peek() == "#":
                reader.take("#")
                reader.skip_group()
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = read_expression(reader) if reader.peek() != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(handle.read())
        while reader.peek() is not None:
            if reader.take() == "module":
                module = read_module(reader)
                modules[module.name] = module
    return modules


# ============================================================================
# Connectivity
# ============================================================================

def expand(module, expression):
    bits = []
    for part in expression:
        if part[0] == "concat":
            bits += expand(module, part[1])
        elif part[0] == "const":
            bits.append(("const", part[1]))
        elif part[0] == "bit":
            bits.append((part[1], part[2]))
        elif part[0] == "select":
            msb, lsb = part[2]
            step = -1 if msb >= lsb else 1
            bits += [(part[1], index) for index in range(msb, lsb + step, step)]
        else:
            width = module.ranges.get(part[1])
            if width is None:
                bits.append((part[1], None))
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits += [(part[1], index) for index in range(msb, lsb + step, step)]
    return bits


def port_bits(module, port):
    return expand(module, [("whole", port)])


class Connectivity:
    """Loads of each net of one module, with assigned nets merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(expand(module, target), expand(module, source)):
                self.merge(left, right)
        self.loads = {}
        self.drivers = {}
        self.pins = []
        for cell, name, pins in module.instances:
            connected = {}
            for pin, expression in pins.items():
                bits = expand(module, expression)
                connected[pin] = [self.find(bit) for bit in bits]
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((cell, name, pin, position))
                if pin in ("Y", "GCLK") and bits:
                    self.drivers[self.find(bits[0])] = name
            self.pins.append(connected)
        self.inputs = {self.find(bit): bit for port, direction in module.direction.items()
                       if direction == "input" for bit in port_bits(module, port)}
        self.instance = {name: (cell, self.pins[index])
                         for index, (cell, name, pins) in enumerate(module.instances)}

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def merge(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left[0] == "const":
                left, right = right, left
            self.parent[left] = right


def split_pin(pin):
    """A block's bus pin may be connected bit by bit, as 'scan_in[3]'."""
    match = re.match(r"^(\w+)\[(\d+)\]$", pin)
    if match:
        return match.group(1), int(match.group(2))
    return pin, None


def block_net(block, connected, bit):
    """The net on the pin of a block instance that carries one port bit."""
    port = bit[0]
    if port in connected:
        return connected[port][port_bits(block, port).index(bit)]
    return connected[bit_name(bit)][0]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ============================================================================
# Tracing
# ============================================================================

class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.views = {}
        self.memo = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = Connectivity(self.modules[name])
        return self.views[name]

    def next_steps(self, view, net):
        """Where a chain can go from one net: through buffers and inverters
        to scan inputs of flops or blocks, or to a scan output port."""
        steps = []
        outputs = {view.find(bit): bit for bit in port_bits(view.module, self.scan_out)}
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, gates = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                steps.append(("port", outputs[current], inversions, gates))
            for cell, name, pin, position in view.loads.get(current, []):
                connected = view.instance[name][1]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    steps.append(("flop", name, inversions, gates))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    inverted = 1 if INVERTER.match(cell) else 0
                    pending.append((connected["Y"][0], inversions + inverted, gates + 1))
                elif cell in self.modules and split_pin(pin)[0] == self.scan_in:
                    bit = split_pin(pin)[1]
                    if bit is not None:
                        position = port_bits(self.modules[cell], self.scan_in).index((self.scan_in, bit))
                    steps.append(("block", (name, position), inversions, gates))
        return steps

    def clock_root(self, view, net):
        """The input port, or else the net, that a clock comes from through
        buffers, inverters and clock gates."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in view.inputs:
                return ("port", view.inputs[net])
            driver = view.drivers.get(net)
            if driver is None:
                break
            cell, connected = view.instance[driver]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = connected["A"][0]
            elif CLOCK_GATE.match(cell):
                net = connected["CLK"][0]
            else:
                break
        return ("net", bit_name(net))

    def trace(self, module_name, start_bit):
        """Follows the chain that enters module_name at start_bit. Returns the
        scan output bit it leaves by, its flop count, inversions, flops and
        clock sources."""
        key = (module_name, start_bit)
        if key in self.memo:
            return self.memo[key]
        view = self.view(module_name)
        net = view.find(start_bit)
        flops, inversions, gates, order, clocks = 0, 0, 0, [], set()
        visited = set()
        while True:
            if net in visited:
                raise ChainError(f"{module_name}: chain from {bit_name(start_bit)} runs in a loop at {bit_name(net)}")
            visited.add(net)
            steps = self.next_steps(view, net)
            if len(steps) != 1:
                where = f"{module_name}: chain from {bit_name(start_bit)}, after {flops} flops, at net {bit_name(net)}"
                if not steps:
                    raise ChainError(f"{where}: reaches no scan input or scan output")
                raise ChainError(f"{where}: branches to {len(steps)} scan inputs or outputs")
            kind, target, step_inversions, step_gates = steps[0]
            inversions += step_inversions
            gates += step_gates
            if kind == "port":
                result = (target, flops, inversions % 2, gates, order, clocks)
                self.memo[key] = result
                return result
            cell, connected = view.instance[target if kind == "flop" else target[0]]
            if kind == "flop":
                flops += 1
                order.append(target)
                clocks.add(self.clock_root(view, (connected.get("CLK") or [("unconnected", None)])[0]))
                output = "QN" if "QN" in connected else "Q"
                if not connected.get(output):
                    raise ChainError(f"{module_name}: chain from {bit_name(start_bit)} ends at {target}, "
                                     f"whose {output} is open")
                inversions += 1 if output == "QN" else 0
                net = connected[output][0]
            else:
                instance, position = target
                inner = self.modules[cell]
                inner_bits = port_bits(inner, self.scan_in)
                exit_bit, inner_flops, inner_inversions, inner_gates, inner_order, inner_clocks = \
                    self.trace(cell, inner_bits[position])
                flops += inner_flops
                inversions += inner_inversions
                gates += inner_gates
                order += [f"{instance}/{flop}" for flop in inner_order]
                for kind, source in inner_clocks:
                    if kind == "port":
                        clocks.add(self.clock_root(view, block_net(inner, connected, source)))
                    else:
                        clocks.add((kind, f"{instance}/{source}"))
                net = block_net(inner, connected, exit_bit)


# ============================================================================
# Bench
# ============================================================================

def write_bench(path, module, chains, scan_in, scan_out, scan_enable, clocks, ties, bench_name):
    lengths = [chain["flops"] for chain in chains]
    invert = "".join(str(chain["invert"]) for chain in reversed(chains))
    lines = [
        "// generated by trace_chains.py from the netlist",
        f"module {bench_name};",
        "",
        "    timeunit 1ns;",
        "    timeprecision 1ps;",
        "",
        f"    localparam int CHAINS = {len(chains)};",
        "",
        "    logic shift_clk = 1'b0;",
        "    logic [CHAINS-1:0] chain_in;",
        "    logic [CHAINS-1:0] chain_out;",
        "",
        "    always #5.0 shift_clk = !shift_clk;",
        "",
        f"    {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = module.ranges.get(port)
        bits = 1 if width is None else abs(width[0] - width[1]) + 1
        if port == scan_in:
            value = "chain_in"
        elif port == scan_out:
            value = "chain_out"
        elif port == scan_enable:
            value = "1'b1"
        elif port in clocks:
            value = "shift_clk"
        elif direction == "input":
            value = f"{bits}'d{ties.get(port, 0)}"
        else:
            value = ""
        connections.append(f"        .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += [
        "    );",
        "",
        "    scan_shift_check #(",
        "        .CHAINS  (CHAINS),",
        f"        .LENGTHS ('{{{', '.join(str(length) for length in lengths)}}}),",
        f"        .INVERT  ({len(chains)}'b{invert}),",
        f"        .DESIGN  (\"{module.name}\")",
        "    ) u_check (",
        "        .clk       (shift_clk),",
        "        .chain_in  (chain_in),",
        "        .chain_out (chain_out)",
        "    );",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog; the modules defined are traced into")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the design must have")
    parser.add_argument("--out", required=True, help="folder for chains.txt and the bench")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", default=[], help="clock input, driven in shift")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE for another input (default 0)")
    parser.add_argument("--bench", default="scan_shift_tb")
    options = parser.parse_args()

    modules = read_netlists(options.netlists)
    if options.top not in modules:
        sys.exit(f"scan_shift: FAIL (no module {options.top} in the netlists)")
    top = modules[options.top]
    tracer = Tracer(modules, options.scan_in, options.scan_out)
    in_bits = port_bits(top, options.scan_in)
    out_bits = port_bits(top, options.scan_out)
    if len(in_bits) != options.chains or len(out_bits) != options.chains:
        sys.exit(f"scan_shift: FAIL ({options.top} has {len(in_bits)} scan inputs and "
                 f"{len(out_bits)} scan outputs, not {options.chains})")

    chains = []
    failures = []
    for bit in sorted(in_bits, key=lambda bit: bit[1] or 0):
        try:
            exit_bit, flops, invert, gates, order, clocks = tracer.trace(options.top, bit)
        except ChainError as error:
            failures.append(str(error))
            continue
        if exit_bit[1] != bit[1]:
            failures.append(f"chain from {bit_name(bit)} ends at {bit_name(exit_bit)}")
            continue
        if flops == 0:
            failures.append(f"chain from {bit_name(bit)} holds no flop")
            continue
        clock_names = sorted(bit_name(source) if kind == "port" else source for kind, source in clocks)
        if len(clock_names) != 1:
            failures.append(f"chain from {bit_name(bit)} crosses clocks {', '.join(clock_names)}")
            continue
        chains.append({"index": bit[1] or 0, "flops": flops, "invert": invert, "gates": gates,
                       "clock": clock_names[0], "first": order[0], "last": order[-1]})

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "chains.txt"), "w") as handle:
        handle.write(f"{'chain':>5}  {'flops':>6}  {'invert':>6}  {'gates':>5}  {'clock':<10}  first and last flop\n")
        for chain in chains:
            handle.write(f"{chain['index']:>5}  {chain['flops']:>6}  {chain['invert']:>6}  {chain['gates']:>5}  "
                         f"{chain['clock']:<10}  {chain['first']}  {chain['last']}\n")
        for failure in failures:
            handle.write(f"fault: {failure}\n")
    with open(os.path.join(options.out, "chains.txt")) as handle:
        sys.stdout.write(handle.read())

    if failures:
        print(f"scan_shift: FAIL ({len(failures)} of {options.chains} chains faulty in the netlist)")
        sys.exit(1)

    ties = {}
    for tie in options.tie:
        port, value = tie.split("=")
        ties[port] = int(value)
    write_bench(os.path.join(options.out, f"{options.bench}.sv"), top, chains, options.scan_in,
                options.scan_out, options.scan_enable, options.clock, ties, options.bench)
    flops = [chain["flops"] for chain in chains]
    print(f"scan_shift: traced {len(chains)} chains of {min(flops)} to {max(flops)} flops, "
          f"{sum(flops)} in all")


if __name__ == "__main__":
    main()
