#!/usr/bin/env python3
"""Share of SLVT cells in each level's placed or routed DEF."""

import argparse
import pathlib
import re
import sys

LIMIT = 0.25
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(def_file):
    text = def_file.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.MULTILINE)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if design is None or components is None:
        raise ValueError(f"{def_file} has no design or components")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.MULTILINE)
    if len(masters) != int(components.group(1)):
        raise ValueError(f"{def_file}: {len(masters)} of {components.group(1)} components read")
    cells = slvt = 0
    for master in masters:
        flavour = CELL.search(master)
        if flavour is None or PHYSICAL.match(master):
            continue
        cells += 1
        slvt += flavour.group(1) == "SL"
    if cells == 0:
        raise ValueError(f"{def_file} has no cells")
    return design.group(1), cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_files", nargs="+", type=pathlib.Path)
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    passed = True
    for def_file in args.def_files:
        try:
            design, cells, slvt = count(def_file)
        except (OSError, ValueError) as error:
            print(f"FAIL read: {error}")
            passed = False
            continue
        share = slvt / cells
        good = share <= args.limit
        passed = passed and good
        print(f"{'PASS' if good else 'FAIL'} {design}: SLVT {slvt:,} of {cells:,} cells ({100 * share:.1f}%),"
              f" limit {100 * args.limit:.0f}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
