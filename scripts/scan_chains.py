#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes the shift bench's setup."""

import argparse
import re
import sys
from collections import namedtuple

# chain cells by name: input pin, output pin, kind, inversion
CHAIN_CELLS = [
    (re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$"), "SI", "QN", "flop", 1),
    (re.compile(r"^D[HL]Lx\w*_ASAP7_75t_\w+$"), "D", "Q", "latch", 0),
    (re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), "A", "Y", "buffer", 0),
    (re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$"), "A", "Y", "inverter", 1),
]

NET_KEYWORDS = {"wire", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


ChainCell = namedtuple("ChainCell", "path kind inversion input output")


class NetlistError(Exception):
    pass


def plain(name):
    """Instance and net names as the layout database gives them, without escapes."""
    return name.replace("\\", "")


# parsing

def tokenize(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self, offset=0):
        return self.tokens[min(self.index + offset, len(self.tokens) - 1)]

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return token

    def fail(self, message):
        kind, value, line = self.peek()
        raise NetlistError(f"{self.path}:{line}: {message}, found '{value or kind}'")

    def name(self):
        if self.peek()[0] != "name":
            self.fail("expected a name")
        return self.take()[1]

    def number(self):
        if self.peek()[0] != "number" or "'" in self.peek()[1]:
            self.fail("expected a number")
        return int(self.take()[1])

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def skip_parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if self.peek()[0] == "end":
                self.fail("unfinished parameter list")
            depth += {"(": 1, ")": -1}.get(value, 0)

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected 'module'")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "#":
            self.skip_parameters()
        if self.peek()[1] == "(":
            self.take("(")
            self.header(module)
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def header(self, module):
        direction = None
        while self.peek()[1] != ")":
            if self.peek()[1] in DIRECTIONS:
                direction = self.take()[1]
                if self.peek()[1] in NET_KEYWORDS:
                    self.take()
                width = self.optional_range()
            port = self.name()
            module.ports.append(port)
            if direction:
                module.directions[port] = direction
                module.ranges[port] = width
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")

    def statement(self, module):
        kind, value, _ = self.peek()
        if value in DIRECTIONS:
            self.take()
            if self.peek()[1] in NET_KEYWORDS:
                self.take()
            width = self.optional_range()
            for name in self.name_list():
                module.directions[name] = value
                module.ranges[name] = width
        elif value in NET_KEYWORDS:
            self.take()
            width = self.optional_range()
            while True:
                name = self.name()
                module.ranges.setdefault(name, width)
                if self.peek()[1] == "=":
                    self.take("=")
                    module.assigns.append((("ref", name, None), self.expression()))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif value == "assign":
            self.take()
            while True:
                target = self.expression()
                self.take("=")
                module.assigns.append((target, self.expression()))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif kind == "name":
            self.instance(module)
        else:
            self.fail("expected a declaration, an assignment or an instance")

    def name_list(self):
        names = [self.name()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.name())
        self.take(";")
        return names

    def instance(self, module):
        cell = self.name()
        if cell in ("reg", "always", "initial", "function", "task", "generate"):
            self.fail("behavioural code in a netlist")
        if self.peek()[1] == "#":
            self.skip_parameters()
        line = self.peek()[2]
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} must connect its pins by name")
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, line))

    # An expression is kept as a tree and resolved to bits once every
    # declaration of its module is known.
    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return ("repeat", count, inner)
            parts = self.expression_list("}")
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            return ("const", self.take()[1])
        if kind == "name":
            name = self.take()[1]
            if self.peek()[1] != "[":
                return ("ref", name, None)
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return ("ref", name, (high, low))
        self.fail("expected an expression")

    def expression_list(self, closing):
        parts = [self.expression()]
        while self.peek()[1] == ",":
            self.take(",")
            parts.append(self.expression())
        if self.peek()[1] != closing:
            self.fail(f"expected '{closing}'")
        return parts


def constant_bits(text):
    if "'" not in text:
        return [str((int(text) >> bit) & 1) for bit in range(31, -1, -1)]
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").strip().lower()
    if base == 0:
        value = int(digits)
        width = int(size) if size else 32
        return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit == "x" else "z"] * base)
        else:
            bits.extend(format(int(digit, 16), f"0{base}b"))
    width = int(size) if size else len(bits)
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return bits


def bit_range(width):
    if width is None:
        return [None]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def resolve(module, expression, prefix):
    """Bits of an expression, most significant first, as net keys."""
    kind = expression[0]
    if kind == "const":
        return [("const", bit) for bit in constant_bits(expression[1])]
    if kind == "concat":
        return [bit for part in expression[1] for bit in resolve(module, part, prefix)]
    if kind == "repeat":
        inner = [bit for part in expression[2] for bit in resolve(module, part, prefix)]
        return inner * expression[1]
    _, name, select = expression
    if select is None:
        return [(prefix, name, index) for index in bit_range(module.ranges.get(name))]
    return [(prefix, name, index) for index in bit_range(select)]


# flattening

class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.top = modules[top]
        self.elaborate(self.top, "")

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            parent[key], key = root, parent.get(key, key)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "const":
                first, second = second, first
            self.parent[first] = second

    def connect(self, left, right, where):
        if len(left) != len(right):
            raise NetlistError(f"{where}: {len(right)} bits meet {len(left)}")
        for first, second in zip(left, right):
            self.join(first, second)

    def elaborate(self, module, prefix):
        for target, source in module.assigns:
            self.connect(resolve(module, target, prefix), resolve(module, source, prefix), f"{module.name}: assign")
        for cell, name, connections, line in module.instances:
            path = prefix + plain(name)
            child = self.modules.get(cell)
            if child is not None:
                for pin, expression in connections.items():
                    if expression is None:
                        continue
                    if pin not in child.directions:
                        raise NetlistError(f"{module.name}:{line}: {cell} has no port {pin}")
                    inner = resolve(child, ("ref", pin, None), path + "/")
                    outer = resolve(module, expression, prefix)
                    self.connect(inner, outer, f"{module.name}:{line}: {name}.{pin}")
                self.elaborate(child, path + "/")
                continue
            for pattern, input_pin, output_pin, kind, inversion in CHAIN_CELLS:
                if pattern.match(cell):
                    pins = {}
                    for pin in (input_pin, output_pin):
                        expression = connections.get(pin)
                        bits = resolve(module, expression, prefix) if expression else []
                        if len(bits) > 1:
                            raise NetlistError(f"{module.name}:{line}: pin {pin} of {name} has {len(bits)} bits")
                        pins[pin] = bits[0] if bits else None
                    self.cells.append(ChainCell(path, kind, inversion, pins[input_pin], pins[output_pin]))
                    break

    def port_bits(self, port):
        if port not in self.top.directions:
            raise NetlistError(f"{self.top.name} has no port {port}")
        width = self.top.ranges.get(port)
        if width is not None and min(width) != 0:
            raise NetlistError(f"port {port} must count from bit 0")
        return {index or 0: ("", port, index) for index in bit_range(width)}


# chains

class Chain:
    def __init__(self, number):
        self.number = number
        self.elements = []
        self.flops = 0
        self.latches = 0
        self.buffers = 0
        self.inverters = 0
        self.inversion = 0


def following_elements(design, net, readers, outputs):
    """Chain cells and scan outputs that read a net, behind any buffers and inverters."""
    found = {}
    seen = {net}
    queue = [(net, 0, 0, 0)]
    while queue:
        current, inversion, buffers, inverters = queue.pop()
        for port in outputs.get(current, []):
            found[f"scan_out[{port}]"] = (port, inversion, buffers, inverters)
        for cell in readers.get(current, []):
            if cell.kind not in ("buffer", "inverter"):
                found[cell.path] = (cell, inversion, buffers, inverters)
            elif cell.output is not None:
                following = design.find(cell.output)
                if following not in seen:
                    seen.add(following)
                    inverter = cell.kind == "inverter"
                    queue.append((following, inversion ^ cell.inversion, buffers + (not inverter),
                                  inverters + inverter))
    return found


def trace(design):
    errors = []
    scan_in = design.port_bits("scan_in")
    scan_out = design.port_bits("scan_out")
    if sorted(scan_in) != sorted(scan_out):
        errors.append(f"scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}")

    readers = {}
    for cell in design.cells:
        if cell.input is not None:
            readers.setdefault(design.find(cell.input), []).append(cell)
    outputs = {}
    for number, key in scan_out.items():
        outputs.setdefault(design.find(key), []).append(number)

    chains = []
    on_chain = set()
    for number in sorted(scan_in):
        chain = Chain(number)
        chains.append(chain)
        net = design.find(scan_in[number])
        last = f"scan_in[{number}]"
        while True:
            found = following_elements(design, net, readers, outputs)
            if not found:
                errors.append(f"chain {number} is cut after {last}")
                break
            if len(found) > 1:
                errors.append(f"chain {number} forks after {last} into {', '.join(found)}")
                break
            target, inversion, buffers, inverters = next(iter(found.values()))
            chain.inversion ^= inversion
            chain.buffers += buffers
            chain.inverters += inverters

            # scan output
            if isinstance(target, int):
                if target != number:
                    errors.append(f"chain {number} ends at scan_out[{target}]")
                elif chain.flops == 0:
                    errors.append(f"chain {number} has no flop")
                break

            # flop or lockup latch
            if target.path in on_chain:
                errors.append(f"chain {number} runs into {target.path}, which is already on a chain")
                break
            on_chain.add(target.path)
            chain.elements.append(target.path)
            chain.inversion ^= target.inversion
            if target.kind == "flop":
                chain.flops += 1
            else:
                chain.latches += 1
            if target.output is None:
                errors.append(f"chain {number} stops at {target.path}, whose output is open")
                break
            net = design.find(target.output)
            last = target.path

    unchained = [cell.path for cell in design.cells if cell.kind == "flop" and cell.path not in on_chain]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, first {', '.join(unchained[:5])}")
    return chains, errors


def compare(chains, path):
    errors = []
    listed = {}
    for line_number, line in enumerate(open(path, encoding="utf-8"), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if not words[0].isdigit():
            errors.append(f"{path}:{line_number}: a line must start with the chain number")
            continue
        number = int(words[0])
        if number in listed:
            errors.append(f"{path}:{line_number}: chain {number} is listed twice")
        listed[number] = [plain(word) for word in words[1:]]
    traced = {chain.number: chain.elements for chain in chains}
    for number in sorted(set(listed) | set(traced)):
        if number not in traced:
            errors.append(f"{path}: chain {number} is not in the netlist")
        elif number not in listed:
            errors.append(f"{path}: chain {number} is missing")
        elif listed[number] != traced[number]:
            expected, found = listed[number], traced[number]
            position = next((index for index, (a, b) in enumerate(zip(expected, found)) if a != b),
                            min(len(expected), len(found)))
            errors.append(f"{path}: chain {number} differs at element {position + 1}: listed "
                          f"{expected[position] if position < len(expected) else 'end'}, traced "
                          f"{found[position] if position < len(found) else 'end'}")
    return errors


# bench setup

def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_setup(design, chains, path):
    count = len(chains)
    connections = [".scan_clk(scan_clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for port in design.top.ports:
        direction = design.top.directions.get(port)
        if port in ("scan_clk", "scan_en", "scan_in", "scan_out"):
            continue
        if port == "test_mode":
            connections.append(".test_mode(test_mode)")
        elif direction == "input":
            connections.append(f".{identifier(port)}('0)")
    for port in ("scan_clk", "scan_en"):
        if design.top.directions.get(port) != "input":
            raise NetlistError(f"{design.top.name} has no input {port}")
    with open(path, "w", encoding="utf-8") as setup:
        setup.write(f"localparam int CHAINS = {count};\n")
        setup.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c.flops) for c in chains)}}};\n")
        setup.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(c.inversion) for c in chains)}}};\n")
        setup.write("logic [CHAINS-1:0] scan_in = '0;\n")
        setup.write("wire [CHAINS-1:0] scan_out;\n\n")
        setup.write(f"{identifier(design.top.name)} dut (\n  ")
        setup.write(",\n  ".join(connections))
        setup.write("\n);\n")


def write_traced(chains, path):
    with open(path, "w", encoding="utf-8") as traced:
        for chain in chains:
            traced.write(" ".join([str(chain.number)] + chain.elements) + "\n")


def counted(number, singular, plural=None):
    return f"{number} {singular if number == 1 else plural or singular + 's'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain file to hold the traced chains to")
    parser.add_argument("--setup", required=True, help="bench setup to write")
    parser.add_argument("--traced", required=True, help="traced chains to write, in the chain file's format")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = {}
        for netlist in arguments.netlists:
            for module in Parser(netlist).modules():
                if module.name in modules:
                    raise NetlistError(f"{netlist}: module {module.name} is defined twice")
                modules[module.name] = module
        design = Design(modules, arguments.top)
        chains, errors = trace(design)
        if arguments.chains:
            errors += compare(chains, arguments.chains)
        write_traced(chains, arguments.traced)
        if not errors:
            write_setup(design, chains, arguments.setup)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    for chain in chains:
        print(f"scan_chains: chain {chain.number}: {counted(chain.flops, 'flop')}, "
              f"{counted(chain.latches, 'lockup latch', 'lockup latches')}, {counted(chain.buffers, 'buffer')}, "
              f"{counted(chain.inverters, 'inverter')}, {'inverting' if chain.inversion else 'not inverting'}")
    for error in errors:
        print(f"scan_chains: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
