#!/usr/bin/env python3
"""Functional patch between a released netlist and the synthesis of changed RTL.

Registers keep their names in both netlists, and so do ports, macros and partitions; gates and nets do not.
Both netlists are simulated from the same random values on every register, macro and input, and each net gets
the signature of its values. A register of the new netlist whose data input has no net of the same signature in
the released one is new or changed. Its fan-in cone is copied from the new netlist back to nets that the
released netlist already has, and the released cells that then drive nothing are removed.

The patch is written as Tcl for the layout stage, with a summary for the release record.
"""

import argparse
import fnmatch
import random
import re
import subprocess
import sys
from collections import defaultdict

BLOCKS = 32
BLOCK = 256
WIDTH = BLOCKS * BLOCK
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    """Cells with pin directions, output functions and whether they hold state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "state": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["state"] = True
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                own = strip_groups(pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", own)
                if direction:
                    cell["pins"][pin.group(2)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if function:
                    cell["functions"][pin.group(2)] = function.group(1)
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body):
    """The attributes of a group without those of its subgroups."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def parse_function(text):
    """A Liberty function as a tree of ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b), pins and 0 or 1."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, exclusive())
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = ("xor", left, both())
        return left

    def both():
        left = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, factor())
        return left

    def factor():
        token = take()
        if token == "!":
            value = ("not", factor())
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = token
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def leaves(tree):
    if isinstance(tree, str):
        return {tree}
    if isinstance(tree, int):
        return set()
    found = set()
    for branch in tree[1:]:
        found |= leaves(branch)
    return found


def same_function(changed, changed_net, released, released_net):
    """Whether two nets compute the same function of the sources, proved by an SMT solver."""
    names = {}
    lines = []

    def source(key):
        if key not in names:
            names[key] = f"s{len(names)}"
        return names[key]

    left = changed.smt_cone(changed_net, "n", source, lines, {})
    right = released.smt_cone(released_net, "o", source, lines, {})
    text = "\n".join([f"(declare-const {name} Bool)" for name in names.values()] + lines +
                     [f"(assert (not (= {left} {right})))", "(check-sat)", ""])
    result = subprocess.run(["z3", "-in", "-smt2", "-T:120"], input=text, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise SystemExit(f"the SMT solver gave no answer for {changed_net} against {released_net}: {answer} {result.stderr}")


def python_text(tree):
    if tree == 0:
        return "0"
    if tree == 1:
        return "MASK"
    if isinstance(tree, str):
        return f"v[{tree!r}]"
    if tree[0] == "not":
        return f"(MASK ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[tree[0]]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, pins):
    if tree == 0:
        return "false"
    if tree == 1:
        return "true"
    if isinstance(tree, str):
        return pins[tree]
    if tree[0] == "not":
        return f"(not {smt_text(tree[1], pins)})"
    return f"({tree[0]} {smt_text(tree[1], pins)} {smt_text(tree[2], pins)})"


def compile_function(text):
    tree = parse_function(text)
    expression = python_text(tree)
    return compile(expression, text, "eval"), tree


# NETLIST
def read_netlist(path, module):
    """Ports, declared widths and instances of one module of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise SystemExit(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    statements = split_statements(body)
    widths = {}
    ports = {}
    instances = {}
    aliases = []
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in split_names(declaration.group(5)):
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if kind != "wire":
                    ports[name] = kind
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            aliases.append((assign.group(1), assign.group(2)))
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise SystemExit(f"{path}: cannot read statement: {statement[:120]}")
        master, name, connections = instance.groups()
        name = unescape(name)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = expand(expression.strip(), widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
        instances[name] = (master, pins)
    if aliases:
        raise SystemExit(f"{path}: assign statements are not handled ({len(aliases)})")
    port_bits = {}
    for name, kind in ports.items():
        if name in widths:
            high, low = widths[name]
            for bit in range(min(high, low), max(high, low) + 1):
                port_bits[f"{name}[{bit}]"] = kind
        else:
            port_bits[name] = kind
    return port_bits, instances


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


def split_names(text):
    names = []
    for token in re.findall(r"\\\S+|[\w$]+", text):
        names.append(unescape(token))
    return names


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths):
    """The bits of a connection, most significant first, as net names or constants."""
    if not expression:
        return [None]
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expand(part.strip(), widths))
        return bits
    constant = re.match(r"(\d+)'b([01]+)$", expression)
    if constant:
        return ["1'b" + bit for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
    escaped = re.match(r"\\(\S+)$", expression)
    if escaped:
        return [escaped.group(1)]
    sliced = re.match(r"([\w$]+)\[(\d+):(\d+)\]$", expression)
    if sliced:
        name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if re.match(r"[\w$]+\[\d+\]$", expression):
        return [expression]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def split_concatenation(text):
    parts = []
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


# SIMULATION
class Design:
    def __init__(self, ports, instances, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                direction = pin_direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers: {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def is_gate(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        return cell is not None and not cell["state"] and bool(cell["functions"])

    def simulate(self, seed_values):
        values = {}
        order = self.gate_order()
        for net, (source, pin) in self.driver.items():
            if source == "port" or not self.is_gate(source):
                key = "port:" + pin if source == "port" else f"{source}/{pin}"
                values[net] = seed_values(key)
        for name in order:
            master, pins = self.instances[name]
            cell = self.library[master]
            inputs = {}
            for pin, net in pins.items():
                if pin_direction(cell, pin) != "input":
                    continue
                if net is None:
                    inputs[pin] = 0
                elif net.startswith("1'b"):
                    inputs[pin] = MASK if net.endswith("1") else 0
                else:
                    inputs[pin] = values.get(net, 0)
            for pin, (code, _) in cell["compiled"].items():
                net = pins.get(pin)
                if net is not None:
                    values[net] = eval(code, {"MASK": MASK}, {"v": inputs})
        return values

    def smt_cone(self, net, prefix, source, lines, done):
        """Defines a net's cone back to its sources in SMT-LIB and returns its term."""
        if net is None:
            return "false"
        if net.startswith("1'b"):
            return "true" if net.endswith("1") else "false"
        if net in done:
            return done[net]
        driver = self.driver.get(net)
        if driver is None:
            term = "false"
        elif driver[0] == "port" or not self.is_gate(driver[0]):
            term = source("port:" + driver[1] if driver[0] == "port" else f"{driver[0]}/{driver[1]}")
        else:
            name, pin = driver
            master, pins = self.instances[name]
            tree = self.library[master]["compiled"][pin][1]
            inputs = {}
            for leaf in leaves(tree):
                inputs[leaf] = self.smt_cone(pins.get(leaf), prefix, source, lines, done)
            term = f"{prefix}{len(done)}"
            lines.append(f"(define-fun {term} () Bool {smt_text(tree, inputs)})")
        done[net] = term
        return term

    def gate_order(self):
        gates = [name for name in self.instances if self.is_gate(name)]
        waiting = {}
        users = defaultdict(list)
        for name in gates:
            master, pins = self.instances[name]
            cell = self.library[master]
            count = 0
            for pin, net in pins.items():
                if pin_direction(cell, pin) != "input" or net is None or net.startswith("1'b"):
                    continue
                driver = self.driver.get(net)
                if driver and driver[0] != "port" and self.is_gate(driver[0]):
                    count += 1
                    users[driver[0]].append(name)
            waiting[name] = count
        ready = [name for name in gates if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            raise SystemExit("combinational loop in the netlist")
        return order


def pin_direction(cell, pin):
    if cell is None:
        return None
    if pin in cell["pins"]:
        return cell["pins"][pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    return cell["pins"].get(bus)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--changed", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the cells and nets that the patch adds")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="outputs and instance pins (INSTANCE/PIN) that layout rewires for scan, compared in neither netlist")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        cell["compiled"] = {}
        if cell["state"]:
            continue
        for pin, function in cell["functions"].items():
            cell["compiled"][pin] = compile_function(function)
    sys.setrecursionlimit(100000)

    released = Design(*read_netlist(args.released, args.top), library)
    changed = Design(*read_netlist(args.changed, args.top), library)

    generator = random.Random(args.seed)
    seeds = {}

    # Uniform values hide rare conditions, such as a requantized value that does not clamp. Each block of
    # patterns draws every source with its own bias towards 0 or 1, so that such conditions occur too.
    def biased(depth, ones):
        value = generator.getrandbits(BLOCK)
        for _ in range(depth):
            other = generator.getrandbits(BLOCK)
            value = value | other if ones else value & other
        return value

    def seed_values(key):
        if key not in seeds:
            value = 0
            for block in range(BLOCKS):
                depth = generator.choice((0, 0, 1, 1, 3, 3, 5))
                value |= biased(depth, generator.random() < 0.5) << (block * BLOCK)
            seeds[key] = value
        return seeds[key]

    # Sources are keyed by instance and pin, so each register, macro and input has one value in both.
    keys = []
    for design in (released, changed):
        for net, (source, pin) in design.driver.items():
            if source == "port" or not design.is_gate(source):
                keys.append("port:" + pin if source == "port" else f"{source}/{pin}")
    for key in sorted(set(keys)):
        seed_values(key)
    old_values = released.simulate(seed_values)
    new_values = changed.simulate(seed_values)

    by_signature = defaultdict(list)
    for net, value in old_values.items():
        by_signature[value].append(net)

    # CHANGED REGISTERS
    # A stateful cell's input pins must see a signature that the released netlist has. Clock pins are left to
    # the layout stage, which hangs them on the tree.
    clock_pins = {"CLK", "GATE_N", "GATE", "CLK_N"}
    added_state = []
    changed_pins = []
    for name in sorted(changed.instances):
        if changed.is_gate(name):
            continue
        master, pins = changed.instances[name]
        cell = library.get(master)
        exists = name in released.instances
        for pin, net in sorted(pins.items()):
            if pin_direction(cell, pin) != "input" or pin in clock_pins:
                continue
            if net is None or net.startswith("1'b"):
                value = MASK if net == "1'b1" else 0
            else:
                value = new_values.get(net, 0)
            if exists:
                old_net = released.instances[name][1].get(pin)
                old_value = (MASK if old_net == "1'b1" else 0) if old_net is None or old_net.startswith("1'b") \
                    else old_values.get(old_net, 0)
                if old_value != value and not any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern)
                                                  for pattern in args.inserted):
                    changed_pins.append((name, pin, net))
        if not exists:
            added_state.append(name)
    for name, kind in changed.ports.items():
        if kind != "output" or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted):
            continue
        if name not in released.ports:
            raise SystemExit(f"port {name} is new: the patch changes no port")
        old_net = name
        if new_values.get(name) != old_values.get(old_net):
            raise SystemExit(f"output {name} changes: port changes are outside this patch")
    for name in added_state:
        master = changed.instances[name][0]
        if master not in library or not library[master]["state"]:
            raise SystemExit(f"{name} ({master}) is a new macro or block: only registers can be added")

    # CONE COPY
    # Walk back from each changed input pin and each new register's inputs to nets that the released netlist
    # has. A constant pin takes a tie cell of its own.
    added_gates = []
    new_nets = {}
    boundary = {}
    points = {}
    seen = set()

    proofs = [0, 0]

    def reach(net):
        """The point (released nets of the same function) or the new net that stands for a changed net."""
        if net in boundary:
            return "point:" + boundary[net]
        if net in new_nets:
            return new_nets[net]
        driver = changed.driver.get(net)
        value = new_values.get(net)
        candidates = by_signature.get(value, []) if value not in (0, MASK) else []
        proved = []
        for candidate in sorted(candidates, key=lambda name: (len(released.loads.get(name, [])), name))[:12]:
            proofs[0] += 1
            if same_function(changed, net, released, candidate):
                proved.append(candidate)
            else:
                proofs[1] += 1
        if proved:
            point = f"{args.prefix}point_{len(points)}"
            points[point] = proved
            boundary[net] = point
            return "point:" + point
        if driver is None:
            raise SystemExit(f"net {net} has no driver and no match")
        source, pin = driver
        new_name = f"{args.prefix}net_{len(new_nets)}"
        new_nets[net] = new_name
        if source != "port" and changed.is_gate(source) and source not in seen:
            seen.add(source)
            added_gates.append(source)
            for in_pin, in_net in changed.instances[source][1].items():
                if pin_direction(library[changed.instances[source][0]], in_pin) == "input" and in_net \
                        and not in_net.startswith("1'b"):
                    reach(in_net)
        elif source == "port" or (not changed.is_gate(source) and source not in added_state):
            raise SystemExit(f"net {net} from {source}/{pin} has no match in the released netlist")
        return new_name

    connections = []
    for name, pin, net in changed_pins:
        connections.append((name, pin, "const" if net is None or net.startswith("1'b") else reach(net)))
    new_registers = []
    for name in added_state:
        master, pins = changed.instances[name]
        cell = library[master]
        pin_nets = {}
        for pin, net in sorted(pins.items()):
            direction = pin_direction(cell, pin)
            if direction == "output":
                if net is not None:
                    if net not in new_nets:
                        new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
                    pin_nets[pin] = new_nets[net]
            elif pin in clock_pins:
                pin_nets[pin] = "clock:" + net
            elif net is None or net.startswith("1'b"):
                pin_nets[pin] = net or "1'b0"
            else:
                pin_nets[pin] = reach(net)
        new_registers.append((name, master, pin_nets))

    gate_cells = []
    for name in added_gates:
        master, pins = changed.instances[name]
        cell = library[master]
        pin_nets = {}
        for pin, net in sorted(pins.items()):
            direction = pin_direction(cell, pin)
            if net is None:
                continue
            if net.startswith("1'b"):
                pin_nets[pin] = net
            elif direction == "output":
                pin_nets[pin] = new_nets.get(net) or reach(net)
            else:
                pin_nets[pin] = reach(net)
        gate_cells.append((name, master, pin_nets))
    constant_pins = sum(1 for _, _, nets in gate_cells + new_registers for net in nets.values() if net.startswith("1'b"))

    # DEAD CELLS
    # Released cells that drive only the changed pins, or other dead cells, are removed with the wires they
    # leave. Antenna diodes on a dead net go with it.
    removed_loads = {(name, pin) for name, pin, _ in changed_pins}
    dead = set()
    frontier = [released.instances[name][1][pin] for name, pin, _ in changed_pins]
    used_old = {net for candidates in points.values() for net in candidates}
    while frontier:
        net = frontier.pop()
        if net is None or net.startswith("1'b") or net in used_old:
            continue
        loads = [load for load in released.loads.get(net, []) if load not in removed_loads
                 and load[0] not in dead and released.instances.get(load[0], ("",))[0] != "sg13g2_antennanp"]
        if loads:
            continue
        driver = released.driver.get(net)
        if not driver or driver[0] == "port" or not released.is_gate(driver[0]) or driver[0] in dead:
            continue
        name = driver[0]
        master, pins = released.instances[name]
        outputs = [n for p, n in pins.items() if pin_direction(library[master], p) == "output"]
        if any(other != net and released.loads.get(other) for other in outputs):
            continue
        dead.add(name)
        for load in released.loads.get(net, []):
            if released.instances.get(load[0], ("",))[0] == "sg13g2_antennanp":
                dead.add(load[0])
        for pin, in_net in pins.items():
            if pin_direction(library[master], pin) == "input":
                frontier.append(in_net)
    dead_nets = set()
    for name in dead:
        for pin, net in released.instances[name][1].items():
            if pin_direction(library[released.instances[name][0]], pin) == "output" and net:
                dead_nets.add(net)

    # OUTPUT
    with open(args.tcl, "w") as out:
        out.write(f"# Written by scripts/eco_patch.py from {args.released} and {args.changed}.\n")
        for point, candidates in points.items():
            out.write(f"patch_point {point} {{" + " ".join(tcl_word(def_name(net)) for net in candidates) + "}\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"patch_net {tcl_word(net)}\n")
        for name, master, pin_nets in new_registers:
            out.write(f"patch_register {tcl_word(def_name(name))} {master} {{" +
                      " ".join(f"{pin} {tcl_word(def_name(net))}" for pin, net in pin_nets.items()) + "}\n")
        for index, (name, master, pin_nets) in enumerate(gate_cells):
            out.write(f"patch_gate {args.prefix}{index} {master} {{" +
                      " ".join(f"{pin} {tcl_word(def_name(net))}" for pin, net in pin_nets.items()) + "}\n")
        clocks = sorted({net[len("clock:"):] for _, _, nets in new_registers for net in nets.values()
                         if net.startswith("clock:")})
        for clock in clocks:
            sinks = sorted(name for name, (master, pins) in changed.instances.items()
                           if name in released.instances and name not in added_state
                           and library.get(master, {}).get("state") and pins.get("CLK") == clock)
            if not sinks:
                raise SystemExit(f"no released register is clocked from {clock}")
            out.write(f"patch_clock_sinks {tcl_word(def_name('clock:' + clock))} {{" +
                      " ".join(tcl_word(def_name(name)) for name in sinks) + "}\n")
        for name, pin, net in connections:
            out.write(f"patch_rewire {tcl_word(def_name(name))} {pin} {tcl_word(def_name(net))}\n")
        for name in sorted(dead):
            out.write(f"patch_remove {tcl_word(def_name(name))}\n")
        for net in sorted(dead_nets):
            out.write(f"patch_remove_net {tcl_word(def_name(net))}\n")

    with open(args.summary, "w") as out:
        print(f"released netlist: {len(released.instances)} instances; changed synthesis: "
              f"{len(changed.instances)}", file=out)
        print(f"registers added: {len(new_registers)}", file=out)
        for name, master, _ in new_registers:
            print(f"  {name} {master}", file=out)
        print(f"register inputs changed: {len(changed_pins)}", file=out)
        for name, pin, _ in changed_pins:
            print(f"  {name}/{pin}", file=out)
        print(f"gates added: {len(gate_cells)}", file=out)
        usage = defaultdict(int)
        for _, master, _ in gate_cells:
            usage[master] += 1
        for master in sorted(usage):
            print(f"  {master} {usage[master]}", file=out)
        print(f"constant pins: {constant_pins}", file=out)
        print(f"points where the patch joins 1.1 nets: {len(points)}, with {sum(map(len, points.values()))} "
              f"nets proved equal; {proofs[0]} proofs run, {proofs[1]} refuted", file=out)
        print(f"cells removed: {len(dead)}", file=out)
        for name in sorted(dead):
            print(f"  {name} {released.instances[name][0]}", file=out)
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
