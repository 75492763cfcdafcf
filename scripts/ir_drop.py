#!/usr/bin/env python3
"""Static IR drop per rail from a sign-off run."""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ir_drop: {message}")
    print("ir_drop: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder that holds report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop per rail, percent of the supply")
    args = parser.parse_args()

    report_path = Path(args.run) / "report.json"
    if not report_path.is_file():
        fail(f"no {report_path}")
    report = json.loads(report_path.read_text())
    print(f"ir_drop: reading {report_path} ({report.get('name')}, verdict {report.get('verdict')})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail("the run has no ir check")

    # Read each rail's drop from its item
    # The item text opens with the drop in percent, for example "1.2 % (at most 3), 0.9 mV at ...".
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.match(r"\s*(-?[\d.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if match is None:
            fail(f"no drop figure for {rail}: {item.get('text')}")
        drops[rail] = (float(match.group(1)), item.get("text", ""))
    if not drops:
        fail(f"the ir check ({check.get('status')}) gives no rail's drop")

    failed = 0
    for rail, (value, text) in sorted(drops.items()):
        verdict = "ok" if value <= args.limit else "over"
        failed += verdict == "over"
        print(f"ir_drop: {rail:8s} {value:6.3f}% ({verdict}, limit {args.limit}%)  {text}")
    if failed:
        fail(f"{failed} of {len(drops)} rails over {args.limit}%")
    print(f"ir_drop: PASS, {len(drops)} rails")


if __name__ == "__main__":
    main()
