#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"idle power: {message}")


def read_log(path):
    figures = {}
    idles = []
    passed = False
    with open(path) as log:
        for line in log:
            words = line.split()
            period = re.match(r"pfb_tb: run \S+, clk period ([0-9.]+) ns$", line.strip())
            if period:
                figures["period_ns"] = float(period.group(1))
            elif line.startswith("FIGURE ") and len(words) == 3:
                figures[words[1]] = float(words[2])
            elif line.startswith("IDLE ") and len(words) == 7:
                idles.append((float(words[2]), float(words[4])))
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        fail(f"{path} has no BENCH PASS")
    for name in ("stream_from_ns", "stream_to_ns"):
        if name not in figures:
            fail(f"{path} has no FIGURE {name}")
    if "period_ns" not in figures:
        fail(f"{path} does not give the bench's clk period")
    return figures, idles


# WINDOW
# The workload is measured over its stream of words. The idle window is the longest stretch of in_valid
# low inside the idle run's stream, up to its end. The interface specification (Data path, Idle) lets a
# partition's clock run until 256 cycles after the later of its last sample and its last sweep, and a sweep
# ends 65 cycles after the sample that ends its block (Fixed latency). The window therefore starts 321 cycles
# into the stretch, so that no design within that allowance is measured while it drains.
def window(args):
    figures, idles = read_log(args.log)
    if abs(figures["period_ns"] - args.period_ns) > 0.0005:
        fail(f"{args.log}: the bench ran clk at {figures['period_ns']} ns, not {args.period_ns} ns")
    start = figures["stream_from_ns"]
    stop = figures["stream_to_ns"]
    if args.idle:
        inside = [(low_from, low_to) for low_from, low_to in idles if low_from >= start and low_to <= stop]
        if not inside:
            fail(f"{args.log}: no stretch of in_valid low inside the stream window")
        low_from, low_to = max(inside, key=lambda stretch: stretch[1] - stretch[0])
        start = low_from + (args.sweep_cycles + args.drain_cycles) * args.period_ns
        stop = low_to
        cycles = (stop - start) / args.period_ns
        if cycles < args.least_cycles:
            fail(f"{args.log}: {cycles:.0f} idle cycles after the drain, fewer than {args.least_cycles}")
    print(f"+window_from_ns={start:.1f} +window_to_ns={stop:.1f}")


# TRIM
# The dump is switched off at the window's end, which sets every signal unknown. Everything from there on
# is cut, so that the last line is the window's end time.
CHUNK = 1 << 26


def trim(args):
    with open(args.vcd, "r+b") as dump:
        head = dump.read(CHUNK)
        scale = re.search(rb"\$timescale\s+1\s*ps\s+\$end", head)
        first = re.search(rb"\n#(\d+)\n", head)
        if not scale or not first:
            fail(f"{args.vcd}: no timescale of 1 ps or no time in its first {CHUNK} bytes")
        offset = 0
        block = head
        cut = -1
        while True:
            cut = block.find(b"\n$dumpoff")
            if cut >= 0 or len(block) < CHUNK:
                break
            offset += len(block) - 16
            dump.seek(offset)
            block = dump.read(CHUNK)
        if cut < 0:
            fail(f"{args.vcd}: no $dumpoff, so the window never ended")
        dump.seek(max(0, offset + cut - 64))
        end = re.search(rb"\n#(\d+)$", dump.read(offset + cut - max(0, offset + cut - 64)))
        if not end:
            fail(f"{args.vcd}: no time line ahead of $dumpoff")
        dump.truncate(offset + cut + 1)
    print(f"{args.vcd}: {int(first.group(1)) / 1000:.1f} to {int(end.group(1)) / 1000:.1f} ns")


# RATIO
# Standard-cell power of every level and instance, summed for each activity. The figure of the 140 MHz grade
# keeps its release 2 name, the others carry their grade.
def ratio(args):
    totals = {"workload": {}, "idle": {}}
    for path in args.reports:
        with open(path) as report:
            for line in report:
                words = line.split()
                if line.startswith("POWER ") and len(words) >= 5 and words[4] == "mW":
                    if words[1] not in totals:
                        fail(f"{path}: unknown activity {words[1]}")
                    totals[words[1]][(path, words[2])] = float(words[3])
                    print(line.rstrip())
    for name, parts in totals.items():
        if len(parts) != args.parts:
            fail(f"{len(parts)} {name} figures in {' '.join(args.reports)}, expected {args.parts}")
    workload = sum(totals["workload"].values())
    idle = sum(totals["idle"].values())
    if workload <= 0.0:
        fail("no workload power")
    share = 100.0 * idle / workload
    name = "idle_power_ratio_pct" if args.grade == 140 else f"idle_power_ratio_{args.grade}_pct"
    print(f"standard-cell power at {args.grade} MHz (clk {args.period_ns} ns): workload {workload:.3f} mW, "
          f"idle {idle:.3f} mW")
    print(f"FIGURE {name} {share:.2f}")
    if share > args.limit_pct:
        print(f"IDLE POWER {args.grade} MHz FAILED: {share:.2f}% of the workload's, above {args.limit_pct:g}%")
        sys.exit(1)
    print(f"IDLE POWER {args.grade} MHz PASSED: {share:.2f}% of the workload's, limit {args.limit_pct:g}%")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_command = commands.add_parser("window")
    window_command.add_argument("log")
    window_command.add_argument("--idle", action="store_true")
    window_command.add_argument("--period-ns", type=float, default=7.14)
    window_command.add_argument("--sweep-cycles", type=int, default=65)
    window_command.add_argument("--drain-cycles", type=int, default=256)
    window_command.add_argument("--least-cycles", type=int, default=400)
    trim_command = commands.add_parser("trim")
    trim_command.add_argument("vcd")
    ratio_command = commands.add_parser("ratio")
    ratio_command.add_argument("reports", nargs="+")
    ratio_command.add_argument("--parts", type=int, required=True)
    ratio_command.add_argument("--limit-pct", type=float, required=True)
    ratio_command.add_argument("--grade", type=int, required=True)
    ratio_command.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()
    {"window": window, "trim": trim, "ratio": ratio}[args.command](args)


if __name__ == "__main__":
    main()
