#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict, deque

CLASS_TITLES = {"flop": "flop int", "clock": "clock int", "logic": "logic int", "sram": "SRAM int"}
CLOCK_PORTS = ["clk", "ring_clk"]
SHOWN_GROUPS = 20


def fail(message):
    sys.exit(f"power breakdown: {message}")


# UNITS BY NAME
# Rows in the order printed. A name matches the first rule whose pattern starts it; \1 takes the stage.
PART_RULES = [
    (r"u_history\.u_bank", "u_history banks"),
    (r"u_history\.", "u_history other"),
    (r"u_filter\.tap\[", "u_filter taps"),
    (r"u_filter\.", "u_filter other"),
    (r"u_fft\.stage\[(\d)\]\.u_butterfly\.(line|addressed\.u_line\.|shift\.line)", r"u_fft stage \1 line"),
    (r"u_fft\.stage\[(\d)\]\.u_butterfly\.", r"u_fft stage \1 butterfly"),
    (r"u_fft\.stage\[(\d)\]\.twiddle\.u_rotator\.(u_twiddle|cos_q|sin_q)", r"u_fft stage \1 twiddle"),
    (r"u_fft\.stage\[(\d)\]\.twiddle\.u_rotator\.", r"u_fft stage \1 rotator"),
    (r"u_fft\.stage\[(\d)\]\.", r"u_fft stage \1 control"),
    (r"u_fft\.", "u_fft other"),
    (r"u_bist\.", "u_bist"),
    (r"u_ring\.", "u_ring"),
    (r"u_clock\.", "u_clock"),
]
# Logic that drives or reads an SRAM counts in its unit's other row.
SRAM_LOGIC = {"u_history banks": "u_history other", "u_coef SRAM": "u_coef other",
              "u_reorder SRAMs": "u_reorder other"}
PART_ORDER = (["u_history banks", "u_history other", "u_filter taps", "u_filter other"]
              + [f"u_fft stage {stage} {part}" for stage in range(6)
                 for part in ("line", "butterfly", "rotator", "twiddle", "control")]
              + ["u_fft other", "u_bist", "u_ring", "u_clock"])

TOP_RULES = [
    (r"u_input\.", "u_input"),
    (r"u_schedule\.", "u_schedule"),
    (r"u_coef\.u_store", "u_coef SRAM"),
    (r"u_coef\.", "u_coef other"),
    (r"u_requant\.", "u_requant"),
    (r"u_reorder\.u_buffer", "u_reorder SRAMs"),
    (r"u_reorder\.", "u_reorder other"),
    (r"u_framer\.", "u_framer"),
    (r"u_bist\.", "u_bist"),
    (r"u_ring\.", "u_ring"),
    (r"u_reset\.", "u_reset"),
]
TOP_ORDER = ["u_input", "u_schedule", "u_coef SRAM", "u_coef other", "u_requant", "u_reorder SRAMs",
             "u_reorder other", "u_framer", "u_bist", "u_ring", "u_reset"]

CLOCK_TREE = "clock tree"
PHYSICAL = "physical"
FEEDS = "partition feeds"


# LIBERTY
# Only what placing and classing a cell needs: pin directions, functions, flop or latch groups, clock gates.
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}  # name -> direction
        self.functions = {}  # output pin -> function
        self.sequential = False
        self.clock_gate = False
        self.gate_clock = None
        self.gate_out = None

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def passes_clock(self):
        """Input pin that a clock goes through to the output, or None."""
        if self.clock_gate:
            return self.gate_clock
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = re.sub(r'[\s"()]', "", self.functions.get(self.outputs[0], ""))
        name = self.inputs[0]
        return name if function in (name, f"!{name}", f"{name}'") else None


TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[{}();:,]|[^\s{}();:,"\\]+|\\')


def read_liberty(path):
    if not os.path.isfile(path):
        fail(f"missing Liberty {path}")
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    cells = {}
    stack = []  # (group, name) of the open groups
    cell = None
    pin = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            elif group == "pin" and len(stack) >= 1 and stack[-1][0] == "cell":
                pin = None
            index += 1
            continue
        if token in ("\\", ";", ","):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            value = tokens[index + 2].strip('"') if index + 2 < count else ""
            if cell is not None and stack and stack[-1][0] == "cell":
                if token == "clock_gating_integrated_cell":
                    cell.clock_gate = True
            if pin is not None and stack[-1][0] == "pin":
                if token == "direction":
                    cell.pins[pin] = value
                elif token == "function":
                    cell.functions[pin] = value
                elif token == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
                elif token == "clock_gate_out_pin" and value == "true":
                    cell.gate_out = pin
            index += 3
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < count else ""
            if after == "{":
                name = arguments[0] if arguments else ""
                if token == "cell" and len(stack) == 1:
                    cell = Cell(name)
                    cells[name] = cell
                if token == "pin" and cell is not None and stack and stack[-1][0] == "cell":
                    pin = name
                    cell.pins.setdefault(pin, None)
                if token in ("ff", "latch") and cell is not None and stack and stack[-1][0] == "cell":
                    cell.sequential = True
                stack.append((token, name))
                index = close + 2
            else:
                index = close + 1
            continue
        index += 1
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if not cells:
        fail(f"{path}: no cells")
    return cells


# NETLIST
# A flat, routed netlist: one module of cell instances with named pin connections. A bus pin takes a
# concatenation, most significant bit first.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*?)\)\s*;", re.S | re.M)
NET = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r"|\{\s*" + NET + r"(?:\s*,\s*" + NET + r")*\s*\}\s*)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1", "tri"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else re.sub(r"\s+", "", name)


def read_connections(text, where):
    pins = {}
    position = 0
    for match in CONNECTION.finditer(text):
        if text[position:match.start()].strip(" \t\n,"):
            fail(f"{where}: connection not understood: {text[position:match.start()].strip()[:60]}")
        position = match.end()
        pin, nets = match.groups()
        if not nets:
            continue
        nets = nets.strip()
        if nets.startswith("{"):
            bits = re.findall(NET, nets[1:-1] + " ")
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(net)
        else:
            pins[pin] = plain(nets)
    if text[position:].strip(" \t\n,"):
        fail(f"{where}: connection not understood: {text[position:].strip()[:60]}")
    return pins


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, expected one flat module")
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path}: assign statements are not read")
    body = text[text.index(";", text.index("module")) + 1:]
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
        for name in names.split(","):
            ports[plain(name)] = direction
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in KEYWORDS:
            continue
        instances[plain(name)] = (cell, read_connections(connections, f"{path}: {plain(name)}"))
    if not instances:
        fail(f"{path}: no instances")
    return modules[0], ports, instances


# POWER REPORT
def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    rows = {}
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: empty report or unknown header")
        for number, line in enumerate(report, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                figures = [float(word) for word in words[2:]]
            except ValueError:
                fail(f"{path} line {number}: not understood: {line.strip()[:80]}")
            if abs(sum(figures[:3]) - figures[3]) > 1e-15 + 1e-6 * abs(figures[3]):
                fail(f"{path} line {number}: total_w of {words[0]} is not the sum of its parts")
            if words[0] in rows:
                fail(f"{path} line {number}: {words[0]} listed twice")
            rows[words[0]] = (words[1], figures)
    if not rows:
        fail(f"{path}: empty report, header only")
    return rows


# PLACING CELLS IN UNITS
class Design:
    def __init__(self, module, ports, instances, cells, srams, blocks):
        self.module = module
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.srams = srams
        self.blocks = blocks
        part = module == "pfb_part"
        self.rules = [(re.compile(pattern), unit) for pattern, unit in (PART_RULES if part else TOP_RULES)]
        self.order = list(PART_ORDER if part else TOP_ORDER)
        self.unit = {}
        self.kind = {}  # instance -> flop, clock, logic, sram, block, physical
        self.how = Counter()
        self.drivers = {}
        self.loads = defaultdict(list)
        self.clock_nets = {}
        macro_pins = defaultdict(list)
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                direction = library.pins.get(pin) if library else None
                if direction == "output":
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))
                if library is None:
                    macro_pins[net].append(name)

        # Macro pins have no direction here. A net that no cell or input port drives and that joins one macro
        # is taken to be driven by that macro.
        for net, names in macro_pins.items():
            if net not in self.drivers and self.port(net) != "input" and len(names) == 1:
                self.drivers[net] = names[0]
                self.loads[net] = [(load, pin) for load, pin in self.loads[net] if load != names[0]]

    def port(self, net):
        """Direction of the level's port that a net is, or None."""
        return self.ports.get(net, self.ports.get(re.sub(r"\[\d+\]$", "", net)))

    def unit_of_name(self, name):
        for pattern, unit in self.rules:
            match = pattern.match(name)
            if match:
                return match.expand(unit)
        match = re.match(r"(u_\w+)[.\[]", name)
        return match.group(1) if match else None

    def sort_units(self, units):
        known = {unit: index for index, unit in enumerate(self.order)}
        return sorted(units, key=lambda unit: (known.get(unit, len(known)), unit))

    def place(self):
        # cell types first: physical cells, SRAMs, partitions, flops
        for name, (cell, _) in self.instances.items():
            library = self.cells.get(cell)
            if library is None:
                if any(fnmatch.fnmatchcase(cell, pattern) for pattern in self.srams):
                    self.kind[name] = "sram"
                elif cell in self.blocks:
                    self.kind[name] = "block"
                    self.unit[name] = f"{name} ({cell} report)"
                    self.how["partition"] += 1
                    continue
                else:
                    fail(f"no rule places {name}: cell {cell} is in no Liberty and is no SRAM or partition")
            elif not library.outputs:
                self.kind[name] = "physical"
                self.unit[name] = PHYSICAL
                self.how["cell type"] += 1
                continue
            elif library.sequential:
                self.kind[name] = "flop"
            elif library.clock_gate:
                self.kind[name] = "clock"
            else:
                self.kind[name] = "logic"

        self.trace_clocks()

        # hierarchical names of the instances, then of the nets that they drive
        for name in self.instances:
            if name in self.unit:
                continue
            unit = self.unit_of_name(name)
            if unit:
                self.unit[name] = unit
                self.how["own name"] += 1
            elif self.kind[name] in ("flop", "sram", "clock"):
                fail(f"no rule places {name}: a {self.kind[name]} cell without a hierarchical name")
        for name, (cell, pins) in self.instances.items():
            if name in self.unit:
                continue
            named = {self.unit_of_name(pins[pin]) for pin in self.cells[cell].outputs if pin in pins}
            named.discard(None)
            if len(named) == 1:
                self.unit[name] = named.pop()
                self.how["net name"] += 1

        # connectivity for the rest
        # Cones run through logic and stop at the cells placed so far, so that the order does not matter.
        self.seeds = {name: SRAM_LOGIC.get(unit, unit) for name, unit in self.unit.items()
                      if unit not in (CLOCK_TREE, PHYSICAL) and self.kind[name] != "block"}
        for name in self.instances:
            if name in self.unit:
                continue
            unit = self.vote(self.cone(name, forward=True))
            how = "output cone"
            if unit is None:
                unit = self.vote(self.cone(name, forward=False))
                how = "input cone"
            if unit is None and self.feeds_partition(name):
                unit = FEEDS
                how = "port to partition"
            if unit is None:
                cell = self.instances[name][0]
                fail(f"no rule places {name} ({cell}): no register, SRAM or named cell in either of its cones")
            self.unit[name] = unit
            self.how[how] += 1

    def trace_clocks(self):
        """Buffers, inverters and gates from the clock ports down to the sinks form the clock tree."""
        queue = deque(port for port in CLOCK_PORTS if port in self.ports)
        if not queue:
            fail(f"{self.module} has none of the clock ports {', '.join(CLOCK_PORTS)}")
        seen = set()
        while queue:
            net = queue.popleft()
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                library = self.cells.get(cell)
                if library is None or name in seen or library.passes_clock() != pin:
                    continue
                seen.add(name)
                self.kind[name] = "clock"
                if not library.clock_gate:
                    self.unit[name] = CLOCK_TREE
                    self.how["clock trace"] += 1
                out = library.gate_out if library.clock_gate else library.outputs[0]
                if out in pins:
                    queue.append(pins[out])
                    self.clock_nets[name] = pins[out]
        self.clock_cells = seen

    def clock_shares(self, report):
        """Power of every clock-tree cell shared out evenly over the sinks below it, by the sinks' units."""
        below = {}

        def sinks(name):
            if name not in below:
                found = Counter()
                for load, _ in self.loads.get(self.clock_nets.get(name), []):
                    if load in self.clock_cells:
                        found.update(sinks(load))
                    elif self.kind[load] != "physical":
                        found[self.unit[load]] += 1
                below[name] = found
            return below[name]

        shares = defaultdict(lambda: [0, 0.0])
        for name in self.clock_cells:
            if self.unit[name] != CLOCK_TREE:
                continue
            found = sinks(name)
            count = sum(found.values())
            for unit, number in found.items():
                shares[unit][1] += report[name][1][3] * number / count
        for name in self.clock_cells:
            for load, _ in self.loads.get(self.clock_nets.get(name), []):
                if load not in self.clock_cells and self.kind[load] != "physical":
                    shares[self.unit[load]][0] += 1
        return shares

    def cone(self, start, forward):
        """Instances with a unit that the cell's output reaches, or that reach its inputs, through logic alone."""
        found = set()
        seen = {start}
        queue = deque([start])
        while queue:
            name = queue.popleft()
            cell, pins = self.instances[name]
            library = self.cells[cell]
            if forward:
                nets = [pins[pin] for pin in library.outputs if pin in pins]
                neighbours = [load for net in nets for load, _ in self.loads.get(net, [])]
            else:
                nets = [pins[pin] for pin in library.inputs if pin in pins]
                neighbours = [self.drivers[net] for net in nets if net in self.drivers]
            for other in neighbours:
                if other in seen:
                    continue
                seen.add(other)
                if other in self.seeds:
                    found.add(other)
                elif self.kind[other] == "logic" and other not in self.clock_cells:
                    queue.append(other)
        return found

    def feeds_partition(self, start):
        """The cell lies on logic that joins a partition's pins, with no register or SRAM between."""
        for forward in (True, False):
            seen = {start}
            queue = deque([start])
            while queue:
                cell, pins = self.instances[queue.popleft()]
                library = self.cells[cell]
                for pin in library.outputs if forward else library.inputs:
                    net = pins.get(pin)
                    others = [load for load, _ in self.loads.get(net, [])] if forward else [self.drivers.get(net)]
                    for other in others:
                        if other is None or other in seen:
                            continue
                        seen.add(other)
                        if self.kind[other] == "block":
                            return True
                        if self.kind[other] == "logic" and other not in self.clock_cells:
                            queue.append(other)
        return False

    def vote(self, found):
        """Unit of most of the found instances; a tie goes to the unit printed first."""
        counts = Counter(self.seeds[name] for name in found)
        if not counts:
            return None
        best = max(counts.values())
        return self.sort_units([unit for unit, count in counts.items() if count == best])[0]


# TABLE
def breakdown(design, report):
    missing = sorted(set(report) - set(design.instances))
    if missing:
        fail(f"no rule places {missing[0]}: in the report but not in the netlist ({len(missing)} such)")
    extra = sorted(set(design.instances) - set(report))
    if extra:
        fail(f"the report has no line for {extra[0]} of the netlist ({len(extra)} such)")
    rows = defaultdict(lambda: {"flops": 0, "cells": 0, "flop": 0.0, "clock": 0.0, "logic": 0.0, "sram": 0.0,
                                "switching": 0.0, "leakage": 0.0, "total": 0.0})
    gate_units = []
    groups = defaultdict(lambda: [0, 0.0])
    for name, (cell, figures) in report.items():
        if cell != design.instances[name][0]:
            fail(f"{name} is a {cell} in the report and a {design.instances[name][0]} in the netlist")
        internal, switching, leakage, total = figures
        kind = design.kind[name]
        row = rows[design.unit[name]]
        row["cells"] += 1
        if kind == "flop":
            row["flops"] += 1
            group = re.sub(r"\$.*$", "", name)
            group = re.sub(r"\[\d+\]$", "", re.sub(r"\[\d+\](?=\[\d+\]$)", "", group))
            groups[group][0] += 1
            groups[group][1] += total
        if kind == "clock" and design.unit[name] != CLOCK_TREE:
            gate_units.append((name, cell, design.unit[name]))
        column = {"flop": "flop", "clock": "clock", "sram": "sram"}.get(kind, "logic")
        row[column] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row["total"] += total
    return rows, gate_units, groups


def check_totals(rows, report):
    reported = sum(figures[3] for _, figures in report.values())
    parts = sum(figures[0] + figures[1] + figures[2] for _, figures in report.values())
    summed = sum(row["total"] for row in rows.values())
    columns = sum(row[column] for row in rows.values()
                  for column in ("flop", "clock", "logic", "sram", "switching", "leakage"))
    for figure, label in ((summed, "units"), (columns, "classes"), (parts, "internal, switching and leakage")):
        if abs(figure - reported) > 1e-9 + 1e-6 * abs(reported):
            fail(f"the {label} sum to {figure * 1e3:.6f} mW, the report's totals to {reported * 1e3:.6f} mW")
    return reported


def milliwatts(watts):
    return f"{abs(watts) * 1e3:10.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:10.3f}"


def write(design, report, rows, gate_units, groups, reported, args):
    units = design.sort_units([unit for unit in rows if unit not in (FEEDS, CLOCK_TREE, PHYSICAL)])
    units += [unit for unit in (FEEDS, CLOCK_TREE, PHYSICAL) if unit in rows]
    columns = ["flop", "clock", "logic", "sram", "switching", "leakage", "total"]
    totals = {column: sum(rows[unit][column] for unit in units) for column in columns + ["flops", "cells"]}
    os.makedirs(args.out, exist_ok=True)
    base = os.path.join(args.out, args.name)

    with open(base + ".tsv", "w") as table:
        table.write("\t".join(["unit", "flops", "cells"] + [f"{column}_mw" for column in columns]) + "\n")
        for unit in units + ["total"]:
            row = rows[unit] if unit != "total" else totals
            table.write("\t".join([unit, str(row["flops"]), str(row["cells"])]
                                  + [f"{row[column] * 1e3:.4f}" for column in columns]) + "\n")

    width = max(len(unit) for unit in units + ["total"]) + 2
    titles = ["flops", "cells"] + [CLASS_TITLES.get(column, column) for column in columns] + ["share"]
    lines = [f"{args.name}: sign-off power of each instance by unit and class, mW",
             f"report  {args.report}", f"netlist {args.netlist}", "",
             "unit".ljust(width) + "".join(title.rjust(10) for title in titles)]
    for unit in units + ["total"]:
        row = rows[unit] if unit != "total" else totals
        share = 100.0 * row["total"] / reported if reported else 0.0
        lines.append(unit.ljust(width) + f"{row['flops']:10d}{row['cells']:10d}"
                     + "".join(milliwatts(row[column]) for column in columns) + f"{share:9.1f}%")
    lines.append("")
    lines.append("placed by: " + ", ".join(f"{how} {count}" for how, count in sorted(design.how.items())))
    for name, cell, unit in sorted(gate_units):
        lines.append(f"clock gate {name} ({cell}) is counted in {unit}, class clock")
    blocks = [unit for unit in units if unit.endswith(" report)")]
    if blocks:
        lines.append(f"{', '.join(blocks)}: 0 in this report, their power is in the partition's own report")
    lines.append("")
    lines.append("clock tree by the units of its sinks (each cell's power shared evenly over the sinks below it)")
    shares = design.clock_shares(report)
    for unit in design.sort_units(list(shares)):
        sinks, watts = shares[unit]
        lines.append(f"  {unit:<{width}}{sinks:6d} sinks{milliwatts(watts)} mW")
    lines.append("")
    lines.append("largest register groups (flops, mW of their own cells)")
    for group, (count, total) in sorted(groups.items(), key=lambda item: -item[1][1])[:SHOWN_GROUPS]:
        lines.append(f"  {group:<56}{count:6d}{total * 1e3:10.3f}")
    lines.append("")
    lines.append(f"POWER BREAKDOWN {args.name}: {totals['total'] * 1e3:.3f} mW in {len(units)} units, "
                 f"the report's sum")
    with open(base + ".txt", "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram", action="append", default=[], help="cell name pattern of an SRAM macro")
    parser.add_argument("--block", action="append", default=[], help="cell of a partition seen as a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = read_report(args.report)
    cells = read_liberty(args.liberty)
    design = Design(*read_netlist(args.netlist), cells, args.sram, args.block)
    design.place()
    rows, gate_units, groups = breakdown(design, report)
    reported = check_totals(rows, report)
    write(design, report, rows, gate_units, groups, reported, args)


if __name__ == "__main__":
    main()
