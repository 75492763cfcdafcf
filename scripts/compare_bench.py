#!/usr/bin/env python3
"""Compare the bench's results of two sign-off runs of one configuration.

A change of the bench's structure alone must leave what it does unchanged. Given the output
folders of two sign-off runs, this compares:
  - each run log of the bench check, line by line, leaving out only the simulator's closing
    report (wall time, speed, memory) and the line naming the file that called $finish,
    whose folder differs between clones;
  - the bench check's items;
  - the mutants' verdicts and changes (mutants/mutants.csv), leaving out the folder of the
    RTL copy; the run named for a caught mutant is counted, not compared;
  - coverage's figures, which must not be lower after;
  - the fault check's items and each fault's run logs, which give the runs that the planted
    fault failed.
A missing folder, file, check or figure fails. Prints one line per item and a verdict.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SIM_REPORT = re.compile(r"^- (S i m u l a t i o n   R e p o r t: |Verilator: )")
MUTANT_PATH = re.compile(r"^\S*?/rtl/")
FINISH_LINE = re.compile(r"^- \S+:\d+: Verilog \$finish$")


def kept_lines(path):
    lines = path.read_text(errors="replace").splitlines()
    return [line for line in lines if not SIM_REPORT.match(line) and not FINISH_LINE.match(line)]


def check_lines(lines):
    return sum(1 for line in lines if line.startswith("[") or line.startswith("FIGURE") or "BENCH" in line)


class Comparison:
    def __init__(self):
        self.failed = 0

    def item(self, ok, text):
        print(f"compare_bench: {'same' if ok else 'DIFFERS'}  {text}")
        if not ok:
            self.failed += 1

    def missing(self, text):
        print(f"compare_bench: MISSING  {text}")
        self.failed += 1


def load_report(folder, result):
    path = folder / "report.json"
    if not path.is_file():
        result.missing(f"{path}")
        return None
    return json.loads(path.read_text())


def check_of(report, name, folder, result):
    check = (report or {}).get("checks", {}).get(name)
    if check is None:
        result.missing(f"check {name} in {folder / 'report.json'}")
    return check


def compare_logs(before, after, result, folder="bench", label="log"):
    logs_before = sorted(p.name for p in (before / folder).glob("run.*.log"))
    logs_after = sorted(p.name for p in (after / folder).glob("run.*.log"))
    if not logs_before:
        result.missing(f"bench run logs in {before / folder}")
    if not logs_after:
        result.missing(f"bench run logs in {after / folder}")
    for name in sorted(set(logs_before) | set(logs_after)):
        if name not in logs_before or name not in logs_after:
            result.missing(f"{folder}/{name} in {'before' if name not in logs_before else 'after'}")
            continue
        lines_before = kept_lines(before / folder / name)
        lines_after = kept_lines(after / folder / name)
        same = lines_before == lines_after
        verdict = next((line for line in lines_before if line.startswith("BENCH ")), "no BENCH line")
        detail = f"{len(lines_before)} lines, {check_lines(lines_before)} report and check lines, {verdict}"
        if not same:
            first = next((i for i, (a, b) in enumerate(zip(lines_before, lines_after)) if a != b),
                         min(len(lines_before), len(lines_after)))
            detail += f"; first difference at line {first + 1} of {len(lines_before)} before, {len(lines_after)} after"
        result.item(same, f"{label} {name}: {detail}")


def compare_items(check_before, check_after, name, result):
    if check_before is None or check_after is None:
        return
    items_before = [(i["name"], i["status"]) for i in check_before.get("items", [])]
    items_after = [(i["name"], i["status"]) for i in check_after.get("items", [])]
    if not items_before:
        result.missing(f"items of check {name}")
        return
    failing = [n for n, s in items_before if s != "pass"]
    result.item(items_before == items_after and check_before["status"] == check_after["status"],
                f"check {name}: {check_before['status']} / {check_after['status']}, {len(items_before)} items"
                + (f", not passing: {', '.join(failing)}" if failing else ""))


def compare_mutants(before, after, result):
    """Verdicts must match. Sign-off keeps one catching run for each caught mutant, and which
    one it names differed between sign-off runs whose run logs were the same, so that column
    is counted, not compared."""
    rows = []
    for folder in (before, after):
        path = folder / "mutants" / "mutants.csv"
        if not path.is_file():
            result.missing(str(path))
            return
        with path.open() as handle:
            rows.append([(r["number"], r["draw"], r["verdict"], MUTANT_PATH.sub("rtl/", r["change"]), r["run"])
                         for r in csv.DictReader(handle)])
    if not rows[0]:
        result.missing("rows of mutants.csv")
        return
    caught = sum(1 for r in rows[0] if r[2] == "caught")
    other_run = sum(1 for a, b in zip(rows[0], rows[1]) if a[4] != b[4])
    result.item([r[:4] for r in rows[0]] == [r[:4] for r in rows[1]],
                f"mutants: {len(rows[0])} rows, {caught} caught; verdicts and changes compared, "
                f"{other_run} caught mutants named by another of their failing runs")


def compare_coverage(check_before, check_after, result):
    if check_before is None or check_after is None:
        return
    for figure in ("lines_percent", "branches_percent"):
        value_before = check_before.get("figures", {}).get(figure, {}).get("value")
        value_after = check_after.get("figures", {}).get(figure, {}).get("value")
        if value_before is None or value_after is None:
            result.missing(f"coverage figure {figure}")
            continue
        result.item(value_after >= value_before, f"coverage {figure}: {value_before:.3f} before, {value_after:.3f} after")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path, help="sign-off output folder before the change")
    parser.add_argument("--after", required=True, type=Path, help="sign-off output folder after the change")
    args = parser.parse_args()
    result = Comparison()
    report_before = load_report(args.before, result)
    report_after = load_report(args.after, result)
    compare_logs(args.before, args.after, result)
    checks = {}
    for name in ("bench", "coverage", "mutants", "faults"):
        checks[name] = (check_of(report_before, name, args.before, result),
                        check_of(report_after, name, args.after, result))
    compare_items(*checks["bench"], "bench", result)
    compare_mutants(args.before, args.after, result)
    compare_items(*checks["mutants"], "mutants", result)
    compare_coverage(*checks["coverage"], result)
    compare_items(*checks["faults"], "faults", result)
    faults = sorted({p.name for folder in (args.before, args.after)
                     for p in (folder / "faults").glob("*") if p.is_dir()})
    if not faults:
        result.missing(f"fault folders in {args.before / 'faults'} and {args.after / 'faults'}")
    for fault in faults:
        compare_logs(args.before, args.after, result, f"faults/{fault}/run/bench", f"fault {fault} log")
    if result.failed:
        print(f"compare_bench: FAIL, {result.failed} items differ or are missing")
        sys.exit(1)
    print("compare_bench: PASS")


if __name__ == "__main__":
    main()
