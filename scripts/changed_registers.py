#!/usr/bin/env python3
"""List the registers whose next-state logic differs between two synthesized netlists.

Every register output, port and macro output is a free input, driven by the same random
patterns in both netlists, and each register's D input is evaluated from the cells'
Liberty functions. Patterns come in blocks of different densities of ones, so that wide
decodes such as an all-ones count are reached. A register whose D input differs in any
pattern is listed; equal results over the patterns are no proof, which the equivalence
checks of sign-off give.
"""
import argparse
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H"}
BLOCK = 1 << 15
MASK = (1 << (8 * BLOCK)) - 1
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REGISTER = re.compile(r"^(DFF|SDF)")


def read_netlist(path):
    text = open(path).read()
    if "endmodule" not in text:
        sys.exit(f"{path}: no module end")
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if not pins:
            continue
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return cells, drivers


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        sys.exit("no cell functions in the libraries")
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        raise ValueError(f"function {text!r} cannot be read")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression.strip(), text, "eval")


class Simulator:
    def __init__(self, cells, drivers, functions, leaves):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.leaves = leaves
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        return self.leaves(key)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.fullmatch(r"1'b([01])", current)
            driver = self.drivers.get(current)
            if constant:
                result = MASK if constant.group(1) == "1" else 0
            elif driver is None:
                result = self.leaf("input:" + current)
            else:
                name, pin = driver
                master, pins = self.cells[name]
                if REGISTER.match(master):
                    result = self.leaf(f"register:{name}")
                    if pin == "QN":
                        result = ~result & MASK
                elif master not in self.functions:
                    result = self.leaf(f"box:{name}/{pin}")
                else:
                    text = self.functions[master].get(pin)
                    if text is None:
                        sys.exit(f"cell {master} has no function on {pin}")
                    if text not in self.compiled:
                        self.compiled[text] = compile_function(text)
                    names, code = self.compiled[text]
                    waiting = [pins[n] for n in names if pins.get(n) is not None and pins[n] not in self.values]
                    missing = [n for n in names if pins.get(n) is None]
                    if missing:
                        sys.exit(f"{name} ({master}) leaves {missing} unconnected")
                    if waiting:
                        stack.extend(waiting)
                        continue
                    result = eval(code, {}, {n: self.values[pins[n]] for n in names}) & MASK
            self.values[current] = result
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", required=True, help="a Liberty file with the cells' functions")
    args = parser.parse_args()

    base_cells, base_drivers = read_netlist(args.base)
    patched_cells, patched_drivers = read_netlist(args.patched)
    base_registers = {n for n, (m, _) in base_cells.items() if REGISTER.match(m)}
    patched_registers = {n for n, (m, _) in patched_cells.items() if REGISTER.match(m)}
    if not base_registers:
        sys.exit(f"{args.base}: no registers")
    faults = [f"register {n} only in {args.base}" for n in sorted(base_registers - patched_registers)]
    faults += [f"register {n} only in {args.patched}" for n in sorted(patched_registers - base_registers)]

    functions = read_functions(args.lib)
    leaf_values = {}

    # Ones at densities of 1/2, 3/4, 1/4, 15/16, 1/16, 127/128, 1/128 and 1/2, a block each
    def biased(count, either):
        bits = random.getrandbits(BLOCK)
        for _ in range(count - 1):
            bits = (bits | random.getrandbits(BLOCK)) if either else (bits & random.getrandbits(BLOCK))
        return bits

    def leaf(key):
        if key not in leaf_values:
            blocks = (biased(1, True), biased(2, True), biased(2, False), biased(4, True), biased(4, False),
                      biased(7, True), biased(7, False), biased(1, True))
            leaf_values[key] = sum(bits << (index * BLOCK) for index, bits in enumerate(blocks))
        return leaf_values[key]

    random.seed(1)
    base = Simulator(base_cells, base_drivers, functions, leaf)
    patched = Simulator(patched_cells, patched_drivers, functions, leaf)
    changed = []
    for name in sorted(base_registers & patched_registers):
        base_d = base_cells[name][1].get("D")
        patched_d = patched_cells[name][1].get("D")
        if base_d is None or patched_d is None:
            faults.append(f"register {name} has no D input")
            continue
        if base.value(base_d) != patched.value(patched_d):
            changed.append(name)

    with open(args.out, "w") as stream:
        stream.write(f"# registers whose next-state logic differs, written by scripts/changed_registers.py\n")
        for name in changed:
            stream.write(name + "\n")
    print(f"registers: {len(base_registers)} in {args.base}, {len(patched_registers)} in {args.patched}, {len(changed)} changed")
    for name in changed:
        print("changed:", name)
    for fault in faults:
        print("fault:", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
