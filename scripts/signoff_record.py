"""Write a configuration's rows of runs/signoff.csv from its sign-off report."""
import argparse
import csv
import json

FIGURES = {
    "pfb_part": ["bench_block_latency_cycles", "bench_channel_msps", "bench_latency_spread_cycles",
                 "bench_stream_from_ns", "bench_stream_to_ns", "cell_area_um2", "core_area_um2", "die_area_um2",
                 "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
                 "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"],
}
FIGURES["pfb_top"] = sorted(FIGURES["pfb_part"] + ["block_latency_run_spread_cycles"])
FIGURES["pfb_part_160"] = FIGURES["pfb_part"]
FIGURES["pfb_top_160"] = FIGURES["pfb_top"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--csv", default="runs/signoff.csv")
parser.add_argument("--name", required=True, choices=sorted(FIGURES))
parser.add_argument("report")
args = parser.parse_args()

report = json.load(open(args.report))
if report.get("name", args.name) != args.name:
    raise SystemExit(f"{args.report} is the report of {report['name']}, not {args.name}")
figures = report["figures"]
missing = [figure for figure in FIGURES[args.name] if figure not in figures]
if missing:
    raise SystemExit(f"{args.report} lacks {', '.join(missing)}")

with open(args.csv) as source:
    rows = [row for row in csv.reader(source)]
header, rows = rows[0], [row for row in rows[1:] if row[0] != args.name]
rows += [[args.name, figure, f"{figures[figure]:g}"] for figure in FIGURES[args.name]]
rows.sort(key=lambda row: (row[0], row[1]))
with open(args.csv, "w", newline="") as out:
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
print(f"{args.csv}: {len(FIGURES[args.name])} rows of {args.name} from {args.report}")
