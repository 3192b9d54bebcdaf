#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from collections import Counter

EDGE_NAMES = {"W": "west", "S": "south", "E": "east", "N": "north"}
EDGE_ORDER = "WSEN"


class PlanError(Exception):
    pass


# DEF READING
# Only the header and the PINS section are read. Every option of a pin statement must be known, so that a
# shape or a placement is never dropped unseen.
def def_tokens(path):
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0]
            for token in line.split():
                yield number, token


def transform(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def read_point(tokens, path):
    try:
        _, opening = next(tokens)
        _, x = next(tokens)
        _, y = next(tokens)
        number, closing = next(tokens)
        if opening != "(" or closing != ")":
            raise PlanError(f"{path}:{number}: expected ( x y )")
        return int(x), int(y)
    except StopIteration:
        raise PlanError(f"{path}: ends inside a point")
    except ValueError:
        raise PlanError(f"{path}:{number}: a coordinate is not an integer")


def parse_pin(statement, path):
    words = iter(statement)
    name = next(words)[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
    port = None

    def new_port():
        entry = {"shapes": [], "place": None}
        pin["ports"].append(entry)
        return entry

    for line, word in words:
        if word != "+":
            raise PlanError(f"{path}:{line}: pin {name}: unexpected '{word}'")
        line, keyword = next(words)
        if keyword == "NET":
            next(words)
        elif keyword == "SPECIAL":
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = next(words)[1]
        elif keyword == "USE":
            pin["use"] = next(words)[1]
        elif keyword == "PORT":
            port = new_port()
        elif keyword == "LAYER":
            port = port or new_port()
            layer = next(words)[1]
            lookahead = next(words)
            while lookahead[1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                next(words)
                lookahead = next(words)
            if lookahead[1] != "(":
                raise PlanError(f"{path}:{lookahead[0]}: pin {name}: no rectangle after LAYER {layer}")
            corner = read_point(iter([lookahead] + [next(words) for _ in range(3)]), path)
            other = read_point(words, path)
            port["shapes"].append((layer, corner, other))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            port = port or new_port()
            point = read_point(words, path)
            orient = next(words)[1]
            if orient not in ("N", "W", "S", "E", "FN", "FW", "FS", "FE"):
                raise PlanError(f"{path}:{line}: pin {name}: unknown orientation {orient}")
            port["place"] = (point, orient)
        else:
            raise PlanError(f"{path}:{line}: pin {name}: option {keyword} is not understood")
    return pin


def read_def(path):
    tokens = def_tokens(path)
    units = None
    die = None
    pins = None
    expected = None
    for number, token in tokens:
        if token == "UNITS":
            words = [next(tokens)[1] for _ in range(3)]
            if words[:2] != ["DISTANCE", "MICRONS"]:
                raise PlanError(f"{path}:{number}: unexpected UNITS line")
            units = int(words[2])
        elif token == "DIEAREA":
            points = []
            while True:
                number, word = next(tokens)
                if word == ";":
                    break
                if word != "(":
                    raise PlanError(f"{path}:{number}: DIEAREA is not a list of points")
                x, y = next(tokens)[1], next(tokens)[1]
                next(tokens)
                points.append((int(x), int(y)))
            xs = sorted({x for x, _ in points})
            ys = sorted({y for _, y in points})
            if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                raise PlanError(f"{path}:{number}: the die is not a rectangle")
            die = (xs[0], ys[0], xs[1], ys[1])
        elif token == "PINS":
            expected = int(next(tokens)[1])
            pins = read_pins(tokens, path)
            break
    if units is None or die is None or pins is None:
        raise PlanError(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(pins) != expected:
        raise PlanError(f"{path}: PINS announces {expected} pins and holds {len(pins)}")
    return units, die, pins


def read_pins(tokens, path):
    pins = []
    statement = []
    start = None
    for number, token in tokens:
        if token == "END" and not statement:
            if next(tokens)[1] != "PINS":
                raise PlanError(f"{path}:{number}: END without PINS")
            return pins
        if token == ";":
            if statement:
                if statement[0][1] != "-":
                    raise PlanError(f"{path}:{start}: a pin statement must begin with '-'")
                try:
                    pins.append(parse_pin(statement[1:], path))
                except StopIteration:
                    raise PlanError(f"{path}:{start}: a pin statement ends early")
            statement = []
            continue
        if not statement:
            start = number
        statement.append((number, token))
    raise PlanError(f"{path}: no END PINS")


# ABSTRACT READING
# The abstract is what the chip reads, so each of its pins must hold the shapes of the routed DEF.
def read_lef(path):
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                name = words[1]
                pins[name] = {"direction": None, "shapes": []}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    raise PlanError(f"{path}:{number}: unparsed RECT line")
                xl, yl, xh, yh = (float(value) for value in values)
                pins[name]["shapes"].append((layer, min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh)))
            elif name and words[0] == "POLYGON":
                raise PlanError(f"{path}:{number}: pin {name} has a polygon, which the plan cannot list")
    if size is None or not pins:
        raise PlanError(f"{path}: no SIZE or no pins")
    return size, pins


# GEOMETRY
def pin_shapes(pin, units, die, path):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise PlanError(f"{path}: pin {pin['name']} is not placed")
        (px, py), orient = port["place"]
        for layer, first, second in port["shapes"]:
            corners = [transform(orient, *first), transform(orient, *second)]
            xl = min(x for x, _ in corners) + px - die[0]
            xh = max(x for x, _ in corners) + px - die[0]
            yl = min(y for _, y in corners) + py - die[1]
            yh = max(y for _, y in corners) + py - die[1]
            shapes.append((layer, xl / units, yl / units, xh / units, yh / units))
    if not shapes:
        raise PlanError(f"{path}: pin {pin['name']} has no shape")
    return shapes


def edge_of(name, shape, width, height, path):
    _, xl, yl, xh, yh = shape
    edges = [edge for edge, touches in (("W", xl <= 0), ("S", yl <= 0), ("E", xh >= width), ("N", yh >= height))
             if touches]
    if not edges:
        raise PlanError(f"{path}: pin {name} is not on an edge")
    if len(edges) > 1:
        raise PlanError(f"{path}: pin {name} sits on a corner ({' and '.join(edges)})")
    return edges[0]


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def compare_abstract(level, signals, supplies, lef_path):
    size, abstract = read_lef(lef_path)
    if abs(size[0] - level["width"]) > 1e-3 or abs(size[1] - level["height"]) > 1e-3:
        raise PlanError(f"{lef_path}: size {size[0]} x {size[1]} differs from the DEF's die")
    routed = {pin["name"]: pin for pin in signals + supplies}
    missing = sorted(set(routed) ^ set(abstract))
    if missing:
        raise PlanError(f"{lef_path}: pins {', '.join(missing[:5])} are in only one of the abstract and the DEF")
    for name, pin in routed.items():
        ours = sorted((layer, round(xl, 3), round(yl, 3), round(xh, 3), round(yh, 3))
                      for layer, xl, yl, xh, yh in pin["shapes"])
        theirs = sorted((layer, round(xl, 3), round(yl, 3), round(xh, 3), round(yh, 3))
                        for layer, xl, yl, xh, yh in abstract[name]["shapes"])
        if ours != theirs:
            raise PlanError(f"{lef_path}: pin {name} has other shapes in the abstract than in the DEF")
        if abstract[name]["direction"] != pin["direction"]:
            raise PlanError(f"{lef_path}: pin {name} has another direction in the abstract")


# LEVEL
def read_level(def_path, lef_path):
    units, die, pins = read_def(def_path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signals = []
    supplies = []
    for pin in pins:
        shapes = pin_shapes(pin, units, die, def_path)
        for layer, xl, yl, xh, yh in shapes:
            if xl < 0 or yl < 0 or xh > width or yh > height or xl >= xh or yl >= yh:
                raise PlanError(f"{def_path}: pin {pin['name']} has a shape outside the die or of no area")
        entry = {"name": pin["name"], "direction": pin["direction"], "use": pin["use"], "shapes": shapes}
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            raise PlanError(f"{def_path}: pin {pin['name']} has no direction")
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(entry)
            continue
        if len(shapes) != 1:
            raise PlanError(f"{def_path}: signal pin {pin['name']} has {len(shapes)} shapes, and the plan lists one")
        shape = shapes[0]
        entry["layer"] = shape[0]
        entry["edge"] = edge_of(pin["name"], shape, width, height, def_path)
        entry["x"] = (shape[1] + shape[3]) / 2
        entry["y"] = (shape[2] + shape[4]) / 2
        entry["width"] = shape[3] - shape[1]
        entry["height"] = shape[4] - shape[2]
        entry["bus"], entry["bit"] = split_bit(pin["name"])
        signals.append(entry)

    # Two signal pins on one layer must never touch.
    for index, first in enumerate(signals):
        _, axl, ayl, axh, ayh = first["shapes"][0]
        for second in signals[index + 1:]:
            layer, bxl, byl, bxh, byh = second["shapes"][0]
            if layer == first["layer"] and axl < bxh and bxl < axh and ayl < byh and byl < ayh:
                raise PlanError(f"{def_path}: pins {first['name']} and {second['name']} overlap")

    level = {"design": None, "width": width, "height": height, "signals": signals, "supplies": supplies,
             "abstract": lef_path}
    with open(def_path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                level["design"] = line.split()[1]
                break
    if lef_path:
        compare_abstract(level, signals, supplies, lef_path)
    return level


# BUSES
def along(pin):
    return pin["y"] if pin["edge"] in "WE" else pin["x"]


def buses_of(signals):
    buses = {}
    for pin in signals:
        buses.setdefault(pin["bus"], []).append(pin)
    for members in buses.values():
        members.sort(key=lambda pin: -1 if pin["bit"] is None else pin["bit"])
        if len({pin["bit"] is None for pin in members}) > 1:
            raise PlanError(f"{members[0]['bus']} is both a bus and a single pin")
    return sorted(buses.values(), key=lambda members: (EDGE_ORDER.index(members[0]["edge"]),
                                                      min(along(pin) for pin in members)))


def pitch_text(members):
    if len(members) == 1:
        return "", ""
    steps = []
    for first, second in zip(members, members[1:]):
        label = f"{first['bit']} to {second['bit']}"
        if first["edge"] != second["edge"]:
            steps.append((label, None))
        else:
            steps.append((label, round(abs(along(second) - along(first)), 3)))
    distances = Counter(step for _, step in steps if step is not None)
    if not distances:
        return "", "; ".join(f"{label}: other edge" for label, _ in steps)
    usual = distances.most_common(1)[0][0]
    exceptions = [f"{label}: {'other edge' if step is None else f'{step:.2f}'}" for label, step in steps
                  if step != usual]
    return f"{usual:.2f}", "; ".join(exceptions)


def edges_text(members):
    edges = []
    for pin in members:
        if EDGE_NAMES[pin["edge"]] not in edges:
            edges.append(EDGE_NAMES[pin["edge"]])
    return ", ".join(edges)


# RST OUTPUT
def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    widths = [max(width, 1) for width in widths]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell) for cell in row]
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def supply_rows(supplies):
    rows = []
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        upright = [shape[4] - shape[2] > shape[3] - shape[1] for shape in pin["shapes"]]
        if len(layers) != 1 or len(set(upright)) != 1:
            raise PlanError(f"supply pin {pin['name']} mixes layers or directions, and the plan lists straps")
        if upright[0]:
            centers = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
            widths = {round(shape[3] - shape[1], 3) for shape in pin["shapes"]}
            spans = {(round(shape[2], 3), round(shape[4], 3)) for shape in pin["shapes"]}
            axis, across = "x", "y"
        else:
            centers = sorted((shape[2] + shape[4]) / 2 for shape in pin["shapes"])
            widths = {round(shape[4] - shape[2], 3) for shape in pin["shapes"]}
            spans = {(round(shape[1], 3), round(shape[3], 3)) for shape in pin["shapes"]}
            axis, across = "y", "x"
        steps = Counter(round(second - first, 3) for first, second in zip(centers, centers[1:]))
        pitch = "; ".join(f"{step:.2f}" + (f" ({count}x)" if len(steps) > 1 else "")
                          for step, count in sorted(steps.items()))
        rows.append([pin["name"], pin["direction"].lower(), layers[0],
                     "north-south" if upright[0] else "east-west", len(centers),
                     "; ".join(f"{width:.2f}" for width in sorted(widths)), pitch,
                     f"{axis} {centers[0]:.3f} to {centers[-1]:.3f}",
                     "; ".join(f"{across} {low:.3f} to {high:.3f}" for low, high in sorted(spans))])
    return rows


def level_text(level):
    lines = []
    title = f"``{level['design']}``"
    lines += [title, "-" * len(title), ""]
    lines += paragraph(f"The die is {level['width']:.3f} x {level['height']:.3f} um. "
                       f"It has {len(level['signals'])} signal pins and {len(level['supplies'])} supply pins.")

    buses = buses_of(level["signals"])
    lines += paragraph("Signal pins by bus. The pitch is the usual spacing of consecutive bits along the edge, "
                       "and the exceptions list every other step.")
    rows = []
    for members in buses:
        pitch, exceptions = pitch_text(members)
        first, last = members[0], members[-1]
        name = first["bus"] if first["bit"] is None else f"{first['bus']}[{last['bit']}:{first['bit']}]"
        rows.append([name, len(members), first["direction"].lower(), edges_text(members),
                     ", ".join(sorted({pin["layer"] for pin in members})),
                     f"{first['x']:.3f}, {first['y']:.3f}",
                     f"{last['x']:.3f}, {last['y']:.3f}" if len(members) > 1 else "", pitch, exceptions])
    lines += simple_table(["Bus", "Pins", "Direction", "Edge", "Layer", "Lowest bit (x, y)", "Highest bit (x, y)",
                           "Pitch", "Exceptions"], rows)
    lines.append("")

    lines += paragraph("Every signal pin, in the same order.")
    rows = []
    for members in buses:
        for pin in members:
            rows.append([pin["name"], pin["direction"].lower(), EDGE_NAMES[pin["edge"]], pin["layer"],
                         f"{pin['x']:.3f}", f"{pin['y']:.3f}", f"{pin['width']:.3f}", f"{pin['height']:.3f}"])
    lines += simple_table(["Pin", "Direction", "Edge", "Layer", "x", "y", "Width", "Height"], rows)
    lines.append("")

    lines += paragraph("Supply pins are straps over the block rather than edge pins. Positions are strap centers.")
    lines += simple_table(["Pin", "Direction", "Layer", "Straps run", "Straps", "Width", "Pitch", "Centers",
                           "Extent"], supply_rows(level["supplies"]))
    lines.append("")
    return lines


def document(levels, commit):
    lines = [f".. Generated by scripts/pin_plan.py from the routed DEF at commit {commit}. Do not edit by hand.", "",
             "Pin plan", "========", ""]
    checked = ", and checked against each level's abstract" if all(level["abstract"] for level in levels) else ""
    lines += paragraph(f"These tables were generated by ``scripts/pin_plan.py`` (``make pin-plan``) from the routed "
                       f"DEF of each level at commit {commit}{checked}. Positions are pin centers in um from the "
                       f"lower left corner of the die, with the block unrotated. Widths and heights are the pin "
                       f"shape's extent in x and y.")
    for level in levels:
        lines += level_text(level)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DEF", "LEF"),
                        help="a routed DEF and its abstract, or - for none")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        sys.exit(f"pin plan: '{args.commit}' is not a commit hash")
    try:
        levels = [read_level(def_path, None if lef_path == "-" else lef_path) for def_path, lef_path in args.level]
    except (PlanError, OSError, StopIteration, ValueError, KeyError) as error:
        sys.exit(f"PIN PLAN FAILED: {error or type(error).__name__}")
    text = document(levels, args.commit)
    temporary = args.output + ".new"
    with open(temporary, "w") as out:
        out.write(text)
    os.replace(temporary, args.output)
    for level in levels:
        print(f"{level['design']}: {len(level['signals'])} signal pins, {len(level['supplies'])} supply pins")
    print(f"PIN PLAN written to {args.output}")


if __name__ == "__main__":
    main()
