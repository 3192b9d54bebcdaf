import argparse
import csv
import json
import os
import re
import sys

COPIES = 4
RING_PERIOD_NS = 50.0
CORNERS = ("slow", "typ", "fast")
DOMAINS = ("clk", "ring_clk", "none")


class CannotRun(Exception):
    pass


def read_table(path, columns):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise CannotRun(f"{path}: no column {', '.join(missing)}")
        rows = {}
        for row in reader:
            try:
                rows[row["instance"].replace("\\", "")] = row
                for column in columns[1:]:
                    if column.endswith("_w"):
                        float(row[column])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}: unparsed row {row}")
    if not rows:
        raise CannotRun(f"{path}: no instances")
    return rows


def level_sums(domains_path, power_path=None):
    """{domain: dynamic W} and leakage W of one level. The domains come from the project's own run, and the
    power from it too or from sign-off's table of the same instances."""
    own = read_table(domains_path, ["instance", "domain", "internal_w", "switching_w", "leakage_w"])
    power = own if power_path is None else read_table(power_path, ["instance", "internal_w", "switching_w", "leakage_w"])
    if set(own) != set(power):
        only = sorted(set(own) ^ set(power))
        raise CannotRun(f"{domains_path} and {power_path} list other instances, such as {only[0]}")
    dynamic = dict.fromkeys(DOMAINS, 0.0)
    leakage = 0.0
    for name, row in own.items():
        if row["domain"] not in DOMAINS:
            raise CannotRun(f"{domains_path}: {name} has the domain '{row['domain']}'")
        source = power[name]
        dynamic[row["domain"]] += float(source["internal_w"]) + float(source["switching_w"])
        leakage += float(source["leakage_w"])
    return dynamic, leakage


def block_figures(args, grade, corner):
    """The block's power at one grade and corner: the top's own cells and four partition copies."""
    period = args.periods[grade]
    dynamic = dict.fromkeys(DOMAINS, 0.0)
    leakage = 0.0
    for level, copies in (("pfb_top", 1), ("pfb_part", COPIES)):
        run = os.path.join(args.block_power, f"{level}_{grade}_{corner}.tsv")
        signoff = None
        if corner == "typ":
            report = os.path.join(args.signoff, level + ("" if grade == "140" else f"_{grade}"))
            signoff = os.path.join(report, "power", "instances.tsv")
        level_dynamic, level_leakage = level_sums(run, signoff)
        for domain in DOMAINS:
            dynamic[domain] += copies * level_dynamic[domain]
        leakage += copies * level_leakage
    # A cell with no clock at all switches only with constants and scan, which are still in function.
    if abs(dynamic["none"]) > 1e-7:
        raise CannotRun(f"grade {grade}, {corner}: {dynamic['none'] * 1e3:.6f} mW switch with no clock")
    figures = {
        "clk_period_ns": period,
        "clk_dynamic_mw": dynamic["clk"] * 1e3,
        "ring_dynamic_mw": dynamic["ring_clk"] * 1e3,
        "leakage_mw": leakage * 1e3,
        "clk_energy_pj": dynamic["clk"] * 1e3 * period,
        "ring_energy_pj": dynamic["ring_clk"] * 1e3 * RING_PERIOD_NS,
    }
    figures["block_mw"] = figures["clk_dynamic_mw"] + figures["ring_dynamic_mw"] + figures["leakage_mw"]
    return figures


def signoff_block_mw(args, grade):
    """Sign-off's block power of a grade, which the typical figures must add up to."""
    path = os.path.join(args.signoff, "pfb_top" + ("" if grade == "140" else f"_{grade}"), "report.json")
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    with open(path) as handle:
        report = json.load(handle)
    try:
        return float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"{path}: no power_mw figure")


def close_group(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise CannotRun("a group is not closed")


def pin_group(text, cell_start, cell_end, pin):
    match = re.compile(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin)).search(text, cell_start, cell_end)
    if not match:
        raise CannotRun(f"the view has no pin {pin}")
    return match.end() - 1, close_group(text, match.end() - 1)


def power_group(energy_pj):
    half = f"{energy_pj / 2.0:.6f}"
    return ("      internal_power() {\n"
            f"        rise_power(scalar) {{\n          values(\"{half}\");\n        }}\n"
            f"        fall_power(scalar) {{\n          values(\"{half}\");\n        }}\n"
            "      }\n")


def write_view(source, target, figures, commit):
    """The timing view with the block's leakage and, on each clock pin, an internal power table whose rise and
    fall energies add up to the energy per cycle of that clock. Energies are in the library's pJ (pF x V^2)."""
    with open(source) as handle:
        text = handle.read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", text) or \
            not re.search(r'\bvoltage_unit\s*:\s*"?1V"?\s*;', text):
        raise CannotRun(f"{source}: the energy unit is not pF x V^2")
    unit = re.search(r"\bleakage_power_unit\s*:\s*\"?1(pW|nW|uW|mW)\"?\s*;", text)
    if not unit:
        raise CannotRun(f"{source}: no leakage_power_unit")
    scale = {"pW": 1e9, "nW": 1e6, "uW": 1e3, "mW": 1.0}[unit.group(1)]
    if re.search(r"\binternal_power\b|\bcell_leakage_power\b", text):
        raise CannotRun(f"{source}: the view already holds power")
    cell = re.search(r'\bcell\s*\(\s*"?pfb_top"?\s*\)\s*\{', text)
    if not cell:
        raise CannotRun(f"{source}: no cell pfb_top")
    cell_start = cell.end() - 1
    cell_end = close_group(text, cell_start)

    insertions = [(cell_start + 1, f"\n    cell_leakage_power : {figures['leakage_mw'] * scale:.3f};")]
    for pin, key in (("clk", "clk_energy_pj"), ("ring_clk", "ring_energy_pj")):
        _, pin_end = pin_group(text, cell_start, cell_end, pin)
        insertions.append((text.rindex("\n", 0, pin_end) + 1, power_group(figures[key])))
    for position, insert in sorted(insertions, reverse=True):
        text = text[:position] + insert + text[position:]

    note = (f"/* Power generated by scripts/power_views.py at {commit}: leakage {figures['leakage_mw']:.6f} mW, "
            f"clk {figures['clk_energy_pj']:.3f} pJ per cycle, ring_clk {figures['ring_energy_pj']:.3f} pJ per cycle, "
            "at the testbench's sustained workload. */\n")
    first_line_end = text.index("\n") + 1 if text.startswith("/*") else 0
    text = text[:first_line_end] + note + text[first_line_end:]
    with open(target, "w") as handle:
        handle.write(text)


def write_views(args):
    grades = list(args.periods)
    figures = {grade: {corner: block_figures(args, grade, corner) for corner in CORNERS} for grade in grades}
    for grade in grades:
        expected = signoff_block_mw(args, grade)
        found = figures[grade]["typ"]["block_mw"]
        if abs(found - expected) > 1e-6 * expected:
            raise CannotRun(f"grade {grade}: sign-off's instance power adds up to {found:.6f} mW, its report "
                            f"gives {expected:.6f} mW")
    view_grade = grades[0]
    summary = {"commit": args.commit, "view_grade": view_grade, "ring_period_ns": RING_PERIOD_NS,
               "grades": figures}
    for corner in CORNERS:
        write_view(os.path.join(args.views, f"pfb_top_{corner}.lib"), os.path.join(args.out, f"pfb_top_{corner}.lib"),
                   figures[view_grade][corner], args.commit)
    with open(os.path.join(args.out, "power.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    print(f"{'grade':>6} {'corner':>6} {'block mW':>10} {'clk pJ':>10} {'ring_clk pJ':>12} {'leakage mW':>11}")
    for grade in grades:
        for corner in CORNERS:
            row = figures[grade][corner]
            print(f"{grade:>6} {corner:>6} {row['block_mw']:10.3f} {row['clk_energy_pj']:10.2f} "
                  f"{row['ring_energy_pj']:12.3f} {row['leakage_mw']:11.6f}")
    print(f"POWER VIEWS WRITTEN from grade {view_grade}")


READBACK_LINE = re.compile(r"^READBACK (clk|ring_clk) energy_pj (\S+) leakage_mw (\S+) switching_mw (\S+)$")
TOLERANCE = 0.01


def read_readback(path):
    """{clock: (energy pJ, leakage mW)} of one readback session, which must have run to its end."""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    found = {}
    done = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("READBACK "):
                match = READBACK_LINE.match(line.rstrip("\n"))
                if not match:
                    raise CannotRun(f"{path}: unparsed line '{line.strip()}'")
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)), float(match.group(4)))
            elif line.startswith("POWER READBACK DONE"):
                done = True
    if not done or set(found) != {"clk", "ring_clk"}:
        raise CannotRun(f"{path}: the session did not read back both clocks")
    return found


def check_views(args):
    """Each view read back at each grade, held to its own sources: the clk and ring_clk energies and the
    leakage, each within 1%."""
    with open(args.summary) as handle:
        summary = json.load(handle)
    failed = []
    rows = []
    for entry in args.readback:
        grade, corner, path = entry.split("=", 2)
        try:
            source = summary["grades"][grade][corner]
        except KeyError:
            raise CannotRun(f"{args.summary}: no figures for grade {grade}, {corner}")
        found = read_readback(path)
        checks = (("clk energy pJ", found["clk"][0], source["clk_energy_pj"]),
                  ("ring_clk energy pJ", found["ring_clk"][0], source["ring_energy_pj"]),
                  ("leakage mW", found["clk"][1], source["leakage_mw"]))
        for name, value, expected in checks:
            error = (value - expected) / expected if expected else float("inf")
            verdict = "ok" if abs(error) <= TOLERANCE else "FAIL"
            rows.append(f"{grade:>6} {corner:>6} {name:>18} {value:14.6f} {expected:14.6f} {100 * error:+9.3f}% {verdict}")
            if verdict != "ok":
                failed.append(f"grade {grade}, {corner}: {name} {value:.6f} against {expected:.6f}")
        for clock in ("clk", "ring_clk"):
            if found[clock][2] != 0.0 or found[clock][1] != found["clk"][1]:
                failed.append(f"grade {grade}, {corner}: {clock} alone gives switching or another leakage")
    print(f"{'grade':>6} {'corner':>6} {'figure':>18} {'view':>14} {'source':>14} {'error':>10}")
    print("\n".join(rows))
    for line in failed:
        print(f"MISS {line}")
    if failed:
        print("HAND-OFF POWER CHECK FAILED")
        return 1
    print(f"HAND-OFF POWER CHECK PASSED, {len(args.readback)} readbacks within {100 * TOLERANCE:g}%")
    return 0


def fault_view(args):
    """A faulty copy of a good view, to see the check fail on it."""
    with open(args.view) as handle:
        text = handle.read()
    if args.fault == "no_ring_table":
        cell_start = re.search(r'\bcell\s*\(\s*"?pfb_top"?\s*\)\s*\{', text).end() - 1
        pin_start, pin_end = pin_group(text, cell_start, close_group(text, cell_start), "ring_clk")
        table = re.compile(r"\n\s*internal_power\s*\(\s*\)\s*\{").search(text, pin_start, pin_end)
        if not table:
            raise CannotRun(f"{args.view}: ring_clk has no internal power table")
        text = text[:table.start()] + text[close_group(text, table.end() - 1) + 1:]
    elif args.fault == "leakage_in_mw":
        match = re.search(r"cell_leakage_power : ([0-9.]+);", text)
        if not match or "leakage_power_unit : 1pW;" not in text:
            raise CannotRun(f"{args.view}: no leakage in pW")
        text = text.replace(match.group(0), f"cell_leakage_power : {float(match.group(1)) * 1e-9:.9f};")
    elif args.fault == "energy_in_both":
        values = re.findall(r'((?:rise|fall)_power\(scalar\) \{\s*values\(")([0-9.]+)("\))', text)
        if len(values) != 4:
            raise CannotRun(f"{args.view}: {len(values)} power tables, expected 4")
        text = re.sub(r'((?:rise|fall)_power\(scalar\) \{\s*values\(")([0-9.]+)("\))',
                      lambda match: f"{match.group(1)}{2 * float(match.group(2)):.6f}{match.group(3)}", text)
    with open(args.out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="the top's views with the block's power")
    write.add_argument("--block-power", required=True, help="folder of the project's runs by level, grade, corner")
    write.add_argument("--signoff", required=True, help="folder of sign-off's reports")
    write.add_argument("--grade", action="append", required=True, metavar="GRADE=PERIOD_NS",
                       help="each grade with its clk period; the first gives the views' energies")
    write.add_argument("--views", required=True, help="folder of the top's timing views")
    write.add_argument("--out", required=True)
    write.add_argument("--commit", required=True)
    check = commands.add_parser("check", help="hold the views' readback to the sources")
    check.add_argument("--summary", required=True, help="power.json of the write step")
    check.add_argument("readback", nargs="+", metavar="GRADE=CORNER=LOG")
    fault = commands.add_parser("fault", help="a faulty copy of a view")
    fault.add_argument("--fault", required=True, choices=("no_ring_table", "leakage_in_mw", "energy_in_both"))
    fault.add_argument("view")
    fault.add_argument("out")
    args = parser.parse_args()
    try:
        if args.command == "write":
            args.periods = {}
            for entry in args.grade:
                grade, _, period = entry.partition("=")
                args.periods[grade] = float(period)
            write_views(args)
        elif args.command == "check":
            sys.exit(check_views(args))
        else:
            fault_view(args)
    except CannotRun as error:
        print(f"POWER VIEWS: CANNOT RUN: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
