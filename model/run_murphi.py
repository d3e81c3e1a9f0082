#!/usr/bin/env python3
"""Build and run the Murphi models with rumur, and the broken variants that must fail."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

MODEL_DIRECTORY = pathlib.Path(__file__).resolve().parent / "murphi"
TIME_LIMIT = 300

# name, source, line substitutions, expected to pass
RUNS = [
    ("read_protocol", "read_protocol.m", [], True),
    ("read_protocol_credit1", "read_protocol.m",
     [("  DRAIN_CREDITS: 2;", "  DRAIN_CREDITS: 1;")], True),
    ("counter_pipeline", "counter_pipeline.m", [], True),
    ("counter_pipeline_words2", "counter_pipeline.m",
     [("  WORDS: 1;", "  WORDS: 2;"), ("  LANES: 2;", "  LANES: 1;")], True),
]

# Each variant removes one rule that the design depends on
MUTANTS = [
    ("counter_pipeline_stale_bypass", "counter_pipeline.m",
     [("    ClearWrite(written);", "")], False),
    ("counter_pipeline_one_bypass", "counter_pipeline.m",
     [("  elsif written.valid & written.tag = entry.tag & written.word = entry.word then",
       "  elsif false then")], False),
    ("counter_pipeline_zero_overtakes", "counter_pipeline.m",
     [("  WORDS: 1;", "  WORDS: 2;"), ("  LANES: 2;", "  LANES: 1;"),
      ("        if !DrainInFlight() then", "        if true then")], False),
    ("read_protocol_open_drain", "read_protocol.m",
     [("    tracker[tag].state = Closed", "    tracker[tag].state != Free & tracker[tag].state != Draining")], False),
    ("read_protocol_unordered_drain", "read_protocol.m",
     [("    & tracker[tag].sequence = drain_sequence", "")], False),
]


def derive(source, substitutions, target):
    lines = (MODEL_DIRECTORY / source).read_text().split("\n")
    for old, new in substitutions:
        matches = [index for index, line in enumerate(lines) if line == old]
        if len(matches) != 1:
            raise SystemExit(f"{target.name}: expected one line '{old.strip()}', found {len(matches)}")
        lines[matches[0]] = new
    target.write_text("\n".join(lines))


def run(name, source, substitutions, expect_pass, build, threads):
    model = build / f"{name}.m"
    derive(source, substitutions, model)
    verifier = build / name
    subprocess.run(["rumur", "--deadlock-detection", "stuck", "--threads", str(threads),
                    "--output", str(verifier) + ".c", str(model)], check=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(verifier), str(verifier) + ".c", "-lpthread"], check=True)

    start = time.monotonic()
    log = build / f"{name}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(verifier)], stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start

    text = log.read_text()
    states = re.findall(r"(\d+) states, \d+ rules fired", text)
    error = re.search(r"(Assertion failed: .*|invariant .* failed|.*deadlock.*|liveness .* failed.*)", text)
    if code is None:
        outcome = f"time limit of {TIME_LIMIT} s"
    elif code == 0:
        outcome = "pass"
    else:
        outcome = "fail: " + (error.group(1).strip() if error else f"exit {code}")
    passed = code == 0
    good = code is not None and passed == expect_pass
    return good, f"{name:32} {states[-1] if states else '?':>9} states {seconds:7.1f} s  {outcome}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--mutants", action="store_true", help="run the broken variants, each must fail")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            raise SystemExit(f"{tool} not found (apt-get install rumur gcc)")
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # a single thread keeps the counterexample traces whole
    runs = MUTANTS if arguments.mutants else RUNS
    threads = 1 if arguments.mutants else arguments.threads
    lines = []
    failures = 0
    for name, source, substitutions, expect_pass in runs:
        good, line = run(name, source, substitutions, expect_pass, build, threads)
        failures += not good
        lines.append(("" if good else "UNEXPECTED ") + line)
        print(lines[-1], flush=True)

    summary = build / ("murphi_mutants.txt" if arguments.mutants else "murphi.txt")
    summary.write_text("\n".join(lines) + "\n")
    print(f"murphi: {len(runs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
