#!/usr/bin/env python3
"""Write designs/pfb_part_160.json and designs/pfb_top_160.json, the 160 MHz grade, from the 140 MHz files."""
import argparse
import json
import sys

# The generated files are committed; --check fails where one differs from what this script writes.
GRADE_PERIOD_NS = 6.25
LEVELS = ("pfb_part", "pfb_top")


def grade(design, level):
    out = json.loads(json.dumps(design))
    clocks = [clock for clock in out["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"designs/{level}.json: expected one clock on port clk, found {len(clocks)}")
    clocks[0]["period_ns"] = GRADE_PERIOD_NS
    clocks[0]["target_ns"] = GRADE_PERIOD_NS
    sdc = out["flow"]["sdc"]
    base = f"constraints/{level}_func.sdc"
    if sdc != [base]:
        raise SystemExit(f"designs/{level}.json: expected flow.sdc [{base!r}], found {sdc!r}")
    out["flow"]["sdc"] = [f"constraints/{level}_func160.sdc"]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    args = parser.parse_args()
    stale = []
    for level in LEVELS:
        with open(f"designs/{level}.json") as handle:
            text = json.dumps(grade(json.load(handle), level), indent=2) + "\n"
        path = f"designs/{level}_160.json"
        if args.check:
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except FileNotFoundError:
                same = False
            if not same:
                stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"wrote {path}")
    if stale:
        print("GRADE DESIGNS STALE: " + ", ".join(stale) + " differ from make grade-designs", file=sys.stderr)
        return 1
    if args.check:
        print("GRADE DESIGNS PASS: both 160 MHz design files equal what the script writes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
