#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict

# LIMITS AND WHAT THEY HOLD FOR
# The LEF's DCCURRENTDENSITY AVERAGE figures are read at run time: mA per um of width on a metal, and on a cut
# layer the kit's per-cut figure, which the check takes per cut (the LEF standard would read it per um²). The
# SG13G2 Process Specification (section 2.15, Maximum Current Densities) lists the same figures,
# rated for 11 years at 105 C. The LEF names no temperature, so they are taken to hold at 105 C, and the
# currents from sign-off's IR corner (typical, at the workload's power) are held to them without derating.
# Signal nets, AC, RMS and peak current, currents inside macros and cells, and self-heating are left out.

BIN = 20000  # index bin in database units
VIA_REACH = 5.0  # um that a via resistor's node may lie outside its array's metal
SHOWN = 5


def fail(message):
    sys.exit(f"current density: {message}")


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


# TECHNOLOGY AND MACRO LEF
class Library:
    def __init__(self):
        self.metals = []  # routing layers, bottom up
        self.cuts = {}  # (lower metal, upper metal) -> cut layer
        self.limits = {}  # layer -> mA per um of width, or mA per cut
        self.vias = {}
        self.macros = {}
        self.units = 1000  # database units per um, from the first DEF

    def read(self, path, technology):
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        lines = [line.split("#")[0].split() for line in open(path)]
        lines = [words for words in lines if words]
        index = 0
        order = []
        while index < len(lines):
            words = lines[index]
            keyword = words[0].upper()
            if len(words) > 1 and ";" not in words[-1] and keyword in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE",
                                                                     "NONDEFAULTRULE"):
                name = words[1]
                end = index + 1
                while end < len(lines) and not (lines[end][0].upper() == "END" and lines[end][1:2] == [name]):
                    end += 1
                body = lines[index + 1:end]
                if keyword == "LAYER" and technology:
                    self.read_layer(name, body, order)
                elif keyword == "VIA":
                    self.vias[name] = lef_via(name, body, self.units)
                elif keyword == "MACRO":
                    self.macros[name] = lef_macro(name, body, self.units)
                index = end + 1
                continue
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                while lines[index][0].upper() != "END":
                    index += 1
            index += 1
        if technology:
            for below, cut, above in zip(order, order[1:], order[2:]):
                if below[1] == "ROUTING" and cut[1] == "CUT" and above[1] == "ROUTING":
                    self.cuts[below[0], above[0]] = cut[0]
            self.metals = [name for name, kind in order if kind == "ROUTING"]

    def read_layer(self, name, body, order):
        kind = None
        for words in body:
            keyword = words[0].upper()
            if keyword == "TYPE":
                kind = words[1].upper()
            elif keyword == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1].upper() != "AVERAGE" or words[3] != ";":
                    fail(f"layer {name}: DCCURRENTDENSITY is not a single AVERAGE figure")
                self.limits[name] = float(words[2])
        if kind in ("ROUTING", "CUT"):
            order.append((name, kind))


def lef_via(name, body, units):
    via = {"metal": defaultdict(list)}
    layer = None
    for words in body:
        keyword = words[0].upper()
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and layer:
            values = [float(value) for value in words[1:] if value not in (";", "MASK")][-4:]
            via["metal"][layer].append(tuple(round(value * units) for value in values))
        elif keyword == "VIARULE":
            fail(f"LEF via {name} is a generated via, which this check does not read")
    return via


def lef_macro(name, body, units):
    macro = {"size": None, "class": "", "pins": defaultdict(list)}
    origin = (0.0, 0.0)
    pin = None
    layer = None
    for words in body:
        keyword = words[0].upper()
        if keyword == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "CLASS" and pin is None:
            macro["class"] = words[1].upper()
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
        elif keyword == "OBS":
            pin = "OBS"
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "LAYER" and pin:
            layer = words[1]
        elif keyword == "RECT" and pin not in (None, "OBS"):
            values = [float(value) for value in words[1:] if value not in (";", "MASK")][-4:]
            x0, y0, x1, y1 = values
            macro["pins"][pin].append((layer, round((x0 + origin[0]) * units), round((y0 + origin[1]) * units),
                                       round((x1 + origin[0]) * units), round((y1 + origin[1]) * units)))
    return macro


# PLACEMENT
# DEF orientations as odb applies them, before the shift that puts the placed box's corner at the location.
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
}


def turn(rect, orient):
    x0, y0 = ORIENT[orient](rect[0], rect[1])
    x1, y1 = ORIENT[orient](rect[2], rect[3])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def place(rect, orient, size, location):
    box = turn((0, 0, size[0], size[1]), orient)
    x0, y0, x1, y1 = turn(rect, orient)
    dx, dy = location[0] - box[0], location[1] - box[1]
    return x0 + dx, y0 + dy, x1 + dx, y1 + dy


class Grid:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, rect, item):
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[bx, by].append((rect, item))

    def at(self, x, y):
        return [(rect, item) for rect, item in self.bins.get((x // BIN, y // BIN), ())
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]


# ROUTED DEF
class Layout:
    def __init__(self, path, library):
        if not os.path.isfile(path):
            fail(f"missing DEF {path}")
        text = open(path).read()
        self.path = path
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        self.library = library
        self.vias = dict(library.vias)
        for statement in statements(section(text, "VIAS")):
            self.read_via(statement)
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
            if placed:
                self.components[match.group(1)] = (match.group(2), (int(placed.group(1)), int(placed.group(2))),
                                                   placed.group(3))
        self.pins = defaultdict(list)  # net -> (layer, rect)
        for statement in statements(section(text, "PINS")):
            self.read_pin(statement)
        self.nets = {}
        for block in re.split(r"\n\s*- ", section(text, "SPECIALNETS"))[1:]:
            use = re.search(r"\+ USE (\w+)", block)
            if use and use.group(1) in ("POWER", "GROUND"):
                self.nets[block.split()[0]] = self.read_net(block)

    def read_via(self, statement):
        words = statement.replace("(", " ").replace(")", " ").split()
        name = words[1]
        options = {}
        rects = defaultdict(list)
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key == "RECT":
                    rects[words[index + 2]].append(tuple(int(value) for value in words[index + 3:index + 7]))
                    index += 7
                    continue
                values = []
                index += 2
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                options[key] = values
                continue
            index += 1
        if "PATTERN" in options or "POLYGON" in options:
            fail(f"DEF via {name} has a cut pattern or polygon, which this check does not read")
        if "VIARULE" not in options:
            self.vias[name] = {"metal": rects}
            return
        bottom, cut, top = options["LAYERS"]
        width, height = (int(value) for value in options["CUTSIZE"])
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        array_x = columns * width + (columns - 1) * space_x
        array_y = rows * height + (rows - 1) * space_y
        left = origin_x - array_x // 2
        low = origin_y - array_y // 2
        cuts = [(left + column * (width + space_x), low + row * (height + space_y),
                 left + column * (width + space_x) + width, low + row * (height + space_y) + height)
                for row in range(rows) for column in range(columns)]
        metal = {cut: cuts}
        for layer, ex, ey, ox, oy in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                      (top, top_x, top_y, offset[2], offset[3])):
            metal[layer] = [(left - ex + ox, low - ey + oy, left + array_x + ex + ox, low + array_y + ey + oy)]
        self.vias[name] = {"metal": metal}

    def read_pin(self, statement):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net:
            return
        for port in re.split(r"\+ PORT", statement):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                continue
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                              port):
                x0, y0, x1, y1 = turn(tuple(int(value) for value in corners), orient)
                self.pins[net.group(1)].append((layer, (x0 + x, y0 + y, x1 + x, y1 + y)))

    def read_net(self, block):
        header = block.split("+", 1)[0]
        net = {"connects": re.findall(r"\( (\S+) (\S+) \)", header), "wires": [], "vias": []}
        for path in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", block)[1:]:
            words = path.replace(";", " ; ").split()
            layer = words[0]
            if words[1] == "+" or layer in ("RECT", "POLYGON"):
                fail(f"{self.path}: special wiring {' '.join(words[:6])} is a form this check does not read")
            width = int(words[1])
            index = 2
            while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            points = []
            while index < len(words) and words[index] not in ("+", ";"):
                if words[index] == "(":
                    x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                    y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                    points.append((x, y))
                    index = words.index(")", index) + 1
                elif words[index] == "DO":
                    fail(f"{self.path}: via array DO .. BY in special wiring, which this check does not read")
                else:
                    if words[index] not in self.vias:
                        fail(f"{self.path}: via {words[index]} is defined in neither the DEF nor the LEF")
                    net["vias"].append((words[index], points[-1]))
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width // 2
                if y0 == y1:
                    net["wires"].append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                elif x0 == x1:
                    net["wires"].append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
                else:
                    fail(f"{self.path}: {layer} special wire from {x0} {y0} to {x1} {y1} is not level or upright")
        return net


def section(text, name):
    start = re.search(rf"^{name}\b.*$", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    return text[start.end():end.start()] if start and end else ""


# SHAPES OF ONE NET
class Net:
    def __init__(self, layout, name, partitions):
        library = layout.library
        routed = layout.nets[name]
        self.layout = layout
        self.name = name
        self.shapes = defaultdict(Grid)  # layer -> wires, via metal and block pins
        self.cuts = defaultdict(list)  # cut layer -> via arrays
        for layer, rect in routed["wires"]:
            self.shapes[layer].add(rect, "wire")
        for layer, rect in layout.pins[name]:
            self.shapes[layer].add(rect, "supply pin")
        for via_name, (x, y) in routed["vias"]:
            via = layout.vias[via_name]
            cut = None
            metal = []
            for layer, rects in via["metal"].items():
                moved = [(x0 + x, y0 + y, x1 + x, y1 + y) for x0, y0, x1, y1 in rects]
                if layer in library.metals:
                    for rect in moved:
                        self.shapes[layer].add(rect, "via metal")
                    metal += moved
                else:
                    cut = (layer, len(moved))
            if cut is None or not metal:
                fail(f"{layout.path}: via {via_name} has no cut or no metal")
            outline = (min(rect[0] for rect in metal), min(rect[1] for rect in metal),
                       max(rect[2] for rect in metal), max(rect[3] for rect in metal))
            self.cuts[cut[0]].append({"name": via_name, "centre": (x, y), "cuts": cut[1], "outline": outline})

        # Block pins (memories, partitions) join the wires. Cell pins are looked up only where no wire holds a
        # resistor, since there are tens of thousands of cells.
        global_pins = {pin for inst, pin in routed["connects"] if inst == "*"}
        own_pins = defaultdict(set)
        for inst, pin in routed["connects"]:
            if inst not in ("*", "PIN"):
                own_pins[inst].add(pin)
        self.cells = Grid()
        self.blocks = []  # (kind, instance, master, outline, pin layers)
        for instance, (master_name, location, orient) in layout.components.items():
            master = library.macros.get(master_name)
            if master is None or master["size"] is None:
                fail(f"{layout.path}: no LEF size for {instance} ({master_name})")
            outline = place((0, 0) + master["size"], orient, master["size"], location)
            pins = [shape for pin, shapes in master["pins"].items()
                    if pin in global_pins or pin in own_pins.get(instance, ()) for shape in shapes]
            if master["class"] == "BLOCK":
                kind = "partition" if master_name in partitions else "memory"
                layers = set()
                for layer, *rect in pins:
                    self.shapes[layer].add(place(tuple(rect), orient, master["size"], location),
                                           f"pin of {instance}")
                    layers.add(layer)
                self.blocks.append((kind, instance, master_name, outline, layers))
            elif pins:
                self.cells.add(outline, (instance, pins, orient, master["size"], location))

    def cell_shapes(self, layer, x, y):
        found = []
        for _, (instance, pins, orient, size, location) in self.cells.at(x, y):
            for pin_layer, *rect in pins:
                if pin_layer == layer:
                    placed = place(tuple(rect), orient, size, location)
                    if placed[0] <= x <= placed[2] and placed[1] <= y <= placed[3]:
                        found.append((placed, f"pin of cell {instance}"))
        return found

    def width(self, layer, start, end):
        # A resistor lies on every shape that holds both its ends, and the widest of them carries it. One that
        # runs from one shape into another takes the narrower of the two.
        ends = [self.shapes[layer].at(*point) for point in (start, end)]
        both = [shape for shape in ends[0] if inside(shape[0], end)]
        if not both:
            ends = [shapes + self.cell_shapes(layer, *point) for shapes, point in zip(ends, (start, end))]
            both = [shape for shape in ends[0] if inside(shape[0], end)]
        if both:
            return max((narrow(rect), source) for rect, source in both)
        if ends[0] and ends[1]:
            return min(max((narrow(rect), source) for rect, source in shapes) for shapes in ends)
        return None, None


def inside(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def narrow(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


# SIGN-OFF RESULTS
def read_currents(path, units, failures):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.append(f"missing or empty {path}")
        return []
    rows = []
    with open(path) as results:
        header = results.readline()
        if not header.startswith("Node0 Layer,"):
            failures.append(f"{path}: no header line")
            return []
        for number, line in enumerate(results, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                start = (round(float(fields[1]) * units), round(float(fields[2]) * units))
                end = (round(float(fields[4]) * units), round(float(fields[5]) * units))
                current = abs(float(fields[6]))
                if not math.isfinite(current):
                    raise ValueError
                rows.append((fields[0], start, fields[3], end, current))
            except ValueError:
                failures.append(f"{path} line {number} does not parse: {line.strip()}")
    if not rows:
        failures.append(f"{path} holds no resistor")
    return rows


def read_feeds(path):
    if not os.path.isfile(path):
        return None
    text = open(path).read()
    found = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not found:
        return None
    return [(layer, tuple(int(value) for value in corners)) for layer, *corners in
            re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found.group(1))]


# ONE LEVEL AND NET
def check_net(level, net, rows, feeds, library, failures):
    units = net.layout.units
    elements = []
    vias = defaultdict(list)
    for layer0, start, layer1, end, current in rows:
        if layer0 == layer1:
            if layer0 not in library.limits:
                failures.append(f"{level} {net.name}: no current limit for {layer0}")
                continue
            width, source = net.width(layer0, start, end)
            if width is None:
                failures.append(f"{level} {net.name}: no width for the {layer0} resistor "
                                f"{um(start, units)}-{um(end, units)}")
                continue
            limit = library.limits[layer0] * width / units
            elements.append({"layer": layer0, "where": (start, end), "current": current * 1000, "limit": limit,
                             "size": f"{width / units:g} um", "source": source})
            continue
        pair = tuple(sorted((layer0, layer1), key=lambda name: library.metals.index(name)
                            if name in library.metals else -1))
        cut = library.cuts.get(pair)
        if cut is None:
            failures.append(f"{level} {net.name}: {layer0} to {layer1} is not one cut layer")
            continue
        if cut not in library.limits:
            failures.append(f"{level} {net.name}: no current limit for {cut}")
            continue
        vias[cut].append({"where": (start, end), "current": current * 1000})

    # The solver draws a small via array as one resistor, but gives each cut of a large one its own nodes and then
    # merges them onto a few node pairs, which need not be the nearest. So the resistors are summed per array:
    # each belongs to the arrays whose metal holds one of its nodes, and arrays that share a resistor are held
    # together against their cuts.
    arrays_seen = {}
    for cut, resistors in vias.items():
        arrays = net.cuts[cut]
        index = Grid()
        for number, array in enumerate(arrays):
            index.add(array["outline"], number)
        parent = list(range(len(arrays)))

        def root(number):
            while parent[number] != number:
                parent[number] = parent[parent[number]]
                number = parent[number]
            return number

        owners = []
        for resistor in resistors:
            found = sorted({number for point in resistor["where"] for _, number in index.at(*point)})
            if not found:
                found = nearest(index, resistor["where"], round(VIA_REACH * units))
            if not found:
                failures.append(f"{level} {net.name}: no via array of the layout holds the {cut} resistor "
                                f"{um(resistor['where'][0], units)}-{um(resistor['where'][1], units)}")
            for number in found[1:]:
                parent[root(number)] = root(found[0])
            owners.append(found[0] if found else None)
        groups = defaultdict(lambda: {"arrays": set(), "resistors": 0, "current": 0.0})
        for number in range(len(arrays)):
            groups[root(number)]["arrays"].add(number)
        for resistor, owner in zip(resistors, owners):
            if owner is not None:
                group = groups[root(owner)]
                group["resistors"] += 1
                group["current"] += resistor["current"]
        shapes = defaultdict(int)
        for group in groups.values():
            members = [arrays[number] for number in sorted(group["arrays"])]
            if group["resistors"] == 0:
                for array in members:
                    failures.append(f"{level} {net.name}: {array['name']} at {um(array['centre'], units)} has no "
                                    f"{cut} resistor in the results")
                continue
            shapes[len(members), group["resistors"]] += 1
            cuts = sum(array["cuts"] for array in members)
            elements.append({"layer": cut, "where": (members[0]["centre"],) * 2, "current": group["current"],
                             "limit": library.limits[cut] * cuts, "size": f"{cuts} cut" + "s" * (cuts > 1),
                             "source": members[0]["name"] + (f" and {len(members) - 1} more" if len(members) > 1
                                                             else "")})
        arrays_seen[cut] = shapes

    for element in elements:
        element["ratio"] = element["current"] / element["limit"]
        element["classes"] = classify(element, net, feeds, library)
    return elements, arrays_seen


def nearest(index, points, reach):
    best = None
    for x, y in points:
        for bx in range((x - reach) // BIN, (x + reach) // BIN + 1):
            for by in range((y - reach) // BIN, (y + reach) // BIN + 1):
                for rect, number in index.bins.get((bx, by), ()):
                    distance = max(rect[0] - x, x - rect[2], 0) + max(rect[1] - y, y - rect[3], 0)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, number)
    return [best[1]] if best else []


# A memory's hookup runs from its pins through the macro grid's strap to the via onto the core grid (Metal4 pin,
# Via4, Metal5, TopVia1), and a partition's from its pins through the via that lands on them.
HOOKUP = {"memory": 3, "partition": 1}


def classify(element, net, feeds, library):
    start, end = element["where"]
    middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
    order = layer_order(library)
    classes = []
    for kind, instance, master, outline, pin_layers in net.blocks:
        if not inside(outline, middle) or element["layer"] not in order:
            continue
        position = order.index(element["layer"])
        if any(0 <= position - order.index(layer) <= HOOKUP[kind] for layer in pin_layers if layer in order):
            classes.append((kind, instance))
    if feeds:
        for layer, box in feeds:
            if element["layer"] == layer and (inside(box, start) or inside(box, end)):
                classes.append(("feed", ""))
                break
    return classes


def um(point, units):
    return f"({point[0] / units:.2f}, {point[1] / units:.2f})"


def place_text(element, units):
    start, end = element["where"]
    return um(start, units) if start == end else f"{um(start, units)}-{um(end, units)}"


# REPORT
CLASSES = [("memory", "SRAM hookups"), ("partition", "partition supply pins"), ("feed", "at a feed point")]
HEADING = f"{'Layer':<10} {'Count':>7} {'Width/cuts':>10} {'Current mA':>11} {'Limit mA':>9} {'Margin mA':>10} " \
          f"{'Ratio %':>8}  Place"


def row(element, units, count=""):
    return (f"{element['layer']:<10} {count:>7} {element['size']:>10} {element['current']:>11.4f} "
            f"{element['limit']:>9.3f} {element['limit'] - element['current']:>10.3f} "
            f"{100 * element['ratio']:>8.2f}  {place_text(element, units)}")


def layer_order(library):
    order = []
    for below, above in zip(library.metals, library.metals[1:] + [None]):
        order += [below] + ([library.cuts[below, above]] if (below, above) in library.cuts else [])
    return order


def report_level(level, paths, library, nets, out, overs, summary):
    lines = [f"{level} supply current density", "", f"Results {paths['ir']}", f"Layout {paths['def']}", ""]
    worst = None
    for name, (elements, arrays_seen, units) in sorted(nets.items()):
        over = [element for element in elements if element["ratio"] > 1]
        by_layer = defaultdict(list)
        for element in elements:
            by_layer[element["layer"]].append(element)
        for group in by_layer.values():
            group.sort(key=lambda element: -element["ratio"])
        lines += [f"{name}: {len(elements)} segments and via arrays, {len(over)} over the limit", "",
                  "Worst per layer:", "  " + HEADING]
        for layer in layer_order(library):
            if layer in by_layer:
                lines.append("  " + row(by_layer[layer][0], units, str(len(by_layer[layer]))))
        lines += ["", "Via arrays and the resistors that stand for them:"]
        for cut in layer_order(library):
            for (count, resistors), groups in sorted(arrays_seen.get(cut, {}).items()):
                lines.append(f"  {cut}: {groups} x {count} array{'s' * (count > 1)} on {resistors} "
                             f"resistor{'s' * (resistors > 1)}")
        for kind, title in CLASSES:
            chosen = [element for layer in layer_order(library) for element in
                      [element for element in by_layer.get(layer, ())
                       if any(found == kind for found, _ in element["classes"])][:2]]
            if chosen:
                lines += ["", f"Worst places, {title}, two per layer:", "  " + HEADING]
                lines += ["  " + row(element, units) + "  " + owner(element) for element in chosen]
        lines += ["", "Worst places overall:", "  " + HEADING]
        lines += ["  " + row(element, units) + "  " + owner(element)
                  for element in sorted(elements, key=lambda element: -element["ratio"])[:SHOWN]]
        lines.append("")
        for element in over:
            overs.append(f"FAIL {level} {name} {element['layer']} at {place_text(element, units)}: "
                         f"{element['current']:.3f} mA over its {element['limit']:.3f} mA limit "
                         f"({element['size']}, {100 * element['ratio']:.1f}%)")
        if not elements:
            continue
        top = max(elements, key=lambda element: element["ratio"])
        summary.append(f"{level} {name}: worst {brief(top, units)}")
        for kind, title in CLASSES:
            chosen = [element for element in elements if any(found == kind for found, _ in element["classes"])]
            if chosen:
                summary.append(f"  {title}: {brief(max(chosen, key=lambda element: element['ratio']), units)}")
        if worst is None or top["ratio"] > worst[0]["ratio"]:
            worst = (top, f"{level} {name}", units)
    with open(os.path.join(out, f"{level}.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    return worst


def brief(element, units):
    return (f"{element['layer']} at {place_text(element, units)}, {element['current']:.3f} of "
            f"{element['limit']:.3f} mA ({100 * element['ratio']:.1f}%, {element['size']})")


def owner(element):
    instances = sorted({instance for _, instance in element["classes"] if instance})
    return element["source"] + (f" ({', '.join(instances)})" if instances else "")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--level", action="append", nargs=3, required=True, metavar=("NAME", "IR_DIR", "DEF"))
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER",
                        help="block master that is a partition; other blocks are taken as memories")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", type=int, default=140, help="the grade in MHz whose currents are read")
    parser.add_argument("--block-power", nargs=3, metavar=("TOP_REPORT", "BLOCK_REPORT", "COPIES"),
                        help="sign-off reports of the top and of a block that it holds COPIES times")
    args = parser.parse_args()

    library = Library()
    for _, _, def_path in args.level:
        if not os.path.isfile(def_path):
            fail(f"missing DEF {def_path}")
    with open(args.level[0][2]) as first:
        for line in first:
            if line.startswith("UNITS DISTANCE MICRONS"):
                library.units = int(line.split()[3])
                break
    library.read(args.tech_lef, True)
    for path in args.lef:
        library.read(path, False)
    os.makedirs(args.out, exist_ok=True)
    failures = []
    overs = []
    summary = []
    overall = None

    # The top's IR run draws a hardened block's power only from a whole run of that block that passed. Without
    # it the block's copies draw nothing, and the top's grid is judged at too little current.
    if args.block_power:
        top_path, block_path, copies = args.block_power
        power = {}
        for path, figure in ((top_path, "macro_power_mw"), (block_path, "power_mw")):
            try:
                with open(path) as report:
                    power[path] = float(json.load(report)["figures"][figure])
            except (OSError, ValueError, KeyError, TypeError) as error:
                failures.append(f"no {figure} in {path} ({error})")
        if len(power) == 2 and power[top_path] < int(copies) * power[block_path] * 0.999:
            failures.append(f"{top_path}: the top's macros draw {power[top_path]:.2f} mW, less than {copies} copies "
                            f"of the {power[block_path]:.2f} mW in {block_path}, so its currents leave the blocks out")
    for level, ir, def_path in args.level:
        layout = Layout(def_path, library)
        if layout.units != library.units:
            fail(f"{def_path} has {layout.units} database units per um, the first DEF {library.units}")
        results = {}
        if not layout.nets:
            failures.append(f"{level}: {def_path} holds no supply net")
        for name in sorted(layout.nets):
            net = Net(layout, name, set(args.partition))
            rows = read_currents(os.path.join(ir, f"{name}.current.csv"), layout.units, failures)
            feeds = read_feeds(os.path.join(ir, f"{name}.tcl"))
            elements, arrays_seen = check_net(level, net, rows, feeds, library, failures)
            results[name] = (elements, arrays_seen, layout.units)
        worst = report_level(level, {"ir": ir, "def": def_path}, library, results, args.out, overs, summary)
        if worst and (overall is None or worst[0]["ratio"] > overall[0]["ratio"]):
            overall = worst

    for line in failures + overs:
        print(line if line.startswith("FAIL") else "FAIL " + line)
    for line in summary:
        print(line)
    verdict = "FAIL" if failures or overs else "PASS"
    if overall:
        element, where, units = overall
        figure = f"worst {where} {brief(element, units)}"
    else:
        figure = "no resistor checked"
    status = (f"{verdict} current density {args.grade} MHz: {len(overs)} over the limit, {len(failures)} input faults, "
              f"{figure}")
    limits = ", ".join(f"{layer} {library.limits[layer]:g}" + (" mA/um" if layer in library.metals else " mA/cut")
                       for layer in layer_order(library) if layer in library.limits)
    notes = [
        f"Limits from {args.tech_lef} (DCCURRENTDENSITY AVERAGE): {limits}.",
        "A segment may carry the figure times the width of the widest wire or pin shape that holds both its ends, "
        "and a via array the figure times its cuts. The LEF standard reads a cut layer's figure per um², but the "
        "kit gives per-cut figures, so they are taken per cut.",
        "The SG13G2 Process Specification (section 2.15, Maximum Current Densities) lists the same figures, rated "
        "for 11 years at 105 C. The LEF names no temperature, so they are taken to hold at 105 C. The currents are "
        "those of sign-off's static IR run at its typical corner and the workload's power, held to the figures "
        "without derating. Signal nets, AC, RMS and peak current, currents inside macros and cells, and "
        "self-heating are not checked.",
        "The solver draws most via arrays as one resistor, but gives the cuts of some large ones (Via4 onto SRAM "
        "pins) their own nodes and merges them onto a few node pairs. So the check sums the resistors of each "
        "array and counts its cuts from the DEF (ROWCOL). Each level's report lists how many arrays lie on how "
        "many resistors."]
    text = ["Supply current density", ""]
    for note in notes:
        text += textwrap.wrap(note, 110) + [""]
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write("\n".join(text + summary + [""] + [line if line.startswith("FAIL") else "FAIL " + line
                                                        for line in failures + overs] + [status]) + "\n")
    print(status)
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
