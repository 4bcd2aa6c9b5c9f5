#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BAR_PERCENT = 90.0
RUN_TIMEOUT_S = 300

# Kit cells behind the clock gate, clock mux and reset synchronizer wrappers
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v")

# Verilator 5.046 line coverage gives two kinds of point. Line points
# (block, if, elsif, else, case) list the source lines of a statement block.
# Branch points are the two arms of every if (if, else) and of every ?:
# (cond_then, cond_else). A case item is a line point of kind "case", and it
# counts as a branch as well.
BRANCH_KINDS = ("if", "else", "cond_then", "cond_else")


def fail_exit(message):
    print(f"coverage: {message}")
    print("COVERAGE FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Line and branch coverage of rtl/ over every bench run of design.json.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "coverage" / "run")
    parser.add_argument("--exclusions", type=Path, default=ROOT / "tests" / "coverage_exclusions.txt")
    parser.add_argument("--plusargs", action="append",
                        help="a run's plusargs, in place of the runs of design.json (repeatable)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="keep the bench already built in --out")
    return parser.parse_args()


# BUILD

def build(design, out, jobs):
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        fail_exit("FLOW_HOME is not set, so the kit cell models cannot be found")
    cells = Path(platform) / "platforms" / "asap7" / "verilog" / "stdcell"
    bench = design["bench"]
    sources = [ROOT / name for name in design["files"]]
    sources += sorted((ROOT / "sim").glob("*.sv"))
    sources += [cells / name for name in KIT_MODELS]
    sources += [ROOT / name for name in bench["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        fail_exit(f"missing source {missing[0]}")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique", "--coverage-line",
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               "-j", str(jobs), "-CFLAGS", "-O1"] + [str(path) for path in sources]
    log = out / "build.log"
    print(f"coverage: building the bench with line coverage, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not (out / "obj" / "bench").exists():
        fail_exit(f"the bench build failed (exit {result.returncode}), see {log}")
    print(f"coverage: built in {time.time() - start:.0f} s")


# RUNS

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_bench(out, plusargs, period_ns):
    name = run_name(plusargs)
    data = out / "runs" / f"{name}.dat"
    log = out / "runs" / f"{name}.log"
    data.unlink(missing_ok=True)
    command = [str(out / "obj" / "bench"), "+verilator+seed+1", *shlex.split(plusargs),
               f"+period_ns={period_ns}", f"+verilator+coverage+file+{data}"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return name, f"timed out after {RUN_TIMEOUT_S} s", time.time() - start, data
    seconds = time.time() - start
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    if code != 0:
        return name, f"exit {code}", seconds, data
    if any("BENCH FAIL" in line for line in lines) or not lines or lines[-1].strip() != "BENCH PASS":
        return name, f"last line '{lines[-1] if lines else ''}'", seconds, data
    if not data.exists():
        return name, "wrote no coverage data", seconds, data
    return name, None, seconds, data


# COVERAGE DATA

def read_points(path, rtl_files):
    points = defaultdict(int)
    for line in path.read_text(encoding="latin-1").splitlines():
        if not line.startswith("C '"):
            continue
        key, count = line[3:].rsplit("' ", 1)
        fields = dict(item.split("\x02", 1) for item in key.split("\x01")[1:])
        source = fields["f"]
        if Path(source).is_absolute():
            try:
                source = str(Path(source).relative_to(ROOT))
            except ValueError:
                continue
        if source not in rtl_files:
            continue
        # Every instance of a module adds into the same point
        identity = (source, int(fields["l"]), fields.get("n", ""), fields["t"], fields["o"],
                    fields.get("S", ""))
        points[identity] += int(count)
    return points


def span_lines(span, first):
    if not span:
        return [first]
    lines = []
    for part in span.split(","):
        low, _, high = part.partition("-")
        lines.extend(range(int(low), int(high or low) + 1))
    return lines


def read_exclusions(path):
    exclusions = []
    if not path.exists():
        return exclusions
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 2)
        if len(words) < 3:
            fail_exit(f"{path.name} line {number}: needs a file, a line or range, and a reason")
        low, _, high = words[1].partition("-")
        try:
            exclusions.append({"file": words[0], "low": int(low), "high": int(high or low),
                               "reason": words[2], "where": number, "points": 0, "open": 0})
        except ValueError:
            fail_exit(f"{path.name} line {number}: '{words[1]}' is not a line or range")
    return exclusions


def excluded(exclusions, source, line):
    for exclusion in exclusions:
        if exclusion["file"] == source and exclusion["low"] <= line <= exclusion["high"]:
            return exclusion
    return None


def measure(points, exclusions):
    line_state = {}
    branches = {}
    for (source, line, column, kind, comment, span), count in points.items():
        if kind == "line":
            for number in span_lines(span, line):
                key = (source, number)
                line_state[key] = line_state.get(key, True) and count > 0
        if kind == "branch" or comment == "case":
            branches[(source, line, column, comment)] = count > 0

    results = {}
    for name, items in (("line", line_state), ("branch", branches)):
        counted = hit = dropped = 0
        missed = []
        for key, covered in sorted(items.items()):
            exclusion = excluded(exclusions, key[0], key[1])
            if exclusion:
                exclusion["points"] += 1
                exclusion["open"] += not covered
                dropped += 1
                continue
            counted += 1
            hit += covered
            if not covered:
                missed.append(key)
        results[name] = (hit, counted, dropped, missed)
    return results


def source_text(cache, source, line):
    if source not in cache:
        cache[source] = (ROOT / source).read_text().splitlines()
    lines = cache[source]
    return lines[line - 1].strip() if 0 < line <= len(lines) else ""


# REPORT

def main():
    arguments = parse_arguments()
    design = json.loads((ROOT / "design.json").read_text())
    rtl_files = set(name for name in design["files"] if name.startswith("rtl/"))
    plusargs = arguments.plusargs or design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    out = arguments.out.resolve()
    (out / "runs").mkdir(parents=True, exist_ok=True)

    if not (arguments.reuse and (out / "obj" / "bench").exists()):
        build(design, out, arguments.jobs)

    print(f"coverage: {len(plusargs)} runs, {arguments.jobs} at a time")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda entry: run_bench(out, entry, period_ns), plusargs))
    problems = []
    for name, problem, seconds, _ in outcomes:
        print(f"  {name:28s} {seconds:6.1f} s  {problem or 'BENCH PASS'}")
        if problem:
            problems.append(f"run {name}: {problem}")
    print(f"coverage: runs took {sum(outcome[2] for outcome in outcomes):.1f} s in all")
    if problems:
        for problem in problems:
            print(f"coverage: {problem}")
        fail_exit(f"{len(problems)} of {len(plusargs)} runs did not pass")

    merged = out / "merged.dat"
    merged.unlink(missing_ok=True)
    result = subprocess.run(["verilator_coverage", "--write", str(merged)]
                            + [str(outcome[3]) for outcome in outcomes],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not merged.exists():
        fail_exit(f"verilator_coverage could not merge the runs: {result.stderr.strip()}")

    points = read_points(merged, rtl_files)
    if not points:
        fail_exit("the merged data holds no point of rtl/")
    exclusions = read_exclusions(arguments.exclusions)
    results = measure(points, exclusions)

    cache = {}
    listing = []
    for name in ("line", "branch"):
        for source, line, *rest in results[name][3]:
            kind = f"branch {rest[1]}" if name == "branch" else "line"
            listing.append(f"{source}:{line}: {kind}: {source_text(cache, source, line)}")
    (out / "uncovered.txt").write_text("".join(entry + "\n" for entry in listing))

    for exclusion in exclusions:
        if exclusion["points"] == 0:
            problems.append(f"exclusion on line {exclusion['where']} ({exclusion['file']} "
                            f"{exclusion['low']}-{exclusion['high']}) matches no coverage point")
        elif exclusion["open"] == 0:
            print(f"coverage: note: exclusion on line {exclusion['where']} covers only reached points")

    for name in ("line", "branch"):
        hit, counted, dropped, missed = results[name]
        percent = 100.0 * hit / counted if counted else 0.0
        print(f"coverage: {name} {hit} of {counted} ({percent:.2f}%), {dropped} excluded, "
              f"{len(missed)} not reached")
        if percent < BAR_PERCENT:
            problems.append(f"{name} coverage {percent:.2f}% is below {BAR_PERCENT:.0f}%")
    print(f"coverage: unreached points in {out / 'uncovered.txt'}")
    for entry in listing[:40]:
        print(f"  {entry}")
    if problems:
        for problem in problems:
            print(f"coverage: {problem}")
        print("COVERAGE FAIL")
        return 1
    print("COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
