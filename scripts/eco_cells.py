#!/usr/bin/env python3
"""Cells that a routed repair added, removed and resized, by kind, from the DEF before and after it.

A kind is the name prefix that the layout tool gives a new cell (hold, rebuffer, load_slew, wire, max_length,
split, ...). Fill, tap and decap cells are not counted.

    python3 scripts/eco_cells.py --before BASE.def --after ECO.def
"""

import argparse
import collections
import pathlib
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def components(path):
    text = path.read_text()
    block = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if block is None:
        raise ValueError(f"{path} has no components")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", block.group(2), re.MULTILINE)
    if len(found) != int(block.group(1)):
        raise ValueError(f"{path}: {len(found)} of {block.group(1)} components read")
    cells = {name: master for name, master in found if not PHYSICAL.match(master)}
    if not cells:
        raise ValueError(f"{path} has no cells")
    return cells


def kind(name):
    match = re.match(r"([A-Za-z_]+?)_?\d+$", name)
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, type=pathlib.Path)
    parser.add_argument("--after", required=True, type=pathlib.Path)
    args = parser.parse_args()
    try:
        before = components(args.before)
        after = components(args.after)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL eco cells: {error}")

    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = [name for name in after if name in before and after[name] != before[name]]
    print(f"cells before {len(before):,}, after {len(after):,}: {len(added):,} added, {len(removed):,} removed, "
          f"{len(resized):,} resized")
    by_kind = collections.Counter(kind(name) for name in added)
    masters = collections.defaultdict(collections.Counter)
    for name in added:
        masters[kind(name)][after[name]] += 1
    print(f"  {'kind':14s} {'added':>6s}  masters")
    for name, count in by_kind.most_common():
        listing = ", ".join(f"{n} {m}" for m, n in masters[name].most_common(4))
        print(f"  {name:14s} {count:6d}  {listing}")


if __name__ == "__main__":
    main()
