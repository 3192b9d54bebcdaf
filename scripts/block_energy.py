import argparse
import json
import os
import re
import sys

COPIES = ("part0", "part1", "part2", "part3")
CORNERS = ("slow", "typ", "fast")
NONE_LIMIT_MW = 1e-4


class CannotRun(Exception):
    pass


# WINDOW CHECK
# A window of steady shifting must hold no change to or from X or Z: the power runs count every such change
# as half a transition. A signal that is unknown from the window's start and never changes is only counted, since it
# adds no transition (the unread port A outputs of the two-port SRAMs and nets that the netlist leaves open).
# The cell models' timing-check notifiers stay unknown without specify blocks and are left out of the count.
def check_vcd(args):
    names = {}
    scope = []
    scale_ps = None
    initial = {}
    in_initial = False
    first_time = None
    time = None
    current = {}
    changes = {}
    with open(args.vcd, "rb") as dump:
        for line in dump:
            head = line[:1]
            if head == b"$":
                if line.startswith(b"$scope"):
                    scope.append(line.split()[2].decode())
                elif line.startswith(b"$upscope"):
                    scope.pop()
                elif line.startswith(b"$var"):
                    words = line.split()
                    names.setdefault(words[3], "/".join(scope + [words[4].decode()]))
                elif line.startswith(b"$timescale"):
                    unit = re.match(rb"\$timescale\s+1\s*ps\s+\$end", line)
                    if not unit:
                        raise CannotRun(f"{args.vcd}: timescale is not 1 ps")
                    scale_ps = 1
                elif line.startswith(b"$dumpvars"):
                    in_initial = True
                elif line.startswith(b"$end"):
                    in_initial = False
                continue
            if head == b"#":
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                continue
            if head in b"bB":
                value, ident = line[1:].split()
            elif head in b"01xXzZ":
                value, ident = line[:1], line[1:].strip()
            else:
                continue
            unknown = any(bit in b"xXzZ" for bit in value)
            if in_initial:
                initial[ident] = unknown
            elif unknown or current.get(ident, initial.get(ident)):
                changes.setdefault(ident, []).append(time)
            if not in_initial:
                current[ident] = unknown
    if scale_ps is None or first_time is None or not names:
        raise CannotRun(f"{args.vcd}: no timescale, no signals or no time")
    span_ns = (time - first_time) / 1000.0
    cycles = span_ns / args.period_ns
    constant = sum(1 for ident, unknown in initial.items()
                   if unknown and ident not in changes and not names.get(ident, "").endswith("/notifier"))
    print(f"{args.vcd}: {first_time / 1000.0:.1f} to {time / 1000.0:.1f} ns, {cycles:.2f} cycles of "
          f"{args.period_ns:g} ns, {len(names)} signals")
    print(f"unknown through the whole window: {constant} signals")
    if abs(cycles - args.cycles) > 0.01:
        print(f"VCD CHECK FAILED: the window holds {cycles:.2f} cycles, not {args.cycles}")
        return 1
    if changes:
        for ident in sorted(changes, key=lambda name: changes[name][0])[:10]:
            print(f"X change: {names.get(ident, ident)} at {changes[ident][0] / 1000.0:.3f} ns, "
                  f"{len(changes[ident])} in all")
        print(f"VCD CHECK FAILED: {sum(len(times) for times in changes.values())} X or Z changes on "
              f"{len(changes)} signals")
        return 1
    print("VCD CHECK PASSED: no X or Z change in the window")
    return 0


# ENERGY TABLE
LOG_LINE = re.compile(r"^(ANNOTATED ([0-9.]+)% of \d+ pins|DYNAMIC (clk|ring_clk|none) (-?[0-9.]+) mW|"
                      r"LEAKAGE (-?[0-9.]+) mW)$")


def read_run(path):
    """{clk, ring_clk, none, leakage, annotated} of one block power run, in mW and %, which must have ended."""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    figures = {}
    done = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = LOG_LINE.match(line)
            if match and match.group(2):
                figures["annotated"] = float(match.group(2))
            elif match and match.group(3):
                figures[match.group(3)] = float(match.group(4))
            elif match and match.group(5):
                figures["leakage"] = float(match.group(5))
            elif line == "BLOCK POWER DONE":
                done = True
    missing = {"annotated", "clk", "ring_clk", "none", "leakage"} - set(figures)
    if not done or missing:
        raise CannotRun(f"{path}: the run did not end or gives no {', '.join(sorted(missing))}")
    if abs(figures["none"]) > NONE_LIMIT_MW:
        raise CannotRun(f"{path}: {figures['none']:.6f} mW switch with no clock")
    return figures


def block_sum(runs, stem):
    """The top's own run and one run of each copy, added."""
    total = dict.fromkeys(("clk", "ring_clk", "leakage"), 0.0)
    levels = {"top": read_run(os.path.join(runs, f"pfb_top_{stem}.log"))}
    for copy in COPIES:
        levels[copy] = read_run(os.path.join(runs, f"pfb_part_{stem}_{copy}.log"))
    for figures in levels.values():
        for key in total:
            total[key] += figures[key]
    return total, levels


def workload_figures(args):
    if not args.power_json or not os.path.isfile(args.power_json):
        return None
    with open(args.power_json) as handle:
        summary = json.load(handle)
    try:
        return {grade: {corner: float(summary["grades"][grade][corner]["clk_energy_pj"]) for corner in CORNERS}
                for grade in args.periods}
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"{args.power_json}: no clk_energy_pj for every grade and corner")


def partition_workload(args, grade, corner):
    """A partition's clk energy per cycle at the sustained workload, from the block power run of that grade."""
    path = os.path.join(args.block_power, f"pfb_part_{grade}_{corner}.log") if args.block_power else ""
    if not path or not os.path.isfile(path):
        return None
    return read_run(path)["clk"] * args.periods[grade]


def table(args):
    workload = workload_figures(args)
    shift_period = args.shift_period_ns
    print(f"Idle: clk-domain energy per clk cycle with in_valid low. Shift: energy of both clocks per shift cycle "
          f"({shift_period:g} ns).")
    print("Leakage apart, from the idle runs. Workload: the views' clk energy per cycle "
          f"({args.power_json if workload else 'no power.json, not compared'}).")
    print()
    print(f"{'grade':>6} {'corner':>6} {'idle pJ':>10} {'shift pJ':>10} {'leakage mW':>11} {'workload pJ':>12} "
          f"{'idle %':>7} {'shift %':>8}")
    rows = []
    for grade, period in args.periods.items():
        for corner in CORNERS:
            idle, _ = block_sum(args.runs, f"{grade}_{corner}_idle")
            shift, _ = block_sum(args.runs, f"{args.shift_grade}_{corner}_shift")
            idle_pj = idle["clk"] * period
            shift_pj = (shift["clk"] + shift["ring_clk"]) * shift_period
            work_pj = workload[grade][corner] if workload else None
            rows.append((grade, corner, idle_pj, shift_pj, idle["leakage"], work_pj))
            ratios = (f"{100 * idle_pj / work_pj:7.2f} {100 * shift_pj / work_pj:8.1f}" if work_pj
                      else f"{'-':>7} {'-':>8}")
            work = f"{work_pj:12.2f}" if work_pj else f"{'-':>12}"
            print(f"{grade:>6} {corner:>6} {idle_pj:10.2f} {shift_pj:10.2f} {idle['leakage']:11.6f} {work} {ratios}")

    print()
    print("By level (mW; energies in pJ per cycle of their clock):")
    print(f"{'run':>16} {'level':>6} {'clk mW':>10} {'ring mW':>9} {'leak mW':>9} {'annotated':>9} {'pJ/cycle':>9}")
    for grade, period in list(args.periods.items()) + [(None, shift_period)]:
        for corner in CORNERS:
            stem = f"{grade}_{corner}_idle" if grade else f"{args.shift_grade}_{corner}_shift"
            _, levels = block_sum(args.runs, stem)
            for level, figures in levels.items():
                energy = figures["clk"] * period if grade else (figures["clk"] + figures["ring_clk"]) * period
                print(f"{stem:>16} {level:>6} {figures['clk']:10.4f} {figures['ring_clk']:9.4f} "
                      f"{figures['leakage']:9.6f} {figures['annotated']:8.2f}% {energy:9.2f}")

    print()
    print("Partition in shift against the sustained workload (pJ per cycle of each):")
    compared = 0
    below = 0
    for corner in CORNERS:
        _, levels = block_sum(args.runs, f"{args.shift_grade}_{corner}_shift")
        shifts = [(levels[copy]["clk"] + levels[copy]["ring_clk"]) * shift_period for copy in COPIES]
        for grade in args.periods:
            work_pj = partition_workload(args, grade, corner)
            if work_pj is None:
                print(f"{corner:>6} grade {grade}: no block power run of the workload, not compared")
                continue
            compared += 1
            verdict = "above" if min(shifts) > work_pj else "NOT above"
            below += min(shifts) <= work_pj
            print(f"{corner:>6} grade {grade}: shift {min(shifts):.2f} to {max(shifts):.2f}, "
                  f"workload {work_pj:.2f}, {verdict}")
    if compared:
        print(f"SHIFT ABOVE WORKLOAD: {compared - below} of {compared} partition comparisons")
    print("BLOCK ENERGY TABLE WRITTEN")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_command = commands.add_parser("check-vcd")
    check_command.add_argument("vcd")
    check_command.add_argument("--period-ns", type=float, required=True)
    check_command.add_argument("--cycles", type=int, required=True)
    table_command = commands.add_parser("table")
    table_command.add_argument("--runs", required=True)
    table_command.add_argument("--grade", action="append", required=True, help="GRADE=PERIOD_NS")
    table_command.add_argument("--shift-grade", required=True)
    table_command.add_argument("--shift-period-ns", type=float, required=True)
    table_command.add_argument("--power-json")
    table_command.add_argument("--block-power")
    args = parser.parse_args()
    try:
        if args.command == "check-vcd":
            return check_vcd(args)
        args.periods = {}
        for entry in args.grade:
            grade, period = entry.split("=")
            args.periods[grade] = float(period)
        return table(args)
    except (CannotRun, OSError, ValueError) as error:
        print(f"BLOCK ENERGY CANNOT RUN: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
