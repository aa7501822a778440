#!/usr/bin/env python3
# =============================================================================
# rate_sustained.py : sustained echo rate over random seeds
# =============================================================================

import argparse
import contextlib
import io
import random
import re
import statistics
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
from rar_model import Settings

# Workload of the workload58 run, with a random pixel, train, lane and time
# for every echo. --intervals gives other pulse intervals, such as the
# specification's 3840, 3936 and 4032.
INTERVALS        = (3712, 3712, 3712)
PIXELS           = 16
ECHOES_PER_PIXEL = 512
FIRST_GROUP      = 100
LANE_DEPTH       = 32768
CASE             = "workload58"
RATE_GOAL        = 1.6

BENCH_FILES = ["tb/rar_tb_ports.sv", "tb/rar_tb.sv"]
PERIOD_NS   = 7.299
DEPTH_LINE  = re.compile(r"(parameter\s+int\s+MERGE_DEPTH\s*=\s*)\d+")
TAKEN_LINE  = re.compile(r"^(\d+) echoes in (\d+) cycles$", re.M)
FIGURE_LINE = re.compile(r"^FIGURE echo_rate_58_milli (\d+)$", re.M)
FAULT_LINE  = re.compile(r"BENCH FAIL|ERROR|%Error|Assertion failed")


class RunError(Exception):
    pass


# =============================================================================
# Cases
# =============================================================================

def settings_of(intervals):
    return Settings(intervals=tuple(intervals), floor=3, threshold=13)


def sustained_case(seed, groups, settings):
    rng      = random.Random(seed)
    lanes    = gen_cases.start(0x1F)
    contents = []
    for group in range(FIRST_GROUP, FIRST_GROUP + groups):
        echoes = [gen_cases.noise_echo(rng, group << 4 | rng.randrange(PIXELS), settings)
                  for _ in range(PIXELS * ECHOES_PER_PIXEL)]
        contents.append((group, gen_cases.split(rng, echoes)))
    gen_cases.add_frame(lanes, 0x20, contents)
    return lanes


def write_case(folder, seed, groups, reuse, intervals):
    if reuse and (folder / f"{CASE}.cfg.hex").exists():
        return folder
    settings = settings_of(intervals)
    lanes    = sustained_case(seed, groups, settings)
    for lane_number, words in enumerate(lanes):
        if len(words) > LANE_DEPTH:
            raise RunError(f"seed {seed}: lane {lane_number} holds {len(words)} words, the bench takes {LANE_DEPTH}")
    folder.mkdir(parents=True, exist_ok=True)
    with contextlib.redirect_stdout(io.StringIO()):
        files = gen_cases.case_files(CASE, lanes, settings)
    for name, text in files.items():
        (folder / name).write_text(text)
    return folder


# =============================================================================
# Bench
# =============================================================================

def design_files():
    listing = subprocess.run([sys.executable, str(ROOT / "flow/scripts/design_files.py"), str(ROOT / "design.json")],
                             capture_output=True, text=True)
    if listing.returncode != 0:
        raise RunError(f"design_files.py: {listing.stderr.strip()}")
    return listing.stdout.split()


# The partition's copy differs from rtl/rar_part.sv in MERGE_DEPTH alone
def depth_sources(work, depth):
    files  = design_files()
    source = ROOT / "rtl/rar_part.sv"
    if str(source) not in files:
        raise RunError("rtl/rar_part.sv is not among the design's files")
    text, count = DEPTH_LINE.subn(rf"\g<1>{depth}", source.read_text())
    if count != 1:
        raise RunError(f"rtl/rar_part.sv: {count} MERGE_DEPTH defaults found, expected 1")
    copy = work / "rar_part.sv"
    copy.write_text(text)
    return [str(copy) if name == str(source) else name for name in files]


def build_bench(work, depth, models, jobs):
    work.mkdir(parents=True, exist_ok=True)
    objects = work / "obj"
    log     = work / "build.log"
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "-Wno-INITIALDLY", "-DFUNCTIONAL", "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", "rar_tb", "-o", "bench", "--Mdir", str(objects),
               "--x-initial", "unique", "--x-assign", "unique",
               *models, *depth_sources(work, depth), *[str(ROOT / name) for name in BENCH_FILES]]
    with log.open("w") as output:
        for step in (command, ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}"]):
            try:
                done = subprocess.run(step, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
            except OSError as error:
                raise RunError(f"depth {depth}: {step[0]} cannot run: {error}")
            if done.returncode != 0:
                raise RunError(f"depth {depth}: bench build failed, see {log}")
    return objects / "bench"


def run_seed(bench, folder, seed, timeout, log):
    command = [str(bench), "+verilator+seed+1", f"+test={CASE}", f"+case_folder={folder}/", "+rate_floor=0",
               f"+period_ns={PERIOD_NS}"]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RunError(f"seed {seed}: bench did not finish: {error}")
    output = done.stdout + done.stderr
    log.write_text(output)

    faults = [line.strip() for line in output.splitlines() if FAULT_LINE.search(line)]
    if faults:
        raise RunError(f"seed {seed}: bench failed: {faults[0]} (see {log})")
    if done.returncode != 0 or output.count("BENCH PASS") != 1:
        raise RunError(f"seed {seed}: no BENCH PASS, exit status {done.returncode} (see {log})")

    taken  = TAKEN_LINE.findall(output)
    figure = FIGURE_LINE.findall(output)
    if len(taken) != 1 or len(figure) != 1:
        raise RunError(f"seed {seed}: rate lines not found in {log}")
    echoes, cycles = (int(value) for value in taken[0])
    if cycles <= 0 or 1000 * echoes // cycles != int(figure[0]):
        raise RunError(f"seed {seed}: {echoes} echoes in {cycles} cycles disagree with echo_rate_58_milli {figure[0]}")
    return echoes, cycles


# =============================================================================
# Main
# =============================================================================

def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def main():
    parser = argparse.ArgumentParser(description="sustained echo rate with all three intervals at 58 bins")
    parser.add_argument("--seeds", type=seed_list, default=seed_list("1-8"), help="for example 1-8 or 3,5")
    parser.add_argument("--groups", type=int, default=6)
    parser.add_argument("--depth", type=int, action="append", help="MERGE_DEPTH, repeatable; default: the RTL's")
    parser.add_argument("--models", nargs="*", default=[], help="cell and SRAM models for the bench")
    parser.add_argument("--work", type=Path, default=ROOT / "build/rate58")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--bench", type=Path, help="a built bench, instead of building one")
    parser.add_argument("--reuse-cases", action="store_true", help="keep case files that exist")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--intervals", type=lambda text: [int(value) for value in text.split(",")], default=list(INTERVALS),
                        help="three pulse intervals in time units, for example 3840,3936,4032")
    parser.add_argument("--report-only", action="store_true", help="give the rates without judging them")
    options = parser.parse_args()

    rtl_depth = re.search(r"MERGE_DEPTH\s*=\s*(\d+)", (ROOT / "rtl/rar_part.sv").read_text())
    if not options.depth and not rtl_depth:
        print("RATE FAIL: no MERGE_DEPTH default in rtl/rar_part.sv")
        return 1
    depths  = options.depth or [int(rtl_depth.group(1))]
    work    = options.work.resolve()
    commit  = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "model"], cwd=ROOT,
                             capture_output=True, text=True)
    print(f"RATE source: commit {commit.stdout.strip() or 'unknown'}"
          f"{', with uncommitted changes in rtl, tb or model' if changed.stdout.strip() else ''}")
    print(f"RATE workload: {options.groups} groups of {PIXELS * ECHOES_PER_PIXEL} echoes, intervals "
          f"{','.join(map(str, options.intervals))}, seeds {','.join(map(str, options.seeds))}")

    failures  = []
    summary   = []
    all_rates = []

    # Cases, shared by every depth
    cases = {}
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        jobs = {seed: pool.submit(write_case, work / "cases" / f"seed{seed}", seed, options.groups, options.reuse_cases,
                                   options.intervals)
                for seed in options.seeds}
        for seed, job in jobs.items():
            try:
                cases[seed] = job.result()
            except RunError as error:
                failures.append(str(error))
            except (Exception, SystemExit) as error:
                failures.append(f"seed {seed}: case not written: {error!r}")

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for depth in depths:
            try:
                bench = options.bench or build_bench(work / f"depth{depth}", depth, options.models, options.jobs)
            except RunError as error:
                failures.append(str(error))
                continue

            (work / f"depth{depth}").mkdir(parents=True, exist_ok=True)
            jobs  = {seed: pool.submit(run_seed, bench, folder, seed, options.timeout, work / f"depth{depth}" / f"seed{seed}.log")
                     for seed, folder in cases.items()}
            rates = []
            for seed, job in jobs.items():
                try:
                    echoes, cycles = job.result()
                except RunError as error:
                    failures.append(f"depth {depth}, {error}")
                    continue
                rates.append(echoes / cycles)
                print(f"RATE depth {depth} seed {seed:3}: {echoes} echoes in {cycles} cycles, {echoes / cycles:.3f} per cycle")
            all_rates += rates
            if rates:
                below = sum(rate < RATE_GOAL for rate in rates)
                summary.append(f"RATE depth {depth}: {len(rates)} seed{'s' if len(rates) != 1 else ''}, min {min(rates):.3f}, max {max(rates):.3f}, "
                               f"mean {statistics.mean(rates):.3f} per cycle, {below} below {RATE_GOAL}")

    for line in summary:
        print(line)
    for failure in failures:
        print(f"RATE FAIL {failure}")
    if failures or not summary:
        return 1

    # The RTL's own depth is judged against the rate that the plan sizes it for
    if not options.depth and not options.report_only:
        below = [rate for rate in all_rates if rate < RATE_GOAL]
        if below:
            print(f"RATE MISS: {len(below)} of {len(all_rates)} runs at MERGE_DEPTH {depths[0]} below {RATE_GOAL} per cycle")
            return 1
    print("RATE PASS: every run passed the bench and gave its rate"
          + ("" if options.depth or options.report_only else f", none below {RATE_GOAL} per cycle"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
