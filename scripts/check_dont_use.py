#!/usr/bin/env python3
"""No cell of the flow's don't-use list that the layout steps added, in a level's final DEF.

The flow's list bars cells from every layout step: placement repair, the clock tree and the routed repairs.
Synthesis has its own, shorter list, so a barred master may stand in the layout only where the level's
synthesized netlist already instantiates it (the inferred clock gates, and small logic cells that synthesis
maps to). Every other cell of a barred master was added by a layout step, and fails the level. Fill, tap and
decap cells are not logic and are passed over.

    python3 scripts/check_dont_use.py --dont-use 'PATTERN ...' --def FINAL.def --synth NETLIST.v [--synth ...]
"""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)


def def_masters(path):
    text = path.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.MULTILINE)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if design is None or components is None:
        raise ValueError(f"{path} has no design or components")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.MULTILINE)
    if len(masters) != int(components.group(1)):
        raise ValueError(f"{path}: {len(masters)} of {components.group(1)} components read")
    if not masters:
        raise ValueError(f"{path} has no components")
    return design.group(1), masters


def netlist_masters(path):
    text = path.read_text()
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        raise ValueError(f"{path} has no module")
    masters = {master for master, _ in INSTANCE.findall(text)} - {"module", "input", "output", "wire", "assign"}
    if not masters:
        raise ValueError(f"{path} has no instance")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dont-use", required=True, help="the flow's list, patterns separated by spaces")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--synth", required=True, action="append", type=pathlib.Path)
    args = parser.parse_args()

    patterns = args.dont_use.split()
    if not patterns:
        print("FAIL don't-use: the list is empty")
        sys.exit(1)
    try:
        design, masters = def_masters(args.def_file)
        synthesized = set()
        for netlist in args.synth:
            synthesized |= netlist_masters(netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL don't-use: {error}")
        sys.exit(1)

    barred = collections.Counter(m for m in masters
                                 if not PHYSICAL.match(m) and any(fnmatch.fnmatchcase(m, p) for p in patterns))
    added = {m: n for m, n in barred.items() if m not in synthesized}
    kept = sum(n for m, n in barred.items() if m in synthesized)
    if added:
        listing = ", ".join(f"{n} {m}" for m, n in sorted(added.items(), key=lambda item: -item[1]))
        print(f"FAIL {design}: {sum(added.values()):,} cells of the don't-use list added by layout steps: {listing}")
        sys.exit(1)
    print(f"PASS {design}: no cell of the don't-use list added by layout steps, in {len(masters):,} components"
          f" ({kept:,} of barred masters that synthesis instantiates)")


if __name__ == "__main__":
    main()
