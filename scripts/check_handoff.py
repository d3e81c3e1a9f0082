#!/usr/bin/env python3
"""Check that a hand-off folder holds every view of every level, that its SDCs stand alone and that
every net in its parasitics keeps its connections."""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ["kse_bank", "kse_fabric", "kse_top"]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
QUERIES = {"list", "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins"}
NUMBER = r"-?\d+(\.\d+)?([eE][-+]?\d+)?"


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    for corner in CORNERS:
        names += [f"{level}_{corner}.lib", f"{level}_{corner}.spef"]
        names += [f"{level}.{mode}.{corner}.sdc" for mode in MODES]
    return names


def outside_braces(line):
    text, depth = [], 0
    for char in line:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            text.append(char)
    return "".join(text)


def sdc_faults(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        bare = outside_braces(line)
        where = f"{path.name}:{number}"
        if re.search(r"(^|[;\[])\s*source\b", bare):
            faults.append(f"{where} sources a file")
        if "$" in bare:
            faults.append(f"{where} reads a variable")
        for word in ("-reference_pin", "at_mean_arrival", "mean_clock_arrival"):
            if word in bare:
                faults.append(f"{where} keeps {word}")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in QUERIES:
                faults.append(f"{where} calls {query}")
        words = bare.split()
        if words and words[0] in ("set_input_delay", "set_output_delay") and not re.fullmatch(NUMBER, words[1]):
            faults.append(f"{where} gives {words[0]} no number")
    return faults


def unconnected_nets(path):
    """D_NETs whose *CONN section lists no pin or port, and the number of D_NETs."""
    names, empty, nets = {}, [], 0
    net, pins, in_conn, in_map = None, 0, False, False
    with path.open() as spef:
        for line in spef:
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                in_map = not line.startswith("*")
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                net, pins, in_conn = line.split()[1], 0, False
                nets += 1
            elif line.startswith("*CONN"):
                in_conn = True
            elif in_conn and line.startswith(("*I ", "*P ")):
                pins += 1
            elif in_conn and line.startswith(("*CAP", "*RES", "*END")):
                in_conn = False
                if not pins:
                    empty.append(net)
    return [names.get(key, key) for key in empty], nets


def log_faults(folder, level):
    faults = []
    for corner in CORNERS:
        for mode in MODES:
            stem = folder / "logs" / f"{level}.{mode}.{corner}"
            compare = Path(f"{stem}.compare.log")
            readback = Path(f"{stem}.readback.log")
            if not compare.is_file() or not re.search(r"^compare: [1-9]\d* rows, 0 differ", compare.read_text(), re.M):
                faults.append(f"{compare.name}: no comparison that passed")
            if not readback.is_file() or not re.search(r"^readback:", readback.read_text(), re.M):
                faults.append(f"{readback.name}: no readback")
            elif re.search(r"^(Warning|Error)", readback.read_text(), re.M):
                faults.append(f"{readback.name}: warnings on readback")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="build/handoff/REVISION")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    args = parser.parse_args()

    faults = []
    for level in args.levels:
        folder = args.folder / level
        count = 0
        for name in views(level):
            path = folder / name
            if not path.is_file():
                faults.append(f"{level}: {name} is missing")
            elif path.stat().st_size == 0:
                faults.append(f"{level}: {name} is empty")
            else:
                count += 1
                if path.suffix == ".sdc":
                    faults += [f"{level}: {fault}" for fault in sdc_faults(path)]
                if path.suffix == ".spef":
                    empty, nets = unconnected_nets(path)
                    print(f"{level}: {name}: {nets} nets, {len(empty)} with an empty *CONN")
                    if empty:
                        faults.append(f"{level}: {name} has {len(empty)} nets with an empty *CONN, {empty[0]} first")
        faults += [f"{level}: {fault}" for fault in log_faults(folder, level)]
        print(f"{level}: {count} of {len(views(level))} views")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.folder}: {'complete' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
