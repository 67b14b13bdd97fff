#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import sys

MARKER = "00110101"
SIGNATURE_BITS = 32
EXTRA_CYCLES = 64
RESET_CYCLES = 8
SCAN_PORTS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")


class Failure(Exception):
    pass


# VERILOG NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punctuation>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


def tokenize(text, path):
    tokens = []
    position = 0
    size = len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot read the netlist near {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def bits_of(name, widths):
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text, path)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def fail(self, message):
        line = self.text.count("\n", 0, self.peek()[2]) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def bit_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                found.append(self.module())
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "#":
            self.fail("parameterized modules are not read")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in DIRECTIONS:
                    direction = token[1]
                    if self.peek()[1] in ("wire", "logic", "reg"):
                        self.take()
                    width = self.bit_range() if self.peek()[1] == "[" else None
                    name = self.take()[1]
                    module.directions[name] = direction
                    module.widths[name] = width
                    module.ports.append(name)
                elif token[0] in ("name", "escaped"):
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if token[0] == "end":
                self.fail(f"module {module.name} has no endmodule")
            if word in DIRECTIONS or word in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            elif token[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unexpected {word!r} in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        width = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if kind in DIRECTIONS:
                module.directions[name] = kind
                module.widths[name] = width
            elif name not in module.widths:
                module.widths[name] = width
            if self.peek()[1] == ",":
                self.take()
                continue
            break
        self.take(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {cell} are not read")
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                self.fail(f"instance {instance.name} connects by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.peek()[2]
            self.take(")")
            instance.pins[pin] = (bits, start, end)
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        if token[0] in ("name", "escaped"):
            self.take()
            name = token[1]
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            return bits_of(name, module.widths)
        self.fail(f"cannot read the expression at {token[1]!r}")


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if base != 2:
        digits = format(int(digits, base), "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in digits]


# LIBERTY CELLS

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.internal = []
        self.flop = None
        self.latch = None
        self.statetable = False
        self.three_state = False


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            group = None
            pin = None
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if depth <= 3 and (opens or ":" in line):
                    header = GROUP.match(line) if opens else None
                    if header:
                        kind, argument = header.group(1), header.group(2).strip().strip('"')
                        if depth == 1 and kind == "cell":
                            cell = Cell(argument)
                            cells[argument] = cell
                        elif depth == 2 and cell is not None:
                            group = kind
                            pin = argument if kind == "pin" else None
                            if kind == "ff":
                                cell.flop = {"state": [part.strip() for part in argument.split(",")]}
                            elif kind == "latch":
                                cell.latch = {"state": [part.strip() for part in argument.split(",")]}
                            elif kind == "statetable":
                                cell.statetable = True
                    else:
                        attribute = ATTRIBUTE.match(line)
                        if attribute and depth == 3 and cell is not None:
                            key, value = attribute.group(1), attribute.group(2).strip()
                            if group == "pin" and key == "direction":
                                if value == "input":
                                    cell.inputs.append(pin)
                                elif value == "output":
                                    cell.outputs.setdefault(pin, None)
                                else:
                                    cell.internal.append(pin)
                            elif group == "pin" and key in ("function", "state_function"):
                                cell.outputs[pin] = value
                            elif group == "pin" and key == "three_state":
                                cell.three_state = True
                            elif group in ("ff", "latch"):
                                (cell.flop if group == "ff" else cell.latch)[key] = value
                depth += opens - closes
                if depth <= 1:
                    cell = None
                if depth <= 2:
                    group = None
    return cells


FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def verilog_function(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Failure(f"cannot read the Liberty function {text!r}")
        tokens.append(match.group().strip())
        position = match.end()
    tokens = [token for token in tokens if token]
    index = 0

    def primary():
        nonlocal index
        token = tokens[index]
        if token == "!":
            index += 1
            return f"~{primary()}"
        if token == "(":
            index += 1
            inner = terms()
            if tokens[index] != ")":
                raise Failure(f"unbalanced Liberty function {text!r}")
            index += 1
            value = f"({inner})"
        elif token in ("0", "1"):
            index += 1
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise Failure(f"unknown name {token} in Liberty function {text!r}")
            index += 1
            value = token
        else:
            raise Failure(f"cannot read the Liberty function {text!r}")
        while index < len(tokens) and tokens[index] == "'":
            index += 1
            value = f"~{value}"
        return value

    def product():
        nonlocal index
        value = primary()
        while index < len(tokens) and (tokens[index] in ("*", "&", "^") or tokens[index] in ("!", "(")
                                       or re.match(r"[A-Za-z_01]", tokens[index])):
            operator = "^" if tokens[index] == "^" else "&"
            if tokens[index] in ("*", "&", "^"):
                index += 1
            value = f"({value} {operator} {primary()})"
        return value

    def terms():
        nonlocal index
        value = product()
        while index < len(tokens) and tokens[index] in ("+", "|"):
            index += 1
            value = f"{value} | {product()}"
        return value

    try:
        result = terms()
    except IndexError:
        raise Failure(f"unbalanced Liberty function {text!r}")
    if index != len(tokens):
        raise Failure(f"cannot read the Liberty function {text!r}")
    return result


def clock_event(text, names):
    expression = verilog_function(text, names)
    match = re.fullmatch(r"\(?(~?)([A-Za-z_][A-Za-z0-9_]*)\)?", expression)
    if not match:
        raise Failure(f"clock function {text!r} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(cell):
    if cell.three_state or cell.statetable or cell.latch:
        raise Failure(f"no model for {cell.name}: three-state, state-table and latch cells need a model file")
    pins = cell.inputs + list(cell.outputs)
    names = set(cell.inputs)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    if cell.inputs:
        lines.append(f"  input {', '.join(cell.inputs)};")
    if cell.outputs:
        lines.append(f"  output {', '.join(cell.outputs)};")
    if cell.flop:
        state, inverse = (cell.flop["state"] + [None])[:2]
        if "clear" in cell.flop or "preset" in cell.flop:
            raise Failure(f"no model for {cell.name}: flops with clear or preset are not modelled")
        names.add(state)
        lines.append(f"  reg {state};")
        if inverse:
            names.add(inverse)
            lines.append(f"  wire {inverse} = ~{state};")
        event = clock_event(cell.flop["clocked_on"], names)
        lines.append(f"  always @({event}) {state} <= {verilog_function(cell.flop['next_state'], names)};")
    for output, function in cell.outputs.items():
        if function is None:
            raise Failure(f"no function for {cell.name}.{output}")
        lines.append(f"  assign {output} = {verilog_function(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def single_input(cell):
    if cell.flop or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", next(iter(cell.outputs.values())) or "")
    pin = cell.inputs[0]
    if function == pin:
        return False
    if function in (f"!{pin}", f"{pin}'"):
        return True
    return None


# DESIGN

class Design:
    def __init__(self, netlists, top, cells, model_modules):
        self.modules = {}
        self.parsers = {}
        for path in netlists:
            parser = Parser(path)
            for module in parser.modules():
                if module.name in self.modules:
                    raise Failure(f"module {module.name} is defined twice")
                self.modules[module.name] = module
                self.parsers[module.name] = parser
        if top not in self.modules:
            raise Failure(f"module {top} is in none of {', '.join(netlists)}")
        self.top = top
        self.cells = cells
        self.model_modules = model_modules
        self.used = set()
        self.physical = set()
        self.collect(top, [])
        self.views = {}
        self.cache = {}

    def collect(self, name, stack):
        if name in stack:
            raise Failure(f"module {name} instantiates itself")
        module = self.modules[name]
        for instance in module.instances:
            if instance.cell in self.modules:
                self.collect(instance.cell, stack + [name])
            elif instance.cell in self.cells or instance.cell in self.model_modules:
                self.used.add(instance.cell)
            elif not instance.pins:
                self.physical.add(instance.cell)
            else:
                raise Failure(f"{module.name}: cell {instance.cell} of {instance.name} has no Liberty cell, "
                              "model file or netlist module")

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(re.sub(r"\[\d+\]$", "", pin))
        if cell in self.cells:
            if pin in self.cells[cell].inputs:
                return "input"
            if pin in self.cells[cell].outputs:
                return "output"
        return None

    def pin_bits(self, instance, pin):
        bits = instance.pins[pin][0]
        if instance.cell in self.modules:
            return list(zip(bits_of(pin, self.modules[instance.cell].widths), bits))
        return [(pin, bits[0])] if bits else []

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(bit, bit) != root:
                parent[bit], bit = root, parent[bit]
            return root

        for left, right in module.assigns:
            if len(left) != len(right):
                raise Failure(f"{name}: assign of unequal widths")
            for a, b in zip(left, right):
                parent[find(a)] = find(b)
        loads = {}
        for instance in module.instances:
            for pin in instance.pins:
                for pin_bit, net in self.pin_bits(instance, pin):
                    direction = self.pin_direction(instance.cell, re.sub(r"\[\d+\]$", "", pin_bit))
                    if direction == "input":
                        loads.setdefault(find(net), []).append((instance, pin_bit))
        ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in bits_of(port, module.widths):
                    ports.setdefault(find(bit), []).append(bit)
        self.views[name] = (find, loads, ports)
        return self.views[name]

    def trace(self, name, start_bit, end_bit):
        # A QN net also feeds the logic, so each step searches its buffer and inverter tree for the one SI pin,
        # module scan_in pin or scan_out port that it reaches.
        key = (name, start_bit, end_bit)
        if key in self.cache:
            return self.cache[key]
        find, loads, ports = self.view(name)
        flops = []
        inverters = 0
        net = find(start_bit)
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"{name}: chain from {start_bit} runs in a loop at net {net}")
            seen.add(net)
            ends = []
            frontier = [(net, 0)]
            visited = set()
            while frontier:
                current, inverted = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if end_bit in ports.get(current, []):
                    ends.append(("port", None, None, inverted))
                for instance, pin_bit in loads.get(current, []):
                    if instance.cell in self.modules:
                        if pin_bit.startswith("scan_in["):
                            ends.append(("module", instance, pin_bit, inverted))
                        continue
                    cell = self.cells.get(instance.cell)
                    if cell is None:
                        continue
                    if cell.flop and pin_bit == "SI":
                        ends.append(("flop", instance, pin_bit, inverted))
                        continue
                    polarity = single_input(cell)
                    if polarity is not None:
                        output = next(iter(cell.outputs))
                        bits = instance.pins.get(output, ([], 0, 0))[0]
                        if bits:
                            frontier.append((find(bits[0]), inverted + polarity))
            if len(ends) != 1:
                where = ", ".join(f"{kind} {instance.name if instance else end_bit}" for kind, instance, _, _ in ends)
                raise Failure(f"{name}: chain from {start_bit} reaches {len(ends)} scan inputs after "
                              f"{len(flops)} flops ({where or 'none'})")
            kind, instance, pin_bit, inverted = ends[0]
            inverters += inverted
            if kind == "port":
                break
            if kind == "flop":
                flops.append((instance.name, instance, net, True))
                output = [pin for pin in instance.pins if pin in self.cells[instance.cell].outputs]
                if len(output) != 1:
                    raise Failure(f"{name}: flop {instance.name} has {len(output)} connected outputs")
                bits = instance.pins[output[0]][0]
                net = find(bits[0])
                continue
            inner_flops, inner_inverters = self.trace(instance.cell, pin_bit, pin_bit.replace("scan_in", "scan_out"))
            flops.extend((f"{instance.name}/{path}", inner, inner_net, False)
                         for path, inner, inner_net, _ in inner_flops)
            inverters += inner_inverters
            out_pin = pin_bit.replace("scan_in", "scan_out")
            bits = dict(self.pin_bits(instance, "scan_out")) if "scan_out" in instance.pins else {}
            if out_pin not in bits:
                raise Failure(f"{name}: {instance.name} has no connection on {out_pin}")
            net = find(bits[out_pin])
        self.cache[key] = (flops, inverters)
        return self.cache[key]


# CHAINS

def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain order file {path}")
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = ["chain", "position", "instance", "scan_in", "scan_out", "length"]
        if header != columns:
            raise Failure(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[5].isdigit():
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
            chain = int(fields[0])
            chains.setdefault(chain, []).append((int(fields[1]), fields[2], int(fields[5])))
    if not chains:
        raise Failure(f"{path}: no chains")
    return {chain: sorted(rows) for chain, rows in chains.items()}


def pattern_bits(chain, cycles):
    generator = random.Random(1000 + chain)
    bits = [int(bit) for bit in MARKER]
    bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
    return bits


# BENCH

def port_width(module, port):
    width = module.widths.get(port)
    return 1 if width is None else abs(width[0] - width[1]) + 1


def write_bench(design, cycles, out, period):
    module = design.modules[design.top]
    count = port_width(module, "scan_in")
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines += [f"  localparam int CHAINS = {count};", f"  localparam int CYCLES = {cycles};", ""]
    lines += ["  logic clk = 1'b0;", "  logic rst_n = 1'b0;", "  logic scan_en = 1'b0;",
              "  logic [CHAINS-1:0] scan_in = '0;", "  wire [CHAINS-1:0] scan_out;",
              "  logic [CYCLES-1:0] pattern [CHAINS];", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in SCAN_PORTS:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        elif direction == "output":
            connections.append(f".{port}()")
        else:
            raise Failure(f"{design.top}: port {port} has no direction")
    lines.append(f"  {design.top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "", f"  always #{period / 2:g} clk = ~clk;", ""]
    lines.append("  initial begin")
    for chain in range(count):
        value = sum(bit << index for index, bit in enumerate(pattern_bits(chain, cycles)))
        lines.append(f"    pattern[{chain}] = {cycles}'h{value:x};")
    lines += [f"    repeat ({RESET_CYCLES}) @(negedge clk);",
              "    rst_n = 1'b1;", "    scan_en = 1'b1;", "    @(negedge clk);",
              "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
              "      $display(\"S %0d %b\", cycle, scan_out);",
              "      for (int chain = 0; chain < CHAINS; chain++)",
              "        scan_in[chain] = cycle < CYCLES ? pattern[chain][cycle] : 1'b0;",
              "      @(negedge clk);", "    end",
              "    $display(\"SCAN DONE %0d\", CYCLES);", "    $finish;", "  end", "", "endmodule", ""]
    with open(os.path.join(out, "scan_flush_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))


def write_models(design, out):
    path = os.path.join(out, "cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(design.used):
            if name in design.model_modules:
                continue
            handle.write(cell_model(design.cells[name]))
        # Tap and filler cells have no Liberty cell and no pins.
        for name in sorted(design.physical):
            handle.write(f"module {name};\nendmodule\n")
    return path


def break_chain(design, chain, out):
    flops, _ = design.trace(design.top, f"scan_in[{chain}]", f"scan_out[{chain}]")
    own = [index for index, flop in enumerate(flops) if flop[3]]
    if len(own) < 3:
        raise Failure(f"chain {chain} has {len(own)} flops in {design.top}, too few to break")
    target = own[len(own) // 2]
    skipped = own[own.index(target) - 1]
    instance = flops[target][1]
    previous = flops[skipped][1]
    _, start, end = instance.pins["SI"]
    _, new_start, new_end = previous.pins["SI"]
    parser = design.parsers[design.top]
    old_text = parser.text[start:end]
    new_text = parser.text[new_start:new_end]
    # The flop before the broken one is left out of the chain, which shortens it by one and flips its polarity.
    text = parser.text[:start] + new_text + parser.text[end:]
    path = os.path.join(out, "broken_" + os.path.basename(design.modules[design.top].path))
    with open(path, "w") as handle:
        handle.write(text)
    note = (f"chain {chain}: {instance.name}.SI moved from {old_text.strip()} to {new_text.strip()}, "
            f"the net on {previous.name}.SI, so {previous.name} is left out")
    return path, note


def command_bench(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for path in arguments.netlist + arguments.liberty + arguments.model:
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    model_modules = {}
    for path in arguments.model:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE):
                model_modules[name] = path
    cells = read_liberty(arguments.liberty)
    design = Design(arguments.netlist, arguments.top, cells, model_modules)
    module = design.modules[design.top]
    for port in SCAN_PORTS:
        if port not in module.directions:
            raise Failure(f"{design.top} has no port {port}")
    count = port_width(module, "scan_in")
    if port_width(module, "scan_out") != count:
        raise Failure(f"{design.top}: scan_in and scan_out differ in width")

    chains = read_chains(arguments.chains)
    missing = [chain for chain in range(count) if chain not in chains]
    extra = [chain for chain in chains if chain >= count]
    if missing or extra:
        raise Failure(f"chains without an order entry: {missing}; order entries without a port: {extra}")
    lengths = {chain: sum(row[2] for row in rows) for chain, rows in chains.items()}
    cycles = max(lengths.values()) + EXTRA_CYCLES

    netlists = list(arguments.netlist)
    note = None
    if arguments.break_chain is not None:
        if arguments.break_chain not in lengths:
            raise Failure(f"no chain {arguments.break_chain} to break")
        broken, note = break_chain(design, arguments.break_chain, out)
        netlists[netlists.index(module.path)] = broken
        print(f"BROKEN {note}")
        design = Design(netlists, arguments.top, cells, model_modules)

    traced = {}
    for chain in range(count):
        try:
            flops, inverters = design.trace(design.top, f"scan_in[{chain}]", f"scan_out[{chain}]")
            traced[chain] = {"flops": len(flops), "inverters": inverters}
            listed = [row[1] for row in chains[chain] if row[2] == 1]
            own = [flop[0] for flop in flops if flop[3]]
            if listed and listed != own:
                position = next((index for index, pair in enumerate(zip(listed, own)) if pair[0] != pair[1]),
                                min(len(listed), len(own)))
                found = own[position] if position < len(own) else "the end"
                wanted = listed[position] if position < len(listed) else "the end"
                traced[chain]["order"] = f"flop {position} is {found} in the netlist, {wanted} in the order file"
        except Failure as error:
            traced[chain] = {"error": str(error)}

    model_path = write_models(design, out)
    write_bench(design, cycles, out, arguments.period)
    with open(os.path.join(out, "files.f"), "w") as handle:
        for path in [model_path] + [os.path.abspath(path) for path in arguments.model + netlists]:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(out, "scan_flush_tb.sv")) + "\n")
    expected = {"top": design.top, "chains": count, "cycles": cycles,
                "lengths": {str(chain): lengths[chain] for chain in range(count)},
                "traced": {str(chain): traced[chain] for chain in range(count)},
                "netlists": [os.path.abspath(path) for path in netlists], "break": note}
    with open(os.path.join(out, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    print(f"bench {design.top}: {count} chains, longest {max(lengths.values())}, {cycles} shift cycles, "
          f"{len(design.used)} cell types, files in {out}")


# CHECK

def command_check(arguments):
    path = os.path.join(arguments.out, "expected.json")
    if not os.path.isfile(path):
        raise Failure(f"no {path}: run the bench step first")
    with open(path) as handle:
        expected = json.load(handle)
    count = expected["chains"]
    cycles = expected["cycles"]
    if not os.path.isfile(arguments.log):
        raise Failure(f"no simulation log {arguments.log}")

    samples = []
    done = False
    sample_line = re.compile(r"^S (\d+) ([01xXzZ]+)$")
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("S "):
                match = sample_line.match(line)
                if not match or len(match.group(2)) != count:
                    raise Failure(f"cannot read the sample line {line!r}")
                if int(match.group(1)) != len(samples):
                    raise Failure(f"sample {match.group(1)} out of order")
                samples.append(match.group(2).lower())
            elif line.startswith("SCAN DONE"):
                done = True
    if not done or len(samples) != cycles + 1:
        raise Failure(f"the simulation ended after {len(samples)} of {cycles + 1} samples")

    failed = 0
    rows = []
    unshifted = []
    for chain in range(count):
        length = expected["lengths"][str(chain)]
        bits = pattern_bits(chain, cycles)
        column = count - 1 - chain
        out = "".join(sample[column] for sample in samples)
        invert = length % 2
        signature = "".join(str(bit) for bit in bits[:SIGNATURE_BITS])
        flipped = "".join(str(1 - bit) for bit in bits[:SIGNATURE_BITS])
        measured = None
        polarity = "-"
        for start in range(len(out) - SIGNATURE_BITS + 1):
            window = out[start:start + SIGNATURE_BITS]
            if window == signature or window == flipped:
                measured = start
                polarity = "inverted" if window == flipped else "true"
                break
        mismatches = 0
        unknown = 0
        for cycle in range(length, cycles + 1):
            value = out[cycle]
            if value in "xz":
                unknown += 1
                mismatches += 1
            elif int(value) != bits[cycle - length] ^ invert:
                mismatches += 1
        wanted = "inverted" if invert else "true"
        traced = expected["traced"][str(chain)]
        shifted = measured == length and polarity == wanted and mismatches == 0
        good = shifted and traced.get("flops") == length and "order" not in traced
        failed += not good
        if not shifted:
            unshifted.append(chain)
        rows.append((chain, length, "none" if measured is None else measured, polarity, wanted,
                     mismatches, unknown, traced.get("flops", "error"), "pass" if good else "FAIL"))

    header = ("chain", "expected", "measured", "polarity", "wanted", "mismatches", "x_or_z", "traced", "result")
    table = [header] + [tuple(str(field) for field in row) for row in rows]
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    report = "\n".join("  ".join(field.rjust(widths[index]) for index, field in enumerate(row)) for row in table)
    if expected.get("break"):
        report = f"broken netlist: {expected['break']}\n" + report
    for chain in range(count):
        traced = expected["traced"][str(chain)]
        if "error" in traced or "order" in traced:
            report += f"\nchain {chain} trace: {traced.get('error') or traced.get('order')}"
    verdict = f"SCAN {'PASS' if failed == 0 else 'FAIL'} {expected['top']}: {count - failed} of {count} chains " \
              f"shift through in {cycles} cycles"
    report += "\n" + verdict
    if arguments.expect_fail is not None:
        failing = [row[0] for row in rows if row[-1] == "FAIL"]
        # The simulation itself must catch the break, not the trace alone.
        caught = failing == [arguments.expect_fail] and unshifted == failing and \
            (expected.get("break") or "").startswith(f"chain {arguments.expect_fail}:")
        report += "\n" + (f"broken chain {arguments.expect_fail} caught, the others pass" if caught else
                          f"SCAN FAIL: the broken chain {arguments.expect_fail} was not caught alone "
                          f"(failing: {failing or 'none'})")
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    if arguments.expect_fail is not None:
        return 0 if caught else 1
    return 0 if failed == 0 else 1


# STITCH TABLE

def read_table(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain order file {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = ["chain", "position", "instance", "scan_in", "scan_out", "length"]
        if header != columns:
            raise Failure(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[5].isdigit():
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
            rows.append((fields[2], fields[3], int(fields[5])))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def counted(number, unit):
    return f"{number} {unit}" + ("" if number == 1 else "s")


def command_table(arguments):
    if not os.path.isfile(arguments.netlist):
        raise Failure(f"no file {arguments.netlist}")
    modules = {module.name: module for module in Parser(arguments.netlist).modules()}
    if arguments.top not in modules:
        raise Failure(f"module {arguments.top} is not in {arguments.netlist}")
    instances = {instance.name: instance for instance in modules[arguments.top].instances}
    flops = {name for name, instance in instances.items() if instance.cell.startswith(arguments.flop_prefix)}
    if not flops:
        raise Failure(f"{arguments.top} has no {arguments.flop_prefix}* flop")
    rows = read_table(arguments.chains)

    # A row of length 1 is a top flop, a longer one a chain through a block, named by its scan_in bit.
    uses = {name: 0 for name in flops}
    strangers = []
    chains = {}
    faults = []
    for name, pin, length in rows:
        if length == 1:
            if name in uses:
                uses[name] += 1
            else:
                strangers.append(name)
            continue
        instance = instances.get(name)
        bus = re.sub(r"\[\d+\]$", "", pin)
        bit = bit_index(pin)
        if instance is None:
            faults.append(f"{name} is not in the netlist")
        elif name in flops or bus not in instance.pins or bit is None or bit >= len(instance.pins[bus][0]):
            faults.append(f"{name} has no pin {pin}")
        elif (name, bit) in chains:
            faults.append(f"{name} {pin} listed twice")
        else:
            chains[name, bit] = length
    for name, instance in instances.items():
        if name in flops or "scan_in" not in instance.pins:
            continue
        for bit in range(len(instance.pins["scan_in"][0])):
            if (name, bit) not in chains:
                faults.append(f"{name} scan_in[{bit}] not listed")

    twice = sorted(name for name, number in uses.items() if number > 1)
    missing = sorted(name for name, number in uses.items() if number == 0)
    flop_rows = sum(1 for row in rows if row[2] == 1)
    print(f"SCAN TABLE {arguments.top}: {len(flops)} {arguments.flop_prefix} flops in {arguments.netlist}, "
          f"{flop_rows} flop rows and {len(rows) - flop_rows} tile chain rows in {arguments.chains}")
    results = [("listed twice", twice, "flop"), ("not listed", missing, "flop"),
               ("no scan flop", strangers, "row"), ("tile chains", faults, "fault")]
    for rule, found, unit in results:
        detail = counted(len(found), unit) + (f", such as {found[0]}" if found else "")
        print(f"{'FAIL' if found else 'PASS'} {rule}: {detail}")
    failed = any(found for _, found, _ in results)
    print(f"SCAN TABLE {'FAIL' if failed else 'PASS'} {arguments.top}")
    return 1 if failed else 0


def bit_index(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Scan shift (flush) test of a gate-level netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench, the cell models and the file list")
    bench.add_argument("--netlist", action="append", required=True, help="netlist file, the top's first")
    bench.add_argument("--top", required=True)
    bench.add_argument("--chains", required=True, help="chain order file of the top module")
    bench.add_argument("--liberty", action="append", required=True)
    bench.add_argument("--model", action="append", default=[], help="Verilog model of a cell Liberty cannot give")
    bench.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    bench.add_argument("--break-chain", type=int, help="simulate a copy with one SI pin of this chain moved")
    bench.add_argument("--out", required=True)
    check = commands.add_parser("check", help="compare the simulation log with the patterns")
    check.add_argument("--out", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--expect-fail", type=int, help="pass only when exactly this chain fails")
    table = commands.add_parser("table", help="check that the chain order file lists every scan flop once")
    table.add_argument("--netlist", required=True, help="stitched netlist of the top, blocks as black boxes")
    table.add_argument("--top", required=True)
    table.add_argument("--chains", required=True, help="chain order file of the top module")
    table.add_argument("--flop-prefix", default="SDFH", help="cell name prefix of the scan flops")
    arguments = parser.parse_args()
    try:
        if arguments.command == "bench":
            command_bench(arguments)
            return 0
        if arguments.command == "table":
            return command_table(arguments)
        return command_check(arguments)
    except Failure as error:
        print(f"SCAN FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
