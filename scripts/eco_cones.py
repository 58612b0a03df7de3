#!/usr/bin/env python3
"""Work out a functional patch from two synthesized netlists.

    eco_cones.py --released R.v --patched P.v --def START.def --lib LIB.. --prefix eco_
                 --tcl OUT.tcl --report OUT.txt

Every register, macro and output port pin is an endpoint. An endpoint's
function is the hash of its cone of logic, back to register and macro
outputs, input ports and constants, with buffers taken as wires. A pin whose
hash differs between the netlists, and every pin of a register that the
released netlist lacks, is changed. Its cone is copied from the patched
netlist, cut wherever a net of the patched netlist has the hash of a
released net whose driver is still in the start layout: that net is reused.
Registers of the released netlist that the patched one lacks are removed.

The Tcl file holds the new cells, the pins to join again and the registers to
remove, for the layout's patch step. A net is given as new:NAME (a net of
the patch), cell:INSTANCE/PIN (the net on a start cell's output pin) or
port:NAME (an input port's net).
"""
import argparse
import collections
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"dfrbp|sdfrbp|dllr|dlhq|dlhr|dfrbpq|sdfrbpq|slgcp|lgcp")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
CLOCK_PINS = {"CLK"}


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}          # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}         # net -> (cell, pin)
        self.loads = collections.defaultdict(list)
        self.read(path, directions)

    def read(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        token = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][01xX]+)"
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in (n.strip() for n in names.split(",")):
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", text, re.M):
            raise SystemExit(f"{path}: assign statements are not read")
        cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + token + r")?\s*\)")
        for master, name, body in cell.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin_name, net, _ in pin.findall(body):
                if net.startswith("{"):
                    # a bus, most significant bit first
                    bits = re.findall(token, net[1:-1])
                    for index, bit in enumerate(bits):
                        pins[f"{pin_name}[{len(bits) - 1 - index}]"] = bit.strip().lstrip("\\")
                elif net:
                    pins[pin_name] = net.strip().lstrip("\\")
            self.cells[name] = (master, pins)
            outputs = directions.get(master)
            if outputs is None:
                raise SystemExit(f"{path}: no Liberty cell {master} for {name}")
            for pin_name, net in pins.items():
                if pin_name.split("[")[0] in outputs:
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads[net].append((name, pin_name))

    def is_sequential(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.search(master)) or not master.startswith("sg13g2_")


class Hasher:
    """Cone hashes of nets, with buffers taken as wires."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        n = self.netlist
        if re.fullmatch(r"\d+'[bh]([01])", net):
            return "K:" + net[-1]
        if net in n.inputs:
            return "P:" + net
        if net not in n.driver:
            return "U:" + net
        cell, pin = n.driver[net]
        master = n.cells[cell][0]
        if master in TIE:
            return "K:" + TIE[master]
        if n.is_sequential(cell):
            return f"S:{base_name(cell)}/{pin}"
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            cell, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[cell]
            inputs = sorted((p, q) for p, q in pins.items() if q != top and p != pin)
            missing = [q for _, q in inputs if q not in self.memo]
            if missing:
                if len(stack) > 100000:
                    raise SystemExit("a combinational loop, or a cone too deep")
                stack.extend(missing)
                continue
            if BUFFER.match(master) and len(inputs) == 1:
                value = self.memo[inputs[0][1]]
            else:
                text = master + "/" + pin + "(" + ",".join(f"{p}={self.memo[q]}" for p, q in inputs) + ")"
                value = hashlib.sha1(text.encode()).hexdigest()
            self.memo[top] = value
            stack.pop()
        return self.memo[net]


class Support:
    """The cone leaves of every net."""

    def __init__(self, netlist, hasher):
        self.netlist = netlist
        self.hasher = hasher
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.hasher.leaf(top)
            if leaf is not None:
                self.memo[top] = frozenset() if leaf.startswith("K:") else frozenset([leaf])
                stack.pop()
                continue
            cell, pin = self.netlist.driver[top]
            inputs = [q for p, q in self.netlist.cells[cell][1].items() if p != pin]
            missing = [q for q in inputs if q not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[top] = frozenset().union(*(self.memo[q] for q in inputs))
            stack.pop()
        return self.memo[net]


def read_liberty(paths):
    """Output pins of every cell, and each output's function where it has one."""
    outputs = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if cell and pin and match:
                functions[(cell, pin)] = match.group(1)
    return outputs, functions


def compile_function(text):
    """A Liberty function as Python on integers, one bit a pattern."""
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", code))
    return compile(f"({code}) & MASK", text, "eval")


class Simulator:
    """Values of every net under random values of the cone leaves, so that
    two netlists can be compared by function where their structure differs.
    The patterns come in rounds in which a leaf is 1 with the probability
    1/2, 1/4, 3/4, 1/16, 15/16, 1/64 and 63/64: a comparison of two wide
    registers or the carry of a counter is rarely met by even patterns alone."""

    ROUNDS = [("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6)]

    def __init__(self, netlist, hasher, functions, patterns, seed):
        self.netlist = netlist
        self.hasher = hasher
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << (patterns * len(self.ROUNDS))) - 1
        self.seed = seed
        self.memo = {}
        self.compiled = {}

    def uniform(self, text):
        word = (1 << self.patterns) - 1
        digest = hashlib.sha512(text.encode()).digest()
        value = int.from_bytes(digest, "big")
        while value.bit_length() < self.patterns:
            digest = hashlib.sha512(digest).digest()
            value = (value << 512) | int.from_bytes(digest, "big")
        return value & word

    def leaf_value(self, leaf):
        if leaf == "K:0":
            return 0
        if leaf == "K:1":
            return self.mask
        value = 0
        for index, (kind, count) in enumerate(self.ROUNDS):
            words = [self.uniform(f"{self.seed}/{index}/{draw}/{leaf}") for draw in range(count)]
            part = words[0]
            for word in words[1:]:
                part = part & word if kind == "and" else part | word
            value |= part << (index * self.patterns)
        return value

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.hasher.leaf(top)
            if leaf is not None:
                self.memo[top] = self.leaf_value(leaf)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[cell]
            missing = [q for p, q in pins.items() if p != pin and q not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                if key not in self.functions:
                    raise SystemExit(f"no Liberty function for {master}/{pin}")
                self.compiled[key] = compile_function(self.functions[key])
            values = {p: self.memo[q] for p, q in pins.items() if p != pin}
            values.update(MASK=self.mask, ZERO=0)
            self.memo[top] = eval(self.compiled[key], {}, values)
            stack.pop()
        return self.memo[net]


def def_components(path):
    names = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                names[match.group(1).replace("\\", "")] = match.group(2)
    return names


def endpoints(netlist):
    """(key, net, is_clock) of every register, macro and output port pin."""
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if not netlist.is_sequential(cell):
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) == (cell, pin):
                continue
            found[(base_name(cell), pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def escaped(name):
    """A name as the layout database keeps it: brackets inside a name are
    escaped, since bare ones would read as a bit of a bus."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    def word(text):
        return "{" + text + "}"
    return " ".join(word(item) for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--def", dest="start_def", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--module", action="append", default=[],
                        help="instance prefix of a patched module: only its registers can carry a change")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, functions = read_liberty(args.lib)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    start = def_components(args.start_def)
    released_hash = Hasher(released)
    patched_hash = Hasher(patched)

    released_sim = Simulator(released, released_hash, functions, args.patterns, args.seed)
    patched_sim = Simulator(patched, patched_hash, functions, args.patterns, args.seed)
    released_support = Support(released, released_hash)
    patched_support = Support(patched, patched_hash)

    def rare(value):
        # on the even round, the first
        ones = bin(value & ((1 << args.patterns) - 1)).count("1")
        return min(ones, args.patterns - ones) < args.patterns // 64

    # ---- released nets that the patch may reuse: driven by a start cell, no
    # constant. A net matches by the structure of its cone, or else by its
    # leaves and its value under the random patterns, where that value is not
    # nearly constant.
    reusable = {}
    by_value = {}
    for net, (cell, pin) in released.driver.items():
        master = released.cells[cell][0]
        if master in TIE or cell not in start:
            continue
        value = released_hash.of(net)
        # the root of a buffer chain is preferred
        if value not in reusable or BUFFER.match(released.cells[reusable[value][0]][0]):
            reusable[value] = (cell, pin)
        signature = released_sim.of(net)
        if not rare(signature):
            key = (signature, released_support.of(net))
            if key not in by_value or BUFFER.match(released.cells[by_value[key][0]][0]):
                by_value[key] = (cell, pin)

    # ---- registers
    released_registers = {base_name(c): c for c in released.cells if released.is_sequential(c)}
    patched_registers = {base_name(c): c for c in patched.cells if patched.is_sequential(c)}
    added = sorted(set(patched_registers) - set(released_registers))
    removed = sorted(set(released_registers) - set(patched_registers))
    for name in released_registers:
        if name in patched_registers and released_registers[name] not in start:
            raise SystemExit(f"register {released_registers[name]} is not in the start layout")

    # ---- changed endpoints
    old_ends = endpoints(released)
    new_ends = endpoints(patched)
    # Synthesis builds much unchanged logic anew in another structure. Such a
    # pin counts as changed where its leaves differ or random patterns tell
    # the functions apart. A nearly constant function, which the patterns
    # cannot tell apart, counts as changed where its cone reaches a register
    # of a patched module.
    def patched_module(name):
        return any(name.startswith(prefix) for prefix in args.module)

    changed = []
    rebuilt = []
    for key, net in sorted(new_ends.items()):
        cell = key[0]
        if cell in added:
            continue
        if key not in old_ends:
            changed.append(key)
        elif released_hash.of(old_ends[key]) != patched_hash.of(net):
            old_value = released_sim.of(old_ends[key])
            new_value = patched_sim.of(net)
            leaves = patched_support.of(net)
            reaches = patched_module(cell) or any(patched_module(leaf[2:]) for leaf in leaves)
            if old_value != new_value or leaves != released_support.of(old_ends[key]):
                changed.append(key)
            elif rare(new_value) and (reaches or not args.module):
                changed.append(key)
            else:
                rebuilt.append(key)
    dropped_pins = sorted(key for key in old_ends if key not in new_ends and key[0] not in removed)

    # ---- the cones to copy
    new_cells = {}
    net_refs = {}

    def reference(net, clock=False):
        if net in net_refs:
            return net_refs[net]
        leaf = patched_hash.leaf(net)
        if leaf is not None and leaf.startswith("K:"):
            if net in patched.driver:
                cell = patched.driver[net][0]
                new_cells[cell] = patched.cells[cell]
                ref = "new:" + net
            else:
                ref = "const:" + leaf[2:]
        elif leaf is not None and leaf.startswith("P:"):
            ref = "port:" + net
        elif leaf is not None and leaf.startswith("S:"):
            cell, pin = patched.driver[net]
            base = base_name(cell)
            if base in added:
                ref = "new:" + net
            elif base in released_registers:
                ref = f"cell:{released_registers[base]}/{pin}"
            else:
                ref = f"cell:{cell}/{pin}"
        elif leaf is not None:
            raise SystemExit(f"net {net} has no driver in the patched netlist")
        else:
            value = patched_hash.of(net)
            signature = patched_sim.of(net)
            match = reusable.get(value)
            if match is None and not rare(signature):
                match = by_value.get((signature, patched_support.of(net)))
            if match is not None:
                cell, pin = match
                ref = f"cell:{cell}/{pin}"
            else:
                cell = patched.driver[net][0]
                new_cells[cell] = patched.cells[cell]
                ref = "new:" + net
                for pin, input_net in patched.cells[cell][1].items():
                    if pin != patched.driver[net][1]:
                        reference(input_net)
        net_refs[net] = ref
        return ref

    reconnect = []
    for cell, pin in changed:
        if cell == "port":
            raise SystemExit(f"output port {pin} changes function: the patch does not drive ports")
        net = new_ends[(cell, pin)]
        reconnect.append((released_registers.get(cell, cell), pin, reference(net)))
    for base in added:
        cell = patched_registers[base]
        new_cells[cell] = patched.cells[cell]
        for pin, net in patched.cells[cell][1].items():
            if patched.driver.get(net) != (cell, pin):
                reference(net)
    # every net of the new cells, drivers too
    for cell, (master, pins) in new_cells.items():
        for net in pins.values():
            if net not in net_refs and patched.driver.get(net, (None,))[0] == cell:
                net_refs[net] = "new:" + net

    # ---- Tcl
    prefix = args.prefix
    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the released and the patched synthesis\n")
        out.write("set eco(prefix) " + prefix + "\n")
        out.write("set eco(cells) {\n")
        for cell in sorted(new_cells):
            master, pins = new_cells[cell]
            kind = "register" if patched.is_sequential(cell) else "logic"
            words = []
            for pin in sorted(pins):
                net = pins[pin]
                ref = net_refs.get(net)
                if ref is None:
                    ref = reference(net)
                if pin in CLOCK_PINS and ref.startswith("cell:"):
                    ref = "clock:" + ref[5:]
                if ref.startswith("new:"):
                    ref = "new:" + escaped(ref[4:])
                words += [pin, ref]
            out.write("    {" + " ".join(["{" + prefix + escaped(cell) + "}", master, kind, "{" + tcl_list(words) + "}"]) + "}\n")
        out.write("}\n")
        out.write("set eco(reconnect) {\n")
        for cell, pin, ref in reconnect:
            if pin in CLOCK_PINS and ref.startswith("cell:"):
                ref = "clock:" + ref[5:]
            if ref.startswith("new:"):
                ref = "new:" + escaped(ref[4:])
            out.write("    {{" + cell + "} " + pin + " {" + ref + "}}\n")
        out.write("}\n")
        out.write("set eco(remove) {\n")
        for base in removed:
            out.write("    {" + released_registers[base] + "}\n")
        out.write("}\n")

    # ---- report
    kinds = collections.Counter(new_cells[c][0] for c in new_cells)
    lines = [
        f"released netlist: {len(released.cells)} cells, {len(released_registers)} registers",
        f"patched netlist:  {len(patched.cells)} cells, {len(patched_registers)} registers",
        f"registers added:   {len(added)}",
        f"registers removed: {len(removed)}",
        f"pins of kept registers and macros with a new cone: {len(changed)}",
        f"pins built anew by synthesis with the same function, kept: {len(rebuilt)}",
        f"pins that the patched netlist leaves open: {len(dropped_pins)}",
        f"cells to add: {len(new_cells)} ({sum(1 for c in new_cells if patched.is_sequential(c))} registers)",
        f"released nets reused: {sum(1 for r in net_refs.values() if r.startswith('cell:'))}",
        "",
        "cells to add by kind:",
    ]
    lines += [f"  {count:5d} {master}" for master, count in kinds.most_common()]
    lines += ["", "pins with a new cone:"]
    lines += [f"  {cell}/{pin}" for cell, pin in changed]
    lines += ["", "registers added:"] + [f"  {b}" for b in added]
    lines += ["", "registers removed:"] + [f"  {b}" for b in removed]
    if dropped_pins:
        lines += ["", "pins left open:"] + [f"  {c}/{p}" for c, p in dropped_pins]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
