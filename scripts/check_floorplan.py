"""Placed design and flow settings against the floorplan and scan targets."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

try:
    import odb
except ImportError:
    print("FAIL read: odb is missing, run this under openroad -python")
    sys.exit(1)

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow" / "floorplan"))
import floorplan  # noqa: E402

PLATFORM_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
CHAIN_LIMIT = 1000
SYNC_FIRST_STAGE = re.compile(r"_sync\.first_stage\b")
PIN_EDGE_ROOM = 14.0
MACRO_PIN_EDGE_CLEARANCE = 30.0
PLACE_TOLERANCE = 0.05
EDGES = ("west", "south", "east", "north")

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


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def same(first, second, tolerance=0.0015):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def fmt(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


# Items

def check_outline(block, plan):
    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    passed = same(die, plan["die_um"]) and same(core, plan["core_um"])
    report("outline", passed, f"die {fmt(die)} core {fmt(core)}, planned {fmt(plan['die_um'])} {fmt(plan['core_um'])}")


def check_utilization(block, plan):
    cells = taps = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight() / 1e6
        if kind == "CORE_SPACER" or "DECAP" in master.getName() or "FILL" in master.getName():
            continue
        if kind == "CORE_WELLTAP":
            taps += area
        elif master.isBlock():
            macros += area
        else:
            cells += area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / 1e6
    used = cells + taps + macros
    value = used / core_area
    limit = plan["utilization_limit"]
    detail = f"cells {cells:,.0f}, taps {taps:,.0f}, macros {macros:,.0f} over core {core_area:,.0f} um2"

    # The fabric's limit counts the core less the keep-out, where no cell may stand
    if "keepout_um" in plan:
        left, bottom, right, top = plan["keepout_um"]
        keepout_area = (right - left) * (top - bottom)
        free_value = used / (core_area - keepout_area)
        report("utilization", free_value <= limit,
               f"{100 * free_value:.1f}% over the core less the {keepout_area:,.0f} um2 keep-out,"
               f" {100 * value:.1f}% over the whole core ({detail}), limit {100 * limit:.0f}% less the keep-out")
        return
    report("utilization", value <= limit, f"{100 * value:.1f}% ({detail}), limit {100 * limit:.0f}%")


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = (um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()))
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via.getBottomLayer(), box
                yield via.getTopLayer(), box
            else:
                yield shape.getTechLayer(), box


def special_shapes(net):
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                for via_box in shape.getViaBoxes([]):
                    yield via_box.getTechLayer(), box_um(via_box)
            else:
                yield shape.getTechLayer(), box_um(shape)


def check_keepout(block, plan, level):
    box = tuple(plan["keepout_um"])
    layers = set(plan["keepout_layers"])
    tech_layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
    lowest = tech_layers["M1"].getRoutingLevel()
    highest = max(tech_layers[name].getRoutingLevel() for name in layers)

    def in_keepout_layers(layer):
        if layer is None:
            return False
        if layer.getType() == "ROUTING":
            return lowest <= layer.getRoutingLevel() <= highest
        if layer.getType() == "CUT":
            below = layer.getLowerLayer()
            return below is not None and lowest <= below.getRoutingLevel() < highest
        return False

    problems = []
    placement = [box_um(blockage.getBBox()) for blockage in block.getBlockages()]
    if not any(covers(found, box) for found in placement):
        problems.append("no placement blockage over it")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None and covers(box_um(obstruction.getBBox()), box)}
    missing = sorted(layers - blocked)
    if missing:
        problems.append("no routing obstruction on " + " ".join(missing))

    if level == "kse_top":
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if abs(centre[0] - plan["die_um"][2] / 3) > 0.054 or abs(centre[1] - plan["die_um"][3] / 2) > 0.27:
            problems.append(f"centre {centre} is not at a third of the width on the midline")
        fabric = block.findInst("u_fabric")
        if fabric is None or not covers(box_um(fabric.getBBox()), box):
            problems.append("not inside u_fabric")

    for inst in block.getInsts():
        if inst.getMaster().isBlock() and level == "kse_top":
            continue
        if overlaps(box_um(inst.getBBox()), box):
            problems.append(f"instance {inst.getName()} inside")
            break

    for net in block.getNets():
        shapes = special_shapes(net) if net.isSpecial() else wire_shapes(net)
        for layer, shape in shapes:
            if in_keepout_layers(layer) and overlaps(shape, box):
                problems.append(f"{net.getName()} has {layer.getName()} inside")
                break
    report("keep-out", not problems, f"{fmt(box)} on {' '.join(sorted(layers))}"
           + ("" if not problems else ": " + "; ".join(problems[:5])))


def port_names(block, spec):
    if len(spec) == 3:
        return [f"{spec[0]}[{bit}]" for bit in range(spec[1], spec[2] + 1)]
    base = spec[0]
    names = [term.getName() for term in block.getBTerms()
             if term.getName() == base or re.fullmatch(re.escape(base) + r"\[\d+\]", term.getName())]
    return names or [base]


def pin_edge(block, term):
    die = block.getDieArea()
    edges = set()
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            if shape.xMin() == die.xMin():
                edges.add("west")
            if shape.xMax() == die.xMax():
                edges.add("east")
            if shape.yMin() == die.yMin():
                edges.add("south")
            if shape.yMax() == die.yMax():
                edges.add("north")
    return edges


def check_pins(block, plan):
    planned = {}
    for group, data in plan["pins"].items():
        for spec in data["ports"]:
            for name in port_names(block, spec):
                planned[name] = (group, data["edge"])
    problems = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        if name not in planned:
            problems.append(f"{name} is in no pin group")
            continue
        group, edge = planned[name]
        found = pin_edge(block, term)
        if found != {edge}:
            problems.append(f"{name} ({group}) on {' '.join(sorted(found)) or 'no edge'}, planned {edge}")
    missing = [name for name in planned if block.findBTerm(name) is None]
    problems += [f"{name} missing" for name in missing]
    counts = {}
    for group, edge in planned.values():
        counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{edge} {counts[edge]}" for edge in EDGES if edge in counts)
    report("pin sides", not problems, summary + ("" if not problems else ": " + "; ".join(problems[:5])
                                                + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")))


def pin_edge_side(orient):
    # The memories' pins are all on their west edge in R0.
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(orient)


def check_bank_macros(block, plan):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    expected = len(plan["macros"])
    if len(macros) != expected:
        problems.append(f"{len(macros)} macros, planned {expected}")
    core = tuple(plan["core_um"])
    boxes = [(inst, box_um(inst.getBBox())) for inst in macros]
    for inst, box in boxes:
        side = pin_edge_side(inst.getOrient())
        if side is None:
            problems.append(f"{inst.getName()} turned {inst.getOrient()}")
            continue
        if side == "west":
            room = (box[0] - PIN_EDGE_ROOM, box[1], box[0], box[3])
        else:
            room = (box[2], box[1], box[2] + PIN_EDGE_ROOM, box[3])
        if room[0] < core[0] or room[2] > core[2]:
            problems.append(f"{inst.getName()} pins face the core edge")
        for other, other_box in boxes:
            if other is not inst and overlaps(room, other_box):
                problems.append(f"{inst.getName()} pins face {other.getName()}")
                break
        if box[1] - core[1] < MACRO_PIN_EDGE_CLEARANCE:
            problems.append(f"{inst.getName()} within {MACRO_PIN_EDGE_CLEARANCE:.0f} um of the pin edge")
    report("macro orientation", not problems,
           f"{len(macros)} macros, pin edges toward {PIN_EDGE_ROOM:.0f} um of logic or more"
           + ("" if not problems else ": " + "; ".join(problems[:5])))


def check_partitions(block, plan):
    problems = []
    for name, data in plan["partitions"].items():
        inst = block.findInst(name)
        if inst is None:
            problems.append(f"{name} missing")
            continue
        box = box_um(inst.getBBox())
        if inst.getOrient() != data["orientation"]:
            problems.append(f"{name} is {inst.getOrient()}, planned {data['orientation']} ({data['place']})")
        if not same(box, data["box_um"], PLACE_TOLERANCE):
            problems.append(f"{name} at {fmt(box)}, planned {fmt(data['box_um'])}")
    places = " ".join(f"{name}={data['place']}/{data['orientation']}" for name, data in plan["partitions"].items())
    report("partition orientation", not problems, places + ("" if not problems else ": " + "; ".join(problems)))


# Scan chains

def signal_iterms(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


def is_buffer(inst):
    master = inst.getMaster()
    return (not master.isBlock() and not master.isSequential()
            and len(signal_iterms(inst, "INPUT")) == 1 and len(signal_iterms(inst, "OUTPUT")) == 1)


def scan_in_pin(inst):
    return inst.findITerm("SI") if not inst.getMaster().isBlock() else None


def chain_ends(net, scan_out_names):
    """Scan inputs and scan-out ports reached from a net through buffers and inverters."""
    ends = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getBTerms():
            if term.getName() in scan_out_names:
                ends.append(("port", term.getName()))
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                ends.append(("flop", inst))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                ends.append(("block", (inst, pin)))
            elif is_buffer(inst):
                pending.append(signal_iterms(inst, "OUTPUT")[0].getNet())
    return ends


def check_scan(block, level):
    scan_in = sorted((term for term in block.getBTerms() if re.fullmatch(r"scan_in(\[\d+\])?", term.getName())),
                     key=lambda term: [int(part) for part in re.findall(r"\d+", term.getName())])
    scan_out_names = {term.getName() for term in block.getBTerms() if term.getName().startswith("scan_out")}
    # Spare flops stand outside the chains by plan (the specification's section on ECO provisions)
    spare_prefix = floorplan.SPARE_PREFIX[level]
    all_scan_flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
                      and inst.findITerm("SI") is not None]
    scan_flops = [inst for inst in all_scan_flops if not inst.getName().startswith(spare_prefix)]
    spare_flops = [inst.getName() for inst in all_scan_flops if inst.getName().startswith(spare_prefix)]
    if not scan_in:
        report("scan chains", False, "no scan_in port")
        return
    chained = set()
    lengths = []
    problems = []
    for term in scan_in:
        index = term.getName()[len("scan_in"):]
        target = "scan_out" + index
        net = term.getNet()
        count = 0
        last = None
        while True:
            ends = chain_ends(net, scan_out_names)
            if len(ends) != 1:
                problems.append(f"{term.getName()} splits or stops after {count} flops"
                                f" ({len(ends)} next stages)")
                break
            kind, end = ends[0]
            if kind == "port":
                if end != target:
                    problems.append(f"{term.getName()} ends at {end}")
                break
            if kind == "block":
                inst, pin = end
                out_term = inst.findITerm(pin.replace("scan_in", "scan_out"))
                net = out_term.getNet() if out_term is not None else None
                last = None
                if net is None:
                    problems.append(f"{term.getName()} enters {inst.getName()} and does not leave")
                    break
                continue
            if end.getName() in chained:
                problems.append(f"{term.getName()} loops at {end.getName()}")
                break
            chained.add(end.getName())
            count += 1
            last = end
            net = signal_iterms(end, "OUTPUT")[0].getNet()
        lengths.append(count)
        if count > CHAIN_LIMIT:
            problems.append(f"{term.getName()} has {count} flops")
        if last is not None and SYNC_FIRST_STAGE.search(last.getName()):
            problems.append(f"{term.getName()} ends on synchronizer stage {last.getName()}")
    unchained = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    chained_spares = [name for name in spare_flops if name in chained]
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops on a chain, such as {chained_spares[0]}")
    report("scan chains", not problems,
           f"{len(scan_in)} chains, {len(chained)} flops, longest {max(lengths)} (limit {CHAIN_LIMIT}),"
           f" {len(spare_flops)} spare flops outside them"
           + ("" if not problems else ": " + "; ".join(problems[:5])))


# Layers and settings

def flow_settings(level, build):
    names = ["MAX_ROUTING_LAYER", "DIE_AREA", "CORE_AREA", "FOOTPRINT_TCL", "MACRO_PLACEMENT_TCL", "PDN_TCL",
             "KSE_FLOORPLAN_DIR"]
    config = ROOT / "flow" / level / "config.mk"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as makefile:
        makefile.write(f"include {config}\nkse-settings:\n")
        for name in names:
            makefile.write(f"\t@echo '{name}=$({name})'\n")
    output = subprocess.run(["make", "-s", "-f", makefile.name, f"KSE_BUILD={build}", "kse-settings"], cwd=ROOT,
                            capture_output=True,
                            text=True, check=True).stdout
    pathlib.Path(makefile.name).unlink()
    return dict(line.split("=", 1) for line in output.splitlines() if "=" in line)


def check_layers(block, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"].get("top_supply_layer", top_layer)
    tech = block.getTech()
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    supply_level = tech.findLayer(supply_layer).getRoutingLevel()
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER') or 'unset'}")
    for term in block.getBTerms():
        limit = supply_level if term.getSigType() in ("POWER", "GROUND") else top_level
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    problems.append(f"pin {term.getName()} on {layer.getName()}")
    for net in block.getNets():
        limit = supply_level if net.isSpecial() else top_level
        shapes = special_shapes(net) if net.isSpecial() else wire_shapes(net)
        for layer, _ in shapes:
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > limit:
                problems.append(f"{net.getName()} on {layer.getName()}")
                break
    report("routing layers", not problems,
           f"signals to {top_layer}, supplies to {supply_layer}, MAX_ROUTING_LAYER"
           f" {settings.get('MAX_ROUTING_LAYER') or 'unset'}" + ("" if not problems else ": " + "; ".join(problems[:5])))


def check_settings(level, settings, plan):
    problems = []
    for name, key in (("DIE_AREA", "die_um"), ("CORE_AREA", "core_um")):
        try:
            values = [float(value) for value in settings.get(name, "").split()]
        except ValueError:
            values = []
        if len(values) != 4 or not same(values, plan[key]):
            problems.append(f"{name} is '{settings.get(name, '')}'")
    generated = pathlib.Path(settings.get("KSE_FLOORPLAN_DIR", "")) if settings.get("KSE_FLOORPLAN_DIR") else None
    wanted = {"PDN_TCL": "pdn.tcl"}
    if level in ("kse_bank", "kse_top"):
        wanted["MACRO_PLACEMENT_TCL"] = "macros.tcl"
    for name, file_name in wanted.items():
        value = settings.get(name, "")
        if generated is None or pathlib.Path(value) != generated / file_name:
            problems.append(f"{name} is '{value}'")
    if not settings.get("FOOTPRINT_TCL"):
        problems.append("FOOTPRINT_TCL is unset")
    report("flow settings", not problems, "outline, pins, macros and grid from the floorplan"
           + ("" if not problems else ": " + "; ".join(problems)))


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="run as: openroad -python -no_splash -exit scripts/check_floorplan.py --level LEVEL --def DEF")
    parser.add_argument("--level", required=True, choices=["kse_bank", "kse_fabric", "kse_top"])
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="extra LEF, such as a partition's abstract")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build",
                        help="build folder of the flow run that wrote the DEF")
    args = parser.parse_args()

    try:
        plan = floorplan.Plan().summary(args.level)
        limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())
        settings = flow_settings(args.level, args.build.resolve())
        database = odb.dbDatabase.create()
        for lef in [PLATFORM_LEF / name for name in KIT_LEFS] + args.lef:
            if not lef.is_file():
                raise FileNotFoundError(lef)
            odb.read_lef(database, str(lef))
        if database.getTech().getDbUnitsPerMicron() != 1000:
            raise ValueError("the technology LEF does not count 1000 units a micron")
        if not args.def_file.is_file():
            raise FileNotFoundError(args.def_file)
        text = args.def_file.read_text()
        components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
        if components is None:
            raise ValueError(f"{args.def_file} has no components")
        masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.MULTILINE))
        unknown = sorted(master for master in masters if database.findMaster(master) is None)
        if unknown:
            raise ValueError(f"no LEF for {' '.join(unknown[:5])}")
        chip = odb.read_def(database.getTech(), str(args.def_file))
        if chip is None or chip.getBlock() is None:
            raise ValueError(f"{args.def_file} did not read")
        block = chip.getBlock()
        if int(components.group(1)) != len(block.getInsts()):
            raise ValueError(f"{args.def_file}: {len(block.getInsts())} of its components read, the rest have"
                             " no LEF")
        if block.getName() != args.level:
            raise ValueError(f"{args.def_file} holds {block.getName()}, not {args.level}")
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        if unplaced:
            raise ValueError(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL read: {error}")
        sys.exit(1)

    items = [("outline", lambda: check_outline(block, plan))]
    if "utilization_limit" in plan:
        items.append(("utilization", lambda: check_utilization(block, plan)))
    if "keepout_um" in plan:
        items.append(("keep-out", lambda: check_keepout(block, plan, args.level)))
    items.append(("pin sides", lambda: check_pins(block, plan)))
    if args.level == "kse_bank":
        items.append(("macro orientation", lambda: check_bank_macros(block, plan)))
    if args.level == "kse_top":
        items.append(("partition orientation", lambda: check_partitions(block, plan)))
    items += [("scan chains", lambda: check_scan(block, args.level)),
              ("routing layers", lambda: check_layers(block, settings, limits)),
              ("flow settings", lambda: check_settings(args.level, settings, plan))]
    for name, item in items:
        try:
            item()
        except Exception as error:  # an item that cannot be judged fails
            report(name, False, f"cannot check: {error!r}")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
