import argparse
import os
import re
import sys

RC_CORNERS = {"slow": "max", "typ": "nominal", "fast": "min"}


class CannotRun(Exception):
    pass


def groups(text, keyword):
    """(name, body) of every group 'keyword(name) { ... }' at any depth."""
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise CannotRun(f"{keyword}({match.group(1)}) is not closed")
        found.append((match.group(1), text[match.end():end]))
    return found


def clock_arcs(text):
    """{(clock, output pin): least delay} over the rising-edge arcs of every output pin."""
    arcs = {}
    for pin, body in groups(text, "pin"):
        if not re.search(r"\bdirection\s*:\s*output\s*;", body):
            continue
        for _, timing in groups(body, "timing"):
            related = re.search(r'\brelated_pin\s*:\s*"?(\w+)"?\s*;', timing)
            kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", timing)
            if not related or not kind or kind.group(1) != "rising_edge":
                continue
            values = []
            for table in ("cell_rise", "cell_fall"):
                for _, body_values in groups(timing, table):
                    numbers = re.search(r"values\s*\(([^;]*)\)\s*;", body_values)
                    if not numbers:
                        raise CannotRun(f"{pin}: {table} has no values")
                    values += [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", numbers.group(1))]
            if not values:
                raise CannotRun(f"{pin}: an arc from {related.group(1)} has no delays")
            key = (related.group(1), pin)
            arcs[key] = min(values + ([arcs[key]] if key in arcs else []))
    return arcs


def mean_arrivals(facts_path):
    """{clock: mean arrival at the level's registers} that the SDC session measured."""
    if not os.path.isfile(facts_path):
        raise CannotRun(f"no file {facts_path}")
    means = {}
    with open(facts_path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                if len(fields) != 6:
                    raise CannotRun(f"{facts_path}: unparsed line '{line.strip()}'")
                means[fields[1]] = float(fields[5])
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--logs", required=True, help="folder of the view sessions' logs")
    parser.add_argument("--mode", action="append", dest="modes",
                        help="the functional mode of a grade, whose SDC sessions give the mean clock arrivals")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    args.modes = args.modes or ["func"]

    misses = []
    rows = []
    try:
        for view in args.views:
            corner = re.fullmatch(r"pfb_top_(\w+)\.lib", os.path.basename(view))
            if not corner or corner.group(1) not in RC_CORNERS:
                raise CannotRun(f"{view} is no view of a known corner")
            corner = corner.group(1)
            log = os.path.join(args.logs, f"views_{corner}.log")
            if not os.path.isfile(log):
                raise CannotRun(f"no log {log}")
            with open(log) as text:
                read = re.findall(r"^VIEW (\w+) with (\S+)$", text.read(), re.M)
            expected = (corner, f"pfb_top_{RC_CORNERS[corner]}.spef")
            if read != [expected]:
                misses.append(f"the {corner} view was written with {read or 'no stated parasitics'}, "
                              f"not {expected[1]}")
            with open(view) as text:
                liberty = text.read()
            library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", liberty, re.M)
            if not library or library.group(1) != f"pfb_top_{corner}":
                raise CannotRun(f"{view} is not the library pfb_top_{corner}")
            arcs = clock_arcs(liberty)
            for mode in args.modes:
                means = mean_arrivals(os.path.join(args.work, f"pfb_top_{mode}_{corner}.facts"))
                for clock in ("clk", "ring_clk"):
                    pins = {pin: delay for (related, pin), delay in arcs.items() if related == clock}
                    if not pins:
                        raise CannotRun(f"{view} has no output arc from {clock}")
                    if clock not in means:
                        raise CannotRun(f"no mean arrival of {clock} in {mode} at the {corner} corner")
                    pin = min(pins, key=pins.get)
                    rows.append((corner, mode, clock, len(pins), pin, pins[pin], means[clock]))
                    if pins[pin] <= means[clock]:
                        misses.append(f"{corner}, {mode}: {clock} to {pin} takes {pins[pin]:.3f} ns, no more than "
                                      f"the {means[clock]:.3f} ns that the clock takes to reach the registers")
    except CannotRun as error:
        print(f"HAND-OFF VIEWS CANNOT RUN: {error}")
        return 1

    print("The fastest clock-to-output arc of each timing view (least slew and load) against the mean clock arrival")
    print("at the top's registers at the same corner in each grade's functional mode, in ns. Every arc must hold the")
    print("clock's insertion delay. One set of views serves every grade.")
    print()
    print("%-6s %-8s %-9s %7s %-16s %8s %8s" % ("corner", "mode", "clock", "outputs", "fastest", "arc", "arrival"))
    for row in rows:
        print("%-6s %-8s %-9s %7d %-16s %8.3f %8.3f" % row)
    print()
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"HAND-OFF VIEWS FAILED: {len(misses)} misses")
        return 1
    print(f"HAND-OFF VIEWS PASSED: {len(args.views)} views in {' and '.join(args.modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
