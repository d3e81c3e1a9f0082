#!/usr/bin/env python3
"""Channel widths between the partitions of a placed top."""

import argparse
import pathlib
import re
import sys

LIMIT_UM = 12.0
HORIZONTAL_ORIENTS = {"N", "S", "FN", "FS"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = path.read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            if re.search(r"CLASS BLOCK", body):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_partitions(def_file, sizes):
    text = def_file.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if units is None or components is None:
        raise ValueError(f"{def_file} has no units or components")
    scale = int(units.group(1))
    boxes = {}
    for entry in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.DOTALL)
        if found is None or found.group(2) not in sizes:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place is None:
            raise ValueError(f"partition {name} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = sizes[master]
        if place.group(3) not in HORIZONTAL_ORIENTS:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def channels(boxes):
    """Gaps between partitions that face each other with nothing between them."""
    found = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if x_overlap > 0 and y_overlap > 0:
                found.append((first, second, -min(x_overlap, y_overlap), "overlap"))
                continue
            if x_overlap > 0:
                lower, upper = (a, b) if a[1] < b[1] else (b, a)
                gap = (max(a[0], b[0]), lower[3], min(a[2], b[2]), upper[1])
                direction = "north-south"
            elif y_overlap > 0:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                gap = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
                direction = "east-west"
            else:
                continue
            blocked = any(gap[0] < c[2] and c[0] < gap[2] and gap[1] < c[3] and c[1] < gap[3]
                          for name, c in boxes.items() if name not in (first, second))
            if not blocked:
                width = gap[3] - gap[1] if direction == "north-south" else gap[2] - gap[0]
                found.append((first, second, width, direction))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", required=True, type=pathlib.Path,
                        help="abstract of a partition")
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        if not sizes:
            raise ValueError("no block in the LEF files")
        boxes = read_partitions(args.def_file, sizes)
        if len(boxes) < 2:
            raise ValueError(f"{len(boxes)} partitions found")
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)

    passed = True
    for first, second, width, direction in channels(boxes):
        good = direction != "overlap" and width <= args.limit
        passed = passed and good
        print(f"{'PASS' if good else 'FAIL'} channel {first} {second}: {width:.3f} um {direction},"
              f" limit {args.limit:.0f} um")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
