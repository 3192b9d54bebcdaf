#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])
METAL_LIMIT = 200.0


def fail(message):
    sys.exit(f"antenna check: {message}")


# REPORT DATABASE
def cumulative_ratio(rule):
    """Property that holds the ratio a rule compared, as the deck names it."""
    match = re.fullmatch(r"Ant\.[be]_(\w+)", rule)
    if match:
        index = METALS.index(match.group(1))
        return "m1_ratio" if index == 0 else "sum_m1_" + ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"][index]
    match = re.fullmatch(r"Ant\.[df]_(\w+)", rule)
    if match:
        index = VIAS.index(match.group(1))
        return "sum_v1" if index == 0 else "sum_v1_" + ["v1", "v2", "v3", "v4", "tv1", "tv2"][index]
    return None


def parse_transform(text):
    """A report reference's transformation, such as 'r90 *1 10,20' or 'm45 *1 0,5'."""
    match = re.fullmatch(r"\s*([rm])(\d+)\s+\*([\d.]+)\s+(-?[\d.e+-]+),(-?[\d.e+-]+)\s*", text)
    if not match:
        fail(f"transformation '{text}' not understood")
    mirror, angle, scale, dx, dy = match.groups()
    if float(scale) != 1.0:
        fail(f"magnified reference '{text}'")
    angle = int(angle)

    def apply(x, y):
        if mirror == "m":
            # mirror at the line through the origin at angle/2 degrees
            x, y = {0: (x, -y), 45: (y, x), 90: (-x, y), 135: (-y, -x)}[angle]
        else:
            x, y = {0: (x, y), 90: (-y, x), 180: (-x, -y), 270: (y, -x)}[angle]
        return x + float(dx), y + float(dy)
    return apply


def read_report(path, top_cell):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = {category.findtext("name") for category in root.iterfind("categories/category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"{path} lacks the rules {', '.join(missing)}")

    references = defaultdict(list)
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name")
        if cell.findtext("variant"):
            name += ":" + cell.findtext("variant")
        for reference in cell.iterfind("references/reference"):
            references[name].append((reference.findtext("parent"), parse_transform(reference.findtext("trans"))))

    def placements(cell, x, y):
        if cell == top_cell:
            return [(x, y)]
        if not references[cell]:
            fail(f"cell {cell} of {path} is not placed in {top_cell}")
        found = []
        for parent, transform in references[cell]:
            found += placements(parent, *transform(x, y))
        return found

    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell").strip("'")
        shape = None
        values = {}
        for value in item.iterfind("values/value"):
            text = value.text or ""
            named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif re.match(r"(polygon|box|edge|edge-pair|path): ", text):
                shape = text
        if shape is None:
            fail(f"a marker of {rule} in {path} has no shape")
        points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.e+-]+,-?[\d.e+-]+", shape)]
        if not points:
            fail(f"marker shape '{shape}' not understood")
        x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
        y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        name = cumulative_ratio(rule)
        ratio = values.get(name) if name else None
        for top_x, top_y in placements(cell, x, y):
            markers.append({"rule": rule, "x": top_x, "y": top_y, "ratio": ratio})
    return markers


# LAYOUT LOOKUP
def read_lefs(paths):
    sizes = {}
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "INPUT"] and pin:
                    inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, inputs


class Placed:
    BIN = 20.0

    def __init__(self, path, sizes):
        self.instances = {}
        self.bins = defaultdict(list)
        self.pins = defaultdict(list)
        text = open(path).read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            fail(f"{path} has no UNITS")
        scale = float(units.group(1))
        components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
        nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
        if not components or not nets:
            fail(f"{path} has no COMPONENTS or NETS section")
        for entry in components.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              entry, re.S)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"{path}: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(x) / scale, int(y) / scale
            self.instances[name] = (master, x, y, orient, width, height)
            for column in range(int(x // self.BIN), int((x + width) // self.BIN) + 1):
                for row in range(int(y // self.BIN), int((y + height) // self.BIN) + 1):
                    self.bins[column, row].append(name)
        for entry in nets.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                self.pins[component].append((pin, match.group(1)))

    def find(self, x, y):
        for name in self.bins.get((int(x // self.BIN), int(y // self.BIN)), []):
            master, left, bottom, orient, width, height = self.instances[name]
            if left <= x <= left + width and bottom <= y <= bottom + height:
                return name
        return None

    def local(self, name, x, y):
        """A point inside a placed instance, in its master's coordinates."""
        master, left, bottom, orient, width, height = self.instances[name]
        u, v = x - left, y - bottom
        return {"N": (u, v), "S": (width - u, height - v), "FN": (width - u, v), "FS": (u, height - v),
                "W": (v, width - u), "E": (height - v, u), "FW": (v, u), "FE": (height - v, width - u)}[orient]


def locate(marker, top, parts, inputs):
    """Hierarchical name of the gate's instance, its cell and the nets on its inputs."""
    name = top.find(marker["x"], marker["y"])
    path, level = "", top
    while name is not None:
        master = level.instances[name][0]
        if master in parts:
            x, y = level.local(name, marker["x"], marker["y"])
            path += name + "/"
            level = parts[master]
            marker = {"x": x, "y": y}
            name = level.find(x, y)
            continue
        nets = [f"{pin}={net}" for pin, net in level.pins[name] if pin in inputs[master]]
        return f"{path}{name} ({master}) {' '.join(nets)}"
    return f"{path}no instance found"


# CHECK
def read_log(path):
    """Gate count of the deck's run, so that an empty or wrong layout cannot pass."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"gatpoly_drw has (\d+) polygons", text)
    if not match:
        fail(f"{path} gives no count of GatPoly polygons")
    if int(match.group(1)) == 0:
        fail(f"{path}: the layout has no GatPoly")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--list", required=True, help="file for one line a marker")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--part", action="append", default=[], metavar="MASTER=DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--allowance", type=float, default=METAL_LIMIT,
                        help="highest cumulative metal ratio that may stand")
    args = parser.parse_args()

    read_log(args.log)
    markers = read_report(args.report, args.top_cell)
    top = parts = inputs = None
    if args.def_file and markers:
        sizes, inputs = read_lefs(args.lef)
        top = Placed(args.def_file, sizes)
        parts = {}
        for entry in args.part:
            master, path = entry.split("=", 1)
            parts[master] = Placed(path, sizes)

    violations = Counter()
    standing = Counter()
    gates = set()
    shown = 0
    with open(args.list, "w") as listing:
        for marker in sorted(markers, key=lambda m: (m["rule"], m["x"], m["y"])):
            stands = (marker["rule"].startswith("Ant.b_") and marker["ratio"] is not None
                      and marker["ratio"] <= args.allowance)
            (standing if stands else violations)[marker["rule"]] += 1
            ratio = "ratio -" if marker["ratio"] is None else f"ratio {marker['ratio']:.1f}"
            where = locate(marker, top, parts, inputs) if top else ""
            line = (f"{'stands' if stands else 'VIOLATION'} {marker['rule']} at ({marker['x']:.2f}, "
                    f"{marker['y']:.2f}) {ratio} {where}").rstrip()
            print(line, file=listing)
            if not stands:
                gates.add(where or (round(marker["x"], 1), round(marker["y"], 1)))
            if not stands and shown < 10:
                print(line)
                shown += 1

    for rule in sorted(set(violations) | set(standing)):
        print(f"{rule}: {violations[rule]} violations, {standing[rule]} within the allowance")
    total = sum(violations.values())
    print(f"antenna check: {len(markers)} markers, {total} violations on {len(gates)} instances, "
          f"{sum(standing.values())} metal ratios above {METAL_LIMIT:.0f} up to {args.allowance:.0f}; "
          f"every marker in {args.list}")
    if total:
        sys.exit(1)
    print("ANTENNA CHECK PASS")


if __name__ == "__main__":
    main()
