#!/usr/bin/env python3
"""IR drop of the top's grid and of the worst partition added per rail, from the levels' sign-off reports."""

import argparse
import json
import re
import sys

DROP = re.compile(r"^(?P<pct>[0-9.]+) % ")


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("ir")
    if check is None or not check.get("items"):
        raise ValueError(f"{path} has no IR drop items")
    found = {}
    for item in check["items"]:
        rail = item["name"].removeprefix("drop/")
        match = DROP.match(item["text"])
        if not item["name"].startswith("drop/") or match is None:
            raise ValueError(f"{path}: cannot read the item {item['name']}: {item['text']}")
        found[rail] = float(match["pct"])
    return report["name"], found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition", action="append", required=True, help="report.json of a partition's run")
    parser.add_argument("--limit", type=float, default=2.0, help="allowed drop per rail, percent of the supply")
    args = parser.parse_args()

    try:
        top_name, top = drops(args.top)
        partitions = [drops(path) for path in args.partition]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL IR drop sum: {error}")
        return 1

    status = 0
    for rail in sorted(top):
        missing = [name for name, found in partitions if rail not in found]
        if missing:
            print(f"FAIL IR drop sum {rail}: no figure from {', '.join(missing)}")
            status = 1
            continue
        worst_name, worst = max(((name, found[rail]) for name, found in partitions), key=lambda pair: pair[1])
        total = top[rail] + worst
        verdict = "PASS" if total <= args.limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} IR drop sum {rail}: {top_name} {top[rail]:.3f} % + {worst_name} {worst:.3f} %"
              f" = {total:.3f} % (at most {args.limit} %)")
    return status


if __name__ == "__main__":
    sys.exit(main())
