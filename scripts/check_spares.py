"""A level's final layout against its spare-cell plan.

The plan is flow/floorplan/floorplan.py's (or a file given with --plan): clusters, each beside a unit, with
the name and master of every cell. The layout must hold every planned cell with its master, each within the
plan's reach of the box of its unit's cells, none in the monitor keep-out or in the halo of a macro or
partition; every input of a spare gate or flop on a tie cell of its own cluster, the flop's clock pin on a
clock net that reaches a clock port; every spare output unloaded, and every tie net feeding only its own
cluster's spares. The check also counts the spare cells apart from the logic cells. The DEF carries no
dont_touch flag, so the check does not judge it.

    openroad -python -no_splash -exit scripts/check_spares.py --level LEVEL --def FINAL.def [--lef LEF ...]
    openroad -python -no_splash -exit scripts/check_spares.py --plan PLAN.json --def CASE.def
"""

import argparse
import json
import os
import pathlib
import re
import sys

try:
    import odb
except ImportError:
    print("FAIL read: odb is missing, run this under openroad -python")
    sys.exit(1)

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow" / "floorplan"))
import floorplan  # noqa: E402

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")

results = []


def report(item, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")


def um(dbu):
    return dbu / 1000


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def grow(box, by_x, by_y):
    return (box[0] - by_x, box[1] - by_y, box[2] + by_x, box[3] + by_y)


def platform_halo():
    """MACRO_ROWS_HALO_X and _Y, the rows cut round every macro and partition, from the platform's settings."""
    text = (PLATFORM / "config.mk").read_text()
    values = []
    for axis in ("X", "Y"):
        found = re.search(rf"^export MACRO_ROWS_HALO_{axis}\s*\??=\s*(\S+)", text, re.MULTILINE)
        if found is None:
            raise ValueError(f"the platform sets no MACRO_ROWS_HALO_{axis}")
        values.append(float(found.group(1)))
    return tuple(values)


def signal_pins(inst, direction):
    pins = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        if (direction == "input" and iterm.isInputSignal()) or (direction == "output" and iterm.isOutputSignal()):
            pins.append(iterm)
    return pins


def reaches_clock_port(net):
    """Whether a net is a clock port's or lies on a tree of buffers, inverters and clock gates below one."""
    for _ in range(64):
        if net is None:
            return False
        if net.getBTerms():
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not CLOCK_CELL.match(drivers[0].getInst().getMaster().getName()):
            return False
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source is not None else None
    return False


def check(block, spares, keepout, halo):
    prefix = spares["prefix"]
    reach = spares["reach_um"]
    planned = {}
    for cluster in spares["clusters"]:
        for cell in cluster["cells"]:
            planned[cell["name"]] = (cluster, cell)

    # DEF escapes the bus brackets of names, which the plan's unit prefixes do not
    insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    spare_insts = {name: inst for name, inst in insts.items() if name.startswith(prefix)}

    # Clusters by master
    missing = [name for name in planned if name not in insts]
    wrong = [f"{name} is {insts[name].getMaster().getName()}, planned {cell['master']}"
             for name, (_, cell) in planned.items()
             if name in insts and insts[name].getMaster().getName() != cell["master"]]
    unplanned = sorted(name for name in spare_insts if name not in planned)
    masters = {}
    for _, cell in planned.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    problems = []
    if missing:
        problems.append(f"{len(missing)} planned cells missing, such as {missing[0]}")
    if wrong:
        problems.append(f"{len(wrong)} with another master, such as {wrong[0]}")
    if unplanned:
        problems.append(f"{len(unplanned)} cells named as spares but not planned, such as {unplanned[0]}")
    report("clusters", not problems,
           f"{len(spares['clusters'])} clusters, {len(planned)} cells planned, {len(spare_insts)} found"
           + ("" if not problems else ": " + "; ".join(problems)))

    # Region of each unit, from its placed cells
    unit_boxes = {}
    for cluster in spares["clusters"]:
        unit_boxes.setdefault(cluster["unit"], None)
    for name, inst in insts.items():
        if name.startswith(prefix) or inst.getMaster().isBlock():
            continue
        for unit in unit_boxes:
            if name.startswith(unit):
                box = box_um(inst.getBBox())
                old = unit_boxes[unit]
                unit_boxes[unit] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                            max(old[2], box[2]), max(old[3], box[3]))
    problems = []
    for name, (cluster, _) in planned.items():
        if name not in insts:
            continue
        unit_box = unit_boxes[cluster["unit"]]
        box = box_um(insts[name].getBBox())
        if unit_box is None:
            problems.append(f"unit {cluster['unit']} of {name} has no cell")
        elif not inside(grow(unit_box, reach, reach), box):
            problems.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is over {reach:g} um from unit"
                            f" {cluster['unit']} ({unit_box[0]:.1f}, {unit_box[1]:.1f}, {unit_box[2]:.1f},"
                            f" {unit_box[3]:.1f})")
    report("regions", not problems, f"every spare within {reach:g} um of its unit's cells"
           + ("" if not problems else f": {len(problems)} not, such as {problems[0]}"))

    # Inputs tied within the cluster, the flop's clock on a tree
    problems = []
    for name, (cluster, cell) in planned.items():
        if name not in insts or cell["role"] == "tie":
            continue
        tie_name = next(other["name"] for other in cluster["cells"]
                        if other["role"] == "tie" and other["tie"] == cell["tie"])
        for iterm in signal_pins(insts[name], "input"):
            pin = f"{name}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if cell["role"] == "flop" and iterm.getMTerm().getName() == "CLK":
                if not reaches_clock_port(net):
                    problems.append(f"{pin} is on no clock tree")
                continue
            if net is None:
                problems.append(f"{pin} is unconnected")
                continue
            drivers = [other.getInst().getName() for other in net.getITerms() if other.isOutputSignal()]
            if drivers != [tie_name] or net.getBTerms():
                problems.append(f"{pin} is on {net.getName()}, driven by {' '.join(drivers) or 'nothing'},"
                                f" not by {tie_name} alone")
    report("inputs tied", not problems, "every spare input on its cluster's tie, every spare flop's clock on a"
           " tree" + ("" if not problems else f": {len(problems)} not, such as {problems[0]}"))

    # Outputs unloaded, tie nets kept to their cluster
    problems = []
    for name, (cluster, cell) in planned.items():
        if name not in insts:
            continue
        members = {other["name"] for other in cluster["cells"]}
        for iterm in signal_pins(insts[name], "output"):
            net = iterm.getNet()
            if net is None:
                continue
            loads = [other for other in net.getITerms() if other.getInst().getName() != name]
            if cell["role"] == "tie":
                strangers = [other.getInst().getName() for other in loads
                             if other.getInst().getName() not in members]
                if strangers or net.getBTerms():
                    problems.append(f"tie {name} also drives {(strangers or ['a port'])[0]}")
            elif loads or net.getBTerms():
                other = loads[0].getInst().getName() + "/" + loads[0].getMTerm().getName() if loads else "a port"
                problems.append(f"{name}/{iterm.getMTerm().getName()} drives {other}")
    report("outputs open", not problems, "no spare output loaded, no tie net outside its cluster"
           + ("" if not problems else f": {len(problems)} not, such as {problems[0]}"))

    # Keep-out and halos
    problems = []
    blocks = [(inst.getName(), grow(box_um(inst.getBBox()), *halo))
              for inst in insts.values() if inst.getMaster().isBlock()]
    for name, inst in sorted(spare_insts.items()):
        box = box_um(inst.getBBox())
        if keepout is not None and overlaps(box, keepout):
            problems.append(f"{name} in the keep-out")
        for block_name, zone in blocks:
            if overlaps(box, zone):
                problems.append(f"{name} in the halo of {block_name}")
    report("keep-out and halos", not problems,
           f"no spare in the keep-out or within {halo[0]:g} x {halo[1]:g} um of {len(blocks)} macros or partitions"
           + ("" if not problems else f": {len(problems)} not, such as {problems[0]}"))

    # Where each cluster stands, for the record
    for cluster in spares["clusters"]:
        boxes = [box_um(insts[cell["name"]].getBBox()) for cell in cluster["cells"] if cell["name"] in insts]
        if boxes:
            print(f"cluster {cluster['name']} beside {cluster['unit'].rstrip('.')}: {len(boxes)} cells in"
                  f" ({min(b[0] for b in boxes):.3f}, {min(b[1] for b in boxes):.3f}) to"
                  f" ({max(b[2] for b in boxes):.3f}, {max(b[3] for b in boxes):.3f})")

    # Counts
    logic = [inst for name, inst in insts.items() if not name.startswith(prefix)
             and not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
    spare_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                     for inst in spare_insts.values())
    logic_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in logic)
    by_master = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    report("count", len(spare_insts) == len(planned),
           f"{len(spare_insts)} spare cells ({spare_area:.2f} um2) and {len(logic)} logic cells ({logic_area:.2f} um2);"
           f" planned {by_master}")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="run as: openroad -python -no_splash -exit scripts/check_spares.py --level LEVEL --def DEF")
    parser.add_argument("--level", choices=["kse_bank", "kse_fabric", "kse_top"])
    parser.add_argument("--plan", type=pathlib.Path, help="a plan of spares and keep-out in place of the level's")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="extra LEF, such as a partition's abstract")
    args = parser.parse_args()

    try:
        if (args.level is None) == (args.plan is None):
            raise ValueError("give --level or --plan")
        if args.plan is not None:
            summary = json.loads(args.plan.read_text())
            name = summary["level"]
        else:
            summary = floorplan.Plan().summary(args.level)
            name = args.level
        spares = summary["spares"]
        keepout = tuple(summary["keepout_um"]) if "keepout_um" in summary else None
        halo = platform_halo()
        database = odb.dbDatabase.create()
        for lef in [PLATFORM / "lef" / lef_name for lef_name in KIT_LEFS] + args.lef:
            if not lef.is_file():
                raise FileNotFoundError(lef)
            odb.read_lef(database, str(lef))
        if not args.def_file.is_file():
            raise FileNotFoundError(args.def_file)
        text = args.def_file.read_text()
        components = re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE)
        if components is None:
            raise ValueError(f"{args.def_file} has no components")
        chip = odb.read_def(database.getTech(), str(args.def_file))
        if chip is None or chip.getBlock() is None:
            raise ValueError(f"{args.def_file} did not read")
        block = chip.getBlock()
        if int(components.group(1)) != len(block.getInsts()):
            raise ValueError(f"{args.def_file}: {len(block.getInsts())} of its {components.group(1)} components"
                             " read, the rest have no LEF")
        if block.getName() != name:
            raise ValueError(f"{args.def_file} holds {block.getName()}, not {name}")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)

    print(f"{name}: spares of {args.def_file}")
    try:
        check(block, spares, keepout, halo)
    except Exception as error:  # a check that cannot be judged fails
        report("spares", False, f"cannot check: {error!r}")
    sys.exit(0 if results and all(results) else 1)


if __name__ == "__main__":
    main()
