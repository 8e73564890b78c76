#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A spare flop's clock is tied, and it sits on no chain until a revision takes it
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
SPARE_REASON = "a spare flop's clock is tied and it sits on no chain until a revision takes it"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class NetlistError(Exception):
    pass


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    return TOKEN.findall(text)


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: text ends early")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def range_of(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb


def bits_of_range(name, declared):
    if declared is None:
        return [name]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_expression(reader, module):
    """Returns the bits of an expression, most significant first. A constant is '1'b0' etc."""
    token = reader.take()
    if token == "{":
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take() == "}":
                return bits
    if "'" in token:
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        if base != "b" or len(digits) != width:
            value = int(digits, {"h": 16, "d": 10, "o": 8, "b": 2}[base])
            digits = format(value, f"0{width}b")
        return [f"1'b{digit}" for digit in digits]
    if token.startswith("\\"):
        return [token]
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            return bits_of_range(token, (msb, lsb))
        reader.take("]")
        return [f"{token}[{msb}]"]
    return bits_of_range(token, module.widths.get(token))


def read_module(reader, path):
    reader.take("module")
    module = Module(reader.take())
    if reader.peek() == "#":
        raise NetlistError(f"{path}: parameters on module {module.name}")
    if reader.peek() == "(":
        reader.skip_to(")")
    reader.take(";")
    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in ("input", "output", "inout"):
            declared = reader.range_of()
            while True:
                name = reader.take()
                module.widths[name] = declared
                for bit in bits_of_range(name, declared):
                    module.ports[bit] = token
                if reader.take() == ";":
                    break
        elif token in ("wire", "reg", "supply0", "supply1", "tri"):
            declared = reader.range_of()
            while True:
                name = reader.take()
                module.widths[name] = declared
                if reader.take() == ";":
                    break
        elif token == "assign":
            left = read_expression(reader, module)
            reader.take("=")
            right = read_expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns.extend(zip(left, right))
        else:
            master = token
            if reader.peek() == "#":
                reader.take("#")
                depth = 0
                while True:
                    part = reader.take()
                    depth += {"(": 1, ")": -1}.get(part, 0)
                    if depth == 0:
                        break
            name = reader.take()
            reader.take("(")
            connections = []
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                bits = [] if reader.peek() == ")" else read_expression(reader, module)
                reader.take(")")
                connections.append((pin, bits))
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((master, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"missing netlist {path}")
        reader = Reader(tokens_of(Path(path).read_text()), path)
        while reader.peek() is not None:
            if reader.peek() != "module":
                raise NetlistError(f"{path}: unexpected '{reader.peek()}' outside a module")
            module = read_module(reader, path)
            modules[module.name] = module
    return modules


# Output pins of leaf cells, from the simulation models' own declarations
def read_cell_outputs(paths):
    outputs = {}
    module = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.replace(",", " ").replace(";", " ").split()
            if len(words) >= 2 and words[0] == "module":
                module = words[1].split("(")[0]
                outputs[module] = set()
            elif module and words and words[0] == "output":
                outputs[module].update(word for word in words[1:] if not word.startswith("["))
            elif words and words[0] == "endmodule":
                module = None
    return outputs


# CHAIN TRACE
class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.memo = {}
        self.graphs = {}

    def pin_bits(self, master, pin, width):
        child = self.modules.get(master)
        if child is None:
            return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        return bits_of_range(pin, child.widths.get(pin))

    def is_output(self, master, pin_bit):
        child = self.modules.get(master)
        if child is not None:
            direction = child.ports.get(pin_bit)
            if direction is None:
                raise NetlistError(f"module {master} has no port {pin_bit}")
            return direction == "output"
        if master not in self.cell_outputs:
            raise NetlistError(f"no model for cell {master}")
        return pin_bit in self.cell_outputs[master]

    def graph(self, module):
        if module.name in self.graphs:
            return self.graphs[module.name]
        loads = {}
        pins_of = {}
        for master, name, connections in module.instances:
            pins = {}
            for pin, bits in connections:
                pin_bits = self.pin_bits(master, pin, len(bits))
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits connected, {len(pin_bits)} declared")
                for pin_bit, net in zip(pin_bits, bits):
                    pins[pin_bit] = net
                    if not self.is_output(master, pin_bit):
                        loads.setdefault(net, []).append((master, name, pin_bit))
            pins_of[name] = (master, pins)
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left, "A"))
        self.graphs[module.name] = (loads, pins_of)
        return loads, pins_of

    def next_stops(self, module, net, inverters, seen, stops):
        """Follows buffers, inverters, assigns and other modules' chains to the next SI pin or output port."""
        if net in seen:
            return
        seen.add(net)
        if module.ports.get(net) == "output" and net.startswith("scan_out"):
            stops.append(("port", net, net, 0, inverters, [], []))
            return
        loads, pins_of = self.graph(module)
        for master, name, pin in loads.get(net, []):
            if master == "assign":
                self.next_stops(module, name, inverters, seen, stops)
            elif master in self.modules:
                for port, flops, more, path, inner_names in self.trace_port(master, pin):
                    out_net = pins_of[name][1].get(port)
                    if out_net is None:
                        continue
                    segment = [(name, pin, port, flops, more)] + path
                    through = [f"{name}.{flop}" for flop in inner_names]
                    before = len(stops)
                    self.next_stops(module, out_net, inverters + more, seen, stops)
                    for index in range(before, len(stops)):
                        kind, stop, where, count, parity, inner, names = stops[index]
                        stops[index] = (kind, stop, where, count + flops, parity, segment + inner, through + names)
            elif pin == "SI" and master.startswith("SDF"):
                stops.append(("flop", name, pins_of[name][1].get("QN"), 1, inverters, [], []))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                self.next_stops(module, pins_of[name][1].get("Y"), inverters, seen, stops)
            elif master.startswith("INV") and pin == "A":
                self.next_stops(module, pins_of[name][1].get("Y"), inverters + 1, seen, stops)

    def trace_from(self, module, net):
        """Returns (output port, flops, inverters, flop names, partition segments) for the chain that starts on net.
        The names of flops inside other modules carry their instance paths."""
        flops = 0
        inverters = 0
        names = []
        segments = []
        visited = set()
        while True:
            stops = []
            self.next_stops(module, net, 0, set(), stops)
            if not stops:
                raise NetlistError(f"{module.name}: chain from {net} ends at net {net} after {flops} flops")
            if len(stops) > 1:
                where = ", ".join(stop[1] for stop in stops[:4])
                raise NetlistError(f"{module.name}: chain forks after {flops} flops to {where}")
            kind, stop, next_net, count, parity, inner, through = stops[0]
            flops += count
            inverters += parity
            segments.extend(inner)
            names.extend(through)
            if kind == "port":
                return stop, flops, inverters, names, segments
            if stop in visited:
                raise NetlistError(f"{module.name}: chain loops at {stop}")
            visited.add(stop)
            names.append(stop)
            if next_net is None:
                raise NetlistError(f"{module.name}: flop {stop} has no QN net")
            net = next_net

    def trace_port(self, master, port):
        key = (master, port)
        if key not in self.memo:
            module = self.modules[master]
            try:
                out_port, flops, inverters, names, segments = self.trace_from(module, port)
                self.memo[key] = [(out_port, flops, inverters, segments, names)]
            except NetlistError:
                self.memo[key] = []
        return self.memo[key]


def scan_flops(modules, name, prefix=""):
    """Path and instance name of every scan flop below module name."""
    flops = []
    for master, instance, _ in modules[name].instances:
        if master.startswith("SDF"):
            flops.append((prefix + instance, instance))
        elif master in modules:
            flops.extend(scan_flops(modules, master, f"{prefix}{instance}."))
    return flops


def trace(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in the netlists")
    tracer = Tracer(modules, read_cell_outputs(arguments.cells))
    top = modules[arguments.top]
    inputs = sorted((bit for bit, direction in top.ports.items() if direction == "input" and PORT_BIT.match(bit)
                     and PORT_BIT.match(bit).group(1) == "scan_in"), key=lambda bit: int(PORT_BIT.match(bit).group(2)))
    if len(inputs) != arguments.chains:
        raise NetlistError(f"{arguments.top} has {len(inputs)} scan inputs, {arguments.chains} expected")

    faults = []
    rows = []
    on_chains = 0
    chained = {}
    for scan_in in inputs:
        index = int(PORT_BIT.match(scan_in).group(2))
        try:
            out_port, flops, inverters, names, segments = tracer.trace_from(top, scan_in)
        except NetlistError as error:
            faults.append(f"chain {index}: {error}")
            continue
        chained.update((name, index) for name in names)
        if out_port != f"scan_out[{index}]":
            faults.append(f"chain {index}: scan_in[{index}] reaches {out_port}")
        on_chains += flops
        through = ",".join(f"{segment[0]}.{segment[1]}" for segment in segments) or "-"
        if arguments.partition_base is not None:
            expected = "-"
            if index >= arguments.partition_base:
                offset = index - arguments.partition_base
                expected = f"u_port{offset // 4}.scan_in[{offset % 4}]"
            if through != expected:
                faults.append(f"chain {index}: runs through {through}, {expected} expected")
        polarity = (flops + inverters) % 2
        rows.append((index, out_port, flops, inverters, polarity, through))

    # Every scan flop but the spares must be on a chain, and no spare may be
    flops = scan_flops(modules, arguments.top)
    spares = sorted((path for path, instance in flops if SPARE_FLOP.match(instance)),
                    key=lambda path: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)])
    total = len(flops) - len(spares)
    for spare in spares:
        if spare in chained:
            faults.append(f"spare flop {spare} sits on chain {chained[spare]}")
    if not faults:
        off = sorted(path for path, instance in flops if not SPARE_FLOP.match(instance) and path not in chained)
        if off:
            faults.append(f"{len(off)} flops off every chain: {', '.join(off[:10])}{' and more' if len(off) > 10 else ''}")
        elif on_chains != total:
            faults.append(f"{on_chains} flops on chains, {total} scan flops in the netlist besides the spares")

    with open(arguments.out, "w") as stream:
        stream.write("chain\tscan_out\tflops\tinverters\tinverted\tthrough\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")
    for row in rows:
        print(f"chain {row[0]:2d}  {row[2]:5d} flops  {row[3]} inverters  {'inverted' if row[4] else 'same polarity'}  {row[5]}")
    left_out = [spare for spare in spares if spare not in chained]
    print(f"{on_chains} flops on {len(rows)} chains, {len(flops)} scan flops in {arguments.top}, {len(spares)} of them spares")
    print(f"spare flops left out of the chains by name: {len(left_out)}, because {SPARE_REASON}")
    for start in range(0, len(left_out), 8):
        print(f"  left out: {' '.join(left_out[start:start + 8])}")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


# SIMULATION AGAINST THE TRACE
def compare(arguments):
    expected = {}
    lines = Path(arguments.trace).read_text().splitlines()
    if not lines or not lines[0].startswith("chain\t"):
        raise NetlistError(f"{arguments.trace} is not a chain trace")
    for line in lines[1:]:
        fields = line.split("\t")
        expected[int(fields[0])] = (int(fields[2]), int(fields[4]))

    measured = {}
    faults = []
    log = Path(arguments.log).read_text() if Path(arguments.log).is_file() else ""
    for line in log.splitlines():
        match = re.match(r"SCAN (\w+) chain (\d+) length (\d+) inverted (\d)$", line.strip())
        if match:
            measured[(match.group(1), int(match.group(2)))] = (int(match.group(3)), int(match.group(4)))
            continue
        match = re.match(r"SCAN (\w+) chain (\d+) FAIL (.*)$", line.strip())
        if match:
            faults.append(f"{match.group(1)} pass, chain {match.group(2)}: {match.group(3)}")
    if "SCAN DONE" not in log:
        faults.append(f"the simulation log {arguments.log} has no end line")

    print("pass\tchain\tlength\tinverted\tnetlist length\tnetlist inverted")
    for shift_pass in arguments.passes:
        chains = expected if shift_pass == "all" else {index: value for index, value in expected.items()
                                                        if (index in arguments.pclk_chains) == (shift_pass == "pclk")}
        for index, (flops, polarity) in sorted(chains.items()):
            result = measured.get((shift_pass, index))
            if result is None:
                if not any(fault.startswith(f"{shift_pass} pass, chain {index}:") for fault in faults):
                    faults.append(f"{shift_pass} pass, chain {index}: no result in the log")
                continue
            print(f"{shift_pass}\t{index}\t{result[0]}\t{result[1]}\t{flops}\t{polarity}")
            if result != (flops, polarity):
                faults.append(f"{shift_pass} pass, chain {index}: {result[0]} flops, inverted {result[1]} "
                              f"against {flops} and {polarity} in the netlist")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through a structural netlist and compare a shift simulation with them.")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace every chain of a netlist")
    tracing.add_argument("--netlist", action="extend", nargs="+", required=True)
    tracing.add_argument("--cells", action="extend", nargs="+", required=True, help="cell models that declare the pin directions")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--chains", type=int, required=True)
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--partition-base", type=int,
                         help="first top chain that runs through a partition, four to each u_portN")
    comparing = commands.add_parser("compare", help="compare a shift simulation log with a trace")
    comparing.add_argument("--trace", required=True)
    comparing.add_argument("--log", required=True)
    comparing.add_argument("--passes", nargs="+", default=["all"])
    comparing.add_argument("--pclk-chains", type=int, nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return trace(arguments)
        return compare(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAULT {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
