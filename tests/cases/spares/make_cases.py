#!/usr/bin/env python3
"""Write the cases of the spare-cell check: a plan of one cluster, a layout that keeps to it, and one that breaks it.

    python3 tests/cases/spares/make_cases.py

plan.json, good.def and bad.def in this folder are this script's output. The plan has one cluster beside the
unit u_unit, with a low and a high tie, two inverters, a NAND2 and a scan flop. The bad layout leaves out the
second inverter, leaves the first inverter's input open, puts the flop's clock on the low tie, lets the NAND2
drive a cell of the unit from inside a macro's halo, and puts the high tie in the monitor keep-out, far from
its unit. Every item of the check then fails.
"""

import json
import pathlib

FOLDER = pathlib.Path(__file__).resolve().parent
PREFIX = "spare_case_"
CELLS = [
    ("tielo", "TIELOx1_ASAP7_75t_R", "tie", "low"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "tie", "high"),
    ("inv0", "INVx2_ASAP7_75t_R", "gate", "low"),
    ("inv1", "INVx2_ASAP7_75t_R", "gate", "low"),
    ("nand20", "NAND2x1_ASAP7_75t_R", "gate", "high"),
    ("flop0", "SDFHx1_ASAP7_75t_R", "flop", "low"),
]


def plan():
    return {
        "level": "kse_spare_case",
        "keepout_um": [0.0, 40.0, 10.0, 50.0],
        "spares": {
            "prefix": PREFIX, "reach_um": 10.0, "stack_y_um": 4.32,
            "clusters": [{"name": "c0", "unit": "u_unit.",
                          "cells": [{"name": f"{PREFIX}c0_{name}", "master": master, "role": role, "tie": tie}
                                    for name, master, role, tie in CELLS]}],
        },
    }


def layout(bad):
    # name, master, x and y in nm
    components = [
        ("u_unit.a", "INVx1_ASAP7_75t_R", 10000, 10260),
        ("u_unit.b", "INVx1_ASAP7_75t_R", 20000, 10260),
        ("u_ram", "fakeram_256x64", 50000, 2000),
        (f"{PREFIX}c0_tielo", "TIELOx1_ASAP7_75t_R", 12000, 12960),
        (f"{PREFIX}c0_tiehi", "TIEHIx1_ASAP7_75t_R", 2000, 45090) if bad else
        (f"{PREFIX}c0_tiehi", "TIEHIx1_ASAP7_75t_R", 12540, 12960),
        (f"{PREFIX}c0_inv0", "INVx2_ASAP7_75t_R", 13080, 12960),
        (f"{PREFIX}c0_nand20", "NAND2x1_ASAP7_75t_R", 49000, 10260) if bad else
        (f"{PREFIX}c0_nand20", "NAND2x1_ASAP7_75t_R", 13890, 12960),
        (f"{PREFIX}c0_flop0", "SDFHx1_ASAP7_75t_R", 12000, 13230),
    ]
    if not bad:
        components.append((f"{PREFIX}c0_inv1", "INVx2_ASAP7_75t_R", 14970, 12960))
    low = [("tielo", "L"), ("flop0", "D"), ("flop0", "SI"), ("flop0", "SE")]
    if not bad:
        low += [("inv0", "A"), ("inv1", "A")]
    nets = [
        ("clk", [("PIN", "clk")] + ([] if bad else [(f"{PREFIX}c0_flop0", "CLK")])),
        ("n1", [("u_unit.a", "Y"), ("u_unit.b", "A")] if not bad else [("u_unit.a", "Y")]),
        ("c0_low", [(f"{PREFIX}c0_{cell}", pin) for cell, pin in low]
         + ([(f"{PREFIX}c0_flop0", "CLK")] if bad else [])),
        ("c0_high", [(f"{PREFIX}c0_tiehi", "H"), (f"{PREFIX}c0_nand20", "A"), (f"{PREFIX}c0_nand20", "B")]),
    ]
    if bad:
        nets.append(("n2", [(f"{PREFIX}c0_nand20", "Y"), ("u_unit.b", "A")]))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kse_spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 80000 50000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    lines += ["END COMPONENTS", "PINS 1 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M3 ( -18 0 ) ( 18 100 ) + PLACED ( 1000 0 ) N ;",
              "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    header = "# written by tests/cases/spares/make_cases.py\n"
    (FOLDER / "plan.json").write_text(json.dumps(plan(), indent=1) + "\n")
    (FOLDER / "good.def").write_text(header + layout(bad=False))
    (FOLDER / "bad.def").write_text(header + layout(bad=True))


if __name__ == "__main__":
    main()
