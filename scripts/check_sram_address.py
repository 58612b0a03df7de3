#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys


class CheckError(Exception):
    pass


# ------------------------------------------------------------------ LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index, count = 0, len(tokens)
    while index < count:
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < count else ""
        if word == "}":
            if len(stack) > 1:
                stack.pop()
            index += 1
        elif following == ":":
            # A value is one token, because some vendor files leave out the semicolon.
            stack[-1].attributes[word] = tokens[index + 2].strip('"') if index + 2 < count else ""
            index += 4 if index + 3 < count and tokens[index + 3] == ";" else 3
        elif following == "(":
            close = tokens.index(")", index + 2)
            arguments = [argument.strip('"') for argument in "".join(tokens[index + 2:close]).split(",") if argument]
            if close + 1 < count and tokens[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
        else:
            index += 1
    return root


# ------------------------------------------------------------------ BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\].]*|[01]|[!'*&+|^()]")


def function_names(expression):
    return {token for token in FUNCTION_TOKEN.findall(expression) if token[0].isalpha() or token[0] == "_"}


def evaluate(expression, values):
    tokens = FUNCTION_TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() | value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def product():
        value = unary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in (")", "+", "|", "^", "'"):
                return value
            value = unary() & value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"cannot read the function '{expression}'")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"the function '{expression}' names {token}, which has no value")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise CheckError(f"cannot read the function '{expression}'")
    return result


# ------------------------------------------------------------------ CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.phases = {}
        self.resets = []
        self.input = None
        self.widths = {}


def library_cells(path):
    cells = {}
    for library in read_liberty(path).groups:
        types = {group.arguments[0]: group.attributes.get("bit_width", "")
                 for group in library.groups if group.kind == "type" and group.arguments}
        for group in library.groups:
            if group.kind == "cell" and group.arguments:
                cell = describe_cell(group, types)
                cells[cell.name] = cell
    return cells


def describe_cell(group, types):
    cell = Cell(group.arguments[0])
    for member in group.groups:
        if member.kind in ("pin", "bus", "bundle"):
            width = types.get(member.attributes.get("bus_type"), "")
            for name in member.arguments:
                if member.kind == "bus":
                    cell.widths[name] = int(width) if width.isdigit() else None
                direction = member.attributes.get("direction")
                for pin in member.groups:
                    if pin.kind == "pin":
                        direction = direction or pin.attributes.get("direction")
                cell.directions[name] = direction
                if "function" in member.attributes:
                    cell.functions[name] = member.attributes["function"].strip()
    inputs = [name for name, direction in cell.directions.items() if direction == "input"]
    outputs = [name for name, direction in cell.directions.items() if direction in ("output", "inout")]
    kinds = {member.kind: member for member in group.groups}

    if "ff" in kinds:
        state = kinds["ff"].arguments
        cell.kind = "flop"
        for name in outputs:
            function = cell.functions.get(name, "").strip("() ")
            if state and function == state[0]:
                cell.phases[name] = True
            elif len(state) > 1 and function == state[1]:
                cell.phases[name] = False
        cell.resets = [kinds["ff"].attributes[key] for key in ("clear", "preset") if key in kinds["ff"].attributes]
    elif "latch" in kinds:
        cell.kind = "latch"
    elif "statetable" in kinds:
        cell.kind = "logic"
    elif not inputs and len(outputs) == 1 and cell.functions.get(outputs[0]) in ("0", "1"):
        cell.kind = "tie" + cell.functions[outputs[0]]
    elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        try:
            table = [evaluate(cell.functions[outputs[0]], {inputs[0]: value}) for value in (0, 1)]
        except CheckError:
            table = None
        if table == [0, 1]:
            cell.kind, cell.input = "buffer", inputs[0]
        elif table == [1, 0]:
            cell.kind, cell.input = "inverter", inputs[0]
    return cell


# ------------------------------------------------------------------ VERILOG
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = {"input", "output", "inout"}
NET_TYPES = {"wire", "tri", "wand", "wor", "triand", "trior", "reg", "logic", "uwire"}
SUPPLIES = {"supply0": "0", "supply1": "1"}
DECLARATION_WORDS = {"wire", "reg", "logic", "tri", "signed", "unsigned", "var"}
SKIPPED = {"parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"}


def verilog_tokens(text):
    tokens = []
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind, value = match.lastgroup, match.group()
        if kind in ("space", "comment", "attribute", "directive", "string"):
            line += value.count("\n")
            continue
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind == "number":
            tokens.append(("number", re.sub(r"\s+", "", value), line))
        else:
            tokens.append((kind, value, line))
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.supplies = {}
        self.assigns = []
        self.instances = []
        self.unread = []


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.named = {}
        self.ordered = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        return self.tokens[min(self.position + offset, len(self.tokens) - 1)]

    def take(self):
        token = self.peek()
        self.position = min(self.position + 1, len(self.tokens) - 1)
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise CheckError(f"line {token[2]}: '{value}' expected, found '{token[1]}'")
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise CheckError(f"line {token[2]}: a name expected, found '{token[1]}'")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise CheckError(f"line {token[2]}: a number expected, found '{token[1]}'")
        return int(token[1])

    # ---- modules
    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        line = self.take()[2]
        module = Module(self.name())
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        if self.peek()[1] == "(":
            self.header(module)
        self.expect(";")
        while self.peek()[1] != "endmodule":
            if self.peek()[0] == "end":
                raise CheckError(f"line {line}: module {module.name} has no endmodule")
            start = self.position
            try:
                self.item(module)
            except CheckError as error:
                self.position = start
                self.skip_statement(module, str(error))
        self.take()
        return module

    def header(self, module):
        self.expect("(")
        direction, bounds = None, None
        while self.peek()[1] != ")":
            word = self.peek()[1]
            if word in DIRECTIONS:
                direction, bounds = self.take()[1], None
            elif word in DECLARATION_WORDS:
                self.take()
            elif word == "[":
                bounds = self.bounds()
            elif word == ",":
                self.take()
            elif self.peek()[0] == "name":
                name = self.take()[1]
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if bounds:
                        module.ranges[name] = bounds
            else:
                token = self.take()
                raise CheckError(f"line {token[2]}: cannot read the port list of {module.name} at '{token[1]}'")
        self.take()

    def bounds(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    def balanced(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            if token[0] == "end":
                raise CheckError("unbalanced parentheses")
            depth += {"(": 1, ")": -1}.get(token[1], 0)

    def skip_statement(self, module, reason):
        line = self.peek()[2]
        first = self.peek()[1]
        names = set()
        depth = 0
        while True:
            token = self.take()
            if token[0] == "end" or (token[1] == "endmodule" and depth == 0):
                self.position -= 1
                break
            if token[0] == "name":
                names.add(token[1])
            depth += {"(": 1, "{": 1, "[": 1, ")": -1, "}": -1, "]": -1}.get(token[1], 0)
            if token[1] == ";" and depth <= 0:
                break
        module.unread.append((line, first, names, reason))

    # ---- module items
    def item(self, module):
        word = self.peek()[1]
        if word in DIRECTIONS:
            self.declaration(module, self.take()[1])
        elif word in NET_TYPES:
            self.take()
            self.declaration(module, None)
        elif word in SUPPLIES:
            self.take()
            for name in self.declaration(module, None):
                module.supplies[name] = SUPPLIES[word]
        elif word == "assign":
            self.take()
            self.assignments(module)
        elif word in SKIPPED:
            while self.take()[1] != ";":
                pass
        elif self.peek()[0] == "name" and (self.peek(1)[0] == "name" or self.peek(1)[1] == "#"):
            self.instances(module)
        else:
            token = self.peek()
            raise CheckError(f"line {token[2]}: cannot read a statement that begins with '{token[1]}'")

    def declaration(self, module, direction):
        bounds = None
        names = []
        while self.peek()[1] in DECLARATION_WORDS:
            self.take()
        if self.peek()[1] == "[":
            bounds = self.bounds()
        while True:
            name = self.name()
            names.append(name)
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if bounds:
                module.ranges[name] = bounds
            if self.peek()[1] == "=":
                line = self.take()[2]
                module.assigns.append((("name", name), self.expression(), line))
            if self.take()[1] != ",":
                self.position -= 1
                self.expect(";")
                return names

    def assignments(self, module):
        while True:
            line = self.peek()[2]
            target = self.expression()
            self.expect("=")
            module.assigns.append((target, self.expression(), line))
            if self.take()[1] != ",":
                self.position -= 1
                self.expect(";")
                return

    def instances(self, module):
        master_token = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        while True:
            instance = Instance(master_token[1], self.name(), master_token[2])
            if self.peek()[1] == "[":
                raise CheckError(f"line {master_token[2]}: instance arrays are not read")
            self.expect("(")
            self.connections(instance)
            module.instances.append(instance)
            if self.take()[1] != ",":
                self.position -= 1
                self.expect(";")
                return

    def connections(self, instance):
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] == ".":
                self.take()
                pin = self.name()
                self.expect("(")
                instance.named[pin] = None if self.peek()[1] == ")" else self.expression()
                self.expect(")")
            else:
                instance.ordered.append(self.expression())
        self.take()

    # ---- expressions
    def expression(self):
        start = self.position
        try:
            value = self.primary()
            if self.peek()[1] in (",", ")", ";", "}", "="):
                return value
        except CheckError:
            pass
        self.position = start
        return self.operators()

    def operators(self):
        names = set()
        depth = 0
        while True:
            token = self.peek()
            if token[0] == "end" or (depth == 0 and token[1] in (",", ")", ";", "}")):
                return ("logic", names)
            if token[0] == "name":
                names.add(token[1])
            depth += {"(": 1, "{": 1, "[": 1, ")": -1, "}": -1, "]": -1}.get(token[1], 0)
            self.take()

    def primary(self):
        token = self.take()
        if token[1] == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take()
                items = self.items()
                self.expect("}")
                return ("repeat", count, items)
            return ("concat", self.items())
        if token[0] == "number":
            return ("const", constant_bits(token[1], token[2]))
        if token[0] == "name":
            if self.peek()[1] != "[":
                return ("name", token[1])
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.expect("]")
                return ("part", token[1], high, low)
            self.expect("]")
            return ("bit", token[1], high)
        raise CheckError(f"line {token[2]}: cannot read an expression at '{token[1]}'")

    def items(self):
        items = [self.expression()]
        while self.peek()[1] == ",":
            self.take()
            items.append(self.expression())
        self.expect("}")
        return items


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return format(int(text), "032b")
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower().replace("?", "z")
    if base == "d":
        if not digits.isdigit():
            raise CheckError(f"line {line}: cannot read the constant {text}")
        bits = format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz" else format(int(digit, 16), "0%db" % size) for digit in digits)
    fill = bits[0] if bits[0] in "xz" else "0"
    return bits[-width:].rjust(width, fill)


# ------------------------------------------------------------------ ELABORATION
class Leaf:
    def __init__(self, name, master, line):
        self.name = name
        self.master = master
        self.line = line
        self.pins = {}


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.parent = {}
        self.leaves = []
        self.logic = {}
        self.unread = []
        self.visit(self.top, "", 0)
        self.collect()

    def find(self, node):
        parent = self.parent.setdefault(node, node)
        if parent == node:
            return node
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "#const":
                first, second = second, first
            self.parent[first] = second

    def is_block(self, master):
        module = self.modules.get(master)
        return module is not None and (module.instances or module.assigns)

    def bits(self, module, path, expression):
        kind = expression[0]
        if kind == "name":
            name = expression[1]
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                return [(path, name, index) for index in range(high, low + step, step)]
            return [(path, name, None)]
        if kind == "bit":
            return [(path, expression[1], expression[2])]
        if kind == "part":
            high, low = expression[2], expression[3]
            step = -1 if high >= low else 1
            return [(path, expression[1], index) for index in range(high, low + step, step)]
        if kind == "const":
            return [("#const", bit, None) for bit in expression[1]]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.bits(module, path, item)]
        if kind == "repeat":
            return [bit for _ in range(expression[1]) for item in expression[2] for bit in self.bits(module, path, item)]
        raise CheckError(f"{module.name}: cannot take the bits of a logic expression")

    def visit(self, module, path, depth):
        if depth > 64:
            raise CheckError(f"{module.name}: the hierarchy is deeper than 64 levels")
        for name, value in module.supplies.items():
            for node in self.bits(module, path, ("name", name)):
                self.union(node, ("#const", value, None))

        for target, source, line in module.assigns:
            targets = self.bits(module, path, target)
            if source[0] == "logic":
                for node in targets:
                    self.logic[node] = (line, module.name)
                continue
            for left, right in zip(reversed(targets), reversed(self.bits(module, path, source))):
                self.union(left, right)

        for instance in module.instances:
            if self.is_block(instance.master):
                child = self.modules[instance.master]
                child_path = f"{path}{instance.name}."
                connections = dict(instance.named)
                connections.update(zip(child.ports, instance.ordered))
                for port, expression in connections.items():
                    if expression is None:
                        continue
                    if port not in child.ports:
                        raise CheckError(f"line {instance.line}: {child.name} has no port {port}")
                    inner = self.bits(child, child_path, ("name", port))
                    outer = self.bits(module, path, expression) if expression[0] != "logic" else []
                    for left, right in zip(reversed(inner), reversed(outer)):
                        self.union(left, right)
                self.visit(child, child_path, depth + 1)
                continue
            leaf = Leaf(path + instance.name, instance.master, instance.line)
            connections = dict(instance.named)
            if instance.ordered:
                stub = self.modules.get(instance.master)
                if stub is None:
                    names = {name for expression in instance.ordered for name in expression_names(expression)}
                    self.unread.append((path, module, instance.line, instance.master, names | {instance.master},
                                        f"{instance.name} connects its pins by position"))
                    continue
                connections.update(zip(stub.ports, instance.ordered))
            for pin, expression in connections.items():
                if expression is None:
                    leaf.pins[pin] = None
                elif expression[0] == "logic":
                    raise CheckError(f"line {instance.line}: {leaf.name} pin {pin} is connected to an expression")
                else:
                    leaf.pins[pin] = self.bits(module, path, expression)
            self.leaves.append(leaf)

        for line, first, names, reason in module.unread:
            self.unread.append((path, module, line, first, names, reason))

    def collect(self):
        self.loads = {}
        for leaf in self.leaves:
            for pin, nodes in leaf.pins.items():
                for position, node in enumerate(nodes or []):
                    self.loads.setdefault(self.find(node), []).append((leaf, pin, position))
        self.ports = {}
        for name in self.top.ports:
            for node in self.bits(self.top, "", ("name", name)):
                self.ports.setdefault(self.find(node), []).append((node, self.top.directions.get(name)))
        self.logic = {self.find(node): value for node, value in self.logic.items()}
        self.tainted = {}
        for path, module, line, first, names, reason in self.unread:
            for name in names:
                nodes = self.bits(module, path, ("name", name)) if name in module.ranges else [(path, name, None)]
                for node in nodes:
                    if node in self.parent:
                        self.tainted.setdefault(self.find(node), (line, node))

    def direction(self, leaf, pin):
        if leaf.master in self.cells:
            return self.cells[leaf.master].directions.get(pin)
        module = self.modules.get(leaf.master)
        if module is not None:
            return module.directions.get(pin)
        return None


def expression_names(expression):
    kind = expression[0]
    if kind == "logic":
        return set(expression[1])
    if kind in ("name", "bit", "part"):
        return {expression[1]}
    if kind == "concat":
        return {name for item in expression[1] for name in expression_names(item)}
    if kind == "repeat":
        return {name for item in expression[2] for name in expression_names(item)}
    return set()


def net_name(node):
    if node[0] == "#const":
        return f"1'b{node[1]}"
    return node[0] + node[1] + ("" if node[2] is None else f"[{node[2]}]")


def pin_name(design, leaf, pin, position):
    nodes = leaf.pins.get(pin)
    cell = design.cells.get(leaf.master)
    if not nodes or len(nodes) == 1 and not (cell and pin in cell.widths):
        return pin
    return f"{pin}[{len(nodes) - 1 - position}]"


# ------------------------------------------------------------------ TRACING
class Finding(Exception):
    pass


def driver_of(design, node, sink, inputs):
    """The one driver of a net: ('const', value), ('port', name), ('logic', line) or ('pin', leaf, pin, position)."""
    root = design.find(node)
    if root in design.tainted:
        line, named = design.tainted[root]
        raise Finding(f"net {net_name(named)} appears on line {line}, which the check cannot read")
    drivers, unknown = [], []
    if root[0] == "#const" and root[1] in "01x":
        drivers.append(("const", root[1]))
    for port, direction in design.ports.get(root, []):
        if direction in ("input", "inout"):
            drivers.append(("port", net_name(port)))
    if root in design.logic:
        drivers.append(("logic", design.logic[root][0]))
    for leaf, pin, position in design.loads.get(root, []):
        if (leaf.name, pin, position) == sink or (leaf.name, pin) in inputs:
            continue
        direction = design.direction(leaf, pin)
        if direction in ("output", "inout"):
            drivers.append(("pin", leaf, pin, position))
        elif direction is None:
            unknown.append((leaf, pin, position))
    if len(drivers) > 1:
        names = ", ".join(describe_driver(driver) for driver in drivers[:3])
        raise Finding(f"net {net_name(node)} has {len(drivers)} drivers ({names})")
    if drivers:
        return drivers[0]
    if unknown:
        leaf, pin, position = unknown[0]
        if leaf.master in design.cells:
            raise Finding(f"driven by {leaf.name} ({leaf.master}) pin {pin}, which the cell does not have")
        raise Finding(f"driven by {leaf.name} ({leaf.master}) pin {pin_name(design, leaf, pin, position)}, "
                      "a block that the check cannot see into")
    raise Finding(f"net {net_name(node)} is undriven")


def describe_driver(driver):
    if driver[0] == "const":
        return f"constant 1'b{driver[1]}"
    if driver[0] == "port":
        return f"port {driver[1]}"
    if driver[0] == "logic":
        return f"the assign on line {driver[1]}"
    leaf = driver[1]
    return f"{leaf.name} ({leaf.master})"


def follow(design, node, sink, inputs):
    """Walk back through buffers and inverters: the first other driver, the cells passed and the inversions."""
    passed = []
    inverted = False
    seen = set()
    while True:
        root = design.find(node)
        if root in seen:
            raise Finding(f"a loop of buffers through net {net_name(node)}")
        seen.add(root)
        driver = driver_of(design, node, sink, inputs)
        if driver[0] != "pin":
            return driver, passed, inverted
        leaf = driver[1]
        cell = design.cells.get(leaf.master)
        if cell is None or cell.kind not in ("buffer", "inverter"):
            return driver, passed, inverted
        nodes = leaf.pins.get(cell.input)
        if not nodes:
            raise Finding(f"{leaf.name} ({leaf.master}) has its input {cell.input} unconnected")
        passed.append(leaf)
        inverted ^= cell.kind == "inverter"
        node, sink = nodes[0], (leaf.name, cell.input, 0)


def constant_of(design, leaf, pin, inputs):
    """The constant on a pin after buffers and inverters, or None and where the signal comes from."""
    nodes = leaf.pins.get(pin)
    if not nodes:
        raise Finding(f"{pin} of {leaf.name} ({leaf.master}) is not connected")
    driver, passed, inverted = follow(design, nodes[0], (leaf.name, pin, 0), inputs)
    value = None
    if driver[0] == "const" and driver[1] in "01":
        value = int(driver[1])
    elif driver[0] == "pin" and design.cells.get(driver[1].master) and design.cells[driver[1].master].kind.startswith("tie"):
        value = int(design.cells[driver[1].master].kind[3:])
    if value is not None:
        return value ^ inverted, None
    if driver[0] == "port" and driver[1] == net_name(nodes[0]):
        return None, f"port {driver[1]}"
    return None, f"net {net_name(nodes[0])} from {describe_driver(driver)}"


def trace(design, leaf, pin, position, inputs):
    nodes = leaf.pins.get(pin)
    if nodes is None:
        raise Finding("not connected")
    driver, passed, _ = follow(design, nodes[position], (leaf.name, pin, position), inputs)
    through = f" through {', '.join(cell.name for cell in passed)}" if passed else ""
    if driver[0] == "const":
        raise Finding(f"tied to constant 1'b{driver[1]}{through}")
    if driver[0] == "port":
        raise Finding(f"driven from the top's port {driver[1]}{through}")
    if driver[0] == "logic":
        raise Finding(f"driven by logic, the assign on line {driver[1]}{through}")

    register, output = driver[1], driver[2]
    cell = design.cells.get(register.master)
    if cell is None:
        raise Finding(f"driven by {register.name} ({register.master}) pin {output}, a block that the check cannot see into")
    if cell.kind.startswith("tie"):
        level = "high" if cell.kind == "tie1" else "low"
        raise Finding(f"tied {level} by {register.name} ({register.master}){through}")
    if cell.kind == "latch":
        raise Finding(f"driven by the latch {register.name} ({register.master}), not a flip-flop{through}")
    if cell.kind != "flop" or output not in cell.phases:
        raise Finding(f"driven by logic, {register.name} ({register.master}) pin {output}{through}")

    reset_pins = sorted({name for expression in cell.resets for name in function_names(expression)})
    values, live = {}, []
    for reset in reset_pins:
        value, origin = constant_of(design, register, reset, inputs)
        if value is None:
            live.append(f"{reset} on {origin}")
        else:
            values[reset] = value
    if live:
        raise Finding(f"from {register.name} ({register.master}), a register with a reset: {'; '.join(live)}")
    ties = ", ".join(f"{reset} tied {'high' if values[reset] else 'low'}" for reset in reset_pins)
    if any(evaluate(expression, values) for expression in cell.resets):
        raise Finding(f"from {register.name} ({register.master}), held in reset with {ties}")
    return f"from {register.name} ({register.master}, {ties or 'no reset pin'})"


# ------------------------------------------------------------------ MAIN
def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return []
    return [os.path.join(home, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]


def run(args):
    lines, failed, total, other = [], 0, 0, 0

    if not args.liberty:
        raise CheckError("no Liberty given, and FLOW_HOME is not set")
    cells = {}
    for path in args.liberty:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty {path}")
        cells.update(library_cells(path))
    if not any(cell.kind == "flop" for cell in cells.values()):
        raise CheckError("the Liberty describes no flip-flop")

    try:
        text = open(args.netlist).read()
    except OSError as error:
        raise CheckError(f"cannot read {args.netlist}: {error.strerror}")
    modules = Parser(verilog_tokens(text)).modules()
    if args.top not in modules:
        raise CheckError(f"{args.netlist} has no module {args.top}")
    design = Design(modules, cells, args.top)

    for path, module, line, first, names, reason in design.unread:
        if any(fnmatch.fnmatchcase(word, pattern) for word in [first, *names] for pattern in args.macro):
            lines.append(f"FAIL {args.netlist}:{line}: cannot read a statement that names an SRAM ({reason})")
            other += 1
        else:
            lines.append(f"note {args.netlist}:{line}: not read ({reason})")

    srams = [leaf for leaf in design.leaves if any(fnmatch.fnmatchcase(leaf.master, pattern) for pattern in args.macro)]
    if not srams:
        lines.append(f"FAIL {args.top}: no instance of {' or '.join(args.macro)}")
        other += 1
    if args.instances is not None and srams and len(srams) != args.instances:
        lines.append(f"FAIL {args.top}: {len(srams)} SRAM instances, {args.instances} expected")
        other += 1

    for sram in srams:
        inputs = {(sram.name, pin) for pin in sram.pins for pattern in args.pins if fnmatch.fnmatchcase(pin, pattern)}
        for pattern in args.pins:
            pins = [pin for pin in sram.pins if fnmatch.fnmatchcase(pin, pattern)]
            if not pins:
                lines.append(f"FAIL {sram.name}/{pattern}: no such pin is connected")
                failed += 1
                total += 1
            for pin in pins:
                width = cells[sram.master].widths.get(pin) if sram.master in cells else None
                if width and sram.pins[pin] and len(sram.pins[pin]) != width:
                    lines.append(f"FAIL {sram.name}/{pin}: {len(sram.pins[pin])} of its {width} bits connected")
                    other += 1
                for position in range(len(sram.pins[pin] or [None])):
                    total += 1
                    label = f"{sram.name}/{pin_name(design, sram, pin, position)}"
                    try:
                        lines.append(f"ok   {label}: {trace(design, sram, pin, position, inputs)}")
                    except Finding as finding:
                        lines.append(f"FAIL {label}: {finding}")
                        failed += 1
    return lines, failed, total, other


def main():
    parser = argparse.ArgumentParser(description="Require every SRAM address pin to come from a register without reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", help="master name pattern of the SRAM (RM_IHPSG13_*)")
    parser.add_argument("--pins", action="append", help="address pin pattern (A_ADDR* and B_ADDR*)")
    parser.add_argument("--liberty", action="append", help="Liberty of the cells (the kit's slow corner)")
    parser.add_argument("--instances", type=int, help="number of SRAM instances expected")
    args = parser.parse_args()
    args.macro = args.macro or ["RM_IHPSG13_*"]
    args.pins = args.pins or ["A_ADDR*", "B_ADDR*"]
    args.liberty = args.liberty or default_liberty()

    print(f"sram address check of {args.top} in {args.netlist}")
    try:
        lines, failed, total, other = run(args)
    except CheckError as error:
        print(f"FAIL {args.netlist}: {error}")
        print("sram address: FAIL (the check could not run)")
        sys.exit(1)
    for line in lines:
        print(line)

    if failed or other:
        more = f", {other} other finding{'s' if other > 1 else ''}" if other else ""
        print(f"sram address: FAIL ({failed} of {total} pins{more})")
        sys.exit(1)
    print(f"sram address: PASS ({total} pins from registers without reset)")


if __name__ == "__main__":
    main()
