#!/usr/bin/env python3
"""IR drop split between the levels: tile at most 1%, top at most 2%, both at most 3%.

Reads the ir_drop_pct figure of each level's sign-off report. A missing report,
figure or check is a failure.
"""
import argparse
import json
import sys

SHARES = {"tile": 1.0, "top": 2.0}
TOTAL = 3.0


def drop(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL ir_split: {level} report {path} unreadable: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise SystemExit(f"FAIL ir_split: {level} report {path} has no ir check")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise SystemExit(f"FAIL ir_split: {level} report {path} has no ir_drop_pct")
    return float(figure), check.get("status")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    failed = 0
    figures = {}
    for level, path in (("tile", args.tile), ("top", args.top)):
        figures[level], status = drop(path, level)
        ok = figures[level] <= SHARES[level]
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {level}: {figures[level]:.3f}% (share {SHARES[level]:g}%, sign-off check {status})")
    total = sum(figures.values())
    ok = total <= TOTAL
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} total: {total:.3f}% (at most {TOTAL:g}%)")
    print(f"ir_split: {3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
