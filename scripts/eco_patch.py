#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_patch.py  Logic patch of the routed bank from a new netlist
# ---------------------------------------------------------------------------
"""Write the cells and connections that take a routed netlist to a new one.

The points listed as changed (register data pins, output ports, macro input
pins) and every register that only the new netlist has are driven by copies
of their fan-in cones from the new netlist. A cone is copied back to
registers, ports and macro outputs, or to the first net of the routed
netlist that computes the same function, which is then reused: a net whose
cone has the same structure, or failing that one whose values over random
patterns of the registers, ports and macro outputs are the same or the
complement (through a new inverter), which a SAT solver then proves over
the two cones. Where the routed cone of a changed register keeps the new
cone's cells at its top, private to the point, only the pins whose nets
differ are moved. A point proved equal whose cones in the two netlists read
different leaves is copied too. Registers that only the old netlist has are
removed. The same edits on the routed netlist are written as a patched
netlist, for the equivalence checker.
"""

import argparse
import gzip
import re
import subprocess
import sys
import zlib
from collections import defaultdict

import numpy

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-F_xz]+|\d+|[()\[\]{},;.:=]")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DRIVE = re.compile(r"x(\d+|p\d+)(p\d+)?f?$")
LIBRARY = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = {"TIELO": 0, "TIEHI": 1}
# Like pins (A1, A2, ...), which the layout may swap
LIKE = re.compile(r"\d+$")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat structural netlist: cells, their pins and the nets on them."""

    def __init__(self, path, outputs):
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        tokens = [name_of(t) if t.startswith("\\") else t for t in TOKEN.findall(COMMENT.sub(" ", open(path).read()))]
        self._parse(tokens)
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins:
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base in outputs.get(master, ()):
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))

    def _parse(self, tokens):
        position = 0
        ranges = {}
        self.port_names = []
        self.declarations = []
        while position < len(tokens):
            word = tokens[position]
            if word in ("module", "endmodule"):
                while word == "module" and tokens[position] != ";":
                    if tokens[position] not in ("module", "(", ")", ",") and position > 1 + tokens.index("module"):
                        self.port_names.append(tokens[position])
                    position += 1
                position += 1
            elif word in ("input", "output", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                bounds = "" if width is None else f"[{width[0]}:{width[1]}] "
                self.declarations.extend(f"  {word} {bounds}{escape(name)};" for name in names)
                for name in names:
                    bits = [name] if width is None else [
                        f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    if width is not None:
                        ranges[name] = width
                    if word == "input":
                        self.inputs.update(bits)
                    elif word == "output":
                        self.outputs.update(bits)
            elif word == "assign":
                raise SystemExit(f"eco_patch: assignments are not read ({tokens[position + 1]})")
            else:
                master, cell = tokens[position], tokens[position + 1]
                position += 2
                assert tokens[position] == "(", f"cell {cell}: '(' expected"
                position += 1
                pins = []
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    assert tokens[position] == ".", f"cell {cell}: pin expected"
                    pin = tokens[position + 1]
                    position += 3
                    expression = []
                    depth = 1
                    while depth:
                        token = tokens[position]
                        depth += token == "("
                        depth -= token == ")"
                        if depth:
                            expression.append(token)
                        position += 1
                    nets = self._nets(expression, ranges)
                    if len(nets) == 1:
                        pins.append((pin, nets[0]))
                    else:
                        for index, net in enumerate(nets):
                            pins.append((f"{pin}[{len(nets) - 1 - index}]", net))
                position += 1
                assert tokens[position] == ";", f"cell {cell}: ';' expected"
                position += 1
                self.cells[cell] = (master, pins)

    @staticmethod
    def _nets(expression, ranges):
        nets = []
        position = 0
        items = [t for t in expression if t not in ("{", "}")]
        while position < len(items):
            token = items[position]
            if token == ",":
                position += 1
                continue
            if "'" in token:
                raise SystemExit(f"eco_patch: constants are not read ({token})")
            if position + 1 < len(items) and items[position + 1] == "[":
                nets.append(f"{token}[{items[position + 2]}]")
                position += 4
            elif token in ranges:
                high, low = ranges[token]
                step = -1 if high >= low else 1
                nets.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                position += 1
            else:
                nets.append(token)
                position += 1
        return nets

    def master(self, cell):
        return self.cells[cell][0]

    def pin_net(self, cell, pin):
        for name, net in self.cells[cell][1]:
            if name == pin:
                return net
        return None

    def registers(self):
        return {cell for cell, (master, _) in self.cells.items() if REGISTER.match(master)}


def function(master):
    return DRIVE.sub("", LIBRARY.sub("", master))


class Structure:
    """Structural keys of nets: equal keys mean equal functions of the same leaves."""

    def __init__(self, netlist, macros, ids):
        self.netlist = netlist
        self.macros = macros
        self.ids = ids
        self.memo = {}

    def _intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self._intern(("port", current) if current in self.netlist.inputs else ("open", current))
                stack.pop()
                continue
            cell, pin = driver
            master = self.netlist.master(cell)
            kind = function(master)
            if REGISTER.match(master):
                self.memo[current] = self._intern(("register", cell, pin))
                stack.pop()
                continue
            if master in self.macros:
                self.memo[current] = self._intern(("macro", cell, pin))
                stack.pop()
                continue
            if kind in TIE:
                self.memo[current] = self._intern(("constant", TIE[kind]))
                stack.pop()
                continue
            inputs = [(p, n) for p, n in self.netlist.cells[cell][1]
                      if n is not None and self.netlist.driver.get(n) != (cell, p)]
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if BUFFER.match(kind):
                self.memo[current] = self.memo[inputs[0][1]]
            elif kind == "INV":
                inner = self.memo[inputs[0][1]]
                self.memo[current] = self._intern(("not", inner))
            else:
                self.memo[current] = self._intern((kind, pin, tuple(sorted((LIKE.sub("", p), self.memo[n]) for p, n in inputs))))
        return self.memo[net]


class Support:
    """Registers, ports and macro outputs that each net reads, as bit sets
    over leaves named alike in both netlists."""

    def __init__(self, netlist, macros, ids):
        self.netlist = netlist
        self.macros = macros
        self.ids = ids
        self.memo = {}

    def _leaf(self, key):
        return 1 << self.ids.setdefault(key, len(self.ids))

    def leaves(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self._leaf(("port", current))
                stack.pop()
                continue
            cell, pin = driver
            master = self.netlist.master(cell)
            if REGISTER.match(master):
                self.memo[current] = self._leaf(("register", cell))
                stack.pop()
                continue
            if master in self.macros:
                self.memo[current] = self._leaf(("macro", cell, pin))
                stack.pop()
                continue
            inputs = [n for p, n in self.netlist.cells[cell][1]
                      if n is not None and self.netlist.driver.get(n) != (cell, p)]
            pending = [n for n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            value = 0
            for source in inputs:
                value |= self.memo[source]
            self.memo[current] = value
        return self.memo[net]


def compare_points(netlist, macros):
    """Nets of the compare points, named as the comparison names them."""
    points = {}
    for cell, (master, pins) in netlist.cells.items():
        if REGISTER.match(master):
            net = netlist.pin_net(cell, "D")
            if net is not None:
                points[f"{cell}:data"] = net
        elif master in macros:
            for pin, net in pins:
                if net is not None and netlist.driver.get(net) != (cell, pin):
                    points[f"{cell}.{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


def read_directions(lefs):
    outputs = defaultdict(set)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                outputs[macro].add(pin.split("[")[0])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs



# Random patterns: words of 64 patterns, the first half even, a quarter
# biased to 0 and a quarter to 1, so that rarely true terms are seen
WORDS = 64


def leaf_values(key):
    generator = numpy.random.default_rng(zlib.crc32(repr(key).encode()))
    draw = generator.integers(0, 2**64, size=(3, WORDS), dtype=numpy.uint64)
    values = draw[0].copy()
    quarter = WORDS // 4
    values[2 * quarter:3 * quarter] &= draw[1][2 * quarter:3 * quarter]
    values[3 * quarter:] |= draw[2][3 * quarter:]
    return values


def read_functions(paths):
    """Output pin functions of the combinational cells, as Python expressions."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and "IQ" not in match.group(1):
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                    functions[cell][pin] = compile(text, cell, "eval")
    return functions


class Patterns:
    """Values of nets over the random patterns."""

    ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
    ONE = ~numpy.zeros(WORDS, dtype=numpy.uint64)

    def __init__(self, netlist, macros, functions):
        self.netlist = netlist
        self.macros = macros
        self.functions = functions
        self.memo = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = leaf_values(("port", current))
                stack.pop()
                continue
            cell, pin = driver
            master = self.netlist.master(cell)
            if REGISTER.match(master) or master in self.macros:
                self.memo[current] = leaf_values(("register" if REGISTER.match(master) else "macro", cell, pin))
                stack.pop()
                continue
            function_code = self.functions.get(master, {}).get(pin)
            if function_code is None:
                raise SystemExit(f"eco_patch: no function for {master}/{pin}")
            inputs = [(p, n) for p, n in self.netlist.cells[cell][1]
                      if n is not None and self.netlist.driver.get(n) != (cell, p)]
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            names = {p: self.memo[n] for p, n in inputs}
            names.update(ZERO=self.ZERO, ONE=self.ONE)
            self.memo[current] = eval(function_code, {}, names)
        return self.memo[net]

    def signature(self, net):
        return self.value(net).tobytes()


class Prover:
    """Proves a net of the new netlist equal to one of the routed netlist
    (or to its complement) over their cones, with registers, ports and macro
    outputs taken as free and shared by name, by a SAT solver on a miter.
    A new net once proved equal to a routed one takes its variable, so that
    later miters stop there on the new side."""

    def __init__(self, netlists, macros, functions, solver, work, match, limit):
        self.match = match
        self.limit = limit
        self.too_large = 0
        self.netlists = netlists
        self.macros = macros
        self.functions = functions
        self.solver = solver
        self.work = work
        self.tables = {}
        self.variables = {}
        self.clauses = {}
        self.inputs = {}
        self.partner = {}
        self.calls = 0

    def table(self, master, pin):
        """Clause rows of one output: for each input row, the output value."""
        key = (master, pin)
        if key not in self.tables:
            code = self.functions[master][pin]
            names = sorted(set(code.co_names) - {"ZERO", "ONE"})
            rows = []
            for row in range(1 << len(names)):
                values = {name: (row >> index) & 1 for index, name in enumerate(names)}
                values.update(ZERO=0, ONE=1)
                rows.append((row, eval(code, {}, values) & 1))
            self.tables[key] = (names, rows)
        return self.tables[key]

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables) + 1
        return self.variables[key]

    def merge(self, new_net, routed_net):
        if ("new", new_net) not in self.variables:
            self.variables[("new", new_net)] = self.node("routed", routed_net)
            self.partner[("new", new_net)] = ("routed", routed_net)

    def node(self, side, net):
        """Variable of a net, with the clauses of its driver kept for reuse."""
        key = (side, net)
        if key in self.variables:
            return self.variables[key]
        # A new net with the structure of a routed one is that net
        if side == "new":
            partner = self.match(net)
            if partner is not None:
                self.partner[key] = ("routed", partner)
                self.variables[key] = self.node("routed", partner)
                return self.variables[key]
        netlist = self.netlists[side]
        driver = netlist.driver.get(net)
        if driver is None:
            self.variables[key] = self.variable(("port", net))
            return self.variables[key]
        cell, pin = driver
        master = netlist.master(cell)
        if REGISTER.match(master) or master in self.macros:
            self.variables[key] = self.variable(("state", cell, pin))
            return self.variables[key]
        output = self.variable(key)
        kind = function(master)
        if kind in TIE:
            self.clauses[key] = f"{output if TIE[kind] else -output} 0"
            self.inputs[key] = []
            return output
        names, rows = self.table(master, pin)
        connections = dict(netlist.cells[cell][1])
        sources = []
        for name in names:
            if connections.get(name) is None:
                raise SystemExit(f"eco_patch: {cell}/{name} is open")
            sources.append((side, connections[name]))
        self.inputs[key] = sources
        return output

    def cone(self, side, net):
        """Clauses of a net's cone, encoding drivers as they are first met."""
        lines = []
        seen = set()
        stack = [(side, net)]
        while stack:
            key = stack.pop()
            key = self.partner.get(key, key)
            variable = self.node(*key)
            if variable in seen:
                continue
            seen.add(variable)
            if key not in self.inputs:
                continue
            if key not in self.clauses:
                netlist = self.netlists[key[0]]
                cell, pin = netlist.driver[key[1]]
                names, rows = self.table(netlist.master(cell), pin)
                literals = [self.node(*source) for source in self.inputs[key]]
                text = []
                for row, value in rows:
                    terms = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(literals)]
                    terms.append(variable if value else -variable)
                    text.append(" ".join(map(str, terms)) + " 0")
                self.clauses[key] = "\n".join(text)
            lines.append(self.clauses[key])
            stack.extend(self.inputs[key])
        return lines

    def equal(self, new_net, routed_net, complement=False):
        a, b = self.node("new", new_net), self.node("routed", routed_net)
        if a == b:
            return not complement
        lines = self.cone("new", new_net)
        if len(lines) < self.limit:
            lines += self.cone("routed", routed_net)
        # Cones too large to prove in good time count as different
        if len(lines) >= self.limit:
            self.too_large += 1
            return False
        # A witness: the two differ (or, for the complement, agree)
        if complement:
            lines += [f"{a} {-b} 0", f"{-a} {b} 0"]
        else:
            lines += [f"{a} {b} 0", f"{-a} {-b} 0"]
        text = "\n".join(lines)
        path = f"{self.work}/miter.cnf"
        with open(path, "w") as cnf:
            cnf.write(f"p cnf {len(self.variables) + 1} {text.count(chr(10)) + 1}\n{text}\n")
        self.calls += 1
        result = subprocess.run([self.solver, "-dimacs", path], capture_output=True, text=True)
        if "s UNSATISFIABLE" in result.stdout:
            if not complement:
                self.merge(new_net, routed_net)
            return True
        if "s SATISFIABLE" in result.stdout:
            return False
        raise SystemExit(f"eco_patch: the solver gave no answer on {new_net}: {result.stdout[:200]} {result.stderr[:200]}")


def escape(name, bit=True):
    plain = r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?" if bit else r"[A-Za-z_][A-Za-z0-9_$]*"
    return name if re.fullmatch(plain, name) else "\\" + name + " "


def connect(pins):
    """Named connections, bus pins as one concatenation, highest bit first."""
    buses = defaultdict(dict)
    order = []
    for pin, net in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        if base not in buses:
            order.append(base)
        buses[base][bit] = net
    items = []
    for base in order:
        bits = buses[base]
        if None in bits:
            if bits[None] is not None:
                items.append(f".{base}({escape(bits[None])})")
            continue
        nets = [escape(bits[bit]) if bits.get(bit) else "1'b0" for bit in range(max(bits), -1, -1)]
        items.append(f".{base}({{{', '.join(nets)}}})")
    return ", ".join(items)


def write_netlist(path, routed, cells, points, added, removed):
    """The routed netlist with the patch, for the equivalence checker: new
    registers as plain flip-flops on the port clock, removed ones dropped."""
    new_nets = set()
    for _, _, pins in cells:
        new_nets.update(net for _, net in pins)
    for _, _, net in points:
        new_nets.add(net)
    new_nets -= set(routed.driver) | routed.inputs | routed.outputs | set(routed.loads)
    rewired = {(cell, pin): net for cell, pin, net in points if cell is not None}
    with open(path, "w") as out:
        out.write("module whelk_bank(" + ", ".join(escape(p) for p in routed.port_names) + ");\n")
        for declaration in routed.declarations:
            out.write(declaration + "\n")
        for net in sorted(new_nets):
            out.write(f"  wire {escape(net)};\n")
        for cell, (master, pins) in routed.cells.items():
            if cell in removed:
                continue
            pins = [(pin, rewired.get((cell, pin), net)) for pin, net in pins]
            out.write(f"  {master} {escape(cell, False)} ({connect(pins)});\n")
        for name, master, pins in cells:
            out.write(f"  {master} {escape(name, False)} ({connect(pins)});\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--points", required=True, help="changed compare points, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros")
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS with -dimacs")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--cone-limit", type=int, default=1000, help="most gates of a proof's two cones")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--netlist", required=True, help="patched netlist for the equivalence checker")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef)
    old = Netlist(arguments.old, outputs)
    new = Netlist(arguments.new, outputs)
    routed = Netlist(arguments.routed, outputs)
    macros = set(arguments.macros)
    functions = read_functions(arguments.liberty)

    old_registers, new_registers = old.registers(), new.registers()
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)
    missing = sorted(r for r in old_registers if r not in routed.cells)
    if missing:
        raise SystemExit(f"eco_patch: {len(missing)} registers of the old netlist are not in the routed one, such as {missing[0]}")
    macro_cells = sorted(c for c, (m, _) in new.cells.items() if m in macros)

    # Changed points, as the comparison named them
    def sink(point):
        if point.endswith(":data"):
            register = point[:-len(":data")]
            if register not in new.cells:
                raise SystemExit(f"eco_patch: changed register {register} is not in the new netlist")
            return ("register", register, "D", new.pin_net(register, "D"))
        if point in new.outputs:
            return ("output", point, None, point)
        for macro in macro_cells:
            if point.startswith(macro + "."):
                pin = point[len(macro) + 1:]
                net = new.pin_net(macro, pin)
                if net is None:
                    raise SystemExit(f"eco_patch: {macro} has no pin {pin}")
                return ("macro", macro, pin, net)
        raise SystemExit(f"eco_patch: changed point {point} is neither a register, an output nor a macro pin")

    def point_names(path):
        names = []
        for line in open(path):
            words = line.split(None, 1)
            if words:
                names.append(words[-1].strip())
        return names

    changed = point_names(arguments.points)

    # A point proved equal whose two cones read different registers, ports
    # or macro outputs is equal only through a redundancy of one cone (a
    # slot index that twelve entries can never fill, say), which a proof of
    # the result against the new netlist must find again and may not. Such
    # a point takes a copy of its new cone, as a changed point does.
    leaf_ids = {}
    old_support, new_support = Support(old, macros, leaf_ids), Support(new, macros, leaf_ids)
    old_points, new_points = compare_points(old, macros), compare_points(new, macros)
    other_leaves = sorted(point for point in old_points.keys() & new_points.keys() - set(changed)
                          if old_support.leaves(old_points[point]) != new_support.leaves(new_points[point]))
    copied_whole = {sink(point)[:3] for point in other_leaves}
    sinks = [sink(point) for point in changed]
    sinks += [("register", r, "D", new.pin_net(r, "D")) for r in added_registers]
    sinks += [sink(point) for point in other_leaves]

    # Nets of the routed netlist by structure and by patterns. The layout's
    # repair rebuilds logic and may keep a net's name for another function,
    # so a net is matched by what its own cone in the routed netlist is.
    ids = {}
    new_keys = Structure(new, macros, ids)
    routed_keys = Structure(routed, macros, ids)
    new_values = Patterns(new, macros, functions)
    routed_values = Patterns(routed, macros, functions)
    by_key, by_signature = {}, {}
    constants = {Patterns.ZERO.tobytes(), Patterns.ONE.tobytes()}
    # Nets driven by logic first, then by buffers, so that a match takes the
    # earliest net of a buffer chain
    candidates = sorted((n for n in routed.driver if n not in routed.outputs),
                        key=lambda n: (bool(BUFFER.match(function(routed.master(routed.driver[n][0])))), n))

    def index(excluded):
        by_key.clear()
        by_signature.clear()
        for net in candidates:
            if net in excluded or routed.master(routed.driver[net][0]).startswith(("TIE",)):
                continue
            by_key.setdefault(routed_keys.key(net), net)
            signature = routed_values.signature(net)
            if signature not in constants and len(by_signature.setdefault(signature, [])) < 4:
                by_signature[signature].append(net)

    index(set())

    prover = Prover({"new": new, "routed": routed}, macros, functions, arguments.solver, arguments.work,
                    lambda net: by_key.get(new_keys.key(net)), arguments.cone_limit)

    # Copies of the cones
    reference = {}
    cells = []
    counts = defaultdict(int)

    def routed_net(kind, name):
        if kind == "register":
            if name in routed.cells:
                net = routed.pin_net(name, "QN")
                if net is None:
                    raise SystemExit(f"eco_patch: register {name} has no output net")
                return net
            return f"{arguments.prefix}q_{name}"
        return name

    def refer(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reference:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                if current not in new.inputs:
                    raise SystemExit(f"eco_patch: net {current} of the new netlist has no driver")
                reference[current] = ("port", current)
                stack.pop()
                continue
            cell, pin = driver
            master = new.master(cell)
            if REGISTER.match(master):
                reference[current] = ("register", cell)
                stack.pop()
                continue
            if master in macros:
                reference[current] = ("net", routed.pin_net(cell, pin))
                stack.pop()
                continue
            match = by_key.get(new_keys.key(current))
            if match is not None:
                reference[current] = ("net", match)
                prover.merge(current, match)
                counts["structure"] += 1
                stack.pop()
                continue
            signature = new_values.signature(current)
            if signature not in constants:
                match = next((r for r in by_signature.get(signature, []) if prover.equal(current, r)), None)
                if match is not None:
                    reference[current] = ("net", match)
                    counts["patterns"] += 1
                    stack.pop()
                    continue
                match = next((r for r in by_signature.get((~new_values.value(current)).tobytes(), [])
                              if prover.equal(current, r, complement=True)), None)
                if match is not None:
                    output = arguments.prefix + current.strip("_") + "_n"
                    cells.append((arguments.prefix + cell.strip("_") + "_n", "INVx1_ASAP7_75t_R",
                                  [("A", ("net", match)), ("Y", ("new", output))]))
                    reference[current] = ("new", output)
                    counts["complement"] += 1
                    stack.pop()
                    continue
            inputs = [(p, n) for p, n in new.cells[cell][1] if n is not None and new.driver.get(n) != (cell, p)]
            pending = [n for _, n in inputs if n not in reference]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            connections = []
            for p, n in new.cells[cell][1]:
                if n is None:
                    continue
                if new.driver.get(n) == (cell, p):
                    reference[n] = ("new", arguments.prefix + n.strip("_"))
                connections.append((p, reference[n]))
            cells.append((arguments.prefix + cell.strip("_"), master, connections))
        return reference[net]

    # A changed point whose routed cone has the new cone's cells at its top,
    # private to the point, keeps them: only the pins whose nets differ are
    # moved to the new nets. A shared enable whose function changed then
    # takes one copy of its new logic, not one copy of each register's mux.
    def fanout(net):
        return len(routed.loads.get(net, [])) + (net in routed.outputs)

    def through_buffers(netlist, net, private):
        while True:
            driver = netlist.driver.get(net)
            if driver is None or not BUFFER.match(function(netlist.master(driver[0]))):
                return net
            source = [n for p, n in netlist.cells[driver[0]][1] if n is not None and netlist.driver.get(n) != (driver[0], p)][0]
            if private and fanout(source) != 1:
                return net
            net = source

    judged = {}

    def same(new_net, routed_net):
        pair = (new_net, routed_net)
        if pair not in judged:
            if new_keys.key(new_net) == routed_keys.key(routed_net):
                judged[pair] = True
            elif new_values.signature(new_net) != routed_values.signature(routed_net):
                judged[pair] = False
            else:
                judged[pair] = prover.equal(new_net, routed_net)
        return judged[pair]

    # The point itself is known to differ
    def rectify(new_net, routed_net, depth):
        if depth and same(new_net, routed_net):
            return []
        new_net = through_buffers(new, new_net, False)
        routed_net = through_buffers(routed, routed_net, True)
        new_driver, routed_driver = new.driver.get(new_net), routed.driver.get(routed_net)
        if depth > 8 or new_driver is None or routed_driver is None:
            return None
        new_cell, new_pin = new_driver
        routed_cell, routed_pin = routed_driver
        new_master, routed_master = new.master(new_cell), routed.master(routed_cell)
        if (REGISTER.match(new_master) or REGISTER.match(routed_master) or new_master in macros
                or routed_master in macros or function(new_master) != function(routed_master) or new_pin != routed_pin):
            return None
        new_inputs = {p: n for p, n in new.cells[new_cell][1] if n is not None and new.driver.get(n) != (new_cell, p)}
        routed_inputs = {p: n for p, n in routed.cells[routed_cell][1]
                         if n is not None and routed.driver.get(n) != (routed_cell, p)}
        if set(new_inputs) != set(routed_inputs):
            return None
        # Like pins that the layout swapped pair by structure
        pairs = {}
        for pin in sorted(new_inputs):
            partner = pin
            if new_keys.key(new_inputs[pin]) != routed_keys.key(routed_inputs[pin]):
                for other in sorted(routed_inputs):
                    if (LIKE.sub("", other) == LIKE.sub("", pin) and other not in pairs.values()
                            and new_keys.key(new_inputs[pin]) == routed_keys.key(routed_inputs[other])):
                        partner = other
                        break
            if partner in pairs.values():
                partner = next(p for p in sorted(routed_inputs) if LIKE.sub("", p) == LIKE.sub("", pin) and p not in pairs.values())
            pairs[pin] = partner
        edits = []
        for pin, partner in pairs.items():
            source, target = new_inputs[pin], routed_inputs[partner]
            if same(source, target):
                continue
            deeper = rectify(source, target, depth + 1) if fanout(target) == 1 else None
            if deeper is None:
                edits.append(("pin", routed_cell, partner, source))
            else:
                edits.extend(deeper)
        return edits

    plans = []
    for kind, name, pin, net in sinks:
        edits = None
        if kind in ("register", "macro") and name in routed.cells and (kind, name, pin) not in copied_whole:
            target = routed.pin_net(name, pin)
            if target is not None and fanout(target) == 1:
                edits = rectify(net, target, 0)
        plans.append((kind, name, pin, net, edits))

    # A routed net downstream of a moved pin no longer computes what it
    # did, so it must not stand in for a new net. The match tables are
    # built again without those nets before any cone is copied.
    tainted = set()
    frontier = [cell for *_, edits in plans for _, cell, _, _ in edits or []]
    visited = set()
    while frontier:
        cell = frontier.pop()
        if cell in visited:
            continue
        visited.add(cell)
        for pin, net in routed.cells[cell][1]:
            if net is None or routed.driver.get(net) != (cell, pin) or net in tainted:
                continue
            tainted.add(net)
            for load, _ in routed.loads.get(net, []):
                master = routed.master(load)
                if not REGISTER.match(master) and master not in macros:
                    frontier.append(load)
    index(tainted)
    counts["tainted"] = len(tainted)

    points = []
    late_cells = late_points = None
    for kind, name, pin, net, edits in plans:
        if (kind, name, pin) in copied_whole and late_cells is None:
            late_cells, late_points = len(cells), len(points)
        if edits is None:
            points.append((kind, name, pin, refer(net)))
        else:
            counts["rectified"] += 1
            counts["pins"] += len(edits)
            points.extend((edit, cell, partner, refer(source)) for edit, cell, partner, source in edits)

    # Patch for the layout script
    def tcl(ref):
        return f"{{{ref[0]} {{{ref[1]}}}}}"

    # The points copied for their leaves alone come last, in a procedure of
    # their own that the layout calls after its repair.
    if late_cells is None:
        late_cells, late_points = len(cells), len(points)

    def write_edits(patch, cell_items, point_items, indent=""):
        for name, master, connections in cell_items:
            patch.write(f"{indent}eco_cell {{{name}}} {master} {{{' '.join(f'{p} {tcl(r)}' for p, r in connections)}}}\n")
        for kind, name, pin, ref in point_items:
            patch.write(f"{indent}eco_point {kind} {{{name}}} {{{pin or ''}}} {tcl(ref)}\n")

    with open(arguments.tcl, "w") as patch:
        for register in added_registers:
            patch.write(f"eco_register {{{register}}} {new.master(register)}\n")
        write_edits(patch, cells[:late_cells], points[:late_points])
        for register in removed_registers:
            patch.write(f"eco_remove_register {{{register}}}\n")
        patch.write("proc eco_late_patch {} {\n")
        write_edits(patch, cells[late_cells:], points[late_points:], "  ")
        patch.write(f"  return {len(points) - late_points}\n}}\n")

    # Patched netlist: the same edits on the routed netlist
    def plain(ref):
        return routed_net(*ref) if ref[0] in ("register", "port") else ref[1]

    netlist_cells = [(name, master, [(p, plain(r)) for p, r in connections]) for name, master, connections in cells]
    for register in added_registers:
        scan = [("SE", "scan_en"), ("SI", "scan_en")] if new.master(register).startswith("SDF") else []
        netlist_cells.append((register, new.master(register),
                              [("CLK", "clk"), ("D", None), ("QN", routed_net("register", register))] + scan))
    rewired = []
    for kind, name, pin, ref in points:
        source = plain(ref)
        if kind == "register" and name in added_registers:
            for index, (cell_name, master, pins) in enumerate(netlist_cells):
                if cell_name == name:
                    netlist_cells[index] = (cell_name, master, [(p, source if p == "D" else n) for p, n in pins])
        elif kind in ("register", "macro", "pin"):
            rewired.append((name, pin, source))
        else:
            cell, output_pin = routed.driver[name]
            if BUFFER.match(function(routed.master(cell))):
                rewired.append((cell, [p for p, n in routed.cells[cell][1] if n != name][0], source))
            else:
                rewired.append((cell, output_pin, f"{arguments.prefix}open_{name}"))
                netlist_cells.append((f"{arguments.prefix}out_{name}", "BUFx2_ASAP7_75t_R", [("A", source), ("Y", name)]))
    # A removed register's successor in its scan chain takes its scan input
    for register in removed_registers:
        frontier, successors = [routed.pin_net(register, "QN")], []
        while frontier:
            net = frontier.pop()
            for cell, pin in routed.loads.get(net, []):
                master = routed.master(cell)
                if REGISTER.match(master) and pin == "SI":
                    successors.append(cell)
                elif re.match(r"(BUF|HB|INV)", master):
                    frontier.extend(n for p, n in routed.cells[cell][1] if routed.driver.get(n) == (cell, p))
        for cell in successors:
            rewired.append((cell, "SI", routed.pin_net(register, "SI")))
        netlist_cells.append((f"{arguments.prefix}tie_{register}", "TIELOx1_ASAP7_75t_R",
                              [("L", routed.pin_net(register, "QN"))]))
    write_netlist(arguments.netlist, routed, netlist_cells, rewired, added_registers, set(removed_registers))

    kinds = defaultdict(int)
    for kind, *_ in map(sink, changed):
        kinds[kind] += 1
    lines = [
        f"changed points        {len(changed)}",
        f"  registers           {kinds['register']}",
        f"  outputs             {kinds['output']}",
        f"  macro pins          {kinds['macro']}",
        f"other leaves, copied  {len(other_leaves)} (points proved equal whose cones read other leaves)",
        f"new registers         {len(added_registers)}",
        f"removed registers     {len(removed_registers)}",
        f"cells copied          {len(cells) - counts['complement']}",
        f"nets matched          {counts['structure']} by structure, {counts['patterns']} by patterns, "
        f"{counts['complement']} by complement (each proved, {prover.calls} solver calls, "
        f"{prover.too_large} cones too large)",
        f"points kept in place  {counts['rectified']} ({counts['pins']} pins moved to new nets)",
        f"routed nets not used  {counts['tainted']} (behind a moved pin)",
    ]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        for register in added_registers:
            report.write(f"new register {register}\n")
        for register in removed_registers:
            report.write(f"removed register {register}\n")
        for point in other_leaves:
            report.write(f"other leaves {point}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
