import argparse
import glob
import json
import os
import re
import sys


class CannotRun(Exception):
    pass


def port_names(query):
    match = re.fullmatch(r"\[get_ports (?:\{(.*)\}|(\S+))\]", query)
    if not match:
        raise CannotRun(f"budget on '{query}', which is no list of ports")
    return (match.group(1) or match.group(2)).split()


def sdc_budgets(work, modes):
    """Port budgets from the SDC sessions of the given modes, by level, mode, group, clock, direction and ports.

    Every corner of a level and mode must give the same budgets, since only the reference moves with the corner.
    """
    by_run = {}
    for path in sorted(glob.glob(os.path.join(work, "*.facts"))):
        level = mode = corner = None
        lines = []
        with open(path) as facts:
            for line in facts:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "level":
                    level = fields[1]
                elif fields[0] == "mode":
                    mode = fields[1]
                elif fields[0] == "corner":
                    corner = fields[1]
                elif fields[0] == "budget":
                    if len(fields) != 10:
                        raise CannotRun(f"{path}: unparsed line '{line.strip()}'")
                    lines.append(tuple(fields[1:]))
        if None in (level, mode, corner) or not lines:
            raise CannotRun(f"{path} names no level, mode and corner, or holds no budget")
        if mode in modes:
            by_run.setdefault((level, mode), {})[corner] = lines
    for mode in modes:
        if not any(found == mode for _, found in by_run):
            raise CannotRun(f"no SDC session facts of mode {mode} in {work}")

    budgets = []
    for (level, mode), corners in sorted(by_run.items()):
        first = next(iter(corners.values()))
        for corner, lines in corners.items():
            if lines != first:
                raise CannotRun(f"{level} {mode}: the {corner} corner gives other budgets")
        entries = {}
        for _, _, group, clock, direction, side, value, reference, ports in first:
            key = (group, clock, direction, ports)
            entry = entries.setdefault(key, {
                "level": level, "mode": mode, "group": group, "clock": clock, "direction": direction,
                "ports": port_names(ports),
                "from": "mean clock arrival at the level's registers" if reference == "mean" else "clock edge"})
            entry[f"{side}_ns"] = float(value)
        budgets += entries.values()
    return budgets


def context_margins(path):
    """Worst margin of each partition instance by pin group and item, and the modes of the partition budget check."""
    units = {"late": "ns", "early": "ns", "transition": "ns", "load": "fF"}
    if not os.path.isfile(path):
        raise CannotRun(f"no partition budget table {path}")
    worst = {}
    modes = set()
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[4] not in units:
                raise CannotRun(f"{path}: unparsed line '{line.strip()}'")
            run, instance, group, pin, item, figure, limit, margin = fields
            modes.add(run.split()[0])
            try:
                margin = round(float(margin), 4)
            except ValueError:
                raise CannotRun(f"{path}: unparsed line '{line.strip()}'")
            key = (instance, group, item)
            if key not in worst or margin < worst[key]["margin"]:
                worst[key] = {"instance": instance, "group": group, "item": item, "margin": margin,
                              "unit": units[item], "pin": pin, "run": run}
    if not worst:
        raise CannotRun(f"{path} holds no margin")
    return [worst[key] for key in sorted(worst)], sorted(modes)


def list_table(header, rows):
    lines = ["", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + "\n     - ".join(row))
    return lines


def rst_tables(budgets, margins):
    """Budgets by level and group with one column a mode, and the worst margins by instance and group."""
    lines = []
    modes = sorted({entry["mode"] for entry in budgets})
    for level in sorted({entry["level"] for entry in budgets}):
        rows = {}
        for entry in budgets:
            if entry["level"] != level:
                continue
            key = (entry["group"], " ".join(f"``{port}``" for port in entry["ports"]), f"``{entry['clock']}``",
                   entry["direction"])
            rows.setdefault(key, {})[entry["mode"]] = entry
        table = []
        for key, by_mode in rows.items():
            cells = list(key)
            for mode in modes:
                entry = by_mode.get(mode)
                cells.append("" if entry is None else f"{entry['max_ns']:g} / {entry['min_ns']:g}")
            table.append(cells)
        lines += ["", f"``{level}``"]
        lines += list_table(["Group", "Ports", "Clock", "Direction"] + [f"{mode} max / min (ns)" for mode in modes],
                            table)
    items = ["late", "early", "transition", "load"]
    pivot = {}
    for entry in margins:
        pivot.setdefault((entry["instance"], entry["group"]), {})[entry["item"]] = entry
    table = []
    for (instance, group), by_item in sorted(pivot.items()):
        table.append([f"``{instance}``", group] + [f"{by_item[item]['margin']:.3f}" if item in by_item else ""
                                                   for item in items])
    lines += list_table(["Instance", "Group", "Late (ns)", "Early (ns)", "Transition (ns)", "Load (fF)"], table)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the SDC sessions' facts")
    parser.add_argument("--grade", type=int, required=True, help="the grade in MHz")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's core period")
    parser.add_argument("--modes", nargs="+", required=True, help="the grade's functional mode and shift")
    parser.add_argument("--margins", required=True, help="per-pin table of the partition budget check")
    parser.add_argument("--verdict", required=True, help="report of the same check")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rst", action="store_true", help="also print the tables for the integration notes")
    args = parser.parse_args()

    try:
        budgets = sdc_budgets(args.work, args.modes)
        margins, modes = context_margins(args.margins)
        if modes != sorted(args.modes):
            raise CannotRun(f"{args.margins} holds the modes {' '.join(modes)}, not {' '.join(args.modes)}")
        if not os.path.isfile(args.verdict):
            raise CannotRun(f"no report {args.verdict}")
        with open(args.verdict) as report:
            verdicts = [line.strip() for line in report if line.startswith("PARTITION BUDGETS ")]
        if len(verdicts) != 1 or "CANNOT RUN" in verdicts[0]:
            raise CannotRun(f"{args.verdict} has no verdict of the partition budget check")
        if not verdicts[0].startswith(f"PARTITION BUDGETS {args.grade} MHz "):
            raise CannotRun(f"{args.verdict} judges another grade than {args.grade} MHz: {verdicts[0]}")
    except CannotRun as error:
        print(f"HAND-OFF BUDGETS CANNOT RUN: {error}")
        return 1

    with open(args.output, "w") as out:
        json.dump({
            "commit": args.commit,
            "grade_mhz": args.grade,
            "clk_period_ns": args.period_ns,
            "modes": args.modes,
            "note": "An input's max is its latest arrival and its min its earliest, after the clock edge. An "
                    "output's max is the time taken outside before the next edge and its min the hold time "
                    "outside. Both count from the mean clock arrival at the registers of the level named.",
            "budgets": budgets,
            "partition_check": verdicts[0],
            "partition_contexts": margins,
        }, out, indent=1)
        out.write("\n")
    if args.rst:
        print(rst_tables(budgets, margins))
    print(f"HAND-OFF BUDGETS {args.grade} MHz: {len(budgets)} port groups, {len(margins)} context margins, written to "
          f"{args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
