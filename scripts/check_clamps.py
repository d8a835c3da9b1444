#!/usr/bin/env python3
"""Check that every engine output in the top's gate-level netlist passes an isolation clamp."""

import argparse
import gzip
import re
import sys


class CheckError(Exception):
    pass


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


LIBERTY_GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.power_pins = set()
        self.state_vars = None
        self.next_state = None
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        in_comment = False
        for line in read_text(path).splitlines():
            if in_comment:
                if "*/" not in line:
                    continue
                line = line[line.index("*/") + 2:]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", " ", line)
            if "/*" in line:
                line = line[:line.index("/*")]
                in_comment = True
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = LIBERTY_GROUP.search(line)
                if not match or opens != 1:
                    raise CheckError(f"{path}: cannot read {line.strip()!r}")
                group, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is not None and group in ("ff", "latch"):
                    cell.sequential = True
                    cell.state_vars = [name.strip() for name in argument.split(",")]
                elif cell is not None and group == "statetable":
                    cell.sequential = True
                elif cell is not None and group == "pg_pin":
                    cell.power_pins.add(argument)
            elif cell is not None and ":" in line and len(stack) >= 3:
                match = LIBERTY_ATTRIBUTE.search(line)
                if match:
                    key, value = match.group(1), match.group(2).strip().strip('"')
                    group, argument = stack[-1]
                    if group in ("pin", "bus") and key == "direction":
                        cell.pins[argument] = value
                    elif group in ("pin", "bus") and key == "function":
                        cell.functions[argument] = value
                    elif group in ("ff", "latch") and key in ("next_state", "data_in"):
                        cell.next_state = value
            for _ in range(closes):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
        if stack:
            raise CheckError(f"{path}: {len(stack)} groups left open")
    return cells


# Liberty boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = ("not", operand)
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"bad function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"bad function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise CheckError(f"bad function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1], 0)
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(cell, output):
    inputs = sorted(cell.inputs())
    tree = parse_function(cell.functions[output])
    rows = []
    for index in range(1 << len(inputs)):
        values = {name: (index >> bit) & 1 for bit, name in enumerate(inputs)}
        rows.append(evaluate(tree, values))
    return inputs, rows


def classify(cell):
    """Name the logic kind of a cell: buffer, inverter, and2, or2, flop or other."""
    outputs = cell.outputs()
    if cell.sequential:
        return "flop"
    if len(outputs) != 1 or outputs[0] not in cell.functions:
        return "other"
    inputs, rows = truth_table(cell, outputs[0])
    if len(inputs) == 1:
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(rows), "other")
    if len(inputs) == 2:
        return {(0, 0, 0, 1): "and2", (0, 1, 1, 1): "or2"}.get(tuple(rows), "other")
    return "other"


def flop_inverts(cell, pin):
    """Tell whether a flop output pin carries the complement of what D held."""
    if cell.next_state is None or pin not in cell.functions or not cell.state_vars:
        raise CheckError(f"cannot read the polarity of {cell.name}/{pin}")
    names = set(re.findall(r"[A-Za-z_]\w*", cell.next_state))
    data = [name for name in names if name in ("D", "DATA")]
    if len(data) != 1:
        raise CheckError(f"cannot find the data pin of {cell.name}")
    tree = parse_function(cell.next_state)
    stored_high = evaluate(tree, {data[0]: 1})
    stored_low = evaluate(tree, {data[0]: 0})
    if stored_high == stored_low:
        raise CheckError(f"{cell.name}: next state does not follow D with the other inputs at 0")
    state_inverts = stored_high == 0
    function = cell.functions[pin].replace(" ", "")
    inverted = function.startswith("!") or function.endswith("'")
    variable = function.strip("!'()")
    if variable == cell.state_vars[0]:
        pin_inverts = inverted
    elif len(cell.state_vars) > 1 and variable == cell.state_vars[1]:
        pin_inverts = not inverted
    else:
        raise CheckError(f"cannot read the polarity of {cell.name}/{pin}")
    return state_inverts != pin_inverts


# Verilog netlist

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])")


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        value = match.group(0)
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, value.strip(), line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def number_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").replace(" ", "").lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit == "x" else "z"] * bits_per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{bits_per_digit}b"))
    bits = (["0"] * width + bits)[-width:]
    return bits


class NetlistParser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        self.position += 1
        return value

    def integer(self):
        kind, value, line = self.peek()
        if kind != "number" or "'" in value:
            self.fail(f"expected an integer, found {value!r}")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.fail(f"unparsed text {self.peek()[1]!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def range_part(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                else:
                    self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
                self.take(";")
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unparsed statement starting {value!r}")

    def declaration(self, module, ansi=False):
        keyword = self.take()
        direction = keyword if keyword in ("input", "output", "inout") else None
        if self.peek()[1] == "wire":
            self.take()
        declared_range = self.range_part() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if declared_range is not None:
                module.ranges[name] = declared_range
            if direction is not None:
                module.ports[name] = direction
            if ansi or self.peek()[1] != ",":
                return
            self.take(",")

    def assign(self, module):
        self.take("assign")
        while True:
            line = self.peek()[2]
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                self.fail(f"assign of {len(source)} bits to {len(target)}")
            module.assigns.append((target, source, line))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        line = self.peek()[2]
        instance = Instance(cell, self.identifier(), line)
        if self.peek()[1] == "[":
            self.fail("instance arrays are not supported")
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"connection by position at instance {instance.name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} connected twice at {instance.name}")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if kind == "number":
            self.take()
            return number_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.whole(module, name)

    def whole(self, module, name):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# engine port directions

def package_constants(paths):
    constants = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        for name, value in re.findall(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", text):
            try:
                constants[name] = evaluate_integer(value, constants)
            except CheckError:
                pass
    return constants


def evaluate_integer(text, constants):
    def substitute(match):
        word = match.group(0)
        if word not in constants:
            raise CheckError(f"unknown constant {word} in {text.strip()!r}")
        return str(constants[word])

    expression = re.sub(r"[A-Za-z_]\w*", substitute, text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise CheckError(f"cannot evaluate {text.strip()!r}")
    return int(eval(expression.replace("/", "//")))


def engine_ports_from_source(path, module_name, constants):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    header = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\b", text)
    if not header:
        raise CheckError(f"{path}: no module {module_name}")
    rest = text[header.end():]
    rest = re.sub(r"^\s*(import\s+[\w:*,\s]+;\s*)*", "", rest)
    if rest.lstrip().startswith("#"):
        raise CheckError(f"{path}: parameters on {module_name} are not supported")
    start = rest.find("(")
    depth = 0
    for index in range(start, len(rest)):
        depth += {"(": 1, ")": -1}.get(rest[index], 0)
        if depth == 0:
            break
    port_text = rest[start + 1:index]
    if not re.search(r"\b(input|output|inout)\b", port_text):
        modules = NetlistParser(tokenize(read_text(path), path), path).modules()
        return engine_ports_from_module(modules[module_name])
    ports = {}
    direction = None
    for item in port_text.split(","):
        item = item.strip()
        if not item:
            continue
        item_match = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|bit)\s+)?(?:signed\s+)?"
            r"((?:\[[^\]]+\]\s*)*)(\w+)", item)
        if not item_match:
            raise CheckError(f"{path}: cannot read the port {item!r}")
        if item_match.group(1):
            direction = item_match.group(1)
        if direction is None:
            raise CheckError(f"{path}: port {item!r} has no direction")
        ranges = re.findall(r"\[([^:\]]+):([^\]]+)\]", item_match.group(2))
        if len(ranges) > 1:
            raise CheckError(f"{path}: port {item!r} has several packed ranges")
        if ranges:
            high = evaluate_integer(ranges[0][0], constants)
            low = evaluate_integer(ranges[0][1], constants)
            ports[item_match.group(3)] = (direction, (high, low))
        else:
            ports[item_match.group(3)] = (direction, None)
    if not ports:
        raise CheckError(f"{path}: {module_name} has no ports")
    return ports


def engine_ports_from_lef(path, module_name):
    text = read_text(path)
    macro = re.search(r"\bMACRO\s+" + re.escape(module_name) + r"\b(.*?)\bEND\s+" + re.escape(module_name) + r"\b",
                      text, re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {module_name}")
    bits = {}
    for name, body in re.findall(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", macro.group(1), re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if not direction:
            raise CheckError(f"{path}: pin {name} has no direction")
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            continue
        bits[name] = direction.group(1).lower()
    ports = {}
    for name, direction in bits.items():
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            previous = ports.get(base, (direction, (index, index)))
            high, low = previous[1]
            ports[base] = (direction, (max(high, index), min(low, index)))
        else:
            ports[name] = (direction, None)
    return ports


def engine_ports_from_module(module):
    return {name: (direction, module.ranges.get(name)) for name, direction in module.ports.items()}


# connectivity

class Nets:
    def __init__(self):
        self.parent = {}
        self.drivers = {}
        self.loads = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def driver_list(self, bit):
        return self.drivers.get(self.find(bit), [])

    def load_list(self, bit):
        return self.loads.get(self.find(bit), [])


def constant(bit):
    return bit in ("0", "1", "x", "z")


def build_nets(top, directions):
    nets = Nets()
    for target, source, line in top.assigns:
        for left, right in zip(target, source):
            if constant(left):
                raise CheckError(f"assign to a constant at line {line}")
            nets.join(left, right if not constant(right) else f"const:{right}")
    drivers, loads = {}, {}
    for name, direction in top.ports.items():
        for bit in port_bits(top, name):
            if direction in ("input", "inout"):
                drivers.setdefault(nets.find(bit), []).append(("port", name, bit))
            if direction in ("output", "inout"):
                loads.setdefault(nets.find(bit), []).append(("port", name, bit))
    for instance in top.instances:
        pin_directions = directions[instance.cell]
        for pin, bits in instance.pins.items():
            if pin_directions.get(pin) == "power":
                continue
            if pin not in pin_directions:
                raise CheckError(f"line {instance.line}: {instance.cell} has no pin {pin}")
            direction, width = pin_directions[pin]
            if width is not None and bits and len(bits) != width:
                raise CheckError(f"line {instance.line}: {instance.name}.{pin} has {len(bits)} bits, not {width}")
            for offset, bit in enumerate(bits):
                if constant(bit):
                    continue
                key = nets.find(bit)
                entry = (instance, pin, len(bits) - 1 - offset)
                if direction in ("output", "inout"):
                    drivers.setdefault(key, []).append(entry)
                if direction in ("input", "inout"):
                    loads.setdefault(key, []).append(entry)
    nets.drivers, nets.loads = drivers, loads
    return nets


def plain(name):
    return name[1:] if name.startswith("\\") else name


def describe(entry):
    if entry[0] == "port":
        return f"port {entry[2]}"
    instance, pin, index = entry
    suffix = f"[{index}]" if len(instance.pins[pin]) > 1 else ""
    return f"{plain(instance.name)} ({instance.cell}) pin {pin}{suffix}"


class Checker:
    def __init__(self, cells, nets, kinds, options):
        self.cells = cells
        self.nets = nets
        self.kinds = kinds
        self.options = options
        self.enable_cache = {}
        self.clamps = {}

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1 or constant(bits[0]):
            return None
        return bits[0]

    def trace_back(self, bit, inversions=0, depth=0):
        """Follow a net back through buffers and inverters to the first other driver."""
        drivers = self.nets.driver_list(bit)
        if len(drivers) != 1:
            return None, inversions, f"{len(drivers)} drivers"
        driver = drivers[0]
        if driver[0] == "port" or depth > 64:
            return driver, inversions, None
        instance, pin, index = driver
        kind = self.kinds.get(instance.cell)
        if kind in ("buffer", "inverter"):
            source = self.pin_net(instance, self.cells[instance.cell].inputs()[0])
            if source is None:
                return None, inversions, f"{plain(instance.name)} has no input net"
            return self.trace_back(source, inversions + (kind == "inverter"), depth + 1)
        return driver, inversions, None

    def enable_problem(self, bit):
        """Return None and the clamp flop if the net is a clamp enable, else a reason."""
        key = self.nets.find(bit)
        if key in self.enable_cache:
            return self.enable_cache[key]
        result = self.enable_search(bit)
        self.enable_cache[key] = result
        return result

    def enable_search(self, bit):
        driver, inversions, problem = self.trace_back(bit)
        if driver is None:
            return f"enable net has {problem}", None
        if driver[0] == "port":
            return f"enable comes straight from port {driver[2]}", None
        gate, pin, index = driver
        if self.kinds.get(gate.cell) != "or2":
            return f"enable is driven by {plain(gate.name)} ({gate.cell}), not an OR cell", None
        if inversions % 2:
            return f"enable is inverted between {plain(gate.name)} and the clamp", None
        found_test = False
        flop = None
        for input_pin in self.cells[gate.cell].inputs():
            net = self.pin_net(gate, input_pin)
            if net is None:
                return f"{plain(gate.name)} pin {input_pin} is tied off or open", None
            source, source_inversions, problem = self.trace_back(net)
            if source is None:
                return f"{plain(gate.name)} pin {input_pin}: {problem}", None
            if source[0] == "port":
                if source[1] != self.options.test_port or source_inversions % 2:
                    return f"{plain(gate.name)} pin {input_pin} comes from port {source[2]}", None
                found_test = True
                continue
            register, register_pin, index = source
            if self.kinds.get(register.cell) != "flop":
                return f"{plain(gate.name)} pin {input_pin} comes from {plain(register.name)} ({register.cell})", None
            if not re.search(self.options.clamp_flop, register.name):
                return f"{plain(gate.name)} pin {input_pin} comes from {plain(register.name)}, not a clamp flop", None
            inverted = flop_inverts(self.cells[register.cell], register_pin) != bool(source_inversions % 2)
            if inverted:
                return f"{plain(gate.name)} pin {input_pin} takes {plain(register.name)} inverted", None
            flop = register.name
        if not found_test or flop is None:
            return f"{plain(gate.name)} is not the OR of a clamp flop and {self.options.test_port}", None
        return None, flop

    def check_output(self, bit):
        """Classify one engine output bit as clamped, unloaded or unclamped, with a reason."""
        if bit is None:
            return "unloaded", None, set()
        if constant(bit):
            return "unclamped", f"tied to constant {bit}", set()
        drivers = self.nets.driver_list(bit)
        if len(drivers) != 1:
            names = ", ".join(describe(entry) for entry in drivers)
            return "unclamped", f"net {bit} has several drivers: {names}", set()
        loads = self.nets.load_list(bit)
        if not loads:
            return "unloaded", None, set()
        flops = set()
        for load in loads:
            if load[0] == "port":
                return "unclamped", f"net {bit} reaches {describe(load)}", set()
            instance, load_pin, index = load
            if self.kinds.get(instance.cell) != "and2":
                return "unclamped", f"net {bit} loads {describe(load)}", set()
            other_pins = [name for name in self.cells[instance.cell].inputs() if name != load_pin]
            other = self.pin_net(instance, other_pins[0]) if len(other_pins) == 1 else None
            if other is None:
                return "unclamped", f"net {bit} loads {describe(load)} with no enable net", set()
            if self.nets.find(other) == self.nets.find(bit):
                return "unclamped", f"net {bit} loads both inputs of {plain(instance.name)}", set()
            problem, flop = self.enable_problem(other)
            if problem:
                return "unclamped", f"net {bit} loads {describe(load)}: {problem}", set()
            flops.add(flop)
            output = self.pin_net(instance, self.cells[instance.cell].outputs()[0])
            self.clamps[instance.name] = (output, other)
        return "clamped", None, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[], required=True,
                        help="Liberty file of the cells (repeat)")
    parser.add_argument("--engine-ports", required=True,
                        help="engine port directions: its RTL, a Verilog netlist or its LEF")
    parser.add_argument("--package", action="append", default=[],
                        help="SystemVerilog package that gives the engine's port widths")
    parser.add_argument("--top", default="fec_top")
    parser.add_argument("--engine", default="fec_engine")
    parser.add_argument("--engines", type=int, default=None, help="number of engines expected")
    parser.add_argument("--clamp-flop", default=r"\bclamp_q\b", help="pattern of clamp flop names")
    parser.add_argument("--test-port", default="test_mode")
    parser.add_argument("--unloaded", action="append", default=None, metavar="PIN",
                        help="engine output that the top may leave unread (repeat); once given, "
                             "any other unloaded output fails")
    parser.add_argument("--nets", help="write the engine output nets and the clamp output and enable nets")
    parser.add_argument("--verbose", action="store_true", help="list every unclamped bit")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        modules = NetlistParser(tokenize(read_text(options.netlist), options.netlist), options.netlist).modules()
        if options.top not in modules:
            raise CheckError(f"{options.netlist}: no module {options.top}")
        top = modules[options.top]

        if options.engine_ports.endswith(".lef"):
            engine_ports = engine_ports_from_lef(options.engine_ports, options.engine)
        else:
            engine_ports = engine_ports_from_source(options.engine_ports, options.engine,
                                                    package_constants(options.package))
        if options.engine in modules:
            netlist_ports = engine_ports_from_module(modules[options.engine])
            if modules[options.engine].instances or netlist_ports != engine_ports:
                raise CheckError(f"the netlist's {options.engine} is no black box with the given ports")

        directions = {}
        for instance in top.instances:
            if instance.cell in directions:
                continue
            if instance.cell == options.engine:
                directions[instance.cell] = {
                    pin: (direction, None if width is None else abs(width[0] - width[1]) + 1)
                    for pin, (direction, width) in engine_ports.items()}
            elif instance.cell in modules:
                raise CheckError(f"{instance.name}: hierarchical netlists are not supported ({instance.cell})")
            elif instance.cell in cells:
                cell = cells[instance.cell]
                pins = {pin: (direction, None) for pin, direction in cell.pins.items()}
                pins.update({pin: "power" for pin in cell.power_pins})
                directions[instance.cell] = pins
            elif instance.pins:
                raise CheckError(f"line {instance.line}: no Liberty cell {instance.cell}")
            else:
                directions[instance.cell] = {}
        kinds = {name: classify(cells[name]) for name in directions if name in cells}

        nets = build_nets(top, directions)
        checker = Checker(cells, nets, kinds, options)

        engines = sorted((instance for instance in top.instances if instance.cell == options.engine),
                         key=lambda instance: instance.name)
        if not engines:
            raise CheckError(f"no instance of {options.engine} in {options.top}")
        if options.engines is not None and len(engines) != options.engines:
            raise CheckError(f"{len(engines)} instances of {options.engine}, expected {options.engines}")

        outputs = [(pin, width) for pin, (direction, width) in engine_ports.items() if direction != "input"]
        if options.unloaded is not None:
            unknown_pins = sorted(set(options.unloaded) - {pin for pin, width in outputs})
            if unknown_pins:
                raise CheckError(f"--unloaded names no engine output: {', '.join(unknown_pins)}")
        boundary_nets = []
        owners = {}
        sharing = []
        total_unclamped = 0
        for engine in engines:
            counts = {"clamped": 0, "unloaded": 0, "unclamped": 0}
            problems = []
            unloaded = []
            flops = set()
            for pin, width in outputs:
                bits = engine.pins.get(pin, [])
                size = 1 if width is None else abs(width[0] - width[1]) + 1
                for offset in range(size):
                    bit = bits[offset] if offset < len(bits) else None
                    label = pin if width is None else f"{pin}[{size - 1 - offset + min(width)}]"
                    state, reason, bit_flops = checker.check_output(bit)
                    if state == "unloaded" and options.unloaded is not None and pin not in options.unloaded:
                        state, reason = "unclamped", "unloaded, and not listed as an output the top may leave unread"
                    if bit is not None and not constant(bit):
                        boundary_nets.append(nets.find(bit))
                    counts[state] += 1
                    flops |= bit_flops
                    if reason:
                        problems.append(f"  {engine.name}.{label}: {reason}")
                    elif state == "unloaded":
                        unloaded.append(label)
            found = sum(counts.values())
            total_unclamped += counts["unclamped"]
            print(f"{engine.name}: {found} outputs, {counts['clamped']} clamped, "
                  f"{counts['unclamped']} unclamped, {counts['unloaded']} unloaded, "
                  f"clamp flop {', '.join(sorted(plain(flop) for flop in flops)) or 'none'}")
            if unloaded:
                print(f"  unloaded: {' '.join(unloaded)}")
            for line in problems if options.verbose else problems[:8]:
                print(line)
            if len(problems) > 8 and not options.verbose:
                print(f"  ... {len(problems) - 8} more")

            # Each station powers its own engine down, so one engine's clamps follow one flop.
            if len(flops) != 1:
                sharing.append(f"{engine.name} has its clamps on {len(flops)} clamp flops")
            for flop in flops:
                owners.setdefault(flop, []).append(engine.name)
        for flop, names in sorted(owners.items()):
            if len(names) > 1:
                sharing.append(f"clamp flop {plain(flop)} holds the clamps of {', '.join(names)}")
        for line in sharing:
            print(f"  {line}")
        if options.nets:
            zero_nets = set()
            for output, enable in checker.clamps.values():
                if output is None:
                    raise CheckError("a clamp output is open or tied")
                zero_nets.update((nets.find(output), nets.find(enable)))
            with open(options.nets, "w") as handle:
                handle.writelines(f"boundary {plain(net)}\n" for net in sorted(set(boundary_nets)))
                handle.writelines(f"zero {plain(net)}\n" for net in sorted(zero_nets))
            print(f"nets: {len(set(boundary_nets))} engine output nets, {len(checker.clamps)} clamps, "
                  f"{len(zero_nets)} clamp output and enable nets written to {options.nets}")
    except CheckError as error:
        print(f"check_clamps: error: {error}")
        print("CLAMP CHECK FAIL")
        return 2

    if total_unclamped or sharing:
        print(f"CLAMP CHECK FAIL: {total_unclamped} unclamped engine outputs, {len(sharing)} clamp flop faults")
        return 1
    print(f"CLAMP CHECK PASS: {len(engines)} of {len(engines)} engines clamped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
