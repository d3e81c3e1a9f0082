#!/usr/bin/env python3
"""Two DEF files hold the same layout: the same die, pins, components and nets, whatever their headers say.

Revision 2's top is checked against revision 1's with it where the revision-2 timing round changed nothing,
since sign-off's frozen check then stops and compares nothing (signoff/pending).

    python3 scripts/check_same_layout.py --start REV1.def --final REV2.def
"""

import argparse
import hashlib
import pathlib
import re
import sys

SECTIONS = ("DIEAREA", "PINS", "COMPONENTS", "SPECIALNETS", "NETS")


def sections(path):
    text = path.read_text()
    found = {}
    die = re.search(r"^DIEAREA .*?;", text, re.MULTILINE)
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    found["DIEAREA"] = die.group(0)
    for name in SECTIONS[1:]:
        block = re.search(rf"^{name} \d+ ;.*?^END {name}", text, re.MULTILINE | re.DOTALL)
        if block is None:
            raise ValueError(f"{path} has no {name} section")
        found[name] = block.group(0)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, type=pathlib.Path)
    parser.add_argument("--final", required=True, type=pathlib.Path)
    args = parser.parse_args()
    try:
        start = sections(args.start)
        final = sections(args.final)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL same layout: {error}")
    differing = [name for name in SECTIONS if start[name] != final[name]]
    if differing:
        print(f"FAIL same layout: {args.final} differs from {args.start} in {', '.join(differing)}")
        sys.exit(1)
    digest = hashlib.sha256("".join(final[name] for name in SECTIONS).encode()).hexdigest()[:16]
    print(f"PASS same layout: die, pins, components and nets equal ({digest}), so no cell was added, moved or removed")


if __name__ == "__main__":
    main()
