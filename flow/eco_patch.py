import argparse
import concurrent.futures
import multiprocessing
import random
import gzip
import itertools
import json
import math
import os
import re
import subprocess
import zlib

WIDTH = 512
MASK = (1 << WIDTH) - 1
KINDS = {}  # spare kind -> master, from the spare mix
NEAREST_SPARES = 48


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> compiled function, or None for a free output
        self.state = None        # first ff variable
        self.next_state = None   # compiled next-state function
        self.area = 0.0
        self.pin_cap = {}        # input pin -> fF
        self.intrinsic = 0.0     # ps, at 40 ps input slew and no load
        self.resistance = 0.0    # ps per fF
        self.max_cap = None      # fF, of the first output
        self.arcs = {}           # input pin -> delay and slew tables


def compile_expr(expr, names):
    expr = expr.replace('"', '').strip()
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!*+^()]|[01]", expr)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            names.add(token)
            out.append("v[%r]" % token)
    code = "lambda v: (%s) & MASK" % " ".join(out)
    return eval(code, {"MASK": MASK})


def cell_blocks(text):
    """Name, start and end of every cell group of a Liberty text."""
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1), match.start(), match.end(), position


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, _, body_start, end in cell_blocks(text):
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, text[body_start:end])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
    cell.area = float(area.group(1)) if area else 0.0
    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
    if flop:
        cell.state = (flop.group(1), flop.group(2))
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
        cell.next_state = compile_expr(next_state.group(1), set())
    latch = re.search(r"\blatch\s*\(", body) or "state_function" in body
    for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
        pin_name = pin.group(1)
        chunk = body[pin.end():pin.end() + 4000]
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell.inputs.append(pin_name)
            capacitance = re.search(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)", chunk)
            cell.pin_cap[pin_name] = float(capacitance.group(1)) if capacitance else 1.0
        elif direction.group(1) == "output":
            limit = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)", chunk.split("timing", 1)[0])
            if limit and cell.max_cap is None:
                cell.max_cap = float(limit.group(1))
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk.split("timing", 1)[0])
            if function and not latch:
                cell.outputs[pin_name] = compile_expr(function.group(1), set())
            else:
                cell.outputs[pin_name] = None
    drive_model(cell, body)
    cell.arcs = arc_tables(body)
    return cell


def read_table(text):
    match = re.search(r"index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^)]*)\)", text)
    if not match:
        return None
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    return slews, loads, rows


def arc_tables(body):
    """Delay and output slew tables of each input pin, the worse of rise and fall."""
    arcs = {}
    parts = re.split(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", body)
    for index in range(1, len(parts) - 1, 2):
        pin = parts[index]
        text = parts[index + 1]
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            match = re.search(kind + r"\s*\([^)]*\)\s*\{", text)
            if match:
                tables[kind] = read_table(text[match.end():match.end() + 3000])
        if all(tables.get(k) for k in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")):
            if pin not in arcs:
                arcs[pin] = (tables["cell_rise"], tables["cell_fall"], tables["rise_transition"], tables["fall_transition"])
    return arcs


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for i in range(len(axis) - 2):
            if value < axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * tl
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * tl
    return low + (high - low) * ts


def arc_delay(cell, pin, slew, load):
    """Delay and output slew of an arc, the worse of rise and fall, with a
    linear model where the Liberty has no table for the pin."""
    arc = cell.arcs.get(pin)
    if arc is None:
        delay = cell.intrinsic + cell.resistance * load
        return delay, 2.0 * delay
    rise, fall, rise_slew, fall_slew = arc
    return (max(lookup(rise, slew, load), lookup(fall, slew, load)),
            max(lookup(rise_slew, slew, load), lookup(fall_slew, slew, load)))


def drive_model(cell, body):
    """Delay at 40 ps of input slew as a straight line in the load, averaged over the arcs."""
    slopes = []
    intercepts = []
    for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                             r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^)]*)\)", body):
        slews = [float(v) for v in table.group(1).split(",")]
        loads = [float(v) for v in table.group(2).split(",")]
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", table.group(3))]
        row = rows[min(range(len(slews)), key=lambda i: abs(slews[i] - 40))]
        slope = (row[3] - row[1]) / (loads[3] - loads[1])
        slopes.append(slope)
        intercepts.append(row[1] - slope * loads[1])
    if slopes:
        cell.resistance = sum(slopes) / len(slopes)
        cell.intrinsic = sum(intercepts) / len(intercepts)


# DRIVE LIMITS
# A patch net is judged at its far pins with every pin's load at the far
# end, the driver's worst arc at the largest input slew that any pin may
# have, and the wire's Elmore delay added to the driver's output slew.
SLEW_LIMIT = 320.0   # ps, max_transition of the SS library


DETOUR = 1.5         # routed wire against the estimate, the most seen on ECO nets


def far_slew(cell, pin_load, length, reach, wire_r, wire_c, input_slew=SLEW_LIMIT):
    """Slew at the farthest pin: the driver's output slew into the whole
    wire and pin load, and the wire's Elmore delay over the reach to that
    pin with every pin's load at its end."""
    load = wire_c * length + pin_load
    pins = list(cell.arcs) or [None]
    output = max(arc_delay(cell, pin, input_slew, load)[1] for pin in pins)
    elmore = wire_r * reach * (wire_c * reach / 2 + pin_load)
    return (output ** 2 + (2.2 * elmore) ** 2) ** 0.5


def wire_limit(cell, pin_load, wire_r, wire_c, slew_limit=SLEW_LIMIT):
    """Longest routed wire in um, from the driver to one far group of pins
    with pin_load fF, within the slew limit."""
    def fits(length):
        return far_slew(cell, pin_load, length, length, wire_r, wire_c) <= slew_limit
    if not fits(0.0):
        return 0.0
    low, high = 0.0, 2000.0
    if fits(high):
        return high
    while high - low > 0.5:
        middle = (low + high) / 2
        if fits(middle):
            low = middle
        else:
            high = middle
    return low


def net_wire(source, sinks):
    """Routed length and reach of a net: the rectilinear spanning tree of its
    pins and the farthest pin's distance, each times the detour allowance."""
    points = [source] + list(sinks)
    inside = {0}
    best = {i: abs(points[i][0] - source[0]) + abs(points[i][1] - source[1]) for i in range(1, len(points))}
    length = 0.0
    while best:
        nearest = min(best, key=best.get)
        length += best.pop(nearest)
        inside.add(nearest)
        for i in best:
            best[i] = min(best[i], abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1]))
    reach = max([abs(p[0] - source[0]) + abs(p[1] - source[1]) for p in sinks] or [0.0])
    return DETOUR * length, DETOUR * reach


# NETLIST
class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}      # name -> (master, {pin: net})
        self.driver = {}         # net -> (instance, pin) or ("port", name)
        self.loads = {}          # net -> [(instance, pin)]
        self.assigns = {}        # net -> net
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            self.parse_statement(statement)

    @staticmethod
    def names(text):
        out = []
        for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]", text):
            out.append(token[1:] if token.startswith("\\") else token)
        return out

    def declare_ports(self, kind, rest):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if bus:
            high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            for name in self.names(names):
                for bit in range(min(high, low), max(high, low) + 1):
                    kind.add("%s[%d]" % (name, bit))
        else:
            for name in self.names(rest):
                kind.add(name)

    def parse_statement(self, statement):
        head = statement.split(" ", 1)
        keyword = head[0]
        if keyword == "module":
            return
        if keyword in ("endmodule", "wire"):
            if keyword == "endmodule" and len(head) > 1:
                self.parse_statement(head[1])
            return
        if keyword == "input":
            self.declare_ports(self.inputs, head[1])
            return
        if keyword == "output":
            self.declare_ports(self.outputs, head[1])
            return
        if keyword == "assign":
            match = re.match(r"assign (.+?) = (.+)$", statement)
            left = self.net_name(match.group(1))
            right = self.net_name(match.group(2))
            self.assigns[left] = right
            return
        match = re.match(r"(\S+) (\\\S+|\S+) \((.*)\)$", statement)
        if not match:
            if statement.startswith("module "):
                return
            raise SystemExit("eco_patch: unparsed netlist statement: %s" % statement[:120])
        master, name, body = match.groups()
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = self.net_name(net)
        self.instances[name] = (master, pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        if text in ("1'b0", "1'h0"):
            return "<const0>"
        if text in ("1'b1", "1'h1"):
            return "<const1>"
        return text.replace(" ", "")

    def build(self, cells):
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)


class Evaluator:
    """Bit-parallel evaluation of a netlist's nets over named random variables."""

    def __init__(self, netlist, cells, fixed):
        self.netlist = netlist
        self.cells = cells
        self.fixed = fixed       # variable -> value
        self.values = {}
        self.forced = {}

    def variable(self, key):
        if key in self.fixed:
            return self.fixed[key]
        seed = zlib.crc32(key.encode())
        value = 0
        state = seed
        for _ in range(WIDTH // 32):
            state = (state * 1103515245 + 12345 + seed) & 0xFFFFFFFF
            mixed = zlib.crc32(state.to_bytes(4, "little") + key.encode())
            value = (value << 32) | mixed
        return value & MASK

    def state_key(self, instance):
        return "state:" + instance

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.forced:
                self.values[current] = self.forced[current]
                stack.pop()
                continue
            if current == "<const0>":
                self.values[current] = 0
                stack.pop()
                continue
            if current == "<const1>":
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.variable("undriven:" + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.values[current] = self.variable("port:" + pin)
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            function = cell.outputs.get(pin)
            if cell.state is not None:
                state = self.variable(self.state_key(instance))
                env = {cell.state[0]: state, cell.state[1]: ~state & MASK}
                self.values[current] = function(env) if function else self.variable("out:%s/%s" % (instance, pin))
                stack.pop()
                continue
            if function is None:
                self.values[current] = self.variable("out:%s/%s" % (instance, pin))
                stack.pop()
                continue
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            env = {p: self.values[pins[p]] if p in pins else 0 for p in cell.inputs}
            self.values[current] = function(env)
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        env = {}
        for pin in cell.inputs:
            env[pin] = self.net(pins[pin]) if pin in pins else 0
        return cell.next_state(env)


def flops(netlist, cells):
    return sorted(name for name, (master, _) in netlist.instances.items()
                  if master in cells and cells[master].state is not None)


def cone(netlist, cells, roots):
    """Gates and nets in the fan-in of roots, stopping at state and ports."""
    gates = set()
    nets = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in netlist.assigns:
            stack.append(netlist.assigns[net])
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master, pins = netlist.instances[driver[0]]
        cell = cells[master]
        if cell.state is not None or cell.outputs.get(driver[1]) is None:
            continue
        gates.add(driver[0])
        for pin in cell.inputs:
            if pin in pins:
                stack.append(pins[pin])
    return gates, nets


def support(netlist, cells, nets_wanted):
    memo = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("<const"):
                memo[current] = frozenset()
                stack.pop()
                continue
            if current in netlist.assigns:
                source = netlist.assigns[current]
                if source in memo:
                    memo[current] = memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = frozenset(["undriven:" + current])
                stack.pop()
                continue
            if driver[0] == "port":
                memo[current] = frozenset(["port:" + driver[1]])
                stack.pop()
                continue
            master, pins = netlist.instances[driver[0]]
            cell = cells[master]
            if cell.state is not None:
                memo[current] = frozenset(["state:" + driver[0]])
                stack.pop()
                continue
            if cell.outputs.get(driver[1]) is None:
                memo[current] = frozenset(["out:%s/%s" % driver])
                stack.pop()
                continue
            inputs = [pins[p] for p in cell.inputs if p in pins]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for n in inputs:
                result |= memo[n]
            memo[current] = result
            stack.pop()
        return memo[net]

    for net in nets_wanted:
        visit(net)
    return memo



# FORMAL COMPARISON
# Random values rarely reach a change behind a wide decode (a register read
# at one address), so the next-state functions of every register whose cone
# differs in structure are compared by an SMT solver as well.
SOLVER = ["yices-smt2", "--incremental"]
SWEEP_CONFLICTS = 1000
SMT_SECONDS = 5


class Term:
    """SMT-LIB text of a Boolean function, built by the compiled Liberty functions."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        if value == MASK:
            return Term("true")
        if value == 0:
            return Term("false")
        raise SystemExit("eco_patch: constant %r in a cell function" % value)

    def __and__(self, other):
        other = Term.of(other)
        if other.text == "true":
            return self
        return Term("(and %s %s)" % (self.text, other.text))

    __rand__ = __and__

    def __or__(self, other):
        return Term("(or %s %s)" % (self.text, Term.of(other).text))

    __ror__ = __or__

    def __xor__(self, other):
        return Term("(xor %s %s)" % (self.text, Term.of(other).text))

    __rxor__ = __xor__

    def __invert__(self):
        return Term("(not %s)" % self.text)


class VerilogTerm(Term):
    """The same function as a Verilog expression."""

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        if value == MASK:
            return VerilogTerm("1'b1")
        if value == 0:
            return VerilogTerm("1'b0")
        raise SystemExit("eco_patch: constant %r in a cell function" % value)

    def __and__(self, other):
        other = VerilogTerm.of(other)
        if other.text == "1'b1":
            return self
        return VerilogTerm("(%s & %s)" % (self.text, other.text))

    __rand__ = __and__

    def __or__(self, other):
        return VerilogTerm("(%s | %s)" % (self.text, VerilogTerm.of(other).text))

    __ror__ = __or__

    def __xor__(self, other):
        return VerilogTerm("(%s ^ %s)" % (self.text, VerilogTerm.of(other).text))

    __rxor__ = __xor__

    def __invert__(self):
        return VerilogTerm("~%s" % self.text)


class SmtCone:
    """Definitions of a netlist's nets in SMT-LIB, over shared variables."""

    def __init__(self, netlist, cells, hold, prefix, variables, hasher=None, shared=None, term=Term):
        self.term = term
        self.netlist = netlist
        self.cells = cells
        self.hold = hold
        self.prefix = prefix
        self.variables = variables  # variable name -> symbol, shared by all cones
        self.symbols = {}
        self.lines = []
        # Nets of equal structure in two netlists share one definition, so a
        # proof only covers the logic where the two differ.
        self.hasher = hasher
        self.shared = shared

    def variable(self, key):
        if key in self.hold:
            return self.term.of(self.hold[key]).text
        if key not in self.variables:
            self.variables[key] = "v%d" % len(self.variables)
            if self.term is Term:
                self.lines.append("(declare-const %s Bool)" % self.variables[key])
        return self.variables[key]

    def define(self, net, term):
        symbol = "%s%d" % (self.prefix, len(self.symbols))
        if self.term is Term:
            self.lines.append("(define-fun %s () Bool %s)" % (symbol, term.text))
        else:
            self.lines.append("  wire %s = %s;" % (symbol, term.text))
        self.symbols[net] = symbol
        if self.hasher is not None:
            self.shared.setdefault(self.hasher(net), symbol)

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.symbols:
                stack.pop()
                continue
            if self.hasher is not None and self.hasher(current) in self.shared:
                self.symbols[current] = self.shared[self.hasher(current)]
                stack.pop()
                continue
            if current in ("<const0>", "<const1>"):
                self.symbols[current] = self.term.of(0 if current == "<const0>" else MASK).text
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source in self.symbols:
                    self.symbols[current] = self.symbols[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.symbols[current] = self.variable("undriven:" + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.symbols[current] = self.variable("port:" + pin)
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            function = cell.outputs.get(pin)
            if cell.state is not None:
                state = self.term(self.variable("state:" + instance))
                if function is None:
                    self.symbols[current] = self.variable("out:%s/%s" % (instance, pin))
                else:
                    self.define(current, self.term.of(function({cell.state[0]: state, cell.state[1]: ~state})))
                stack.pop()
                continue
            if function is None:
                self.symbols[current] = self.variable("out:%s/%s" % (instance, pin))
                stack.pop()
                continue
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            env = {p: self.term(self.symbols[pins[p]]) if p in pins else 0 for p in cell.inputs}
            self.define(current, self.term.of(function(env)))
            stack.pop()
        return self.symbols[net]

    def next_state(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        env = {p: self.term(self.net(pins[p])) if p in pins else 0 for p in cell.inputs}
        return self.term.of(cell.next_state(env)).text


def solve_smt(text, folder, name):
    """Runs the solver on a script of check-sat and get-value commands and
    returns one answer per check: None when unsat, else the values."""
    script = os.path.join(folder, name + ".smt2")
    open(script, "w").write(text)
    try:
        status = subprocess.run(SOLVER + [script], capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise SystemExit("eco_patch: no SMT solver %s" % SOLVER[0])
    open(os.path.join(folder, name + ".log"), "w").write(status.stdout + status.stderr)
    # A value asked for after unsat is refused, and that is not a failure.
    output = status.stdout.replace('(error "the context is unsatisfiable")', "")
    if status.returncode != 0 or "error" in output:
        raise SystemExit("eco_patch: the SMT solver failed on %s" % script)
    answers = []
    for block in re.split(r"^(?=sat$|unsat$|unknown$)", output, flags=re.M):
        block = block.strip()
        if not block:
            continue
        verdict = block.split()[0]
        if verdict == "unknown":
            raise SystemExit("eco_patch: the SMT solver gave no answer on %s" % script)
        if verdict == "unsat":
            answers.append(None)
        else:
            answers.append(dict(re.findall(r"\((v\d+) (true|false)\)", block)))
    return answers


def cone_hashes(netlist, cells, hold):
    """A structural hash of every net, equal for equal cones whatever the net names."""
    memo = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("<const"):
                memo[current] = hash(current)
                stack.pop()
                continue
            if current in netlist.assigns:
                source = netlist.assigns[current]
                if source in memo:
                    memo[current] = memo[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = hash("undriven:" + current)
                stack.pop()
                continue
            if driver[0] == "port":
                key = "port:" + driver[1]
                memo[current] = hash((key, hold.get(key)))
                stack.pop()
                continue
            master, pins = netlist.instances[driver[0]]
            cell = cells[master]
            if cell.state is not None or cell.outputs.get(driver[1]) is None:
                memo[current] = hash(("state", driver[0], master, driver[1]))
                stack.pop()
                continue
            inputs = [pins[p] for p in cell.inputs if p in pins]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = hash((master, driver[1], tuple((p, memo[pins[p]]) for p in sorted(cell.inputs) if p in pins)))
            stack.pop()
        return memo[net]

    return visit


def register_hash(netlist, cells, visit, instance):
    master, pins = netlist.instances[instance]
    return hash((cells[master].name, tuple((p, visit(pins[p])) for p in sorted(cells[master].inputs) if p in pins)))


def changed_registers_formal(cells, frozen, changed, hold, folder, known):
    """Registers whose next state differs for some inputs and states.

    A miter of the two next-state functions of every register whose cone
    differs in structure is swept by ABC, which proves most outputs constant.
    The rest are decided one by one by the SMT solver."""
    old_hash = cone_hashes(frozen, cells, hold)
    new_hash = cone_hashes(changed, cells, hold)
    candidates = [name for name in flops(changed, cells)
                  if register_hash(frozen, cells, old_hash, name) != register_hash(changed, cells, new_hash, name)]
    print("eco_patch: %d registers differ in structure" % len(candidates))
    if not candidates:
        return [], []

    # SAT SWEEPING
    variables = {}
    shared = {}
    old = SmtCone(frozen, cells, hold, "f", variables, old_hash, shared, VerilogTerm)
    new = SmtCone(changed, cells, hold, "c", variables, new_hash, shared, VerilogTerm)
    outputs = ["  assign o%d = %s ^ %s;" % (index, old.next_state(name), new.next_state(name))
               for index, name in enumerate(candidates)]
    inputs = sorted(variables.values(), key=lambda v: int(v[1:]))
    miter = os.path.join(folder, "miter.v")
    with open(miter, "w") as handle:
        handle.write("module miter (%s);\n" % ", ".join(inputs + ["o%d" % i for i in range(len(candidates))]))
        handle.write("".join("  input %s;\n" % v for v in inputs))
        handle.write("".join("  output o%d;\n" % i for i in range(len(candidates))))
        handle.write("\n".join(old.lines + new.lines + outputs) + "\nendmodule\n")
    aiger = os.path.join(folder, "miter.aig")
    swept = os.path.join(folder, "miter_swept.aig")
    commands = [
        ["yosys", "-q", "-p", "read_verilog %s; hierarchy -top miter; proc; opt_clean; aigmap; opt_clean; "
                              "write_aiger -map %s.map %s" % (miter, aiger, aiger)],
        ["yosys-abc", "-c", "&r %s; &fraig -C %d; &w %s" % (aiger, SWEEP_CONFLICTS, swept)],
    ]
    for command in commands:
        status = subprocess.run(command, capture_output=True, text=True, timeout=3600, env=dict(os.environ, TMPDIR="/tmp"))
        open(os.path.join(folder, "miter_%s.log" % command[0]), "w").write(status.stdout + status.stderr)
        if status.returncode != 0 or "Error" in status.stdout:
            raise SystemExit("eco_patch: %s failed on the miter, see %s" % (command[0], folder))
    names = {}
    for line in open(aiger + ".map"):
        fields = line.split()
        if fields[0] == "output":
            names[int(fields[1])] = int(fields[3][1:])
    with open(swept, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or int(header[4]) != len(candidates) or int(header[3]) != 0:
            raise SystemExit("eco_patch: unexpected AIGER header %s in %s" % (header, swept))
        literals = [int(handle.readline()) for _ in range(int(header[4]))]
    open_outputs = [names[index] for index, literal in enumerate(literals) if literal != 0]
    print("eco_patch: SAT sweeping leaves %d of %d register outputs" % (len(open_outputs), len(candidates)))

    # SMT ON THE REST
    # Each output is one solver run with a time limit. An output still
    # undecided is a wide arithmetic cone that random values show equal. It
    # is not patched, and sign-off's equivalence check of the final netlist
    # decides it.
    jobs = []
    for index in open_outputs:
        name = candidates[index]
        if name in known:
            continue
        variables = {}
        old = SmtCone(frozen, cells, hold, "f", variables)
        new = SmtCone(changed, cells, hold, "c", variables)
        check = "(assert (xor %s %s))\n(check-sat)\n" % (old.next_state(name), new.next_state(name))
        script = os.path.join(folder, "register_%d.smt2" % index)
        open(script, "w").write("(set-logic QF_UF)\n" + "\n".join(old.lines + new.lines) + "\n" + check)
        jobs.append((name, script))
    changed_names = sorted(set(known) & {candidates[index] for index in open_outputs})
    undecided = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("NUM_CORES", "4"))) as pool:
        answers = list(pool.map(lambda job: smt_verdict(job[1], SMT_SECONDS), jobs))
    for (name, _), answer in zip(jobs, answers):
        if answer == "sat":
            changed_names.append(name)
        elif answer != "unsat":
            undecided.append(name)
    print("eco_patch: the solver finds %d changed, %d undecided after %d s each"
          % (len(changed_names), len(undecided), SMT_SECONDS))
    with open(os.path.join(folder, "undecided_registers.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in undecided))
    return sorted(changed_names), undecided


def smt_verdict(script, seconds):
    try:
        status = subprocess.run(SOLVER[:1] + [script], capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        raise SystemExit("eco_patch: no SMT solver %s" % SOLVER[0])
    except subprocess.TimeoutExpired:
        return "timeout"
    verdict = status.stdout.strip()
    if status.returncode != 0 or verdict not in ("sat", "unsat", "unknown"):
        raise SystemExit("eco_patch: the SMT solver failed on %s: %s" % (script, (status.stdout + status.stderr)[:200]))
    return verdict


def register_groups(routed, cells, registers, changed=None):
    """Changed registers joined when their cones share a variable, in the
    routed netlist or in the changed one."""
    support_of = support(routed, cells, d_nets(routed, cells, registers))
    changed_support = support(changed, cells, d_nets(changed, cells, registers)) if changed else {}
    groups = []
    for name in registers:
        variables = set(support_of[routed.instances[name][1]["D"]])
        if changed:
            variables |= changed_support[changed.instances[name][1]["D"]]
        joined = [g for g in groups if g[1] & variables]
        for group in joined:
            groups.remove(group)
            variables |= group[1]
        groups.append((sorted(sum((g[0] for g in joined), [name])), variables))
    return [sorted(g[0]) for g in groups]


# TERM PATCH
# A change that is a few product terms of existing signals (a new register
# address) is patched at the register input: the new next state is the old
# one with each term forced on or off.
class LiteralNets:
    """Routed nets that carry a variable or its inverse. A net wired above the
    ECO's top layer is taken only where no other net carries the value."""

    def __init__(self, routed, cells, hold, upper, places):
        self.routed = routed
        self.cells = cells
        self.upper = upper
        self.places = places
        self.evaluator = Evaluator(routed, cells, hold)
        self.by_value = {}
        for net, (instance, _) in routed.driver.items():
            if instance == "port" or instance not in places:
                continue
            self.by_value.setdefault(self.evaluator.net(net), []).append(net)

    def choose(self, variable, near):
        value = self.evaluator.variable(variable)
        options = [(net, False) for net in self.by_value.get(value, [])]
        options += [(net, True) for net in self.by_value.get(~value & MASK, [])]
        if not options:
            return literal_net(self.routed, self.cells, variable)

        def cost(option):
            x, y = self.places[self.routed.driver[option[0]][0]][1:]
            return (option[0] in self.upper, abs(x - near[0]) + abs(y - near[1]), option[0])

        return min(options, key=cost)


def literal_net(routed, cells, variable):
    """A routed net that carries the variable, and whether it is inverted."""
    kind, name = variable.split(":", 1)
    if kind == "port":
        for instance, pin in routed.loads.get(name, []):
            master, pins = routed.instances[instance]
            cell = cells[master]
            if cell.inputs == [pin] and len(cell.outputs) == 1:
                output = list(cell.outputs)[0]
                function = cell.outputs[output]
                if function is not None and output in pins and function({pin: MASK}) == MASK and function({pin: 0}) == 0:
                    return pins[output], False
        return name, False
    if kind == "state":
        master, pins = routed.instances[name]
        cell = cells[master]
        for pin in sorted(cell.outputs):
            function = cell.outputs[pin]
            if pin in pins and function is not None and pins[pin] in routed.loads:
                value = function({cell.state[0]: MASK, cell.state[1]: 0})
                return pins[pin], value == 0
        raise SystemExit("eco_patch: register %s has no loaded output for a patch" % name)
    if kind == "out":
        instance, pin = name.rsplit("/", 1)
        return routed.instances[instance][1][pin], False
    raise SystemExit("eco_patch: variable %s cannot feed a patch" % variable)


def term_patch(cells, routed, changed, hold, registers, folder, limit=4):
    """Product terms that turn the routed next-state functions into the
    changed ones, proved by the SMT solver."""
    on = {name: [] for name in registers}
    off = {name: [] for name in registers}
    support_routed = support(routed, cells, d_nets(routed, cells, registers))
    support_changed = support(changed, cells, d_nets(changed, cells, registers))
    for round_index in range(limit + 1):
        variables = {}
        old = SmtCone(routed, cells, hold, "r", variables)
        new = SmtCone(changed, cells, hold, "c", variables)
        checks = []
        for name in registers:
            old_state = old.next_state(name)
            new_state = new.next_state(name)
            terms = {}
            for cube in on[name] + off[name]:
                literals = ["%s%s%s" % ("" if bit else "(not ", old.variable(var), "" if bit else ")") for var, bit in cube]
                terms[cube] = "(and %s)" % " ".join(literals) if len(literals) > 1 else literals[0]
            patched = old_state
            if off[name]:
                patched = "(and %s %s)" % (patched, " ".join("(not %s)" % terms[c] for c in off[name]))
            if on[name]:
                patched = "(or %s %s)" % (patched, " ".join(terms[c] for c in on[name]))
            checks.append((name, "(push 1)\n(assert (xor %s %s))\n(check-sat)\n(get-value (%s))\n(pop 1)"
                           % (patched, new_state, "%s")))
        names = {}
        for name in registers:
            master, pins = routed.instances[name]
            keys = set(support_routed[pins["D"]]) | set(support_changed[changed.instances[name][1]["D"]])
            names[name] = sorted(k for k in keys if k not in hold)
        body = []
        for name, check in checks:
            symbols = [old.variable(k) for k in names[name]]
            body.append(check % " ".join(symbols or ["true"]))
        text = "(set-option :produce-models true)\n(set-logic QF_UF)\n" + "\n".join(old.lines + new.lines + body) + "\n"
        answers = solve_smt(text, folder, "term_patch_%d" % round_index)
        back = {symbol: key for key, symbol in variables.items()}
        missed = [(name, answer) for name, answer in zip(registers, answers) if answer is not None]
        if not missed:
            return on, off
        if round_index == limit:
            break
        # One new term from the first difference: each variable whose flip
        # removes the difference at that point is a literal of the term.
        name, answer = missed[0]
        point = {back[s]: (MASK if v == "true" else 0) for s, v in answer.items() if s in back}
        point.update(hold)

        def difference(values):
            old_eval = Evaluator(routed, cells, values)
            new_eval = Evaluator(changed, cells, values)
            state = old_eval.next_state(name)
            for cube in off[name]:
                if all(values.get(v, 0) == (MASK if b else 0) for v, b in cube):
                    state = 0
            for cube in on[name]:
                if all(values.get(v, 0) == (MASK if b else 0) for v, b in cube):
                    state = MASK
            return state ^ new_eval.next_state(name), new_eval.next_state(name)

        gap, target = difference(point)
        if gap != MASK:
            raise SystemExit("eco_patch: the solver's point for %s shows no difference" % name)
        cube = []
        for key in names[name]:
            flipped = dict(point)
            flipped[key] = MASK ^ point.get(key, 0)
            if difference(flipped)[0] == 0:
                cube.append((key, 1 if point.get(key, 0) == MASK else 0))
        cube = tuple(cube)
        print("eco_patch: term %d for %s, %s, %d literals" % (round_index, name, "on" if target == MASK else "off", len(cube)))
        # Every register of the group with the same difference at this point takes the term.
        for other in registers:
            other_gap = Evaluator(routed, cells, point).next_state(other) ^ Evaluator(changed, cells, point).next_state(other)
            if other_gap == MASK:
                (on if Evaluator(changed, cells, point).next_state(other) == MASK else off)[other].append(cube)
    raise PatchError("the change needs more than %d terms" % limit)


def term_source(routed, cells, registers, on, off, path, chooser, places):
    """Verilog of the term patch over routed nets, for the mapping."""
    inputs = {}
    lines = []

    def input_name(net):
        if net not in inputs:
            inputs[net] = "x%d" % len(inputs)
        return inputs[net]

    outputs = {}
    for index, name in enumerate(registers):
        d_old = input_name(routed.instances[name][1]["D"])
        # The terms act on the register's state, which is the inverse of D
        # where the flop stores D inverted (SDFH keeps QN).
        cell = cells[routed.instances[name][0]]
        inputs_low = {pin: 0 for pin in cell.inputs}
        if cell.next_state(dict(inputs_low, D=MASK)) == 0:
            on, off = dict(on), dict(off)
            on[name], off[name] = off[name], on[name]
        terms = {}
        for cube in set(on[name] + off[name]):
            literals = []
            for key, bit in cube:
                net, inverted = chooser.choose(key, places[name][1:])
                literals.append(("" if bit ^ inverted else "~") + input_name(net))
            terms[cube] = "(%s)" % " & ".join(literals)
        expression = d_old
        if off[name]:
            expression = "(%s & ~(%s))" % (expression, " | ".join(terms[c] for c in off[name]))
        if on[name]:
            expression = "(%s | %s)" % (expression, " | ".join(terms[c] for c in on[name]))
        outputs["y%d" % index] = (name, expression)
    ports = sorted(inputs.values(), key=lambda x: int(x[1:])) + sorted(outputs, key=lambda y: int(y[1:]))
    lines.append("module patch (%s);" % ", ".join(ports))
    lines += ["  input %s;" % x for x in sorted(inputs.values(), key=lambda x: int(x[1:]))]
    for output, (name, expression) in sorted(outputs.items()):
        lines.append("  output %s;" % output)
        lines.append("  assign %s = %s;" % (output, expression))
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    input_nets = {x: net for net, x in inputs.items()}
    output_loads = {y: [(name, "D")] for y, (name, _) in outputs.items()}
    return input_nets, output_loads


# PATCH
class PatchError(Exception):
    pass

def changed_registers(cells, frozen, changed, hold):
    old_flops = set(flops(frozen, cells))
    new_flops = set(flops(changed, cells))
    if old_flops != new_flops:
        raise SystemExit("eco_patch: register sets differ: %s" % sorted(old_flops ^ new_flops)[:20])
    old_eval = Evaluator(frozen, cells, hold)
    new_eval = Evaluator(changed, cells, hold)
    result = [name for name in sorted(new_flops) if old_eval.next_state(name) != new_eval.next_state(name)]
    outputs = [port for port in sorted(changed.outputs) if old_eval.net(port) != new_eval.net(port)]
    if outputs:
        raise SystemExit("eco_patch: output ports change, which this patch does not cover: %s" % outputs)
    return result


def d_nets(netlist, cells, registers):
    nets = []
    for name in registers:
        master, pins = netlist.instances[name]
        for pin in cells[master].inputs:
            if pin in pins and pins[pin] not in nets and pin in ("D",):
                nets.append(pins[pin])
    return nets


def first_changed_support(cells, routed, changed, registers, hold):
    """Variables that feed the first logic of the changed design with no equal in the routed one."""
    routed_eval = Evaluator(routed, cells, hold)
    changed_eval = Evaluator(changed, cells, hold)
    routed_gates, routed_nets = cone(routed, cells, d_nets(routed, cells, registers))
    known = set()
    for net in routed_nets:
        value = routed_eval.net(net)
        known.add(value)
        known.add(~value & MASK)
    changed_gates, changed_nets = cone(changed, cells, d_nets(changed, cells, registers))
    changed_support = support(changed, cells, changed_nets)
    lowest = []
    for gate in changed_gates:
        master, pins = changed.instances[gate]
        cell = cells[master]
        output = [pins[p] for p in cell.outputs if p in pins][0]
        if changed_eval.net(output) in known:
            continue
        inputs = [pins[p] for p in cell.inputs if p in pins]
        if all(changed_eval.net(n) in known for n in inputs):
            lowest.append(output)
    counts = {}
    for net in lowest:
        for variable in changed_support[net]:
            counts[variable] = counts.get(variable, 0) + 1
    ordered = sorted(counts, key=lambda v: (-counts[v], v))
    return ordered, counts, len(changed_gates)


def frontier(cells, routed, registers, variables):
    roots = d_nets(routed, cells, registers)
    gates, nets = cone(routed, cells, roots)
    net_support = support(routed, cells, nets)
    inside = set(variables)
    result = {}
    for gate in sorted(gates):
        master, pins = routed.instances[gate]
        cell = cells[master]
        output = [pins[p] for p in cell.outputs if p in pins][0]
        if net_support[output] <= inside:
            continue
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None or not net_support[net] or not net_support[net] <= inside:
                continue
            result.setdefault(net, []).append((gate, pin))
    for register in registers:
        master, pins = routed.instances[register]
        net = pins["D"]
        if net_support[net] and net_support[net] <= inside:
            result.setdefault(net, []).append((register, "D"))
    return result, gates, net_support


def solve(cells, routed, changed, registers, variables, boundary, hold):
    """New values of the boundary nets for every assignment of the variables."""
    boundary_nets = sorted(boundary)
    roots = d_nets(routed, cells, registers)
    points = list(itertools.product((0, 1), repeat=len(variables)))

    def fixed_for(point):
        fixed = dict(hold)
        for variable, bit in zip(variables, point):
            fixed[variable] = MASK if bit else 0
        return fixed

    old_vectors = {}
    for point in points:
        evaluator = Evaluator(routed, cells, fixed_for(point))
        vector = tuple(1 if evaluator.net(net) == MASK else 0 for net in boundary_nets)
        for net in boundary_nets:
            if evaluator.net(net) not in (0, MASK):
                raise PatchError("boundary net %s depends on more than these variables" % net)
        old_vectors[point] = vector
    # Boundary nets that are equal or complementary at every point stay so,
    # and the vectors those relations allow are tried after the ones seen.
    seen = sorted(set(old_vectors.values()))
    columns = list(zip(*[old_vectors[p] for p in points]))
    classes = []
    for index, column in enumerate(columns):
        for members in classes:
            first = columns[members[0][0]]
            if column == first:
                members.append((index, 0))
                break
            if all(a != b for a, b in zip(column, first)):
                members.append((index, 1))
                break
        else:
            classes.append([(index, 0)])
    if len(classes) > 12:
        raise PatchError("%d independent boundary nets are too many to search" % len(classes))
    candidates = list(seen)
    for bits in itertools.product((0, 1), repeat=len(classes)):
        vector = [0] * len(boundary_nets)
        for bit, members in zip(bits, classes):
            for index, inverted in members:
                vector[index] = bit ^ inverted
        if tuple(vector) not in old_vectors.values():
            candidates.append(tuple(vector))
    table = {}
    for point in points:
        target_eval = Evaluator(changed, cells, fixed_for(point))
        target = [target_eval.next_state(r) for r in registers]
        found = None
        ordered = [old_vectors[point]] + [c for c in candidates if c != old_vectors[point]]
        for vector in ordered:
            evaluator = Evaluator(routed, cells, fixed_for(point))
            for net, bit in zip(boundary_nets, vector):
                evaluator.forced[net] = MASK if bit else 0
            if [evaluator.next_state(r) for r in registers] == target:
                found = vector
                break
        if found is None:
            raise PatchError("no boundary value gives the changed function at %s" % (point,))
        table[point] = found
    return boundary_nets, points, table, old_vectors


def cut_candidates(cells, routed, changed, registers, hold, limit=10):
    """Variable sets to try for a cut, smallest first: the leading variables
    of the changed logic, and the supports of routed cone nets that hold one
    of them. The second kind finds a lookup whose old inputs the new logic
    no longer reads."""
    ordered, counts, changed_cone = first_changed_support(cells, routed, changed, registers, hold)
    candidates = [frozenset(ordered[:size]) for size in range(1, min(len(ordered), limit) + 1)]
    first = set(ordered)
    # The whole support of the new logic, where it is small (a new lookup).
    changed_nets = d_nets(changed, cells, registers)
    changed_support = support(changed, cells, changed_nets)
    whole = frozenset().union(*(changed_support[net] for net in changed_nets))
    if len(whole) <= limit:
        candidates.append(whole)
    _, nets = cone(routed, cells, d_nets(routed, cells, registers))
    net_support = support(routed, cells, nets)
    for net in sorted(nets):
        variables = net_support[net]
        if len(variables) <= limit and variables & first:
            candidates.append(frozenset(variables))
    unique = []
    for variables in candidates:
        if variables and variables not in unique:
            unique.append(variables)
    rank = {v: i for i, v in enumerate(ordered)}
    unique.sort(key=lambda v: (len(v), -len(v & first), sorted(rank.get(x, len(rank)) for x in v)))
    return unique, changed_cone


def find_cut(cells, routed, changed, registers, hold):
    """The smallest set of variables whose boundary nets in the routed cone,
    given new functions, give the changed registers' next states."""
    candidates, changed_cone = cut_candidates(cells, routed, changed, registers, hold)
    for variables in candidates:
        variables = sorted(variables)
        boundary, routed_cone, net_support = frontier(cells, routed, registers, variables)
        if not boundary:
            continue
        try:
            boundary_nets, points, table, old_vectors = solve(cells, routed, changed, registers, variables, boundary, hold)
            break
        except PatchError as error:
            print("eco_patch: no cut on %d variables: %s" % (len(variables), error))
    else:
        raise SystemExit("eco_patch: no cut found inside the routed cone of %s" % " ".join(registers))
    print("eco_patch: cut on %s" % " ".join(variables))
    print("eco_patch: %d boundary nets, %d load pins, routed cone %d gates"
          % (len(boundary), sum(len(v) for v in boundary.values()), len(routed_cone)))
    changed_nets = [net for i, net in enumerate(boundary_nets)
                    if any(table[p][i] != old_vectors[p][i] for p in points)]
    print("eco_patch: %d boundary nets take new functions" % len(changed_nets))
    moved = [pin for net in changed_nets for pin in boundary[net]]
    return dict(variables=variables, boundary=boundary, routed_cone=routed_cone, net_support=net_support,
                boundary_nets=boundary_nets, points=points, table=table, old_vectors=old_vectors,
                changed_nets=changed_nets, moved=moved, changed_cone=changed_cone)


def dead_gates(cells, routed, gates, net_support, variables, moved_pins):
    """Gates of the cut's side of the cone that drive nothing once the loads move."""
    inside = set(variables)
    region = set()
    for gate in gates:
        master, pins = routed.instances[gate]
        output = [pins[p] for p in cells[master].outputs if p in pins][0]
        if net_support[output] <= inside:
            region.add(gate)
    removed = set(moved_pins)
    dead = set()
    changed = True
    while changed:
        changed = False
        for gate in sorted(region - dead):
            master, pins = routed.instances[gate]
            output = [pins[p] for p in cells[master].outputs if p in pins][0]
            if output in routed.outputs:
                continue
            loads = routed.loads.get(output, [])
            if all(load in removed or load[0] in dead for load in loads):
                dead.add(gate)
                changed = True
    return sorted(dead)


# SPARE VARIANTS
# A spare with some inputs left on its tie cell (a low level) gives a smaller
# function: an OAI22 is then an OAI21 or a NAND2, an AOI22 or an OAI21 a
# NAND2, a NOR2 or an AOI21 an inverter. The tied inputs keep their tie
# connection. Pins map from the mapped function to the spare.
VARIANTS = {
    "inverter": [("inverter", {"A": "A", "Y": "Y"}), ("nor", {"A": "A", "Y": "Y"}),
                 ("aoi21", {"A": "B", "Y": "Y"})],
    "nand": [("nand", {"A": "A", "B": "B", "Y": "Y"}), ("oai21", {"A": "A1", "B": "B", "Y": "Y"}),
             ("aoi22", {"A": "A1", "B": "A2", "Y": "Y"}), ("oai22", {"A": "A1", "B": "B1", "Y": "Y"})],
    "oai21": [("oai21", {"A1": "A1", "A2": "A2", "B": "B", "Y": "Y"}),
              ("oai22", {"A1": "A1", "A2": "A2", "B": "B1", "Y": "Y"})],
}


def spare_kinds(path):
    """Master of each spare kind, from the placement's spare mix."""
    kinds = {}
    for line in open(path):
        fields = line.split("#")[0].split()
        if len(fields) == 3 and fields[0] not in ("tie", "flop", "groups"):
            kinds[fields[0]] = fields[1]
    return kinds


def variants_of(master, kinds):
    """Spare masters that can hold a mapped master, with the pin map of each."""
    kind = {m: k for k, m in kinds.items()}[master]
    if kind in VARIANTS:
        return [(kinds[k], pins) for k, pins in VARIANTS[kind]]
    return [(master, None)]


def groups_needed(counts, per_group, kinds):
    """Fewest spare groups whose cells, with their variants, hold the mapped
    gates, and the masters that do not fit in one group fewer."""
    order = sorted(counts, key=lambda m: (len(variants_of(m, kinds)), m))

    def fit(groups):
        left = {m: per_group[m] * groups for m in per_group}
        short = set()
        for master in order:
            need = counts[master]
            for spare, _ in variants_of(master, kinds):
                take = min(need, left[spare])
                left[spare] -= take
                need -= take
            if need:
                short.add(master)
        return short

    groups = 0
    while fit(groups):
        groups += 1
    return groups, fit(groups - 1) if groups else set()


def spare_mix(path):
    """Gates per group of each spare master, from the placement's spare mix."""
    per_group = {}
    for line in open(path):
        fields = line.split("#")[0].split()
        if len(fields) == 3 and fields[0] not in ("tie", "flop"):
            per_group[fields[1]] = int(fields[2])
    if not per_group:
        raise SystemExit("eco_patch: no spare gates in %s" % path)
    return per_group


def spare_liberty(paths, masters):
    """One Liberty text with the spare masters' cells, under the header of the first file."""
    header = None
    kept = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        first = None
        for name, start, _, end in cell_blocks(text):
            first = start if first is None else first
            if name in masters and name not in kept:
                kept[name] = text[start:end]
                if header is None:
                    header = text[:first]
    missing = sorted(set(masters) - set(kept))
    if missing:
        raise SystemExit("eco_patch: no Liberty cell for %s" % missing)
    return header + "".join(kept[m] for m in sorted(kept)) + "\n}\n"


ABC_SCRIPTS = ["+strash;dch;map;topo",
               "+strash;balance;rewrite;refactor;balance;rewrite;rewrite,-z;balance;refactor,-z;rewrite,-z;balance;dch;map;topo"]


def map_patch(variables, outputs, table, points, liberty_text, per_group, folder, rounds):
    """Maps the new boundary functions onto the spare masters with Yosys and ABC.

    The areas in the mapping library are raised, round by round, for the
    masters that set the number of spare groups the patch needs, since every
    group holds the same mix."""
    lines = ["module patch (%s);" % ", ".join(["x%d" % i for i in range(len(variables))] +
                                           ["y%d" % i for i in range(len(outputs))])]
    lines += ["  input x%d;" % i for i in range(len(variables))]
    lines += ["  output reg y%d;" % i for i in range(len(outputs))]
    lines.append("  always @* begin")
    lines.append("    case ({%s})" % ", ".join("x%d" % i for i in range(len(variables))))
    for point in points:
        bits = "".join(str(b) for b in point)
        values = " ".join("y%d = 1'b%d;" % (i, table[point][i]) for i in range(len(outputs)))
        lines.append("      %d'b%s: begin %s end" % (len(variables), bits, values))
    lines.append("    endcase")
    lines.append("  end")
    lines.append("endmodule")
    source = os.path.join(folder, "patch.v")
    open(source, "w").write("\n".join(lines) + "\n")

    best = None
    for script_index, abc_script in enumerate(ABC_SCRIPTS):
        weights = {master: 1.0 for master in per_group}
        best = map_rounds(source, abc_script, script_index, weights, liberty_text, per_group, folder, rounds, best)
    return best[1], best[2]


def logic_depth(netlist):
    depth = {}
    for port in netlist.inputs:
        depth[port] = 0
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in netlist.instances.items():
            inputs = [net for pin, net in pins.items() if pin != "Y"]
            if "Y" in pins and all(net in depth or net.startswith("<const") for net in inputs):
                value = 1 + max([depth.get(net, 0) for net in inputs] or [0])
                if depth.get(pins["Y"]) != value:
                    depth[pins["Y"]] = value
                    changed = True
    return max(depth.values()) if depth else 0


def map_rounds(source, abc_script, script_index, weights, liberty_text, per_group, folder, rounds, best):
    for round_index in range(rounds):
        text = liberty_text
        for master, weight in weights.items():
            text = re.sub(r"(cell\s*\(\s*%s\s*\)\s*\{[^{]*?\barea\s*:\s*)([0-9.eE+-]+)" % re.escape(master),
                          lambda m: "%s%.5f" % (m.group(1), float(m.group(2)) * weight), text, count=1)
        library = os.path.join(folder, "spares_%d_%d.lib" % (script_index, round_index))
        open(library, "w").write(text)
        mapped = os.path.join(folder, "patch_%d_%d.v" % (script_index, round_index))
        script = "; ".join([
            "read_verilog %s" % source,
            "synth -top patch -flatten",
            "abc -liberty %s -script %s" % (library, abc_script),
            "opt_clean -purge",
            "write_verilog -noattr -noexpr %s" % mapped,
        ])
        log_name = os.path.join(folder, "yosys_%d_%d.log" % (script_index, round_index))
        with open(log_name, "w") as log:
            status = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
        if status.returncode != 0:
            raise SystemExit("eco_patch: mapping failed, see %s" % log_name)
        netlist = Netlist(mapped)
        counts = {}
        for master, _ in netlist.instances.values():
            if master not in per_group:
                raise SystemExit("eco_patch: the mapping used %s, which is not a spare" % master)
            counts[master] = counts.get(master, 0) + 1
        groups, short = groups_needed(counts, per_group, KINDS)
        depth = logic_depth(netlist)
        print("eco_patch: mapping %d round %d, %d gates, %d levels, %d groups"
              % (script_index, round_index, len(netlist.instances), depth, groups))
        key = (depth, groups, len(netlist.instances))
        if best is None or key < best[0]:
            best = (key, netlist, counts)
        for master in short:
            weights[master] *= 1.5
    return best

# SPARE ASSIGNMENT
def read_placement(path):
    places = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4:
            places[fields[0].replace("\\", "")] = (fields[1], float(fields[2]), float(fields[3]))
    if not places:
        raise SystemExit("eco_patch: no placement read from %s" % path)
    return places


class PatchNetlist:
    """The mapped patch of every cut and term, under one set of names."""

    def __init__(self):
        self.instances = {}
        self.assigns = {}


def buffer_inputs(patch, inputs, inverter, wired=()):
    """Each cut register drives one inverter, and a second one gives the true
    value, also where an output is wired to the register. Returns the new
    name of each inverter output that the first inverter replaces."""
    renamed = {}
    for variable in inputs:
        inverted = "%s_n" % variable
        true = "%s_p" % variable
        used = variable in wired
        for name in sorted(patch.instances):
            master, pins = patch.instances[name]
            if master == inverter and pins.get("A") == variable:
                output = pins["Y"]
                renamed[output] = inverted
                used = True
                del patch.instances[name]
                for other, (other_master, other_pins) in patch.instances.items():
                    for pin, net in other_pins.items():
                        if net == output:
                            other_pins[pin] = inverted
        for name, (master, pins) in patch.instances.items():
            for pin, net in pins.items():
                if net == variable:
                    pins[pin] = true
                    used = True
        # A variable that the new functions no longer read gets no gate.
        if not used:
            continue
        patch.instances["%s_invert" % variable] = (inverter, {"A": variable, "Y": inverted})
        if variable in wired or any(true in pins.values() for _, pins in patch.instances.values()):
            patch.instances["%s_restore" % variable] = (inverter, {"A": inverted, "Y": true})
    return renamed


class PatchTiming:
    """Lateness at the boundary pins, from the Liberty tables (or a straight
    line in the load) and the platform's wire RC."""

    def __init__(self, patch, cells, routed, places, input_nets, output_loads, required, wire_r, wire_c):
        self.patch = patch
        self.cells = cells
        self.wire_r = wire_r
        self.wire_c = wire_c
        self.margin = 100.0  # ps of slack under which a boundary pin adds to the cost
        self.near_weight = 0.1  # cost of the pins within the margin, against the latest one
        self.tables = True   # Liberty tables, else a straight line at 40 ps of input slew
        self.required = True  # lateness against the required times, else the arrival
        self.steiner = 0.15  # longer wire per pin past the third
        self.derate = 1.05   # late derate of the constraints
        self.slew_cost = 0.3  # ps of adder delay per ps of slew at its input
        self.near = 0.0
        self.gates = sorted(patch.instances)
        self.physical = {}  # gate -> spare master and pin map, once a spare is tried
        self.seed = None
        self.limits = {}  # (master, pin load) -> longest wire within the slew limit
        self.driver = {}
        self.loads = {}
        for gate in self.gates:
            master, pins = patch.instances[gate]
            for pin, net in pins.items():
                if pin in cells[master].outputs:
                    self.driver[net] = gate
                else:
                    self.loads.setdefault(net, []).append((gate, pin))
        self.fixed_driver = {}
        for net, routed_net in input_nets.items():
            instance = routed.driver[routed_net][0]
            master = routed.instances[instance][0]
            self.fixed_driver[net] = (places[instance][1:], cells[master])
        self.fixed_loads = {}
        for net, loads in output_loads.items():
            for instance, pin in loads:
                master = routed.instances[instance][0]
                self.fixed_loads.setdefault(net, []).append((places[instance][1:], cells[master].pin_cap.get(pin, 1.0),
                                                             required[(instance, pin)]))
        order = []
        done = set(self.fixed_driver)
        remaining = list(self.gates)
        while remaining:
            progress = False
            for gate in list(remaining):
                master, pins = patch.instances[gate]
                inputs = [net for pin, net in pins.items() if pin not in cells[master].outputs]
                if all(net in done for net in inputs):
                    order.append(gate)
                    remaining.remove(gate)
                    done.update(net for pin, net in pins.items() if pin in cells[master].outputs)
                    progress = True
            if not progress:
                raise SystemExit("eco_patch: the mapped patch has a loop")
        self.order = order

    def evaluate(self, position):
        arrival = {}
        wire = 0.0
        worst = -1.0e9
        overload = 0.0
        near = 0.0
        over_slew = 0.0

        def net_delays(net, source, cell, pin_times):
            nonlocal wire, worst, overload, near, over_slew
            sinks = []
            for gate, pin in self.loads.get(net, []):
                master, pin_map = self.physical.get(gate, (self.patch.instances[gate][0], None))
                sinks.append((position[gate], self.cells[master].pin_cap[pin_map[pin] if pin_map else pin], gate, pin))
            for place, cap, due in self.fixed_loads.get(net, []):
                sinks.append((place, cap, None, due))
            xs = [source[0]] + [sink[0][0] for sink in sinks]
            ys = [source[1]] + [sink[0][1] for sink in sinks]
            length = max(xs) - min(xs) + max(ys) - min(ys)
            wire += length
            # A Steiner tree of more than three pins is longer than the
            # bounding box's half perimeter.
            length *= 1.0 + self.steiner * max(0, len(sinks) - 2)
            load = self.wire_c * length + sum(sink[1] for sink in sinks)
            # A net whose far pin would pass the slew limit counts as late,
            # since no repair follows the patch.
            # The limit for the next 0.1 fF of pin load up bounds the slew
            # of any shorter net, so most nets need no table lookups.
            pin_load = sum(sink[1] for sink in sinks)
            routed, reach = net_wire(source, [s[0] for s in sinks])
            key = (cell.name, math.ceil(pin_load * 10) / 10)
            if key not in self.limits:
                self.limits[key] = wire_limit(cell, key[1], self.wire_r, self.wire_c)
            if routed > self.limits[key]:
                over_slew += max(0.0, far_slew(cell, pin_load, routed, reach, self.wire_r, self.wire_c) - SLEW_LIMIT)
            # A net loaded past 70% of its driver's limit counts as late, to
            # keep slew and capacitance inside the limits without repair.
            if cell.max_cap and load > 0.7 * cell.max_cap:
                overload += load - 0.7 * cell.max_cap
            output = 0.0
            output_slew = 0.0
            for pin, (time, slew) in pin_times.items():
                if self.tables:
                    delay, out_slew = arc_delay(cell, pin, slew, load)
                else:
                    delay, out_slew = cell.intrinsic + cell.resistance * load, 40.0
                delay *= self.derate
                if time + delay > output:
                    output = time + delay
                    output_slew = out_slew
            for place, cap, gate, due in sinks:
                distance = abs(place[0] - source[0]) + abs(place[1] - source[1])
                elmore = self.wire_r * distance * (self.wire_c * distance / 2 + cap)
                slew = (output_slew ** 2 + (2.2 * elmore) ** 2) ** 0.5
                if gate is None:
                    # A slow edge at the adder pin slows the adder too.
                    late = output + elmore * self.derate + self.slew_cost * max(0.0, slew - 20.0)
                    late -= due if self.required else 0.0
                    worst = max(worst, late)
                    near += max(0.0, late + self.margin)
                else:
                    arrival[(gate, due)] = (output + elmore, slew)

        for net, (place, cell) in self.fixed_driver.items():
            net_delays(net, place, cell, {"CLK": (0.0, 40.0)})
        for gate in self.order:
            master, pins = self.patch.instances[gate]
            cell = self.cells[self.physical.get(gate, (master, None))[0]]
            pin_times = {pin: arrival.get((gate, pin), (0.0, 40.0)) for pin in pins if pin not in cell.outputs}
            for pin, net in pins.items():
                if pin in cell.outputs:
                    net_delays(net, position[gate], cell, pin_times)
        self.near = near
        self.overload = overload + over_slew
        self.over_slew = over_slew
        return worst, wire


def assign_spares(patch, routed, places, free, timing, schedule, nearest=None):
    """Gives every patch gate a free spare of its master: first for the
    shortest wires, then for the latest boundary pin and the pins near it."""
    gates = timing.gates
    points = [place for place, _ in timing.fixed_driver.values()]
    points += [load[0] for loads in timing.fixed_loads.values() for load in loads]
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    position = {gate: centre for gate in gates}
    chosen = {}

    def wire_cost():
        wire = timing.evaluate(position)[1]
        return wire + 100.0 * timing.overload

    def timing_cost():
        worst, wire = timing.evaluate(position)
        return worst + timing.near_weight * timing.near + 100.0 * timing.overload + 0.01 * wire

    # A round is w (wire), t (timing) or T (timing, from the boundary back).
    for round_index, step in enumerate(schedule):
        cost = wire_cost if step == "w" else timing_cost
        for gate in (reversed(timing.order) if step == "T" else timing.order):
            master = patch.instances[gate][0]
            taken = {name for other, name in chosen.items() if other != gate}
            # The inverters of the cut registers drive much of the patch and
            # keep the INVx4 spares.
            variants = variants_of(master, KINDS)
            if gate.endswith(("_invert", "_restore")):
                variants = variants[:1]
            pin_maps = dict(variants)
            options = [name for spare, _ in variants for name in free.get(spare, []) if name not in taken]
            # Only the spares nearest the gate's present place are scored.
            here = position[gate]
            options = sorted(options, key=lambda name: abs(places[name][1] - here[0]) + abs(places[name][2] - here[1]))
            options = options[:nearest or NEAREST_SPARES]
            if not options:
                raise SystemExit("eco_patch: no free spare %s left for the patch" % master)
            scored = []
            for name in options:
                position[gate] = places[name][1:]
                timing.physical[gate] = (places[name][0], pin_maps[places[name][0]])
                scored.append((cost(), name))
            scored.sort()
            best = scored[0][1]
            # A seeded variant takes one of the three best spares at random
            # in its first round, to try placements that the estimate ranks
            # close together.
            if timing.seed is not None and round_index == 0:
                best = random.Random("%d %s" % (timing.seed, gate)).choice(scored[:3])[1]
            chosen[gate] = best
            position[gate] = places[best][1:]
            timing.physical[gate] = (places[best][0], pin_maps[places[best][0]])
        worst, wire = timing.evaluate(position)
    return chosen, worst, wire


def free_spares(routed, places, blocked):
    free = {}
    for name, (master, x, y) in sorted(places.items()):
        if not re.match(r"spare_\d+_\d+_", name) or name.endswith("_tie") or name.endswith("_flop"):
            continue
        if name in blocked:
            continue
        pins = routed.instances[name][1]
        if any(routed.driver.get(net, ("", ""))[0] == name and net in routed.loads for net in pins.values()):
            continue
        free.setdefault(master, []).append(name)
    return free


def nearest_tie(places, instance):
    x, y = places[instance][1:]
    ties = [(abs(p[1] - x) + abs(p[2] - y), name) for name, p in places.items()
            if re.match(r"spare_\d+_\d+_tie$", name)]
    return min(ties)[1][:-len("tie")] + "low"


def write_edits(path, patch, chosen, input_nets, output_loads, dead, routed, cells, places):
    edits = []
    new_net = {}
    for net in sorted({n for _, pins in patch.instances.values() for n in pins.values()}):
        if net in input_nets:
            new_net[net] = input_nets[net]
        else:
            new_net[net] = "eco_%s" % net.strip("_")
            edits.append("create_net %s" % new_net[net])
    for gate in sorted(chosen):
        spare = chosen[gate]
        master, pins = patch.instances[gate]
        pin_map = dict(variants_of(master, KINDS))[places[spare][0]] or {pin: pin for pin in pins}
        edits.append("use_spare %s" % spare)
        for pin, net in sorted(pins.items()):
            edits.append("connect %s %s %s" % (spare, pin_map[pin], new_net[net]))
    for output, loads in sorted(output_loads.items()):
        for instance, pin in loads:
            edits.append("connect %s %s %s" % (instance, pin, new_net[output]))
    for gate in dead:
        master, pins = routed.instances[gate]
        tie = nearest_tie(places, gate)
        edits.append("dead_gate %s" % gate)
        for pin in sorted(pins):
            if pin in cells[master].outputs:
                edits.append("disconnect %s %s" % (gate, pin))
            else:
                edits.append("connect %s %s %s" % (gate, pin, tie))
    with open(path, "w") as handle:
        handle.write("\n".join(edits) + "\n")


PLACE_JOBS = {}


def run_place_job(index):
    return PLACE_JOBS["run"](index)


def run(args):
    hold = {}
    for item in args.hold:
        key, value = item.rsplit("=", 1)
        hold[key] = MASK if value == "1" else 0
    frozen = Netlist(args.frozen_synth)
    changed = Netlist(args.changed_synth)
    routed = Netlist(args.routed)
    wanted = set()
    for netlist in (frozen, changed, routed):
        wanted |= {master for master, _ in netlist.instances.values()}
    cells = read_liberty(args.liberty, wanted)
    for master in sorted(wanted):
        if master not in cells:
            cells[master] = Cell(master)
            cells[master].outputs = {}
    # A cell without a Liberty function (a macro) drives free variables.
    for netlist in (frozen, changed, routed):
        netlist.build(cells)
    report = {}

    os.makedirs(args.work, exist_ok=True)
    KINDS.update(spare_kinds(args.spare_mix))
    # The second run of the stage, with required times, takes the changes
    # that the first one found.
    changes = os.path.join(args.work, "changes.json")
    if args.required is None or not os.path.exists(changes):
        registers = changed_registers(cells, frozen, changed, hold)
        formal, undecided = changed_registers_formal(cells, frozen, changed, hold, args.work, registers)
        missed = sorted(set(registers) - set(formal))
        if missed:
            raise SystemExit("eco_patch: random values change %s, which SAT sweeping proves equal" % missed[:5])
        json.dump({"registers": formal, "undecided": undecided}, open(changes, "w"), indent=1)
    found = json.load(open(changes))
    registers = found["registers"]
    report["undecided_registers"] = found["undecided"]
    report["changed_registers"] = registers
    print("eco_patch: %d registers change: %s" % (len(registers), " ".join(registers)))
    if not registers:
        raise SystemExit("eco_patch: no register changes")

    # Each group of registers that share inputs is patched by product terms
    # at the register inputs where a few terms do, else by a cut of its cone.
    term_groups = []
    cut_registers = []
    for group in register_groups(routed, cells, registers):
        try:
            on, off = term_patch(cells, routed, changed, hold, group, args.work)
            term_groups.append((group, on, off))
            print("eco_patch: term patch for %s" % " ".join(group))
        except PatchError as error:
            print("eco_patch: no term patch for %d registers: %s" % (len(group), error))
            cut_registers += group
    report["term_registers"] = sorted(sum((g[0] for g in term_groups), []))
    registers = sorted(cut_registers)
    if not registers:
        raise SystemExit("eco_patch: every change is a term patch, which this stage does not place alone")

    # Each group of registers whose cones share no variable gets a cut of
    # its own (a lookup ahead of one register stage and the adder behind it).
    cut_groups = register_groups(routed, cells, registers, changed)
    cuts = [find_cut(cells, routed, changed, group, hold) for group in cut_groups]
    report["cuts"] = [{"registers": group, "variables": cut["variables"], "boundary_nets": cut["boundary_nets"],
                       "new_functions": cut["changed_nets"], "changed_cone_gates": cut["changed_cone"]}
                      for group, cut in zip(cut_groups, cuts)]
    moved = [pin for cut in cuts for pin in cut["moved"]]
    if args.required is None:
        with open(args.boundary_pins, "w") as handle:
            for cut in cuts:
                for variable in cut["variables"]:
                    handle.write("register %s\n" % variable.split(":", 1)[1])
            for instance, pin in moved:
                handle.write("pin %s %s\n" % (instance, pin))
        print("eco_patch: %d boundary pins written for their required times" % len(moved))
        return
    required = {}
    for line in open(args.required):
        fields = line.split()
        if len(fields) == 3:
            required[(fields[0], fields[1])] = float(fields[2])
    missing = [pin for pin in moved if pin not in required]
    if missing:
        raise SystemExit("eco_patch: no required time for %s" % (missing[:5],))

    per_group = spare_mix(args.spare_mix)
    liberty_text = spare_liberty(args.spare_liberty, set(per_group))
    inverter = [m for m in per_group if m.startswith("INV")][0]
    patch = PatchNetlist()
    input_nets = {}
    output_loads = {}
    dead = set()
    for cut_index, cut in enumerate(cuts):
        folder = os.path.join(args.work, "cut_%d" % cut_index)
        os.makedirs(folder, exist_ok=True)
        cut_dead = dead_gates(cells, routed, cut["routed_cone"], cut["net_support"], cut["variables"], cut["moved"])
        print("eco_patch: cut %d, %d load pins move, %d gates go dead" % (cut_index, len(cut["moved"]), len(cut_dead)))
        dead.update(cut_dead)
        index = [cut["boundary_nets"].index(net) for net in cut["changed_nets"]]
        table, points = cut["table"], cut["points"]
        reduced = {p: [table[p][i] for i in index] for p in points}
        mapped, counts = map_patch(cut["variables"], cut["changed_nets"], reduced, points, liberty_text, per_group,
                                   folder, 10)
        print("eco_patch: cut %d patch gates %s" % (cut_index, counts))

        # INPUTS AND OUTPUTS OF THE CUT
        cut_inputs = {}
        for index, variable in enumerate(cut["variables"]):
            instance = variable.split(":", 1)[1]
            master, pins = routed.instances[instance]
            outputs = [pins[p] for p in cells[master].outputs if p in pins]
            if variable.startswith("state:") and len(outputs) == 1 and cells[master].outputs[
                    [p for p in cells[master].outputs if p in pins][0]] is not None:
                cut_inputs["x%d" % index] = outputs[0]
            else:
                raise SystemExit("eco_patch: cut variable %s is not a register with one output" % variable)
        cut_loads = {"y%d" % i: list(cut["boundary"][net]) for i, net in enumerate(cut["changed_nets"])}
        # An output that equals an input, or another output, is a wire: its
        # loads move to the buffered input or to the other output's net.
        wired = set()
        for net in sorted(mapped.assigns):
            source = net
            while source in mapped.assigns:
                source = mapped.assigns[source]
            if net not in cut_loads:
                raise SystemExit("eco_patch: cut %d assigns %s, which is no output" % (cut_index, net))
            if source in cut_inputs:
                wired.add(source)
                target = "%s_p" % source
            elif any(source in pins.values() for _, pins in mapped.instances.values()):
                target = source
            else:
                raise SystemExit("eco_patch: cut %d output %s is a wire to %s, which is not handled" % (cut_index, net, source))
            cut_loads.setdefault(target, []).extend(cut_loads.pop(net))
        mapped.assigns = {}
        renamed = buffer_inputs(mapped, sorted(cut_inputs), inverter, wired)
        for net in list(cut_loads):
            if net in renamed:
                cut_loads.setdefault(renamed[net], []).extend(cut_loads.pop(net))
        prefix = "c%d_" % cut_index
        rename = lambda net: net if net.startswith("<const") else prefix + net.strip("_")
        for name, (master, pins) in mapped.instances.items():
            patch.instances[prefix + name.strip("\\")] = (master, {pin: rename(net) for pin, net in pins.items()})
        for net, routed_net in cut_inputs.items():
            input_nets[rename(net)] = routed_net
        for net, loads in cut_loads.items():
            output_loads.setdefault(rename(net), []).extend(loads)
    dead = sorted(dead)
    report["dead_gates"] = dead

    # TERM PATCHES
    places = read_placement(args.placement)
    upper = {line.strip() for line in open(args.upper_nets) if line.strip()}
    literals = LiteralNets(routed, cells, hold, upper, places)
    # Their nets take the group's prefix. Register inputs are timed against
    # a late required time, since the fabric clock leaves them ample slack.
    for index, (group, on, off) in enumerate(term_groups):
        folder = os.path.join(args.work, "terms_%d" % index)
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "patch.v")
        term_inputs, term_loads = term_source(routed, cells, group, on, off, source, literals, places)
        upper_inputs = sorted(net for net in term_inputs.values() if net in upper)
        print("eco_patch: term patch %d inputs, %d of them wired above the ECO's layers: %s"
              % (len(term_inputs), len(upper_inputs), " ".join(upper_inputs)))
        best = None
        for script_index, abc_script in enumerate(ABC_SCRIPTS):
            weights = {master: 1.0 for master in per_group}
            best = map_rounds(source, abc_script, script_index, weights, liberty_text, per_group, folder, 4, best)
        term = best[1]
        prefix = "t%d_" % index
        rename = lambda net: net if net.startswith("<const") else prefix + net.strip("_")
        for net, source_net in term.assigns.items():
            raise SystemExit("eco_patch: term patch output %s is a wire to %s, which is not handled" % (net, source_net))
        for name, (master, pins) in term.instances.items():
            patch.instances[prefix + name.strip("\\")] = (master, {pin: rename(net) for pin, net in pins.items()})
        for net, routed_net in term_inputs.items():
            input_nets[rename(net)] = routed_net
        for net, loads in term_loads.items():
            output_loads[rename(net)] = loads
            for load in loads:
                required[load] = 5000.0
        print("eco_patch: term patch %d gates %s" % (index, best[2]))
    counts = {}
    for master, _ in patch.instances.values():
        counts[master] = counts.get(master, 0) + 1
    print("eco_patch: patch gates with the input inverters %s" % counts)
    report["patch_gates"] = counts
    places = read_placement(args.placement)
    blocked = {line.strip() for line in open(args.blocked_spares) if line.strip()}
    free = free_spares(routed, places, blocked)
    print("eco_patch: %d spares left out, their output has too few free M2 tracks" % len(blocked))
    # PLACEMENT VARIANTS
    # The estimate ranks placements only roughly, so several are written and
    # the ECO stage keeps the one that the timer finds best.
    linear = dict(tables=False, required=True, steiner=0.0, derate=1.0, slew_cost=0.0)
    variants = [
        ("lateness", linear, "tttttt"),
        ("lateness from the boundary", linear, "TTTTTT"),
        ("lateness after wire", linear, "wwtttt"),
        ("arrival", dict(linear, required=False), "tttttt"),
        ("lateness of every pin", dict(linear, near_weight=0.5), "tttttt"),
        ("arrival from the boundary", dict(linear, required=False), "TTTTTT"),
        ("arrival after wire", dict(linear, required=False), "wwtttt"),
        ("arrival of every pin", dict(linear, required=False, near_weight=0.5), "tttttt"),
    ]
    variants = ([(label, settings, schedule, NEAREST_SPARES) for label, settings, schedule in variants]
                + [("%s, seed %d" % (label, seed), dict(settings, seed=seed), schedule, NEAREST_SPARES)
                   for seed in (1, 2) for label, settings, schedule in variants])

    def place_variant(index):
        label, settings, schedule, nearest = variants[index]
        timing = PatchTiming(patch, cells, routed, places, input_nets, output_loads, required, args.wire_r, args.wire_c)
        for key, value in settings.items():
            setattr(timing, key, value)
        chosen, lateness, wire = assign_spares(patch, routed, places, free, timing, schedule, nearest)
        write_edits("%s.%d" % (args.edits, index), patch, chosen, input_nets, output_loads, dead, routed, cells, places)
        return chosen, lateness, wire

    # The variants are placed in parallel processes forked from this one.
    PLACE_JOBS["run"] = place_variant
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=int(os.environ.get("NUM_CORES", "4")), mp_context=context) as pool:
        results = list(pool.map(run_place_job, range(len(variants))))
    report["variants"] = {}
    for index, (chosen, lateness, wire) in enumerate(results):
        label = variants[index][0]
        print("eco_patch: variant %d (%s), %d spares used, estimate %.0f ps, wire %.0f um"
              % (index, label, len(chosen), -lateness, wire))
        used = {}
        for spare in chosen.values():
            used[places[spare][0]] = used.get(places[spare][0], 0) + 1
        report["variants"][str(index)] = {
            "label": label,
            "spares_used": sorted(chosen.values()),
            "spares_used_by_master": used,
            "spares_left_by_master": {m: len(v) - used.get(m, 0) for m, v in sorted(free.items())},
            "patch_wire_estimate_um": round(wire, 1),
        }
    report["load_pins_moved"] = len(moved)
    json.dump(report, open(args.report, "w"), indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-synth", required=True)
    parser.add_argument("--changed-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-liberty", nargs="+", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--spare-mix", required=True)
    parser.add_argument("--hold", nargs="*", default=["port:scan_en=0"])
    parser.add_argument("--edits", required=True, help="stem of the edit files, one for each placement variant")
    parser.add_argument("--wire-r", type=float, required=True, help="kohm per um")
    parser.add_argument("--wire-c", type=float, required=True, help="fF per um")
    parser.add_argument("--report", required=True)
    parser.add_argument("--boundary-pins", required=True, help="written when no required times are given")
    parser.add_argument("--required", help="instance, pin and required time in ps from the launch clock edge")
    parser.add_argument("--work", required=True)
    parser.add_argument("--upper-nets", required=True, help="nets wired above the ECO's top layer")
    parser.add_argument("--blocked-spares", required=True, help="spares whose output the router cannot reach")
    args = parser.parse_args()
    run(args)


if __name__ == "__main__":
    main()
