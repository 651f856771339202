#!/usr/bin/env python3
# Functional ECO patch: the cones of changed registers, from a new netlist onto a routed one

import argparse
import fnmatch
import gzip
import random
import re
import sys


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = read_cell(body)
    return cells


def group_body(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


BRACE = re.compile(r"[{}]")


def read_cell(body):
    sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
        or "clock_gating_integrated_cell" in body
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        width = None
        if kind == "bus":
            bits = [int(bit) for bit in re.findall(r"\bpin\s*\(\s*\"?[\w$]+\[(\d+)\]", pin_body)]
            if bits:
                width = max(bits) + 1
        pins[name] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "width": width,
        }
    return {"sequential": sequential, "pins": pins}


def read_bus_widths(paths):
    """Bus widths of macro pins from the bus_type groups of a Liberty file."""
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        types = {}
        for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                types[match.group(1)] = int(width.group(1))
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, cell.end() - 1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if bus_type and bus_type.group(1) in types:
                    widths[(cell.group(1), bus.group(1))] = (types[bus_type.group(1)],
                                                             direction.group(1) if direction else "input")
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                widths.setdefault((cell.group(1), pin.group(1)), (None, direction.group(1) if direction else "input"))
    return widths


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|").strip()
    if re.search(r"[^\w\s&|^~()]", expression):
        raise ValueError("unread Liberty function: " + text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<function>", "eval")


# Gate-level Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def bit_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, libraries, macros):
        self.instances = {}     # name -> (master, {pin: net bit})
        self.ports = {}         # bit -> direction
        self.widths = {}        # vector -> (msb, lsb)
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement, libraries, macros)

    @staticmethod
    def statements(body):
        tokens = TOKEN.findall(body)
        current = []
        for token in tokens:
            if token == ";":
                yield current
                current = []
            else:
                current.append(token)

    def expand(self, tokens):
        """A connection's bits, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            element = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expand(element)
                    element = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                element.append(token)
            return bits + self.expand(element)
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
        name = bit_name(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return ["%s[%s]" % (name, tokens[2])]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def read_statement(self, tokens, libraries, macros):
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [bit_name(token) for token in rest if token != ","]:
                if width:
                    self.widths[name] = width
                if keyword != "wire":
                    for bit in self.expand([name]):
                        self.ports[bit] = keyword
            return
        if keyword == "assign":
            equal = tokens.index("=")
            left = self.expand(tokens[1:equal])
            right = self.expand(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        master, name = tokens[0], bit_name(tokens[1])
        pins = {}
        index = tokens.index("(", 2) + 1
        while index < len(tokens) - 1:
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                token = tokens[end]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self.expand(tokens[start:end])
            if len(bits) == 1 and (master, pin) not in macros:
                pins[pin] = bits[0]
            else:
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, width - 1 - offset)] = bit
            index = end + 1
        self.instances[name] = (master, pins)

    def resolve(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


# Simulation

class Design:
    """A netlist as a graph of nets, with simulated values on every net."""

    def __init__(self, netlist, libraries, macros):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.sources = {}       # net -> key of a register output, macro output or input port
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.sources[bit] = "port:" + bit
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, pins) in netlist.instances.items():
            cell = libraries.get(master)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                base = pin.split("[")[0]
                if cell is not None:
                    direction = cell["pins"].get(pin, cell["pins"].get(base, {"direction": "input"}))["direction"]
                else:
                    width, direction = macros.get((master, base), (None, None))
                    if direction is None:
                        raise ValueError("no direction for %s/%s (%s)" % (name, pin, master))
                if direction == "output":
                    self.driver[net] = (name, pin)
                    if cell is None or cell["sequential"]:
                        self.sources[net] = "pin:%s/%s" % (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def simulate(self, libraries, random_values, patterns):
        mask = (1 << patterns) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for net, key in self.sources.items():
            values[net] = random_values(key)
        order = []
        state = {}
        functions = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = libraries.get(master)
            if cell is None or cell["sequential"]:
                continue
            for pin, net in pins.items():
                spec = cell["pins"].get(pin)
                if spec and spec["direction"] == "output" and spec["function"] is not None:
                    key = (master, pin)
                    if key not in functions:
                        functions[key] = compile_function(spec["function"])
                    order.append((name, pin, self.netlist.resolve(net), key))
        by_net = {net: (name, pin, key) for name, pin, net, key in order}
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            if net not in by_net:
                values[net] = 0
                return 0
            if state.get(net) == "busy":
                raise ValueError("combinational loop through " + net)
            state[net] = "busy"
            name, pin, key = by_net[net]
            inputs, code = functions[key]
            pins = self.netlist.instances[name][1]
            scope = {}
            for input_pin in inputs:
                scope[input_pin] = value(self.netlist.resolve(pins[input_pin])) if input_pin in pins else 0
            values[net] = eval(code, {}, scope) & mask
            return values[net]

        for name, pin, net, key in order:
            value(net)
        return values, by_net


def random_source(seed, patterns):
    """Random values for a source key. The patterns come in blocks of 512.
    In each block every bus (a register's bits, a port, a macro pin group)
    takes a 1 with one chance from 1/128 to 127/128, drawn for that bus and
    block, made by ANDing or ORing random words. A compare of one bus with
    another, or a wide AND or OR, then takes both values in some blocks."""
    chances = [(7, "and"), (5, "and"), (3, "and"), (2, "and"), (1, "and"), (1, "and"),
               (2, "or"), (3, "or"), (5, "or"), (7, "or")]
    block = 512
    count = patterns // block
    cache = {}

    def values(key):
        if key not in cache:
            group = re.sub(r"\[\d+\](?=[^\[]*$)", "", key.split("$")[0])
            generator = random.Random("%d:%s" % (seed, key))
            value = 0
            for index in range(count):
                words, kind = chances[random.Random("%d:%s:%d" % (seed, group, index)).randrange(len(chances))]
                word = generator.getrandbits(block)
                for _ in range(words - 1):
                    other = generator.getrandbits(block)
                    word = word & other if kind == "and" else word | other
                value |= word << (index * block)
            cache[key] = value
        return cache[key]
    return values


# Proof of a match

class Prover:
    """Proves nets of the two netlists equal with a SAT solver. Both cones
    are encoded down to the shared sources (register outputs, ports and
    macro outputs), each gate by the rows of its truth table."""

    def __init__(self, libraries, designs):
        from pysat.solvers import Minisat22
        self.solver = Minisat22()
        self.libraries = libraries
        self.designs = designs
        self.variables = {}
        self.count = 0
        self.tables = {}
        self.proved = 0
        self.refuted = 0

    def new_variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if ("source", key) not in self.variables:
            self.variables[("source", key)] = self.new_variable()
        return self.variables[("source", key)]

    def table(self, master, pin):
        if (master, pin) not in self.tables:
            inputs, code = compile_function(self.libraries[master]["pins"][pin]["function"])
            rows = []
            for row in range(1 << len(inputs)):
                scope = {name: -((row >> index) & 1) for index, name in enumerate(inputs)}
                rows.append(eval(code, {}, scope) & 1)
            self.tables[(master, pin)] = (inputs, rows)
        return self.tables[(master, pin)]

    def net(self, index, net):
        """The variable of a net, with its cone encoded, without recursion."""
        design = self.designs[index]
        stack = [net]
        while stack:
            current = stack[-1]
            if (index, current) in self.variables:
                stack.pop()
                continue
            if current in design.sources:
                self.variables[(index, current)] = self.source(design.sources[current])
                stack.pop()
                continue
            if current.startswith("1'b") or current not in design.driver:
                variable = self.new_variable()
                self.solver.add_clause([variable] if current == "1'b1" else [-variable])
                self.variables[(index, current)] = variable
                stack.pop()
                continue
            instance, pin = design.driver[current]
            master, pins = design.netlist.instances[instance]
            inputs, rows = self.table(master, pin)
            pending = [design.netlist.resolve(pins[name]) for name in inputs
                       if name in pins and (index, design.netlist.resolve(pins[name])) not in self.variables]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            output = self.new_variable()
            literals = [self.variables[(index, design.netlist.resolve(pins[name]))] if name in pins else None
                        for name in inputs]
            for row, value in enumerate(rows):
                clause = []
                for position, literal in enumerate(literals):
                    bit = (row >> position) & 1
                    if literal is None:
                        if bit:
                            clause = None
                            break
                        continue
                    clause.append(-literal if bit else literal)
                if clause is None:
                    continue
                clause.append(output if value else -output)
                self.solver.add_clause(clause)
            self.variables[(index, current)] = output
        return self.variables[(index, net)]

    def equal(self, left, right, complement=False):
        """True when the variables left and right are equal (or complements) for every input."""
        selector = self.new_variable()
        if complement:
            right = -right
        # selector -> left != right
        self.solver.add_clause([-selector, left, right])
        self.solver.add_clause([-selector, -left, -right])
        result = not self.solver.solve(assumptions=[selector])
        self.solver.add_clause([-selector])
        if result:
            self.proved += 1
        else:
            self.refuted += 1
        return result

    def gate(self, function, left, right):
        """A variable for function(left, right) of a two-input gate."""
        output = self.new_variable()
        for a in (0, 1):
            for b in (0, 1):
                value = function(a, b) & 1
                self.solver.add_clause([-left if a else left, -right if b else right, output if value else -output])
        return output


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", default=[])
    parser.add_argument("--scan-flop", required=True, help="master of new registers")
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--inserted-ports", nargs="*", default=[], help="ports that the layout rewired, not compared")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    libraries = read_liberty(options.liberty)
    macros = read_bus_widths(options.macro_liberty)
    old = Design(Netlist(options.old, libraries, macros), libraries, macros)
    new = Design(Netlist(options.new, libraries, macros), libraries, macros)

    # Two independent rounds: a match must hold in both
    rounds = []
    for seed in (1, 2):
        source = random_source(seed, options.patterns)
        old_values, old_gates = old.simulate(libraries, source, options.patterns)
        new_values, new_gates = new.simulate(libraries, source, options.patterns)
        rounds.append((old_values, new_values))
    mask = (1 << options.patterns) - 1

    def signature(values_index, net):
        return tuple(rounds[r][values_index].get(net, 0) for r in range(2))

    # old nets by their values, skipping constants and clock nets
    old_by_value = {}
    for net in set(rounds[0][0]) | set(old.driver):
        if net.startswith("1'b"):
            continue
        key = signature(0, net)
        if all(part in (0, mask) for part in key):
            continue
        old_by_value.setdefault(key, []).append(net)

    def rank_old(net):
        driver = old.driver.get(net)
        master = old.netlist.instances[driver[0]][0] if driver and driver[0] in old.netlist.instances else ""
        buffered = master.startswith(("BUF", "HB"))
        return (buffered, len(old.loads.get(net, [])), net)

    # Nets that a new register reaches are changed whatever the simulation shows
    reaches = set()
    frontier = [net for net, key in new.sources.items()
                if key.startswith("pin:") and key[4:].rsplit("/", 1)[0] not in old.netlist.instances]
    while frontier:
        net = frontier.pop()
        if net in reaches:
            continue
        reaches.add(net)
        for instance, pin in new.loads.get(net, []):
            if instance == "port":
                continue
            master, pins = new.netlist.instances[instance]
            cell = libraries.get(master)
            if cell is None or cell["sequential"]:
                continue
            for output_pin, output_net in pins.items():
                if cell["pins"][output_pin]["direction"] == "output":
                    frontier.append(new.netlist.resolve(output_net))

    # endpoints: inputs of registers, macros and clock gates, and output ports
    changed = []
    added_registers = []
    for name, (master, pins) in new.netlist.instances.items():
        cell = libraries.get(master)
        if cell is not None and not cell["sequential"]:
            continue
        if name not in old.netlist.instances:
            added_registers.append(name)
            continue
        old_pins = old.netlist.instances[name][1]
        for pin, net in pins.items():
            if pin in ("CLK", "CLK[0]", "clk") or net is None:
                continue
            spec = cell["pins"].get(pin) if cell else {"direction": macros.get((master, pin.split("[")[0]), (0, "input"))[1]}
            if spec is None or spec["direction"] != "input":
                continue
            if pin not in old_pins:
                raise ValueError("pin %s/%s is missing in the routed netlist" % (name, pin))
            new_net = new.netlist.resolve(net)
            old_net = old.netlist.resolve(old_pins[pin])
            if signature(1, new_net) != signature(0, old_net) or new_net in reaches:
                changed.append((name, pin, new_net))
    for bit, direction in new.netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatch(bit, pattern) for pattern in options.inserted_ports):
            new_net = new.netlist.resolve(bit)
            if signature(1, new_net) != signature(0, old.netlist.resolve(bit)):
                changed.append(("port", bit, new_net))
    removed_registers = [name for name, (master, pins) in old.netlist.instances.items()
                         if master in libraries and libraries[master]["sequential"]
                         and name not in new.netlist.instances and not master.startswith("ICG")
                         and "clock" not in master.lower()]

    # Every reuse of an old net and every gate on an old endpoint is proved
    # by SAT, since random values can miss a difference that only a few
    # input combinations show
    prover = Prover(libraries, [old, new])

    def proven_match(net, candidates, complement):
        for candidate in sorted(candidates, key=lambda item: rank_old(item))[:8]:
            if prover.equal(prover.net(1, net), prover.net(0, candidate), complement):
                return candidate
        return None

    # cone copy
    tcl = []
    created = []
    inverters = []
    reused = {}
    mapping = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return "%s_%s%d" % (options.prefix, kind, counter[0])

    def resolve(net):
        if net in mapping:
            return mapping[net]
        if net.startswith("1'b"):
            raise ValueError("constant on a changed cone: give it a tie cell")
        key = signature(1, net)
        source = new.sources.get(net)
        if source is not None:
            if source.startswith("port:"):
                mapping[net] = ("old", source[5:])
                return mapping[net]
            instance, pin = source[4:].rsplit("/", 1)
            if instance in old.netlist.instances:
                old_net = old.netlist.resolve(old.netlist.instances[instance][1][pin])
                mapping[net] = ("old", old_net)
                return mapping[net]
            mapping[net] = ("new", "%s_q%d" % (options.prefix, len(mapping)))
            created.append(("register_output", instance, pin, mapping[net][1]))
            return mapping[net]
        match = proven_match(net, old_by_value.get(key, []), False)
        if match is not None:
            mapping[net] = ("old", match)
            reused[net] = match
            return mapping[net]
        complement = tuple(part ^ mask for part in key)
        source_net = proven_match(net, old_by_value.get(complement, []), True)
        if source_net is not None:
            instance = new_name("inv")
            output = new_name("n")
            inverters.append(instance)
            tcl.append("eco_cell %s %s {A %s} {Y %s}" % (instance, options.inverter,
                                                        tcl_word(source_net), output))
            mapping[net] = ("new", output)
            return mapping[net]
        instance, pin = new.driver[net]
        master, pins = new.netlist.instances[instance]
        output = new_name("n")
        mapping[net] = ("new", output)
        connections = []
        for input_pin, input_net in sorted(pins.items()):
            spec = libraries[master]["pins"][input_pin]
            if spec["direction"] == "output":
                if new.netlist.resolve(input_net) == net:
                    connections.append("%s %s" % (input_pin, output))
                continue
            connections.append("%s %s" % (input_pin, tcl_word(resolve(new.netlist.resolve(input_net))[1])))
        name = new_name("g")
        created.append(("gate", name, master, output))
        tcl.append("eco_cell %s %s {%s}" % (name, master, "} {".join(connections)))
        return mapping[net]

    # What copying a net's cone would add, without adding it
    def plan(net, need):
        if net in mapping or net in need or net.startswith("1'b") or net in new.sources:
            return
        key = signature(1, net)
        if key in old_by_value or tuple(part ^ mask for part in key) in old_by_value:
            need.add(net)
            return
        need.add(net)
        instance, pin = new.driver[net]
        master, pins = new.netlist.instances[instance]
        for input_pin, input_net in pins.items():
            if libraries[master]["pins"][input_pin]["direction"] != "output":
                plan(new.netlist.resolve(input_net), need)

    def cost(net):
        need = set()
        plan(net, need)
        return sum(0 if signature(1, item) in old_by_value else 1 for item in need)

    def cone(net, limit):
        found = []
        frontier = [net]
        seen = {net}
        while frontier and len(found) < limit:
            current = frontier.pop(0)
            found.append(current)
            if current in new.sources or current not in new.driver:
                continue
            instance, pin = new.driver[current]
            master, pins = new.netlist.instances[instance]
            for input_pin, input_net in pins.items():
                input_net = new.netlist.resolve(input_net)
                if libraries[master]["pins"][input_pin]["direction"] != "output" and input_net not in seen:
                    seen.add(input_net)
                    frontier.append(input_net)
        return found

    # One gate on the old endpoint's net and one net of the new cone, where
    # that is cheaper than the new cone itself. This keeps the old logic in
    # use wherever the change only adds a term to it.
    operations = [
        ("AND2x2_ASAP7_75t_R", 1, lambda a, x: a & x, False),
        ("OR2x2_ASAP7_75t_R", 1, lambda a, x: a | x, False),
        ("NAND2x1_ASAP7_75t_R", 1, lambda a, x: (a & x) ^ mask, False),
        ("NOR2x1_ASAP7_75t_R", 1, lambda a, x: (a | x) ^ mask, False),
        ("XOR2x1_ASAP7_75t_R", 1, lambda a, x: a ^ x, False),
        ("AND2x2_ASAP7_75t_R", 2, lambda a, x: a & (x ^ mask), True),
        ("OR2x2_ASAP7_75t_R", 2, lambda a, x: a | (x ^ mask), True),
    ]
    resubstituted = []

    def patch_endpoint(net, old_net):
        best = (cost(net), None, None)
        if best[0] > 1 and old_net is not None:
            target = signature(1, net)
            old_key = signature(0, old_net)
            for candidate in cone(net, 400)[1:]:
                candidate_key = signature(1, candidate)
                for operation in operations:
                    master, cells, function, inverted = operation
                    if tuple(function(a, x) for a, x in zip(old_key, candidate_key)) == target:
                        total = cost(candidate) + cells
                        if total < best[0] and prover.equal(
                                prover.net(1, net),
                                prover.gate(function, prover.net(0, old_net), prover.net(1, candidate))):
                            best = (total, candidate, operation)
        if best[1] is None:
            return resolve(net)[1]
        master, cells, function, inverted = best[2]
        term = resolve(best[1])[1]
        if inverted:
            instance = new_name("inv")
            inverted_term = new_name("n")
            inverters.append(instance)
            tcl.append("eco_cell %s %s {A %s} {Y %s}" % (instance, options.inverter, tcl_word(term), inverted_term))
            term = inverted_term
        instance = new_name("g")
        output = new_name("n")
        created.append(("gate", instance, master, output))
        resubstituted.append(instance)
        tcl.append("eco_cell %s %s {A %s} {B %s} {Y %s}" % (instance, master, tcl_word(old_net),
                                                          tcl_word(term), output))
        mapping[net] = ("new", output)
        return output

    rewires = []
    for name, pin, net in changed:
        if name == "port":
            old_net = old.netlist.resolve(pin)
        else:
            old_net = old.netlist.resolve(old.netlist.instances[name][1][pin])
        rewires.append((name, pin, patch_endpoint(net, old_net)))
    register_lines = []
    for name in sorted(added_registers):
        master, pins = new.netlist.instances[name]
        data = resolve(new.netlist.resolve(pins["D"]))[1]
        output = resolve(new.netlist.resolve(pins["QN"]))[1]
        register_lines.append("eco_register %s %s %s %s" % (tcl_word(name), options.scan_flop,
                                                              tcl_word(data), tcl_word(output)))

    gates = [item for item in created if item[0] == "gate"]
    with open(options.tcl, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from %s and %s\n" % (options.old, options.new))
        handle.write("# new registers\n")
        handle.write("\n".join(register_lines) + "\n")
        handle.write("# new gates\n")
        handle.write("\n".join(tcl) + "\n")
        handle.write("# changed endpoints\n")
        for name, pin, net in rewires:
            if name == "port":
                handle.write("eco_port %s %s\n" % (tcl_word(pin), tcl_word(net)))
            else:
                handle.write("eco_rewire %s %s %s\n" % (tcl_word(name), pin, tcl_word(net)))
    with open(options.report, "w") as handle:
        handle.write("routed netlist: %s\nnew netlist: %s\n" % (options.old, options.new))
        handle.write("patterns: 2 rounds of %d, chances of a 1 from 1/128 to 127/128 by bus and block\n" % options.patterns)
        handle.write("changed endpoints: %d\n" % len(changed))
        for name, pin, net in changed:
            handle.write("  %s/%s\n" % (name, pin))
        handle.write("new registers: %d\n" % len(added_registers))
        for name in sorted(added_registers):
            handle.write("  %s\n" % name)
        handle.write("registers of the routed netlist missing from the new one: %d\n" % len(removed_registers))
        for name in removed_registers:
            handle.write("  %s\n" % name)
        handle.write("gates copied from the new netlist: %d\n" % len(gates))
        handle.write("inverters on reused nets: %d\n" % len(inverters))
        handle.write("endpoints resubstituted on their old net: %d\n" % len(resubstituted))
        handle.write("nets reused from the routed netlist: %d\n" % len(reused))
        handle.write("matches proved by SAT: %d, refuted: %d\n" % (prover.proved, prover.refuted))
        masters = {}
        for item in gates:
            masters[item[2]] = masters.get(item[2], 0) + 1
        for master in sorted(masters):
            handle.write("  %-28s %d\n" % (master, masters[master]))
    print(open(options.report).read())
    if removed_registers:
        sys.exit("the new netlist lacks registers of the routed one")


def tcl_word(text):
    return "{%s}" % text


if __name__ == "__main__":
    main()
