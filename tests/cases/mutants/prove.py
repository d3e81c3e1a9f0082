#!/usr/bin/env python3
"""Formal runs for mutants that the benches cannot catch.

A pair case builds a gold design from the RTL and a gate design from a copy of the RTL with one mutation written
into one file. Both are flattened with the macros and the named blocks cut out, and a harness made here puts them
side by side on the same inputs. sby then proves that every output and every cut pin agrees. A property case
proves an invariant of the RTL under which a mutation changes nothing, and a context case proves the rule that
the bank cases assume of the top. Control cases carry a change that does matter and must fail, so that a harness
that proves nothing is seen at once.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
RTL = ROOT / "rtl"

PACKAGE = ["kse_pkg.sv", "macros/fakeregfile_128x64.v", "macros/fakeram_256x64.v"]
SUBBANK = ["kse_counter_ram.sv", "kse_bucket_ram.sv", "kse_subbank_lookup.sv", "kse_subbank_counter.sv",
           "kse_subbank_drain.sv", "kse_subbank.sv"]
BANK = ["kse_router_input.sv", "kse_router_allocator.sv", "kse_router.sv"] + SUBBANK + ["kse_bank_join.sv",
                                                                                      "kse_bank.sv"]
RAMS = ["fakeram_256x64", "fakeregfile_128x64"]
# Blocks that no bank mutation below reaches: their inputs are compared and their outputs are free
BANK_BLOCKS = ["kse_router", "kse_bank_join", "kse_subbank_counter", "kse_subbank_drain"]


# name: top, RTL files, cut blocks, request rule ("assume", "none"), mutated file, replacements, expected
CASES = {
    "bank_lookup_class": (
        "kse_subbank", SUBBANK, [], "none", "kse_subbank_lookup.sv",
        [("match_class = '0;", "match_class = ways[3*WAY_WIDTH+REMAINDER_WIDTH +: CLASS_WIDTH];", 1)],
        "equivalent"),
    "bank_counter_read_enable": (
        "kse_subbank", SUBBANK, [], "none", "kse_subbank_counter.sv",
        [("logic                          read_enable;",
          "logic                          read_enable_lost;\n  wire                           read_enable = 1'b1;", 1),
         ("read_enable <= ", "read_enable_lost <= ", 2)],
        "equivalent"),
    "bank_table_address": (
        "kse_bank", BANK, BANK_BLOCKS, "assume", "kse_bank.sv",
        [("      table_address <= cfg_addr;\n", "", 1),
         ("  always_ff @(posedge clk) begin\n    command_tag <= drain_tag;\n  end\n",
          "  always_ff @(posedge clk) begin\n    command_tag <= drain_tag;\n  end\n\n"
          "  always_ff @(posedge clk)\n    table_address <= cfg_addr;\n", 1)],
        "equivalent"),
    "control_lookup_hit": (
        "kse_subbank", SUBBANK, [], "none", "kse_subbank_lookup.sv",
        [("if (ways[way*WAY_WIDTH+REMAINDER_WIDTH +: CLASS_WIDTH] != '0 &&", "if (1'b1 &&", 1)],
        "differs"),
}

# A clear goes to the four sub-banks of a bank on one edge and they count through the buckets in step, so while
# table_op is a clear their table_done bits are all equal, and the two arms of cfg_done's mux agree. The lemmas
# make that inductive.
LOOKUP = "g_subbank[{s}].u_subbank.u_lookup."
CLEAR_LEMMAS = [f"{{{LOOKUP.format(s=s)}clearing}} == {{{LOOKUP.format(s=0)}clearing}}" for s in range(1, 4)]
CLEAR_LEMMAS += [f"!{{{LOOKUP.format(s=0)}clearing}} || {{{LOOKUP.format(s=s)}bucket_address}} == "
                 f"{{{LOOKUP.format(s=0)}bucket_address}}" for s in range(1, 4)]
CLEAR_LEMMAS += [f"!{{{LOOKUP.format(s=0)}clearing}} || (requested && {{table_op}} == 2'd3)",
                 "!{table_valid} || requested",
                 "{table_done} == 4'd0 || requested"]
CLEAR_LEMMAS += [f"!{{{LOOKUP.format(s=s)}table_access}} || (requested && {{table_op}} != 2'd3)" for s in range(4)]
CLEAR_PROPERTY = "{table_op} != 2'd3 || {table_done} == 4'd0 || {table_done} == 4'd15"
EXPOSED = ["table_done", "table_op", "table_valid", "*u_lookup.clearing", "*u_lookup.bucket_address",
           "*u_lookup.table_access"]

# name: request rule ("assume", "unordered"), expected
PROPERTIES = {
    "top_bank_clear_done": ("assume", "holds"),
    "control_clear_done_unordered": ("unordered", "fails"),
}


# Rules that the banks' cases assume of the top: name: RTL files, harness, mutated file, replacements, expected
CONTEXT = {
    "top_config_requests": (["kse_sync.sv", "kse_config.sv"], "config_requests.sv", None, [], "holds"),
    "control_config_busy": (
        ["kse_sync.sv", "kse_config.sv"], "config_requests.sv", "kse_config.sv",
        [("if (request_write && (!config_allowed || command_op == OP_NONE))",
          "if (request_write && command_op == OP_NONE)", 1)],
        "fails"),
}


def mutate(text, replacements, name):
    for old, new, count in replacements:
        found = text.count(old)
        if found != count:
            raise SystemExit(f"FAIL {name}: '{old.strip()}' found {found} times in the RTL, expected {count}")
        text = text.replace(old, new)
    return text


def prepare(label, folder, files, top, blocks, exposed=()):
    """Yosys commands that leave one flat module named label with the macros and blocks turned into ports."""
    wires = "".join(f"expose {top}/w:{name}\n" for name in exposed)
    kept = " ".join(f"{name}$*" for name in RAMS + blocks)
    names = " ".join(f"{folder}/{pathlib.Path(f).name}" for f in files)
    return f"""read_slang --keep-hierarchy --ignore-assertions {names} --top {top}
hierarchy -top {top}
proc
setattr -mod -set keep_hierarchy 1 {kept}
flatten
expose -evert {top}/c:*
{wires}rename {top} {label}
hierarchy -top {label}
"""


def ports_of(work, files, top, blocks, exposed=()):
    script = prepare("gold", str(work / "src"), PACKAGE + files, top, blocks, exposed)
    script += f"write_json {work / 'ports.json'}\n"
    (work / "ports.ys").write_text(script)
    subprocess.run(["yosys", "-q", "-l", str(work / "ports.log"), str(work / "ports.ys")], check=True,
                   stdout=subprocess.DEVNULL)
    module = json.loads((work / "ports.json").read_text())["modules"]["gold"]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def harness(ports, rule, lemmas=None):
    """Two copies on shared inputs; outputs and cut pins compared, macro data held as the macros hold it.

    With lemmas, one copy and no comparison: the lemmas are asserted instead, with {name} for an exposed wire and
    requested for a bank request not yet answered.
    """
    labels = ("gold",) if lemmas else ("gold", "gate")
    lines = ["module pair (", "  input logic clk,"]
    shared = [(n, w) for n, d, w in ports if d == "input" and "." not in n and n != "clk"]
    lines.append(",\n".join(f"  input logic [{w - 1}:0] {escaped(n)}" for n, w in shared))
    lines += [");", ""]
    signal = {}
    for index, (name, direction, width) in enumerate(ports):
        if name == "clk" or (direction == "input" and "." not in name):
            continue
        signal[name] = f"p{index}"
        lines.append(f"  logic [1:0][{width - 1}:0] p{index};")

    asserts = []
    macros = sorted({n.rsplit(".", 1)[0] for n, _, _ in ports if ".u_macro." in n or n.startswith("u_macro.")})
    for macro in macros:
        pin = lambda p: signal[f"{macro}.{p}"]
        if f"{macro}.ce_in" in signal:
            ce, we, addr, wd, rd = (pin(p) for p in ("ce_in", "we_in", "addr_in", "wd_in", "rd_out"))
            lines.append(f"  (* anyseq *) logic [63:0] {rd}_free;")
            lines.append(f"  logic [63:0] {rd}_held;")
            lines.append(f"  always_ff @(posedge clk) if ({ce}[0]) {rd}_held <= {rd}_free;")
            lines.append(f"  assign {rd} = {{2{{{rd}_held}}}};")
            if lemmas:
                continue
            asserts += [f"assert ({ce}[0] == {ce}[1]);",
                        f"if ({ce}[0]) assert ({we}[0] == {we}[1] && {addr}[0] == {addr}[1]);",
                        f"if ({ce}[0] && {we}[0]) assert ({wd}[0] == {wd}[1]);"]
        else:
            ren, raddr, rdata, wen, waddr, wdata, wmask = (pin(p) for p in (
                "ren_in", "raddr_in", "rdata_out", "wen_in", "waddr_in", "wdata_in", "wmask_in"))
            lines.append(f"  (* anyseq *) logic [63:0] {rdata}_gold, {rdata}_gate;")
            lines.append(f"  always_ff @(posedge clk) begin")
            lines.append(f"    if ({ren}[0]) {rdata}[0] <= {rdata}_gold;")
            lines.append(f"    if ({ren}[1]) {rdata}[1] <= ({raddr}[1] == {raddr}[0]) ? {rdata}_gold : {rdata}_gate;")
            lines.append(f"  end")
            if lemmas:
                continue
            asserts += [f"assert ({wen}[0] == {wen}[1]);",
                        f"if ({wen}[0]) assert ({waddr}[0] == {waddr}[1] && {wmask}[0] == {wmask}[1] && "
                        f"({wdata}[0] & {wmask}[0]) == ({wdata}[1] & {wmask}[1]));"]
    for name, direction, width in ports:
        if name not in signal or any(name.startswith(m + ".") for m in macros):
            continue
        p = signal[name]
        if direction == "output":
            if not lemmas:
                asserts.append(f"assert ({p}[0] == {p}[1]);")
        else:
            lines.append(f"  (* anyseq *) logic [{width - 1}:0] {p}_free;")
            lines.append(f"  assign {p}[0] = {p}_free;")
            lines.append(f"  assign {p}[1] = {p}_free;")

    if rule != "none":
        lines.append("  logic requested;")
        lines.append(f"  bank_requests u_requests (.clk (clk), .rst_n (rst_n), .cfg_valid (cfg_valid), "
                     f".cfg_op (cfg_op), .cfg_addr (cfg_addr), .cfg_done ({signal['cfg_done']}[0]), "
                     f".outstanding (requested));")
    if lemmas:
        named = {name: f"{signal[name]}[0]" for name in signal}
        asserts += [f"assert ({re.sub(r'{([^}]*)}', lambda m: named[m.group(1)], text)});" for text in lemmas]
    for copy, label in enumerate(labels):
        pins = [f".{escaped(n)}({n if n == 'clk' or n not in signal else signal[n] + f'[{copy}]'})"
                for n, _, _ in ports]
        lines.append(f"  {label} u_{label} (\n    " + ",\n    ".join(pins) + "\n  );")
    lines.append("  always_comb begin")
    lines += [f"    {a}" for a in asserts]
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def write_job(name, work, depth, timeout):
    top, files, blocks, rule, target, replacements, expected = CASES[name]
    source = work / "src"
    gate = work / "gate"
    for folder in (source, gate):
        folder.mkdir(parents=True)
    for file in PACKAGE + files:
        shutil.copy(RTL / file, source / pathlib.Path(file).name)
        shutil.copy(RTL / file, gate / pathlib.Path(file).name)
    (gate / target).write_text(mutate((RTL / target).read_text(), replacements, name))
    shutil.copy(HERE / "bank_requests.sv", source / "bank_requests.sv")
    (source / "pair.sv").write_text(harness(ports_of(work, files, top, blocks), rule))

    script = prepare("gold", "src", PACKAGE + files, top, blocks) + "design -stash gold\n"
    script += prepare("gate", "gate", PACKAGE + files, top, blocks) + "design -stash gate\n"
    script += f"""design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -formal {"src/bank_requests.sv" if rule != "none" else ""} src/pair.sv
prep -top pair
memory_map
opt_clean
setundef -init -zero
"""
    (work / "proof.sby").write_text(f"""[options]
mode prove
depth {depth}
timeout {timeout}

[engines]
abc pdr

[script]
{script}
[files]
src {source}
gate {gate}
""")
    return expected


def write_property_job(name, work, depth, timeout):
    rule, expected = PROPERTIES[name]
    source = work / "src"
    source.mkdir(parents=True)
    for file in PACKAGE + BANK:
        shutil.copy(RTL / file, source / pathlib.Path(file).name)
    shutil.copy(HERE / "bank_requests.sv", source / "bank_requests.sv")
    ports = ports_of(work, BANK, "kse_bank", BANK_BLOCKS, EXPOSED)
    (source / "pair.sv").write_text(harness(ports, rule, CLEAR_LEMMAS + [CLEAR_PROPERTY]))
    script = prepare("gold", "src", PACKAGE + BANK, "kse_bank", BANK_BLOCKS, EXPOSED) + "design -stash gold\n"
    script += f"""design -reset
design -copy-from gold -as gold gold
read_verilog -sv -formal {"-D UNORDERED" if rule == "unordered" else ""} src/bank_requests.sv src/pair.sv
prep -top pair
memory_map
opt_clean
setundef -init -zero
"""
    (work / "proof.sby").write_text(f"""[options]
mode prove
depth {min(depth, 12)}
timeout {timeout}

[engines]
smtbmc yices

[script]
{script}
[files]
src {source}
""")
    return expected


def write_context_job(name, work, depth, timeout):
    files, harness, target, replacements, expected = CONTEXT[name]
    source = work / "src"
    source.mkdir(parents=True)
    for file in ["kse_pkg.sv"] + files:
        shutil.copy(RTL / file, source / file)
    if target:
        (source / target).write_text(mutate((RTL / target).read_text(), replacements, name))
    for file in ("bank_requests.sv", harness):
        shutil.copy(HERE / file, source / file)
    names = " ".join(f"src/{f}" for f in ["kse_pkg.sv"] + files)
    (work / "proof.sby").write_text(f"""[options]
mode prove
depth {depth}
timeout {timeout}

[engines]
abc pdr

[script]
read_slang --ignore-assertions {names} --top kse_config
read_verilog -sv -formal src/bank_requests.sv src/{harness}
prep -top {pathlib.Path(harness).stem}
setundef -init -zero

[files]
src {source}
""")
    return expected


def run(name, build, depth, timeout):
    work = build / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    if name in CONTEXT:
        expected = write_context_job(name, work, depth, timeout)
    elif name in PROPERTIES:
        expected = write_property_job(name, work, depth, timeout)
    else:
        expected = write_job(name, work, depth, timeout)
    log = work / "sby.log"
    with log.open("w") as output:
        status = subprocess.run(["sby", "-f", "-d", str(work / "job"), str(work / "proof.sby")],
                                stdout=output, stderr=subprocess.STDOUT, timeout=timeout + 300).returncode
    text = log.read_text()
    verdicts = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", text)
    verdict = verdicts[-1] if verdicts else "ERROR"
    seconds = re.findall(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    outcomes = ("equivalent", "differs") if name in CASES else ("holds", "fails")
    got = dict(zip(("PASS", "FAIL"), outcomes)).get(verdict, verdict.lower())
    line = f"{name}: sby {verdict} (exit {status}), {seconds[-1] if seconds else '?'} s, expected {expected}"
    return got == expected, line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", default=list(CASES) + list(PROPERTIES) + list(CONTEXT))
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--depth", type=int, default=40)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    passed = failed = 0
    for name in arguments.cases:
        if name not in CASES and name not in PROPERTIES and name not in CONTEXT:
            print(f"FAIL {name}: no such case")
            failed += 1
            continue
        try:
            ok, line = run(name, build, arguments.depth, arguments.timeout)
        except (subprocess.TimeoutExpired, subprocess.CalledProcessError) as error:
            ok, line = False, f"{name}: {error}"
        print(("PASS " if ok else "FAIL ") + line, flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
