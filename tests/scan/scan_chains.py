#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and write the shift testbench's chain table."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 1000
# Spare flops stand outside the chains by plan (the specification's section on ECO provisions)
sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "flow" / "floorplan"))
from floorplan import SPARE_PREFIX  # noqa: E402
SPARE_PREFIXES = tuple(SPARE_PREFIX.values())
CLOCK_PORTS = ("clk", "pclk")
RESET_PORTS = ("rst_n", "presetn")

# The first flop of every kse_sync is named first_stage
FIRST_STAGE = re.compile(r"(^|\.)first_stage($|[^A-Za-z0-9_])")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


def module_blocks(token_list):
    index = 0
    while index < len(token_list):
        if token_list[index] == ("name", "module"):
            end = index
            while token_list[end] != ("name", "endmodule"):
                end += 1
            yield token_list[index + 1][1], token_list[index + 2:end]
            index = end
        index += 1


# Port directions of cell, macro and partition models
def read_directions(paths):
    directions = {}
    keywords = {"input", "output", "inout"}
    skipped = {"reg", "wire", "logic", "signed"}
    for path in paths:
        for name, body in module_blocks(tokens(Path(path).read_text(errors="replace"))):
            pins = {}
            direction = None
            depth = 0
            for kind, value in body:
                if value == "[":
                    depth += 1
                elif value == "]":
                    depth -= 1
                elif depth:
                    continue
                elif value in keywords:
                    direction = value
                elif value == ";":
                    direction = None
                elif kind == "name" and direction and value not in skipped:
                    pins[value] = direction
            directions[name] = pins
    return directions


class Netlist:
    def __init__(self, path):
        token_list = tokens(Path(path).read_text())
        blocks = list(module_blocks(token_list))
        if len(blocks) != 1:
            sys.exit(f"FAIL {path}: expected one flat module, found {len(blocks)}")
        self.name, body = blocks[0]
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse(body)

    def parse(self, body):
        position = 0
        while body[position][1] != ";":
            position += 1
        position += 1
        while position < len(body):
            kind, value = body[position]
            if value in ("input", "output", "inout", "wire"):
                position = self.declaration(body, position)
            elif value == "assign":
                end = body.index((("symbol", ";")), position)
                equals = body.index(("symbol", "="), position)
                left = self.bits(body[position + 1:equals])
                right = self.bits(body[equals + 1:end])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position = end + 1
            elif kind == "name":
                position = self.instance(body, position)
            else:
                position += 1

    def declaration(self, body, position):
        direction = body[position][1]
        position += 1
        bounds = None
        if body[position][1] == "[":
            bounds = (int(body[position + 1][1]), int(body[position + 3][1]))
            position += 5
        while body[position][1] != ";":
            if body[position][0] == "name":
                name = body[position][1]
                self.ranges[name] = bounds
                if direction != "wire":
                    self.ports[name] = direction
            position += 1
        return position + 1

    def instance(self, body, position):
        master = body[position][1]
        name = body[position + 1][1]
        position += 3
        pins = {}
        depth = 1
        while depth:
            value = body[position][1]
            if value == ".":
                pin = body[position + 1][1]
                start = position + 3
                end = start
                level = 1
                while True:
                    if body[end][1] == "(":
                        level += 1
                    elif body[end][1] == ")":
                        level -= 1
                        if level == 0:
                            break
                    end += 1
                pins[pin] = self.bits(body[start:end])
                position = end + 1
                continue
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
            position += 1
        self.instances[name] = (master, pins)
        return position + 1

    # Bits of an expression, most significant first
    def bits(self, expression):
        if not expression:
            return []
        if expression[0][1] == "{":
            result = []
            part = []
            level = 0
            for token in expression[1:-1]:
                if token[1] == "{":
                    level += 1
                elif token[1] == "}":
                    level -= 1
                if token[1] == "," and level == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result + self.bits(part)
        kind, value = expression[0]
        if kind == "constant":
            width, digits = value.split("'")
            return ["1'b0"] * int(width or 1) if set(digits[1:]) <= {"0", "_"} else [f"const:{value}"] * int(width or 1)
        if len(expression) > 1 and expression[1][1] == "[":
            if len(expression) > 3 and expression[3][1] == ":":
                high, low = int(expression[2][1]), int(expression[4][1])
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{value}[{expression[2][1]}]"]
        bounds = self.ranges.get(value)
        if bounds:
            high, low = bounds
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def port_bits(self, name):
        bounds = self.ranges.get(name)
        if not bounds:
            return [name]
        high, low = bounds
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def pin_bits(pins, pin):
    """Connected bits of a pin, indexed from bit 0."""
    return list(reversed(pins.get(pin, [])))


def trace(netlist, directions, sublevels):
    # Net drivers
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        pin_directions = directions.get(master)
        if pin_directions is None:
            sys.exit(f"FAIL no model gives the pins of {master} ({name})")
        for pin, bits in pins.items():
            if pin_directions.get(pin) == "output":
                for index, bit in enumerate(reversed(bits)):
                    drivers[bit] = (name, pin, index)

    def resolve(bit):
        seen = set()
        while bit in netlist.aliases and bit not in seen:
            seen.add(bit)
            bit = netlist.aliases[bit]
        return bit

    scan_flops = {name for name, (master, pins) in netlist.instances.items() if "SI" in directions[master]
                  and not name.lstrip("\\").startswith(SPARE_PREFIXES)}
    scan_inputs = netlist.port_bits("scan_in")
    input_bits = {bit for port, direction in netlist.ports.items() if direction == "input"
                  for bit in netlist.port_bits(port)}
    chains = []
    errors = []
    for output in netlist.port_bits("scan_out"):
        flops = []
        segments = []
        length = 0
        inversions = 0
        buffers = 0
        bit = resolve(output)
        visited = set()
        start = None
        last = None
        while True:
            if bit in scan_inputs:
                start = bit
                break
            if bit in input_bits or bit.startswith("1'b") or bit.startswith("const:"):
                errors.append(f"{output} reaches {bit}, not a scan input")
                break
            if bit not in drivers:
                errors.append(f"{output}: net {bit} has no driver")
                break
            instance, pin, index = drivers[bit]
            if instance in visited:
                errors.append(f"{output}: loop at {instance}")
                break
            visited.add(instance)
            master, pins = netlist.instances[instance]
            if instance in scan_flops:
                if not flops and not segments:
                    last = instance
                flops.append(instance)
                length += 1
                inversions += pin == "QN"
                bit = resolve(pin_bits(pins, "SI")[0])
            elif master in sublevels and pin == "scan_out":
                chain = sublevels[master]["chains"].get(str(index))
                if chain is None:
                    errors.append(f"{output}: {instance} has no chain at scan_out[{index}]")
                    break
                segments.append({"instance": instance, "output": index, "length": chain["length"]})
                length += chain["length"]
                inversions += chain["inversions"]
                bit = resolve(pin_bits(pins, "scan_in")[chain["input"]])
            elif re.match(r"(BUF|HB)", master):
                buffers += 1
                bit = resolve(pin_bits(pins, "A")[0])
            elif master.startswith("INV"):
                buffers += 1
                inversions += 1
                bit = resolve(pin_bits(pins, "A")[0])
            else:
                errors.append(f"{output}: path passes through {master} {instance}")
                break
        if start is None:
            continue
        flops.reverse()
        segments.reverse()
        chains.append({
            "input": int(start.split("[")[1].rstrip("]")) if "[" in start else 0,
            "output": int(output.split("[")[1].rstrip("]")) if "[" in output else 0,
            "length": length,
            "inversions": inversions % 2,
            "buffers": buffers,
            "flops": flops,
            "segments": segments,
            "last": last,
        })
    return chains, errors, scan_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell, macro and partition models")
    parser.add_argument("--sublevel", nargs="*", default=[], help="chain summaries of hardened partitions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    directions = read_directions(arguments.models)
    sublevels = {}
    for path in arguments.sublevel:
        summary = json.loads(Path(path).read_text())
        sublevels[summary["level"]] = summary
        directions[summary["level"]] = summary["pins"]

    chains, errors, scan_flops = trace(netlist, directions, sublevels)

    # Coverage and limits
    owner = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in owner:
                errors.append(f"{flop} lies on scan_out[{owner[flop]}] and scan_out[{chain['output']}]")
            owner[flop] = chain["output"]
    unchained = sorted(scan_flops - owner.keys())
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    spares = sorted(name for name, (master, pins) in netlist.instances.items() if "SI" in directions[master]
                    and name.lstrip("\\").startswith(SPARE_PREFIXES))
    for name in spares:
        if name in owner:
            errors.append(f"spare flop {name} lies on scan_out[{owner[name]}]")
    inputs = [chain["input"] for chain in chains]
    for index in sorted({index for index in inputs if inputs.count(index) > 1}):
        errors.append(f"scan_in[{index}] starts more than one chain")
    for chain in chains:
        if chain["length"] > CHAIN_LIMIT:
            errors.append(f"scan_out[{chain['output']}] holds {chain['length']} flops, over {CHAIN_LIMIT}")
        if chain["last"] and FIRST_STAGE.search(chain["last"]):
            errors.append(f"scan_out[{chain['output']}] ends on synchronizer stage {chain['last']}")
    if not chains:
        errors.append("no chain found")
    unscanned = sorted(name for name, (master, pins) in netlist.instances.items()
                       if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", master))

    # Report
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"level {netlist.name}: {len(chains)} chains, {len(owner)} of {len(scan_flops)} scan flops chained,"
             f" {len(spares)} spare flops outside the chains"]
    for chain in sorted(chains, key=lambda chain: chain["output"]):
        through = "".join(f" through {segment['instance']} ({segment['length']})" for segment in chain["segments"])
        lines.append(f"chain scan_in[{chain['input']}] -> scan_out[{chain['output']}]: {chain['length']} flops, "
                     f"{chain['buffers']} buffers or inverters, {'inverting' if chain['inversions'] else 'not inverting'}{through}")
    for name in unscanned:
        lines.append(f"unscanned {netlist.instances[name][0]} {name}")
    for error in errors:
        lines.append(f"FAIL {error}")
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    summary = {
        "level": netlist.name,
        "pins": {name: direction for name, direction in netlist.ports.items()},
        "chains": {str(chain["output"]): {key: chain[key] for key in ("input", "length", "inversions")}
                   for chain in chains},
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")

    # Testbench table and instance
    ordered = sorted(chains, key=lambda chain: chain["output"])
    width = len(netlist.port_bits("scan_in"))
    connections = []
    for port in sorted(netlist.ports):
        if port in CLOCK_PORTS:
            connections.append(f".{port} (clk)")
        elif port in RESET_PORTS or port == "test_mode":
            connections.append(f".{port} (1'b1)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port} ({port})")
    table = [
        f"localparam int CHAINS = {len(ordered)};",
        f"localparam int SCAN_WIDTH = {width};",
        f"localparam int LONGEST = {max([chain['length'] for chain in ordered], default=0)};",
        "localparam int CHAIN_INPUT [CHAINS] = '{" + ", ".join(str(chain["input"]) for chain in ordered) + "};",
        "localparam int CHAIN_OUTPUT [CHAINS] = '{" + ", ".join(str(chain["output"]) for chain in ordered) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in ordered) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(chain["inversions"]) for chain in ordered) + "};",
        "",
        "`define KSE_SCAN_DUT \\",
        f"  {netlist.name} dut ({', '.join(connections)});",
    ]
    (out / "chains.svh").write_text("\n".join(table) + "\n")

    if errors:
        print(f"FAIL scan chains of {netlist.name}: {len(errors)} faults")
        return 1
    print(f"PASS scan chains of {netlist.name}: {len(chains)} chains, longest "
          f"{max(chain['length'] for chain in chains)} flops, every scan flop on exactly one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
