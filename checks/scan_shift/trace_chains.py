#!/usr/bin/env python3
# ---------------------------------------------------------------
# trace_chains.py  scan chains of a netlist, traced pin to pin
# ---------------------------------------------------------------

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

BUFFER   = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP     = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN     = re.compile(r"^SDF")

# ===============================================================
# Netlist reader
# ===============================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Reader:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.words[self.at]
        if expected is not None and word != expected:
            raise SyntaxError(f"expected '{expected}', found '{word}' at token {self.at}")
        self.at += 1
        return word

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # One net expression as a list of bit names, most significant first
    def expression(self, widths):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(widths)
                if self.take() == "}":
                    return bits
        word = self.take()
        if "'" in word:
            size, value = word.split("'")
            digits = value.lstrip("sS")[1:].replace("_", "")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = plain(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in widths and widths[name] is not None:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def read_modules(paths):
    modules = {}
    for path in paths:
        reader = Reader(tokens(pathlib.Path(path).read_text()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(plain(reader.take()))
            while reader.take() != ";":
                pass
            read_body(reader, module)
            modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        word = reader.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            width = reader.range()
            while True:
                name = plain(reader.take())
                if word in ("input", "output", "inout"):
                    module.direction[name] = word
                module.width[name] = width if width is not None else module.width.get(name)
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = reader.expression(module.width)
            reader.take("=")
            right = reader.expression(module.width)
            reader.take(";")
            module.assigns += list(zip(left, right))
        elif word in ("specify", "initial", "always", "function", "task"):
            raise SyntaxError(f"{module.name}: '{word}' is not netlist text")
        else:
            cell = plain(word)
            if reader.peek() == "#":
                raise SyntaxError(f"{module.name}: parameters on {cell} are not netlist text")
            name = plain(reader.take())
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                if reader.take() == ".":
                    pin = plain(reader.take())
                    reader.take("(")
                    pins[pin] = reader.expression(module.width) if reader.peek() != ")" else []
                    reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, pins))


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", pathlib.Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(?:\s*reg\b)?(?:\s*\[[^\]]*\])?([^;]*);", match.group(2)):
                names |= {name.strip() for name in declaration.group(1).split(",") if name.strip()}
            outputs[match.group(1)] = names
    return outputs

# ===============================================================
# Chain tracing
# ===============================================================

class Summary:
    def __init__(self):
        self.chains = {}
        self.flops = 0
        self.spares = 0
        self.unknown_cells = set()


def bits_of(module, port):
    width = module.width.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def trace_module(name, modules, cell_outputs, summaries):
    if name in summaries:
        return summaries[name]
    module = modules[name]
    summary = Summary()

    # Drivers of every net
    drivers = {}
    for left, right in module.assigns:
        drivers[left] = ("assign", right)
    for cell, instance, pins in module.instances:
        if cell in modules:
            child = modules[cell]
            for pin, bits in pins.items():
                if child.direction.get(pin) == "output":
                    for net, port_bit in zip(bits, bits_of(child, pin)):
                        drivers[net] = ("instance", cell, instance, port_bit, pins)
            continue
        if cell not in cell_outputs:
            summary.unknown_cells.add(cell)
            continue
        for pin in cell_outputs[cell]:
            for net in pins.get(pin, []):
                drivers[net] = ("cell", cell, instance, pin, pins)

    # Flops here and below
    # A spare flop, named spare_* with every output open, stays off the chains
    for cell, instance, pins in module.instances:
        if cell in modules:
            child = trace_module(cell, modules, cell_outputs, summaries)
            summary.flops += child.flops
            summary.spares += child.spares
        elif FLOP.match(cell):
            outputs = [net for pin in cell_outputs.get(cell, ()) for net in pins.get(pin, [])]
            if plain(instance).startswith("spare_") and not outputs:
                summary.spares += 1
            else:
                summary.flops += 1

    # Each chain, walked back from its output bit
    inputs = {bit for port, kind in module.direction.items() if kind == "input" for bit in bits_of(module, port)}
    visited = set()
    for out_bit in bits_of(module, "scan_out") if "scan_out" in module.direction else []:
        index = int(re.search(r"\[(\d+)\]$", out_bit).group(1)) if "[" in out_bit else 0
        net, length, inverted, fault = out_bit, 0, False, None
        nets_seen = set()
        while fault is None:
            if net in nets_seen:
                fault = f"loops at net {net}"
                break
            nets_seen.add(net)
            if net in inputs:
                if not net.startswith("scan_in"):
                    fault = f"reaches input {net}"
                break
            driver = drivers.get(net)
            if driver is None:
                fault = f"net {net} has no driver"
            elif driver[0] == "assign":
                net = driver[1]
            elif driver[0] == "instance":
                _, cell, instance, port_bit, pins = driver
                key = (instance, port_bit)
                child = trace_module(cell, modules, cell_outputs, summaries)
                child_index = int(re.search(r"\[(\d+)\]$", port_bit).group(1)) if "[" in port_bit else 0
                chain = child.chains.get(child_index) if port_bit.startswith("scan_out") else None
                if key in visited:
                    fault = f"passes {instance} twice"
                elif chain is None or chain["fault"] is not None:
                    fault = f"passes {instance} ({cell}) pin {port_bit}, which is no working chain"
                elif "scan_in" not in pins:
                    fault = f"passes {instance} ({cell}), whose scan_in is open"
                else:
                    visited.add(key)
                    length += chain["length"]
                    inverted ^= chain["inverted"]
                    source_bits = bits_of(modules[cell], "scan_in")
                    source_port = f"scan_in[{chain['source']}]" if "[" in source_bits[0] else "scan_in"
                    net = pins["scan_in"][source_bits.index(source_port)]
            else:
                _, cell, instance, pin, pins = driver
                if BUFFER.match(cell):
                    net = pins["A"][0]
                elif INVERTER.match(cell):
                    inverted = not inverted
                    net = pins["A"][0]
                elif SCAN.match(cell) and pin == "QN":
                    if instance in visited:
                        fault = f"passes {instance} twice"
                    else:
                        visited.add(instance)
                        length += 1
                        inverted = not inverted
                        net = pins["SI"][0]
                else:
                    fault = f"passes {instance} ({cell}) pin {pin}"
        source = int(re.search(r"\[(\d+)\]$", net).group(1)) if fault is None and "[" in net else 0
        if fault is None and source != index:
            fault = f"starts at {net}"
        summary.chains[index] = {"length": length, "inverted": inverted, "source": source, "fault": fault}
    summaries[name] = summary
    return summary

# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for their output pins")
    parser.add_argument("--output", required=True, help="SystemVerilog package to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.netlists:
        if not pathlib.Path(path).is_file():
            sys.exit(f"trace_chains: no netlist {path}")
    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"trace_chains: no module {arguments.top} in {' '.join(arguments.netlists)}")
    summaries = {}
    summary = trace_module(arguments.top, modules, read_cell_outputs(arguments.cells), summaries)
    unknown = set().union(*(item.unknown_cells for item in summaries.values()))
    if unknown:
        sys.exit(f"trace_chains: no model for {' '.join(sorted(unknown))}")
    if not summary.chains:
        sys.exit(f"trace_chains: {arguments.top} has no scan_out port")

    # Chains are indexed from 0, one per scan_out bit
    count = max(summary.chains) + 1
    chains = [summary.chains[index] for index in range(count)]
    for index, chain in enumerate(chains):
        if chain["fault"] is not None:
            print(f"trace: chain {index} {chain['fault']}")
    on_chains = sum(chain["length"] for chain in chains if chain["fault"] is None)
    print(f"trace: {summary.flops} flops to chain, {summary.spares} spare flops left off")

    lengths = ", ".join(str(chain["length"] if chain["fault"] is None else -1) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    lines = [
        f"// traced from {' '.join(arguments.netlists)}",
        f"`define SCAN_DUT_{arguments.top.upper()}",
        "`timescale 1ns/1ps",
        "package scan_chains;",
        f"  localparam int NUM_CHAINS = {count};",
        f"  localparam int TRACED_LENGTH [NUM_CHAINS] = '{{{lengths}}};",
        f"  localparam bit TRACED_INVERTED [NUM_CHAINS] = '{{{inverted}}};",
        f"  localparam int NETLIST_FLOPS = {summary.flops};",
        f"  localparam int TRACED_FLOPS = {on_chains};",
        "endpackage",
    ]
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
