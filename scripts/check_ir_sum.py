#!/usr/bin/env python3
"""IR drop of the top's grid and of the worst partition added per rail, from the levels' sign-off reports or the
top's own grid check."""

import argparse
import json
import re
import sys
import tomllib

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


def grid_drops(path):
    with open(path) as handle:
        result = json.load(handle)
    rails = result.get("rails")
    if not rails:
        raise ValueError(f"{path} has no rails")
    found = {}
    for rail, figures in rails.items():
        if not isinstance(figures.get("drop_pct"), (int, float)):
            raise ValueError(f"{path}: no drop for {rail}")
        found[rail] = float(figures["drop_pct"])
    return result["name"], found, {rail: figures.get("at", "") for rail, figures in rails.items()}


def share(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle).get("limits", {})
    if not isinstance(limits.get("ir_drop_pct"), (int, float)):
        raise ValueError(f"{path} sets no [limits] ir_drop_pct")
    return float(limits["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--top", help="report.json of the top's sign-off run")
    source.add_argument("--top-grid", help="drops.json of the top's own grid check (scripts/top_grid_ir.tcl)")
    parser.add_argument("--top-limits", help="the top's limits file, whose ir_drop_pct bounds --top-grid")
    parser.add_argument("--partition", action="append", required=True, help="report.json of a partition's run")
    parser.add_argument("--limit", type=float, default=2.0, help="allowed drop per rail, percent of the supply")
    args = parser.parse_args()

    if args.top_grid and not args.top_limits:
        print("FAIL IR drop sum: --top-grid needs --top-limits")
        return 1
    try:
        if args.top_grid:
            top_name, top, places = grid_drops(args.top_grid)
            top_limit = share(args.top_limits)
        else:
            top_name, top = drops(args.top)
        partitions = [drops(path) for path in args.partition]
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL IR drop sum: {error}")
        return 1

    status = 0
    if args.top_grid:
        for rail in sorted(top):
            verdict = "PASS" if top[rail] <= top_limit else "FAIL"
            if verdict == "FAIL":
                status = 1
            print(f"{verdict} top grid IR drop {rail}: {top_name} {top[rail]:.3f} % (at most {top_limit} %),"
                  f" worst at {places[rail]}")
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
