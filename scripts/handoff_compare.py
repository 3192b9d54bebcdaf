import argparse
import hashlib
import json
import os
import sys

# The stand-alone SDC writes every number to 1 fs, and the hand-off parasitics are extracted as sign-off extracts
# its own, so a gap beyond rounding is a fault of the SDC or of the parasitics.
TOLERANCE_NS = 0.001
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]


class CannotRun(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows.setdefault(fields[0], []).append(fields[1:])
    return rows


def figures(rows, key, path):
    if key not in rows or len(rows[key]) != 1 or len(rows[key][0]) != 4:
        raise CannotRun(f"{path} has no single '{key}' line of four figures")
    try:
        return dict(zip(FIGURES, (float(value) for value in rows[key][0])))
    except ValueError:
        raise CannotRun(f"{path}: unparsed '{key}' line {rows[key][0]}")


def messages(log):
    """Lines that the timer printed while it read the stand-alone SDC."""
    if not os.path.isfile(log):
        raise CannotRun(f"no log {log}")
    with open(log) as text:
        lines = text.read().splitlines()
    begin = [i for i, line in enumerate(lines) if line.startswith("HAND-OFF SDC READ BEGIN")]
    end = [i for i, line in enumerate(lines) if line == "HAND-OFF SDC READ END"]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise CannotRun(f"{log} does not show the SDC being read")
    return lines[begin[0] + 1:end[0]]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(folder, layout, signoff_dir, build_dir):
    """Sign-off's figures, once its report is known to judge the layout and constraints at hand."""
    path = os.path.join(signoff_dir, folder, "report.json")
    if not os.path.isfile(path):
        raise CannotRun(f"no sign-off report {path}: run sign-off on this layout first")
    with open(path) as data:
        report = json.load(data)
    if report.get("verdict") != "PASS":
        raise CannotRun(f"{path} says {report.get('verdict')}, not PASS")
    inputs = report.get("inputs", {})
    if not os.path.isfile(layout):
        raise CannotRun(f"no layout {layout}")
    if sha256(layout) not in [digest for name, digest in inputs.items() if name.endswith(".def")]:
        raise CannotRun(f"{path} does not name the layout {layout} among the DEF files it judged")
    for name, digest in sorted(inputs.items()):
        if name.startswith("build/signoff/"):
            continue
        local = os.path.join(build_dir, name[len("build/"):]) if name.startswith("build/") else name
        if not name.startswith(("build/", "constraints/")):
            continue
        if not os.path.isfile(local):
            raise CannotRun(f"{path} judged {name}, which is missing here as {local}")
        if sha256(local) != digest:
            raise CannotRun(f"{path} judged a {name} other than the one at {local}")
    return report["figures"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off report folder of a level, if not named as the level")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="routed DEF of a level in the package, if not BUILD/LEVEL/final.def")
    parser.add_argument("--grade", action="append", default=[], metavar="MODE=SUFFIX",
                        help="a grade's functional mode and what its configurations add to the report folders; "
                             "each configuration calls that mode func")
    parser.add_argument("--runs", nargs="+", required=True)
    args = parser.parse_args()
    folders = dict(item.split("=", 1) for item in args.report)
    layouts = dict(item.split("=", 1) for item in args.layout)
    grades = dict(item.split("=", 1) for item in args.grade) or {"func": ""}

    faults = []
    reports = {}
    rows = []
    try:
        for run in args.runs:
            level, mode, corner = run.rsplit("_", 2)
            if corner not in SIGNOFF_CORNERS:
                raise CannotRun(f"unknown corner in run {run}")
            # A functional mode is judged by its own grade's report, and shift, which no grade changes, by every
            # grade's.
            if mode in grades:
                judges = [(folders.get(level, level) + grades[mode], "func")]
            elif mode.startswith("func"):
                raise CannotRun(f"run {run} is of no grade given")
            else:
                judges = [(folders.get(level, level) + suffix, mode) for suffix in sorted(set(grades.values()))]
            for folder, _ in judges:
                if folder not in reports:
                    reports[folder] = signoff_report(folder,
                                                     layouts.get(level, os.path.join(args.build, level, "final.def")),
                                                     args.signoff, args.build)
            facts_path = os.path.join(args.work, f"{run}.facts")
            original = figures(read_table(facts_path), "original", facts_path)
            readback_path = os.path.join(args.work, f"{run}.readback")
            table = read_table(readback_path)
            readback = figures(table, "readback", readback_path)
            for line in messages(os.path.join(args.work, f"{run}.readback.log")):
                faults.append(f"{run}: reading the SDC printed '{line}'")
            warnings = []
            for (line,) in table.get("check_setup", []):
                if not line.startswith(" "):
                    warnings.append([line])
                elif warnings:
                    warnings[-1].append(line.strip())
                else:
                    raise CannotRun(f"{readback_path}: unparsed check_setup line '{line}'")
            for warning in warnings:
                faults.append(f"{run}: check_setup reports '{warning[0]}'" +
                              (f", such as {warning[1]}" if len(warning) > 1 else ""))
            for figure in FIGURES:
                if abs(readback[figure] - original[figure]) > TOLERANCE_NS:
                    faults.append(f"{run}: {figure} {readback[figure]:.6f} ns alone against "
                                  f"{original[figure]:.6f} ns with the committed SDC")
            for folder, signoff_mode in judges:
                signoff = {}
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{signoff_mode}_{SIGNOFF_CORNERS[corner]}_ns"
                    if key not in reports[folder]:
                        raise CannotRun(f"the sign-off report {folder} has no {key}")
                    signoff[check] = float(reports[folder][key])
                for check in ("setup", "hold"):
                    if abs(readback[f"{check}_wns"] - signoff[check]) > TOLERANCE_NS:
                        faults.append(f"{run}: {check} WNS {readback[f'{check}_wns']:.6f} ns alone against "
                                      f"{folder}'s {signoff[check]:.6f} ns")
                rows.append((level, mode, corner, folder, readback, original, signoff))
    except CannotRun as error:
        print(f"HAND-OFF SDC READBACK CANNOT RUN: {error}")
        return 1

    print("WNS and TNS in ns of each stand-alone SDC, read alone with the hand-off netlist and parasitics (alone),")
    print("against the committed SDC in the same setting (committed) and against the sign-off report named (sign-off).")
    print(f"Allowed gap {TOLERANCE_NS} ns.")
    print()
    print("%-8s %-7s %-6s %-12s %10s %10s %10s %9s %9s %9s %9s %9s" % (
        "level", "mode", "corner", "report", "setup", "committed", "sign-off", "hold", "committed", "sign-off",
        "setup_tns", "hold_tns"))
    for level, mode, corner, folder, readback, original, signoff in rows:
        print("%-8s %-7s %-6s %-12s %10.6f %10.6f %10.6f %9.6f %9.6f %9.6f %9.6f %9.6f" % (
            level, mode, corner, folder, readback["setup_wns"], original["setup_wns"], signoff["setup"],
            readback["hold_wns"], original["hold_wns"], signoff["hold"], readback["setup_tns"], readback["hold_tns"]))
    print()
    for fault in faults:
        print(f"MISS: {fault}")
    if faults:
        print(f"HAND-OFF SDC READBACK FAILED: {len(faults)} misses")
        return 1
    print(f"HAND-OFF SDC READBACK PASSED: {len(args.runs)} runs against {len(rows)} sign-off figures of "
          f"{', '.join(sorted(reports))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
