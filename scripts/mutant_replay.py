#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Survivors of the 'all' draw and the caught mutant that must show a difference
SURVIVORS = "3,4,7,9,19,26,27"
CONTROL = 0

BENCH_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
TRACE_LINE = re.compile(r"TRACE (\S+) (\d+) ([0-9a-f]+)")
CYCLES_LINE = re.compile(r"TRACE (\S+)\.cycles (\d+)")
CORE_CYCLES = "pucch_rx_tb.dut.u_mutant_trace.core"

parser = argparse.ArgumentParser(
    description="Replays the bench on each surviving mutant and compares every output port and SRAM request "
                "in every clock cycle with the unmutated design.")
parser.add_argument("--work", default="build/mutant_replay", help="folder for the RTL copies, builds and traces")
parser.add_argument("--patches", default="tests/mutants", help="folder with NN.patch for each mutant and trace.sv")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=300, help="seconds for one build or one run")
parser.add_argument("--keep", action="store_true", help="keep the mutants' traces")
parser.add_argument("--survivors", default=SURVIVORS, help="mutants that must match, by number")
parser.add_argument("--control", type=int, default=CONTROL, help="mutant that must differ")
args = parser.parse_args()


class CannotRun(Exception):
    pass


def shorten(path):
    for part in ("pucch_rx_tb.dut.", "u_mutant_trace.", "_trace", "_witness", ".witness", "u_"):
        path = path.replace(part, "")
    return path


# PROJECT AND RUNS
design = json.loads(Path("design.json").read_text())
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
runs = bench["plusargs"]
work = Path(args.work)
patches = Path(args.patches)
tracer = patches / "trace.sv"


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9=,+._-]", "_", plusargs.lstrip("+").replace(" +", ","))


# BUILD
def prepare(name, patch):
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree("rtl", folder / "rtl")
    if patch is not None:
        if not patch.is_file():
            raise CannotRun(f"{name}: no patch {patch}")
        for dry_run in (["--dry-run"], []):
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder), "-i",
                                     str(patch.resolve())] + dry_run, capture_output=True, text=True)
            if result.returncode != 0:
                raise CannotRun(f"{name}: {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        changed = subprocess.run(["diff", "-r", "-q", "rtl", str(folder / "rtl")], capture_output=True, text=True)
        if changed.returncode != 1 or ".orig" in changed.stdout or ".rej" in changed.stdout:
            raise CannotRun(f"{name}: {patch} leaves the RTL unchanged or leaves patch files behind")


def build(name):
    folder = work / name
    sources = [str(folder / f) if f.startswith("rtl/") else f for f in design["files"]]
    command = (["verilator"] + BENCH_FLAGS + ["-j", "1", "--top-module", bench["top"], "--Mdir", str(folder / "obj"),
               "-o", "bench"] + sorted(str(p) for p in Path("tb/models").glob("*.sv")) + sources + bench["files"]
               + [str(tracer)])
    with open(folder / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{name}: build timed out after {args.timeout} s")
    if result.returncode != 0 or not (folder / "obj" / "bench").is_file():
        raise CannotRun(f"{name}: build failed, see {folder / 'build.log'}")
    return name


# SIMULATION
# A run's log holds the bench's lines and the trace lines. The bench verdict is read as tb/tb.mk reads it.
def simulate(name, plusargs):
    folder = work / name
    log = folder / f"run.{run_name(plusargs)}.log"
    command = [str(folder / "obj" / "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return log, code


def read_trace(log, code):
    signals = {}
    cycles = {}
    bench_lines = []
    with open(log, errors="replace") as text:
        for line in text:
            line = line.rstrip("\n")
            if not line.startswith("TRACE"):
                bench_lines.append(line)
                continue
            match = CYCLES_LINE.fullmatch(line)
            if match:
                cycles[match.group(1)] = int(match.group(2))
                continue
            match = TRACE_LINE.fullmatch(line)
            if not match:
                raise CannotRun(f"{log}: unparsed trace line '{line[:120]}'")
            signals.setdefault(match.group(1), []).append((int(match.group(2)), match.group(3)))
    verdict = [line for line in bench_lines if line.strip() and not line.startswith(("- ", "FIGURE ", "SIGNOFF "))]
    passed = (code == 0 and verdict[-1:] == ["BENCH PASS"]
              and not any(word in line for line in bench_lines for word in ("BENCH FAIL", "%Error", "%Fatal",
                                                                                 "readmem file not found")))
    return signals, cycles, passed


# COMPARISON
# Each signal is listed whenever it changes, so the first entry that differs gives the first cycle in
# which its value differs. Signals are compared one by one because the order of lines within an edge
# follows the build.
def first_difference(base, mutant):
    found = None
    for path in sorted(set(base) | set(mutant)):
        ours, theirs = base.get(path, []), mutant.get(path, [])
        for index in range(max(len(ours), len(theirs))):
            left = ours[index] if index < len(ours) else None
            right = theirs[index] if index < len(theirs) else None
            if left == right:
                continue
            cycle = min(entry[0] for entry in (left, right) if entry is not None)
            before = ours[index - 1][1] if index > 0 else None
            expected = left[1] if left is not None and left[0] == cycle else before
            got = right[1] if right is not None and right[0] == cycle else before
            if found is None or cycle < found[0]:
                found = (cycle, shorten(path), expected, got)
            break
    return found


# Cycles in which a witness differs, from the change lists of both designs
def differing_cycles(ours, theirs, end):
    changes = sorted({entry[0] for entry in ours} | {entry[0] for entry in theirs} | {end})
    left, right = dict(ours), dict(theirs)
    count = 0
    mine = other = None
    for cycle, upto in zip(changes, changes[1:]):
        mine = left.get(cycle, mine)
        other = right.get(cycle, other)
        if mine != other:
            count += upto - cycle
    return count


def split(signals):
    compared = {path: entries for path, entries in signals.items() if "witness" not in path}
    witnesses = {path: entries for path, entries in signals.items() if "witness" in path}
    return compared, witnesses


def replay(name, plusargs):
    base_log = work / "base" / f"run.{run_name(plusargs)}.log"
    log, code = simulate(name, plusargs)
    base, base_cycles, base_passed = read_trace(base_log, 0)
    if not base_passed:
        raise CannotRun(f"{name}: the unmutated design fails {plusargs}, see {base_log}")
    mutant, cycles, passed = read_trace(log, code)
    if not mutant:
        raise CannotRun(f"{name}: {plusargs} left no trace (exit {code}), see {log}")
    (base, base_witnesses), (mutant, witnesses) = split(base), split(mutant)
    if code == "timeout":
        difference = (None, "run timed out", None, None)
    else:
        difference = first_difference(base, mutant)
        if difference is None and cycles != base_cycles:
            difference = (None, "cycle counts", str(base_cycles), str(cycles))
    active = {}
    if difference is None:
        if set(witnesses) != set(base_witnesses):
            raise CannotRun(f"{name}: {plusargs} traces other witnesses than the unmutated design")
        for path in base_witnesses:
            count = differing_cycles(base_witnesses[path], witnesses[path], base_cycles[path.rsplit(".", 1)[0]])
            if count:
                active[shorten(path)] = count
    if not args.keep and name != "base":
        log.write_text("".join(line for line in open(log, errors="replace") if not line.startswith("TRACE")))
    return name, plusargs, base_cycles.get(CORE_CYCLES, 0), passed, difference, active


# MAIN
start = time.time()
work.mkdir(parents=True, exist_ok=True)
variants = {"base": None}
expected = {}
survivors = [int(number) for number in args.survivors.split(",") if number.strip()]
for number in survivors:
    variants[f"mutant_{number:02d}"] = patches / f"{number:02d}.patch"
    expected[f"mutant_{number:02d}"] = "same"
variants[f"control_{args.control:02d}"] = patches / f"{args.control:02d}.patch"
expected[f"control_{args.control:02d}"] = "differs"

failures = []
results = {}
try:
    if not tracer.is_file():
        raise CannotRun(f"no tracer {tracer}")
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, patch in variants.items():
            prepare(name, patch)
        built = [pool.submit(build, name) for name in variants]
        for future in concurrent.futures.as_completed(built):
            future.result()
        print(f"built {len(built)} benches in {time.time() - start:.0f} s")

        base_runs = [pool.submit(simulate, "base", plusargs) for plusargs in runs]
        for future in base_runs:
            log, code = future.result()
            signals, _, passed = read_trace(log, code)
            if not passed or not signals:
                raise CannotRun(f"the unmutated design fails or leaves no trace in {log}")

        jobs = [pool.submit(replay, name, plusargs) for name in expected for plusargs in runs]
        for future in jobs:
            name, plusargs, cycles, passed, difference, active = future.result()
            results.setdefault(name, []).append((plusargs, cycles, passed, difference, active))
except CannotRun as error:
    print(f"mutant_replay: FAIL: {error}")
    sys.exit(1)

# REPORT
print(f"{'variant':<12} {'expected':<9} {'result':<9} {'runs':>4} {'cycles':>9}  first difference")
for name, wanted in expected.items():
    rows = results[name]
    total = sum(row[1] for row in rows)
    differing = [row for row in rows if row[3] is not None]
    bench_failures = [row[0] for row in rows if not row[2]]
    result = "differs" if differing else "same"
    if differing:
        plusargs, _, _, (cycle, signal, before, after), _ = differing[0]
        detail = f"{len(differing)} of {len(rows)} runs, first in '{plusargs}' at cycle {cycle}: {signal} {before} -> {after}"
    else:
        detail = f"no difference in {total} core cycles of {len(rows)} runs"
    if bench_failures:
        detail += f"; bench fails in {len(bench_failures)} runs"
    active = {}
    for row in rows:
        for path, count in row[4].items():
            active[path] = active.get(path, 0) + count
    if not differing:
        detail += "; inside, " + (", ".join(f"{path} differs in {count} cycles" for path, count in sorted(active.items()))
                                  if active else "no witness differs")
    print(f"{name:<12} {wanted:<9} {result:<9} {len(rows):>4} {total:>9}  {detail}")
    if result != wanted:
        failures.append(f"{name} {result}, expected {wanted}")
    elif wanted == "same" and bench_failures:
        failures.append(f"{name} fails the bench in {', '.join(bench_failures)}")

print(f"time {time.time() - start:.0f} s")
if failures:
    print(f"mutant_replay: FAIL: {'; '.join(failures)}")
    sys.exit(1)
print(f"mutant_replay: PASS: {len(survivors)} survivors match the unmutated design in every cycle of every run, "
      f"and the control differs")
