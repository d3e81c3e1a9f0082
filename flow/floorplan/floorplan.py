#!/usr/bin/env python3
"""Floorplan of the k-mer search engine: outlines, keep-out, pins, macros and power grid per level."""

import argparse
import json
import pathlib

# Lengths are integer nanometres (the kit's database unit).
SITE_WIDTH = 54
ROW_HEIGHT = 270

# Block sizes and positions: 8 sites, a multiple of the M1, M3 (36) and M5 (48) track pitches
X_STEP = 432
# Two rows, so that every block starts and ends on the same rail
Y_STEP = 540
# Fabric height in the top: a multiple of the M4 (48) and M6 (64) pitches keeps its side pins on the top's tracks
FABRIC_Y_STEP = 192

# Macros
BUCKET_RAM = "fakeram_256x64"
BUCKET_RAM_SIZE = (16720, 42000)
COUNTER_RAM = "fakeregfile_128x64"
COUNTER_RAM_SIZE = (8360, 33600)
# The bucket RAM's lowest pin sits 48 nm above its edge, so a RAM stacked right on another breaks M4 spacing
RAM_STACK_GAP = 288
# Space between a counter RAM and the next slice's bucket RAMs, for the router's access to both
COUNTER_GAP = 432
SUBBANKS = 4
BUCKET_RAMS_PER_SUBBANK = 2
SUBBANK_NAME = r"subbank\D*(\d)"

# Bank: 8 x 16.72 x 42.0 + 4 x 8.36 x 33.6 = 5,617.9 + 1,123.6 = 6,741.5 um2 of macros
BANK_MACRO_AREA_UM2 = SUBBANKS * (
    BUCKET_RAMS_PER_SUBBANK * BUCKET_RAM_SIZE[0] * BUCKET_RAM_SIZE[1] + COUNTER_RAM_SIZE[0] * COUNTER_RAM_SIZE[1]) / 1e6
BANK_UTILIZATION = 0.52
FABRIC_UTILIZATION = 0.50

# Areas on the routed layouts of 0aec2fc (make final-kse_bank final-kse_fabric, check_floorplan.py):
# the bank's cells, taps and macros, and the fabric's cells and taps
BANK_ROUTED_AREA_UM2 = 10474.0
FABRIC_ROUTED_AREA_UM2 = 5295.0

# Monitor keep-out, centred at a third of the die width on the midline. The fabric's 50% is counted over
# its core less the keep-out.
KEEPOUT_SIZE = 20000
KEEPOUT_AREA_UM2 = (KEEPOUT_SIZE / 1000) ** 2
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]

# Top
ASPECT_RATIO = 1.25
# Half the M3 pitch: the mirrored banks east of the gap then keep their pins on the top's tracks
MIRROR_SHIFT = 18
# West strip: the lanes, intake and APB side at placement, in rows filled to 45% so that repair and hold
# buffers still fit, beside the rows' halo at the west column
WEST_LOGIC_AREA_UM2 = 2400.0
WEST_STRIP_DENSITY = 0.45
ROW_HALO = 2000
COLUMN_GAP_LIMIT = 12000
GAP_DENSITY_PCT = 20
EAST_CHANNEL_LIMIT = 12000
WEST_CHANNEL_TARGET = 4000

# Core margins on every side: the pins sit there, clear of the supply straps that stop at the core edge
MARGIN_X = 432
MARGIN_Y = 540

# Pins
PIN_CORNER = 2016
PIN_LENGTH = 300
GROUP_GAP = 1008

TOP_LAYER = {"kse_bank": "M5", "kse_fabric": "M6", "kse_top": "M7"}
UTILIZATION = {"kse_bank": BANK_UTILIZATION, "kse_fabric": FABRIC_UTILIZATION}

# Spare cells
# One cluster: the gates that a small metal-only fix in this design needs, and one scan flop, all RVT (the
# specification's section on ECO provisions gives the reasons). Each entry: name in the cluster, master,
# count, and the tie that its inputs take.
SPARE_CELLS = [
    ("inv", "INVx2_ASAP7_75t_R", 2, "low"),
    ("buf", "BUFx2_ASAP7_75t_R", 2, "low"),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2, "high"),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2, "high"),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 1, "high"),
    ("oai21", "OAI21x1_ASAP7_75t_R", 1, "low"),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1, "low"),
    ("ao22", "AO22x1_ASAP7_75t_R", 1, "low"),
    ("flop", "SDFHx1_ASAP7_75t_R", 1, "low"),
]
SPARE_TIES = {"low": ("tielo", "TIELOx1_ASAP7_75t_R"), "high": ("tiehi", "TIEHIx1_ASAP7_75t_R")}
# Each cell's area from the kit's LEF (width x 0.27 um), so that the budget below needs no LEF
SPARE_AREA_UM2 = {"INVx2_ASAP7_75t_R": 0.05832, "BUFx2_ASAP7_75t_R": 0.0729, "NAND2x1_ASAP7_75t_R": 0.08748,
                  "NOR2x1_ASAP7_75t_R": 0.08748, "AOI21x1_ASAP7_75t_R": 0.11664, "OAI21x1_ASAP7_75t_R": 0.11664,
                  "XOR2x1_ASAP7_75t_R": 0.17496, "AO22x1_ASAP7_75t_R": 0.13122, "SDFHx1_ASAP7_75t_R": 0.3645,
                  "TIELOx1_ASAP7_75t_R": 0.04374, "TIEHIx1_ASAP7_75t_R": 0.04374}
SPARE_PREFIX = {"kse_bank": "spare_bank_", "kse_fabric": "spare_fabric_", "kse_top": "spare_top_"}
# A cluster stands beside a unit, which is the placed cells whose names begin with the unit's prefix. Two
# clusters of one unit stand this far apart (nm), one above the other.
SPARE_STACK_Y = 4320
# A spare lies beside its unit when it lies within this distance (um) of the box of the unit's cells
SPARE_REACH_UM = 10.0
SPARE_UNITS = {
    "kse_bank": [(f"sb{s}_{part}", f"g_subbank[{s}].u_subbank.u_{part}.") for s in range(SUBBANKS)
                 for part in ("lookup", "counter")]
    + [("router_alloc", "u_router.u_allocator.")]
    + [(f"router_in{k}", f"u_router.g_input[{k}].") for k in range(4)],
    "kse_fabric": [(f"r{r}_alloc_{copy}", f"g_router[{r}].u_router.u_allocator.") for r in range(4)
                   for copy in ("a", "b")]
    + [(f"r{r}_in{k}", f"g_router[{r}].u_router.g_input[{k}].") for r in range(4) for k in range(4)],
    "kse_top": [("intake", "u_intake.")]
    + [(f"lane{lane:02d}", f"g_lane[{lane}].u_lane.") for lane in range(16)]
    + [("apb", "u_apb."), ("config", "u_config."), ("tags_a", "u_tag_tracker."), ("tags_b", "u_tag_tracker."),
       ("result_a", "u_result."), ("result_b", "u_result.")],
}
# Room for spares: each partition's area under its limit on the routed layouts of release 1.1 (make signoff
# SIGNOFF_FLAGS=--release at 97cbdfb: cell area from sign-off, taps and macros), less a reserve for what else
# must fit. The bank keeps 30 um2 for the spread of its repairs, since one netlist's cells came out 74 um2 apart
# under two repair settings (run record on the bank's area). The fabric keeps the 40.3 um2 of cells that
# revision 2's patch adds (5,154.8 against 5,114.5 um2 in that run), the 51 um2 by which its logic cells grew
# when a first plan of 40 clusters went in (run record on the spare cells), and 25 um2 for the spread. The top
# has no utilization limit; its west strip was sized for 45% at placement.
SPARE_ROOM_UM2 = {"kse_bank": 20168.5 * BANK_UTILIZATION - (3603.4 + 91.0 + 6741.5),
                  "kse_fabric": (11026.7 - 400.0) * FABRIC_UTILIZATION - (5114.5 + 41.0)}
SPARE_RESERVE_UM2 = {"kse_bank": 30.0, "kse_fabric": 40.3 + 51.0 + 25.0}


def spare_cluster_area():
    cells = sum(SPARE_AREA_UM2[master] * count for _, master, count, _ in SPARE_CELLS)
    return cells + sum(SPARE_AREA_UM2[master] for _, master in SPARE_TIES.values())


def spare_plan(level):
    """The clusters of one level, their cells with names and masters, and the budget behind their count."""
    prefix = SPARE_PREFIX[level]
    clusters = []
    for name, unit in SPARE_UNITS[level]:
        cells = []
        for tie, (tie_name, master) in SPARE_TIES.items():
            cells.append({"name": f"{prefix}{name}_{tie_name}", "master": master, "role": "tie", "tie": tie})
        for kind, master, count, tie in SPARE_CELLS:
            for index in range(count):
                cells.append({"name": f"{prefix}{name}_{kind}{index}", "master": master,
                              "role": "flop" if kind == "flop" else "gate", "tie": tie})
        clusters.append({"name": name, "unit": unit, "cells": cells})
    area = spare_cluster_area()
    budget = {"cluster_area_um2": round(area, 5), "clusters": len(clusters),
              "spare_area_um2": round(area * len(clusters), 3)}
    if level in SPARE_ROOM_UM2:
        budget["room_um2"] = round(SPARE_ROOM_UM2[level], 1)
        budget["reserve_um2"] = SPARE_RESERVE_UM2[level]
        if area * len(clusters) > SPARE_ROOM_UM2[level] - SPARE_RESERVE_UM2[level]:
            raise SystemExit(f"floorplan.py: {len(clusters)} spare clusters of {area:.3f} um2 do not fit in"
                             f" {level}'s room of {SPARE_ROOM_UM2[level]:.1f} um2 less its reserve")
    return {"prefix": prefix, "reach_um": SPARE_REACH_UM, "stack_y_um": SPARE_STACK_Y / 1000,
            "budget": budget, "clusters": clusters}


# Banks in the top: clockwise round the fabric from its north edge, so its four output buses leave in index order
BANK_PLACES = {"u_bank0": ("N0", "R0"), "u_bank1": ("N1", "MY"), "u_bank2": ("S1", "R180"), "u_bank3": ("S0", "MX")}


def um(value):
    return f"{value / 1000:.3f}"


def floor_to(value, step):
    return int(value // step) * step


def ceil_to(value, step):
    return int(-(-value // step)) * step


def round_to(value, step):
    return int(round(value / step)) * step


def bank_group_fabric(bank=0, local=True):
    """Ports between a bank and the fabric, in pin order: each stage-one input, then the reverse beat."""
    specs = []
    for router in range(4):
        port = router if local else 4 * bank + router
        specs += [("fwd_valid", port, port), ("fwd_flit", 38 * port, 38 * port + 37), ("fwd_credit", port, port)]
    if local:
        specs += [("rev_valid",), ("rev_data",), ("rev_credit",)]
    else:
        specs += [("rev_valid", bank, bank), ("rev_data", 64 * bank, 64 * bank + 63), ("rev_credit", bank, bank)]
    return specs


BANK_GROUP_TOP = [("clk",), ("rst_n",), ("scan_en",), ("scan_in",), ("scan_out",), ("cfg_p1",), ("cfg_p2",),
                  ("cfg_valid",), ("cfg_op",), ("cfg_addr",), ("cfg_wdata",), ("cfg_done",), ("cfg_rdata",),
                  ("drain_valid",), ("drain_tag",), ("cmp_valid",), ("cmp_tag",)]
FABRIC_GROUP_CONTROL = [("clk",), ("rst_n",), ("scan_en",), ("scan_in",), ("scan_out",), ("cfg_p1",)]
FABRIC_GROUP_SCORE = [("score_valid",), ("score_data",), ("score_credit",)]
FABRIC_GROUP_LANES = [spec for lane in range(16) for spec in
                      (("lane_valid", lane, lane), ("lane_flit", 38 * lane, 38 * lane + 37), ("lane_credit", lane, lane))]
TOP_GROUP_WEST = [("apb_psel",), ("apb_penable",), ("apb_pwrite",), ("apb_paddr",), ("apb_pwdata",), ("apb_prdata",),
                  ("apb_pready",), ("apb_pslverr",),
                  ("s_axis_tvalid",), ("s_axis_tready",), ("s_axis_tdata",), ("s_axis_tlast",), ("s_axis_tuser",),
                  ("clk",), ("rst_n",), ("pclk",), ("presetn",), ("test_mode",), ("scan_en",),
                  ("scan_in",), ("scan_out",)]
TOP_GROUP_NORTH = [("m_axis_tvalid",), ("m_axis_tready",), ("m_axis_tdata",), ("m_axis_tlast",)]

# Port widths of the fixed interface, for the length of each pin group
PORT_WIDTHS = {
    "kse_bank": {"scan_in": 5, "scan_out": 5, "cfg_p1": 4, "cfg_p2": 4, "cfg_op": 2, "cfg_addr": 11, "cfg_wdata": 64,
                 "cfg_rdata": 64, "fwd_valid": 4, "fwd_flit": 152, "fwd_credit": 4, "rev_data": 64, "drain_tag": 5,
                 "cmp_valid": 4, "cmp_tag": 20},
    "kse_fabric": {"scan_in": 8, "scan_out": 8, "cfg_p1": 4, "lane_valid": 16, "lane_flit": 608, "lane_credit": 16,
                   "fwd_valid": 16, "fwd_flit": 608, "fwd_credit": 16, "rev_valid": 4, "rev_data": 256,
                   "rev_credit": 4, "score_data": 64},
    "kse_top": {"scan_in": 38, "scan_out": 38, "s_axis_tdata": 64, "s_axis_tuser": 5, "m_axis_tdata": 64,
                "apb_paddr": 12, "apb_pwdata": 32, "apb_prdata": 32},
}


def group_size(level, specs):
    count = 0
    for spec in specs:
        if len(spec) == 3:
            count += spec[2] - spec[1] + 1
        else:
            count += PORT_WIDTHS[level].get(spec[0], 1)
    return count


class Plan:
    def __init__(self):
        self.notes = []
        self.size_columns()
        self.size_top()
        self.place_keepout()
        self.place_bank_macros()
        self.plan_pins()

    def note(self, text):
        self.notes.append(text)

    def size_columns(self):
        bank_core_um2 = BANK_ROUTED_AREA_UM2 / BANK_UTILIZATION
        fabric_core_um2 = FABRIC_ROUTED_AREA_UM2 / FABRIC_UTILIZATION + KEEPOUT_AREA_UM2
        self.note(f"bank core: {BANK_ROUTED_AREA_UM2:,.0f} um2 of routed cells, taps and macros"
                  f" ({BANK_MACRO_AREA_UM2:,.1f} of them macros) / {BANK_UTILIZATION} = {bank_core_um2:,.0f} um2")
        self.note(f"fabric core: {FABRIC_ROUTED_AREA_UM2:,.0f} um2 of routed cells and taps / {FABRIC_UTILIZATION}"
                  f" + {KEEPOUT_AREA_UM2:,.0f} um2 of keep-out = {fabric_core_um2:,.0f} um2")

        # Column width w from W = 1.25 H, W = strip + 2 w + gap, H = 2 banks + fabric + 2 channels,
        # where the strip holds the west logic over the column's height
        margin_x, margin_y = MARGIN_X / 1000, MARGIN_Y / 1000

        def column_height(width):
            core_width = width - 2 * margin_x
            return (2 * bank_core_um2 + fabric_core_um2) / core_width + 6 * margin_y + 2 * WEST_CHANNEL_TARGET / 1000

        def strip(height):
            return WEST_LOGIC_AREA_UM2 / (WEST_STRIP_DENSITY * height) + ROW_HALO / 1000 + margin_x

        def mismatch(width):
            height = column_height(width) + 2 * margin_y
            return strip(height) + 2 * width + COLUMN_GAP_LIMIT / 1000 + margin_x - ASPECT_RATIO * height

        low, high = 50.0, 500.0
        for _ in range(60):
            middle = (low + high) / 2
            low, high = (middle, high) if mismatch(middle) < 0 else (low, middle)
        exact = (low + high) / 2
        self.column_width = round_to(exact * 1000, X_STEP)
        self.note(f"column width: {exact:.2f} um from W = {ASPECT_RATIO} H, on the {um(X_STEP)} um grid"
                  f" {um(self.column_width)} um")
        height = column_height(exact)
        self.west_strip = ceil_to(strip(height + 2 * margin_y) * 1000, X_STEP)
        self.note(f"west strip: {WEST_LOGIC_AREA_UM2:,.0f} / ({WEST_STRIP_DENSITY} x {height:.2f}) + {um(ROW_HALO)}"
                  f" + {um(MARGIN_X)} on the {um(X_STEP)} um grid = {um(self.west_strip)} um")

        width = self.column_width
        core_width = width - 2 * MARGIN_X
        bank_core_height = ceil_to(bank_core_um2 * 1e6 / core_width, Y_STEP)
        self.bank_size = (width, bank_core_height + 2 * MARGIN_Y)
        self.bank_core = (MARGIN_X, MARGIN_Y, width - MARGIN_X, MARGIN_Y + bank_core_height)
        self.note(f"bank: core {um(core_width)} x {um(bank_core_height)} um"
                  f" = {core_width * bank_core_height / 1e6:,.0f} um2,"
                  f" outline {um(width)} x {um(self.bank_size[1])} um")

        fabric_core_height = ceil_to(fabric_core_um2 * 1e6 / core_width, Y_STEP)
        self.fabric_size = (width, fabric_core_height + 2 * MARGIN_Y)
        self.fabric_core = (MARGIN_X, MARGIN_Y, width - MARGIN_X, MARGIN_Y + fabric_core_height)
        self.note(f"fabric: core {um(core_width)} x {um(fabric_core_height)} um"
                  f" = {core_width * fabric_core_height / 1e6:,.0f} um2,"
                  f" outline {um(width)} x {um(self.fabric_size[1])} um")

    def size_top(self):
        width = self.column_width
        self.column_gap = floor_to(COLUMN_GAP_LIMIT - MIRROR_SHIFT, X_STEP) + MIRROR_SHIFT
        self.west_channel = floor_to(WEST_CHANNEL_TARGET, Y_STEP)
        self.east_channel = floor_to(EAST_CHANNEL_LIMIT, Y_STEP)
        bank_height = self.bank_size[1]
        fabric_height = self.fabric_size[1]

        column_height = 2 * bank_height + fabric_height + 2 * self.west_channel
        die_width = ceil_to(self.west_strip + 2 * width + self.column_gap + MARGIN_X, X_STEP)
        die_height = column_height + 2 * MARGIN_Y
        self.die = (0, 0, die_width, die_height)
        self.top_core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)
        self.north_strip = column_height - 2 * bank_height - self.east_channel
        self.note(f"west column: 2 x {um(bank_height)} + {um(fabric_height)} + 2 x {um(self.west_channel)}"
                  f" = {um(column_height)} um")
        self.note(f"die: {um(self.west_strip)} + 2 x {um(width)} + {um(self.column_gap)} + {um(MARGIN_X)}"
                  f" on the {um(X_STEP)} um grid = {um(die_width)} um wide, {um(column_height)} + 2 x {um(MARGIN_Y)} = {um(die_height)} um high,"
                  f" {die_width / die_height:.3f}:1, {die_width * die_height / 1e6:,.0f} um2")
        self.note(f"north strip: {um(column_height)} - 2 x {um(bank_height)} - {um(self.east_channel)}"
                  f" = {um(self.north_strip)} um")

        west_x = self.west_strip
        east_x = self.west_strip + width + self.column_gap
        fabric_y = round_to(MARGIN_Y + bank_height + self.west_channel, FABRIC_Y_STEP)
        self.note(f"fabric at y = {um(MARGIN_Y)} + {um(bank_height)} + {um(self.west_channel)} on the"
                  f" {um(FABRIC_Y_STEP)} um grid = {um(fabric_y)} um, channels"
                  f" {um(fabric_y - MARGIN_Y - bank_height)} and"
                  f" {um(2 * self.west_channel - (fabric_y - MARGIN_Y - bank_height))} um")
        self.partitions = {
            "u_bank3": (west_x, MARGIN_Y),
            "u_fabric": (west_x, fabric_y),
            "u_bank0": (west_x, MARGIN_Y + column_height - bank_height),
            "u_bank2": (east_x, MARGIN_Y),
            "u_bank1": (east_x, MARGIN_Y + bank_height + self.east_channel),
        }

    def place_keepout(self):
        die_width, die_height = self.die[2], self.die[3]
        centre_x = round_to(die_width / 3, SITE_WIDTH)
        centre_y = round_to(die_height / 2, ROW_HEIGHT)
        half = KEEPOUT_SIZE // 2
        self.keepout_top = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
        fabric_x, fabric_y = self.partitions["u_fabric"]
        self.keepout_fabric = (centre_x - half - fabric_x, centre_y - half - fabric_y,
                               centre_x + half - fabric_x, centre_y + half - fabric_y)
        self.note(f"keep-out centre: ({um(die_width)} / 3, {um(die_height)} / 2) on the site grid"
                  f" = ({um(centre_x)}, {um(centre_y)}) um, in the fabric"
                  f" ({um(self.keepout_fabric[0])}, {um(self.keepout_fabric[1])})"
                  f" to ({um(self.keepout_fabric[2])}, {um(self.keepout_fabric[3])})")
        inside = (self.keepout_fabric[0] >= self.fabric_core[0] and self.keepout_fabric[2] <= self.fabric_core[2]
                  and self.keepout_fabric[1] >= self.fabric_core[1] and self.keepout_fabric[3] <= self.fabric_core[3])
        if not inside:
            raise SystemExit("floorplan.py: the keep-out does not lie inside the fabric core")

    def place_bank_macros(self):
        # Four sub-bank slices along the north edge: two bucket RAMs stacked with their pins east,
        # the counter RAM at the east end of the slice with its pins west, logic between and below.
        left, bottom, right, top = self.bank_core
        slice_width = floor_to((right - left) // SUBBANKS, SITE_WIDTH)
        ram_width, ram_height = BUCKET_RAM_SIZE
        counter_width, counter_height = COUNTER_RAM_SIZE
        top_ram_y = floor_to(top - ram_height, 48)
        self.channel_width = slice_width - ram_width - counter_width - COUNTER_GAP
        self.macro_slots = []
        for subbank in range(SUBBANKS):
            x = left + subbank * slice_width
            self.macro_slots.append((BUCKET_RAM, subbank, 0, x, top_ram_y, "MY"))
            self.macro_slots.append((BUCKET_RAM, subbank, 1, x, top_ram_y - ram_height - RAM_STACK_GAP, "MY"))
            counter_x = floor_to(x + slice_width - counter_width - COUNTER_GAP, SITE_WIDTH)
            counter_y = floor_to(top_ram_y - counter_height // 2, 48)
            self.macro_slots.append((COUNTER_RAM, subbank, 0, counter_x, counter_y, "R0"))
        logic_depth = top_ram_y - ram_height - RAM_STACK_GAP - bottom
        self.note(f"sub-bank slice: {um(right - left)} / 4 = {um(slice_width)} um, channel {um(slice_width)} -"
                  f" {um(ram_width)} - {um(counter_width)} - {um(COUNTER_GAP)} = {um(self.channel_width)} um,"
                  f" {um(logic_depth)} um of rows below the macros")

    def plan_pins(self):
        width = self.column_width
        fabric_height = self.fabric_size[1]
        east_start = width - PIN_CORNER
        side_density = 1 / 96 + 1 / 128

        # Bank, in its north orientation: south edge near the east end, M3 every fourth track
        fabric_side = bank_group_fabric()
        top_side_start = east_start - group_size("kse_bank", fabric_side) * 144 - GROUP_GAP
        self.pins = {"kse_bank": [
            ("fabric", "stage-one inputs and reverse beat", "south", ["M3"], [4], east_start, PIN_CORNER,
             fabric_side),
            ("top", "clock, reset, scan, configuration, drain and completions", "south", ["M3"], [4],
             top_side_start, PIN_CORNER, BANK_GROUP_TOP),
        ]}

        # Fabric: bank 0 and 3 pins face the banks' own, scores beside them, lanes on the west edge
        score_start = east_start - group_size("kse_fabric", bank_group_fabric(0, False)) * 144 - GROUP_GAP
        keepout_east = self.keepout_fabric[2] + GROUP_GAP
        lane_span = int(group_size("kse_fabric", FABRIC_GROUP_LANES) / side_density)
        s1_start = PIN_CORNER
        n1_start = s1_start + int(group_size("kse_fabric", bank_group_fabric(2, False)) / side_density) + GROUP_GAP
        self.pins["kse_fabric"] = [
            ("bank0", "bank 0 (N0)", "north", ["M3"], [4], east_start, keepout_east, bank_group_fabric(0, False)),
            ("score", "scores", "north", ["M3"], [4], score_start, keepout_east, FABRIC_GROUP_SCORE),
            ("control", "clock, reset, scan and position", "north", ["M3"], [4], PIN_CORNER, keepout_east,
             FABRIC_GROUP_CONTROL),
            ("bank3", "bank 3 (S0)", "south", ["M3"], [4], east_start, keepout_east, bank_group_fabric(3, False)),
            ("bank2", "bank 2 (S1)", "east", ["M4", "M6"], [2, 2], s1_start, fabric_height - PIN_CORNER,
             bank_group_fabric(2, False)),
            ("bank1", "bank 1 (N1)", "east", ["M4", "M6"], [2, 2], n1_start, fabric_height - PIN_CORNER,
             bank_group_fabric(1, False)),
            ("lanes", "lanes", "west", ["M4", "M6"], [2, 2], (fabric_height + lane_span) // 2, PIN_CORNER,
             FABRIC_GROUP_LANES),
        ]

        # Top: reads, APB, clocks and scan on the west edge about the midline, scores on the north edge
        die_width, die_height = self.die[2], self.die[3]
        west_pins = group_size("kse_top", TOP_GROUP_WEST)
        west_start = die_height // 2 + west_pins * 384 // 2
        north_pins = group_size("kse_top", TOP_GROUP_NORTH)
        east_column_middle = self.partitions["u_bank1"][0] + width // 2
        north_start = east_column_middle - north_pins * 288 // 2
        self.pins["kse_top"] = [
            ("west", "reads, APB, clocks, resets and scan", "west", ["M4"], [8], west_start, PIN_CORNER,
             TOP_GROUP_WEST),
            ("scores", "scores", "north", ["M5"], [6], north_start, die_width - PIN_CORNER, TOP_GROUP_NORTH),
        ]

    def outline(self, level):
        if level == "kse_bank":
            return (0, 0) + self.bank_size, self.bank_core
        if level == "kse_fabric":
            return (0, 0) + self.fabric_size, self.fabric_core
        return self.die, self.top_core

    def summary(self, level):
        die, core = self.outline(level)
        data = {
            "level": level,
            "die_um": [die[i] / 1000 for i in range(4)],
            "core_um": [core[i] / 1000 for i in range(4)],
            "top_layer": TOP_LAYER[level],
            "pins": {name: {"edge": edge, "layers": layers,
                            "ports": [list(spec) for spec in specs]}
                     for name, _, edge, layers, _, _, _, specs in self.pins[level]},
            "arithmetic": self.notes,
        }
        if level in UTILIZATION:
            data["utilization_limit"] = UTILIZATION[level]
        data["spares"] = spare_plan(level)
        if level == "kse_fabric":
            data["keepout_um"] = [value / 1000 for value in self.keepout_fabric]
            data["keepout_layers"] = KEEPOUT_LAYERS
        if level == "kse_top":
            data["keepout_um"] = [value / 1000 for value in self.keepout_top]
            data["keepout_layers"] = KEEPOUT_LAYERS
            data["partitions"] = {}
            for name, (x, y) in self.partitions.items():
                size = self.fabric_size if name == "u_fabric" else self.bank_size
                place, orient = ("F", "R0") if name == "u_fabric" else BANK_PLACES[name]
                data["partitions"][name] = {"place": place, "orientation": orient,
                                            "box_um": [x / 1000, y / 1000, (x + size[0]) / 1000,
                                                       (y + size[1]) / 1000]}
            data["channel_limit_um"] = COLUMN_GAP_LIMIT / 1000
        if level == "kse_bank":
            data["macros"] = [{"master": master, "subbank": subbank, "index": index, "x_um": x / 1000,
                               "y_um": y / 1000, "orientation": orient}
                              for master, subbank, index, x, y, orient in self.macro_slots]
            data["macro_channel_um"] = self.channel_width / 1000
        return data


PIN_PROCS = r"""proc port_bits {specs} {
  set block [ord::get_db_block]
  set names {}
  foreach spec $specs {
    lassign $spec base first last
    if {$first eq ""} {
      set bits {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base || [string match "${base}\\\[*\\\]" $name]} {
          lappend bits $name
        }
      }
      if {[llength $bits] == 0} {
        error "no port $base"
      }
      lappend names {*}[lsort -dictionary $bits]
    } else {
      for {set bit $first} {$bit <= $last} {incr bit} {
        set name "${base}\[$bit\]"
        if {[$block findBTerm $name] eq "NULL"} {
          error "no port $name"
        }
        lappend names $name
      }
    }
  }
  return $names
}

# Tracks across an edge from start toward stop, every nth track of each layer, nearest first
proc edge_slots {edge layers every start stop} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set start [expr {round($start * $dbu)}]
  set stop [expr {round($stop * $dbu)}]
  set low [expr {min($start, $stop)}]
  set high [expr {max($start, $stop)}]
  set slots {}
  foreach layer $layers step $every {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge eq "north" || $edge eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set inside {}
    foreach track $tracks {
      if {$track >= $low && $track <= $high} {
        lappend inside [list [expr {abs($track - $start)}] $track $layer]
      }
    }
    set count 0
    foreach slot [lsort -integer -index 0 $inside] {
      if {$count % $step == 0} {
        lappend slots $slot
      }
      incr count
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc place_group {edge layers every start stop specs} {
  set length @PIN_LENGTH@
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [port_bits $specs]
  set slots [edge_slots $edge $layers $every $start $stop]
  if {[llength $slots] < [llength $names]} {
    error "[llength $names] pins need more than [llength $slots] tracks on the $edge edge"
  }
  foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
    lassign $slot distance track layer
    set wire [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      north {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $position [expr {double([$die yMin]) / $dbu}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $position]}
    }
    if {$edge eq "north" || $edge eq "south"} {
      set size [list $wire $length]
    } else {
      set size [list $length $wire]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
"""


def tcl_specs(specs):
    return "{" + " ".join("{" + " ".join(str(item) for item in spec) + "}" for spec in specs) + "}"


def write_outline(plan, level, folder):
    die, core = plan.outline(level)
    text = (f"export DIE_AREA = {' '.join(um(value) for value in die)}\n"
            f"export CORE_AREA = {' '.join(um(value) for value in core)}\n")
    (folder / "outline.mk").write_text(text)
    text = ("initialize_floorplan -site asap7sc7p5t \\\n"
            f"  -die_area {{{' '.join(um(value) for value in die)}}} \\\n"
            f"  -core_area {{{' '.join(um(value) for value in core)}}}\n")
    (folder / "outline.tcl").write_text(text)


def write_footprint(plan, level, folder):
    lines = [f"# {level} keep-out and pins" if level != "kse_bank" else "# kse_bank pins", ""]
    if level in ("kse_fabric", "kse_top"):
        box = plan.keepout_fabric if level == "kse_fabric" else plan.keepout_top
        lines += [
            "# monitor keep-out",
            f"set keepout {{{' '.join(um(value) for value in box)}}}",
            "create_blockage -region $keepout",
            "set block [ord::get_db_block]",
            "set dbu [$block getDbUnitsPerMicron]",
            "lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2",
            f"foreach layer {{{' '.join(KEEPOUT_LAYERS)}}} {{",
            "  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2",
            "}",
            "",
            "# Rows are cut at the keep-out rather than only blocked, so that no tap, filler or rail lands in it.",
            "foreach row [$block getRows] {",
            "  set box [$row getBBox]",
            "  if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {",
            "    continue",
            "  }",
            "  set name [$row getName]",
            "  set site [$row getSite]",
            "  set orient [$row getOrient]",
            "  set step [$row getSpacing]",
            "  set west [$box xMin]",
            "  set east [$box xMax]",
            "  set y [$box yMin]",
            "  set west_sites [expr {($x1 - $west) / $step}]",
            "  set east_x [expr {$west + (($x2 - $west + $step - 1) / $step) * $step}]",
            "  set east_sites [expr {($east - $east_x) / $step}]",
            "  odb::dbRow_destroy $row",
            "  if {$west_sites > 0} {",
            "    odb::dbRow_create $block ${name}_west $site $west $y $orient HORIZONTAL $west_sites $step",
            "  }",
            "  if {$east_sites > 0} {",
            "    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step",
            "  }",
            "}",
            "",
        ]
    if level == "kse_top":
        west_column_east = plan.west_strip + plan.column_width
        east_x, bank1_y = plan.partitions["u_bank1"]
        edge = ROW_HALO + 4 * SITE_WIDTH
        box = (west_column_east + edge, plan.top_core[1], east_x - edge, bank1_y + plan.bank_size[1])
        lines += [
            "# Gap between the columns",
            "# Global placement starts every cell in the middle of the die, which is this gap, and logic with",
            "# pins far apart stays there. Holding the gap to repeaters sends it to its pins. The blockage",
            "# leaves out the rows' end caps, which the legalizer would refuse under it.",
            f"create_blockage -region {{{' '.join(um(value) for value in box)}}} -max_density {GAP_DENSITY_PCT}",
            "",
        ]
    lines += [PIN_PROCS.replace("@PIN_LENGTH@", um(PIN_LENGTH))]
    for _, label, edge, layers, every, start, stop, specs in plan.pins[level]:
        lines.append(f"# {label}")
        lines.append(f"place_group {edge} {{{' '.join(layers)}}} {{{' '.join(str(step) for step in every)}}}"
                     f" {um(start)} {um(stop)} \\\n  {tcl_specs(specs)}")
        lines.append("")
    (folder / "footprint.tcl").write_text("\n".join(lines))


def write_macros(plan, level, folder):
    if level == "kse_bank":
        lines = [
            "# bucket and counter macros by sub-bank",
            "proc subbank_macros {master subbank count} {",
            "  set found {}",
            "  foreach inst [[ord::get_db_block] getInsts] {",
            "    if {[[$inst getMaster] getName] ne $master} {",
            "      continue",
            "    }",
            f"    if {{[regexp {{{SUBBANK_NAME}}} [$inst getName] -> index] && $index == $subbank}} {{",
            "      lappend found [$inst getName]",
            "    }",
            "  }",
            "  if {[llength $found] != $count} {",
            "    error \"sub-bank $subbank has [llength $found] $master macros, expected $count\"",
            "  }",
            "  return [lsort -dictionary $found]",
            "}",
            "",
        ]
        for subbank in range(SUBBANKS):
            slots = [slot for slot in plan.macro_slots if slot[1] == subbank]
            lines.append(f"# sub-bank {subbank}")
            lines.append(f"set rams [subbank_macros {BUCKET_RAM} {subbank} {BUCKET_RAMS_PER_SUBBANK}]")
            lines.append(f"set counter [lindex [subbank_macros {COUNTER_RAM} {subbank} 1] 0]")
            for master, _, index, x, y, orient in slots:
                target = f"[lindex $rams {index}]" if master == BUCKET_RAM else "$counter"
                lines.append(f"place_macro -macro_name {target} -location {{{um(x)} {um(y)}}} -orientation {orient}")
            lines.append("")
    elif level == "kse_top":
        lines = ["# partitions", "set block [ord::get_db_block]"]
        for name, (x, y) in plan.partitions.items():
            master = "kse_fabric" if name == "u_fabric" else "kse_bank"
            orient = "R0" if name == "u_fabric" else BANK_PLACES[name][1]
            lines += [
                f"if {{[[[$block findInst {name}] getMaster] getName] ne \"{master}\"}} {{",
                f"  error \"{name} is not a {master}\"",
                "}",
                f"place_macro -macro_name {name} -location {{{um(x)} {um(y)}}} -orientation {orient}",
            ]
        lines.append("")
    else:
        return
    (folder / "macros.tcl").write_text("\n".join(lines))


PDN_COMMON = """\
# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
"""


def write_pdn(plan, level, folder):
    lines = [PDN_COMMON]
    if level == "kse_bank":
        lines += [
            "# core grid, pins on M5",
            "define_pdn_grid -name core -voltage_domains CORE -pins M5",
            "add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
            "add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
            "add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08",
            "add_pdn_connect -grid core -layers {M1 M2}",
            "add_pdn_connect -grid core -layers {M2 M5}",
            "",
            "# macro supply pins on M4",
            f"define_pdn_grid -name memories -voltage_domains CORE -macro -cells {{{BUCKET_RAM} {COUNTER_RAM}}}"
            " -halo {1.0 1.0 1.0 1.0}",
            "add_pdn_connect -grid memories -layers {M4 M5}",
            "",
        ]
    elif level == "kse_fabric":
        lines += [
            "# core grid, pins on M6",
            "define_pdn_grid -name core -voltage_domains CORE -pins M6",
            "add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
            "add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
            "add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08",
            "add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08",
            "add_pdn_connect -grid core -layers {M1 M2}",
            "add_pdn_connect -grid core -layers {M2 M5}",
            "add_pdn_connect -grid core -layers {M5 M6}",
            "",
        ]
    else:
        lines += [
            "# core grid, pins on M7",
            "define_pdn_grid -name core -voltage_domains CORE -pins M7",
            "add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
            "add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
            "add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08",
            "add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.88 -offset 1.08",
            "add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.16",
            "add_pdn_connect -grid core -layers {M1 M2}",
            "add_pdn_connect -grid core -layers {M2 M5}",
            "add_pdn_connect -grid core -layers {M5 M6}",
            "add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}",
            "",
            "# banks join on M6 over their M5 pins",
            "define_pdn_grid -name banks -voltage_domains CORE -macro -cells kse_bank",
            "add_pdn_connect -grid banks -layers {M5 M6}",
            "add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}",
            "",
            "# fabric joins on M7 over its M6 pins",
            "# The lane pins on the fabric's west edge share tracks with the top's M6 straps, which must",
            "# stop where the rows do, so that the routes can reach the pins on M6.",
            "define_pdn_grid -name fabric -voltage_domains CORE -macro -cells kse_fabric"
            f" -halo {{{um(ROW_HALO)} 0 0 0}}",
            "add_pdn_connect -grid fabric -layers {M6 M7} -cut_pitch {0.078 0.078}",
            "",
        ]
    (folder / "pdn.tcl").write_text("\n".join(lines))


def write_spares(plan, level, folder):
    spares = spare_plan(level)
    lines = [f"# {level} spare clusters, written by flow/floorplan/floorplan.py: name, unit prefix, and each cell's",
             "# name, master, role and tie. flow/hooks/spares.tcl places them.",
             f"set spare_prefix {spares['prefix']}",
             f"set spare_stack_y {SPARE_STACK_Y}",
             "set spare_clusters {"]
    for cluster in spares["clusters"]:
        cells = " ".join("{" + " ".join([cell["name"], cell["master"], cell["role"], cell["tie"]]) + "}"
                         for cell in cluster["cells"])
        lines.append(f"  {{{cluster['name']} {{{cluster['unit']}}} {{{cells}}}}}")
    lines.append("}")
    (folder / "spares.tcl").write_text("\n".join(lines) + "\n")
    budget = spares["budget"]
    plan.note(f"spares: {budget['clusters']} clusters of {budget['cluster_area_um2']:.3f} um2 ="
              f" {budget['spare_area_um2']:.1f} um2"
              + (f", room {budget['room_um2']:.1f} um2 less a reserve of {budget['reserve_um2']:.0f}"
                 if "room_um2" in budget else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["kse_bank", "kse_fabric", "kse_top"])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    plan = Plan()
    args.out.mkdir(parents=True, exist_ok=True)
    write_outline(plan, args.level, args.out)
    write_footprint(plan, args.level, args.out)
    write_macros(plan, args.level, args.out)
    write_pdn(plan, args.level, args.out)
    write_spares(plan, args.level, args.out)
    summary = plan.summary(args.level)
    (args.out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    for line in plan.notes:
        print(line)


if __name__ == "__main__":
    main()
