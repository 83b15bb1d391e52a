#!/usr/bin/env python3
import argparse
import json
import math
import re
import shutil
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from four_state import ACCEPTED_SORRIES, MODELS, CheckError  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs/msdd_top.json"
BENCH = ROOT / "tb/msdd_fab_reset_tb.sv"
TOP = "msdd_fab_reset_tb"
DEFAULT_OUT = ROOT / "build/sim_checks"
RUN_SECONDS = 180
JOBS = 4

# WIDTHS
# The shortest low time of fab_rst_n is eight core_clk periods. The self-test
# width ends the reset at the first fab_clk edge after it falls. The bench's
# snapshot sweep releases the reset at each of these delays after the edge.
CORE_PERIOD_NS = 8.51
FAB_PERIOD_NS = 20.0
RELEASE_DELAYS_NS = [1.0, 6.0, 11.0]
SHORTEST_FAB_RESET_NS = 8 * CORE_PERIOD_NS
SELF_TEST_RESET_NS = 1.5
SWEEP_WIDTHS_NS = [1.5, 3, 5, 8, 12, 16, 20, 25, 30, 35, 40, 45, 50, 55, 60, SHORTEST_FAB_RESET_NS]

# COVERAGE
MIN_POSITIONS = 40
MIN_HITS = 3
PARTS = {
    "commit": ["unseen", "sequencing", "late", "acknowledged", "lowered", "after"],
    "snapshot": ["unsampled", "synchronizing", "acknowledged", "lowered", "after"],
}

# MONITORS
# Tally field, and what a count above 0 means
MONITORS = {
    "unanswered_commit": "req fell with fab_rst_n high and no apply since it rose",
    "lost": "commit after the reset taken, not ignored, and not applied",
    "unanswered_snapshot": "snap_req fell with fab_rst_n high and no copy since it rose",
    "stale": "count_hold loaded with snap_req high before the core copied for it",
    "late": "count_hold loaded at the end of a fab_clk cycle in which a snapshot register changed",
    "wrong": "counter reads after the reset that differ from the interface notes",
    "errors": "bench errors (poll limit, unknown count_load, first commit not applied, cut handshake against "
              "the specification)",
}

# The self-test passes only if one monitor of each group fails.
SELF_TEST_GROUPS = [("unanswered_commit", "lost"), ("stale", "unanswered_snapshot")]

TALLY = ["commits", "applied", "ignored", "lost", "unanswered_commit", "snapshots", "reads", "loads", "changes",
         "unanswered_snapshot", "stale", "late", "wrong", "errors", "uncovered"]
TALLY_LINE = re.compile("TALLY " + " ".join(rf"{name} (\d+)" for name in TALLY) + "$")
CHECKED_LINE = re.compile(r"CHECKED (\d+) commit positions, (\d+) snapshot positions, reset ([\d.]+) ns, "
                          r"first offset (\d+) cycles, (\d+) fab cycles$")
SWEEP_LINE = re.compile(r"SWEEP (commit|snapshot) (\w+) falls (\d+) (?:applied|copied_after) (\d+) "
                        r"(?:lost|failed) (\d+)$")
REACH_LINE = re.compile(r"SWEEP (commit|snapshot) (\w+) out of reach: ")
REPORTS = ("UNANSWERED ", "LOST ", "STALE ", "LATE ", "WRONG ", "ERROR ", "NOTHING CHECKED ")


def compile_bench(folder):
    iverilog = shutil.which("iverilog")
    if not iverilog or not shutil.which("vvp"):
        raise CheckError("iverilog or vvp not found")
    for model in MODELS:
        if not model.is_file():
            raise CheckError(f"cannot read {model}")
    folder.mkdir(parents=True, exist_ok=True)

    files = [ROOT / name for name in json.loads(DESIGN.read_text())["files"]]
    simulation = folder / "fab_reset.vvp"
    simulation.unlink(missing_ok=True)
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", str(simulation)]
    command += [str(path) for path in files] + [str(BENCH)] + [str(model) for model in MODELS]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog took more than {RUN_SECONDS} s")
    messages = (result.stdout + result.stderr).splitlines()
    (folder / "compile.log").write_text("\n".join(messages) + "\n")
    refused = [line for line in messages if ("sorry" in line and not any(p.search(line) for p in ACCEPTED_SORRIES))
               or "error" in line.lower()]
    if result.returncode != 0 or refused or not simulation.is_file():
        raise CheckError(f"iverilog cannot compile the bench: {refused[0] if refused else f'status {result.returncode}'}")
    return simulation


def simulate(simulation, folder, reset_ns):
    started = time.time()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run([shutil.which("vvp") or "vvp", "-n", str(simulation), f"+reset_ns={reset_ns:.3f}"],
                                capture_output=True, text=True, timeout=RUN_SECONDS, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation at {reset_ns:.3f} ns took more than {RUN_SECONDS} s")
    (folder / "simulation.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()

    stopped = next((line for line in lines if line.startswith("ERROR the run")), None)
    checked = next((CHECKED_LINE.match(line) for line in lines if line.startswith("CHECKED ")), None)
    tally = next((TALLY_LINE.match(line) for line in lines if line.startswith("TALLY ")), None)
    if stopped or not checked or not tally or result.returncode != 0:
        raise CheckError(stopped or f"the simulation at {reset_ns:.3f} ns ended with status {result.returncode} "
                                    f"and no CHECKED or TALLY line")
    if abs(float(checked.group(3)) - reset_ns) > 0.0005:
        raise CheckError(f"the bench ran at {checked.group(3)} ns, not {reset_ns:.3f} ns")

    parts = {case: {} for case in PARTS}
    for line in lines:
        sweep = SWEEP_LINE.match(line)
        if sweep:
            parts[sweep.group(1)][sweep.group(2)] = tuple(int(value) for value in sweep.groups()[2:])
    missing = [f"{case} {part}" for case, names in PARTS.items() for part in names if part not in parts[case]]
    if missing:
        raise CheckError(f"the simulation at {reset_ns:.3f} ns gave no SWEEP line for {', '.join(missing)}")

    # The bench names a part that no position can reach at this width.
    # The snapshot's unsampled part lasts at most one core_clk period.
    first_fall = min((math.floor((reset_ns - delay) / FAB_PERIOD_NS) + 1) * FAB_PERIOD_NS + delay - reset_ns
                     for delay in RELEASE_DELAYS_NS)
    unreachable = {"snapshot unsampled"} if first_fall >= CORE_PERIOD_NS else set()
    out_of_reach = {" ".join(reach.groups()) for reach in map(REACH_LINE.match, lines) if reach}
    if out_of_reach != unreachable:
        raise CheckError(f"the bench takes {sorted(out_of_reach) or 'no part'} as out of reach, "
                         f"not {sorted(unreachable) or 'no part'}")

    return {
        "reset_ns": reset_ns,
        "commit_positions": int(checked.group(1)),
        "snapshot_positions": int(checked.group(2)),
        "first_offset": int(checked.group(4)),
        "fab_cycles": int(checked.group(5)),
        "counts": dict(zip(TALLY, (int(value) for value in tally.groups()))),
        "parts": parts,
        "thin": {f"{case} {part}": parts[case][part][0] for case, names in PARTS.items() for part in names
                 if parts[case][part][0] < MIN_HITS and f"{case} {part}" not in unreachable},
        "unreachable": sorted(unreachable),
        "sweeps": [line.removeprefix("SWEEP ") for line in lines if line.startswith("SWEEP ")],
        "reports": {prefix: [line for line in lines if line.startswith(prefix)] for prefix in REPORTS},
        "seconds": time.time() - started,
    }


def coverage_faults(run):
    counts = run["counts"]
    faults = []
    for case in PARTS:
        positions = run[f"{case}_positions"]
        if positions < MIN_POSITIONS:
            faults.append(f"{positions} {case} positions, not {MIN_POSITIONS} or more")
    for name, falls in run["thin"].items():
        faults.append(f"the reset fell {falls} times in the part {name}, not {MIN_HITS} or more")
    if counts["commits"] != run["commit_positions"] or counts["snapshots"] != run["snapshot_positions"]:
        faults.append(f"{counts['commits']} commit and {counts['snapshots']} snapshot trials ended, "
                      f"not {run['commit_positions']} and {run['snapshot_positions']}")
    if counts["applied"] + counts["ignored"] + counts["lost"] != counts["commits"]:
        faults.append("the commit outcomes do not add up to the trials")
    if not counts["reads"] or not counts["loads"] or not counts["changes"]:
        faults.append(f"{counts['reads']} counter reads, {counts['loads']} count_hold loads and "
                      f"{counts['changes']} snapshot changes")
    if counts["uncovered"]:
        faults.append(f"the bench found {counts['uncovered']} parts hit fewer than {MIN_HITS} times")
    return faults


def describe(run, report):
    counts = run["counts"]
    report(f"fabric reset of {run['reset_ns']:.3f} ns, released from {run['first_offset']} fab cycles after the "
           f"request rose: {run['commit_positions']} commit and {run['snapshot_positions']} snapshot positions, "
           f"{run['fab_cycles']} fab cycles ({run['seconds']:.0f} s)")
    report(f"commits after the reset: {counts['applied']} applied, {counts['ignored']} ignored, {counts['lost']} lost; "
           f"{counts['reads']} counter reads, {counts['loads']} count_hold loads, {counts['changes']} snapshot changes")
    for line in run["sweeps"]:
        report(line)
    for name in run["unreachable"]:
        report(f"{name}: out of reach at this width, not required")
    for lines in run["reports"].values():
        for line in lines[:2]:
            report(line)


def check(out, reset_ns, report):
    folder = Path(out) / "fab_reset"
    run = simulate(compile_bench(folder), folder, reset_ns)
    describe(run, report)

    failed = set()
    for name, text in MONITORS.items():
        count = run["counts"][name]
        report(f"{text}: {count}: FAIL" if count else f"{text}: 0: PASS")
        if count:
            failed.add(name)
    faults = coverage_faults(run)
    for fault in faults:
        report(f"nothing checked: {fault}")
    if faults:
        failed.add("coverage")
    return failed


def self_test(out):
    folder = Path(out) / "fab_reset_self_test"
    try:
        run = simulate(compile_bench(folder), folder, SELF_TEST_RESET_NS)
    except CheckError as error:
        print(f"self-test: cannot run: {error}")
        return False
    describe(run, print)
    tripped = [name for name in MONITORS if run["counts"][name]]
    print(f"monitors tripped at {SELF_TEST_RESET_NS} ns: "
          + (", ".join(f"{name} {run['counts'][name]}" for name in tripped) if tripped else "none"))
    good = True
    for group in SELF_TEST_GROUPS:
        if any(name in tripped for name in group):
            print(f"self-test: rejected by {' or '.join(group)}")
        else:
            print(f"self-test: neither {' nor '.join(group)} failed")
            good = False
    return good


def width_sweep(out):
    folder = Path(out) / "fab_reset_widths"
    try:
        simulation = compile_bench(folder)
    except CheckError as error:
        print(f"cannot run: {error}")
        return False

    def one(width):
        try:
            return width, simulate(simulation, folder / f"{width:.2f}ns", width), None
        except CheckError as error:
            return width, None, str(error)
        except Exception:
            return width, None, traceback.format_exc()

    with ThreadPoolExecutor(JOBS) as pool:
        results = list(pool.map(one, SWEEP_WIDTHS_NS))

    good = True
    clean_from = None
    for width, run, error in results:
        if error is not None:
            print(f"{width:6.2f} ns  cannot run: {error}")
            good = False
            clean_from = None
            continue
        counts = run["counts"]
        failing = sum(counts[name] for name in MONITORS)
        monitors = " ".join(f"{name} {counts[name]}" for name in MONITORS)
        thin = f"  fewer than {MIN_HITS} falls in {', '.join(run['thin'])}" if run["thin"] else ""
        print(f"{width:6.2f} ns  {monitors}  ({run['seconds']:.0f} s){thin}")
        if failing:
            clean_from = None
        elif clean_from is None:
            clean_from = width
    if clean_from is None:
        print("the widest reset still fails")
    else:
        print(f"every width from {clean_from:.2f} ns up passes every monitor")
    return good


def main():
    parser = argparse.ArgumentParser(description="White-box simulation of fabric resets swept through the commit and "
                                                 "snapshot handshakes, with a commit or snapshot in the first cycle "
                                                 "after the release")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="folder for generated files")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--self-test", action="store_true",
                      help=f"run at {SELF_TEST_RESET_NS} ns and pass only if the commit and the snapshot monitors fail")
    mode.add_argument("--reset-ns", type=float, help="one run at this low time of fab_rst_n")
    mode.add_argument("--widths", action="store_true", help="one line of monitor counts for each width of a sweep")
    args = parser.parse_args()

    if args.self_test:
        passed = self_test(args.out)
        print("FAB RESET SELF-TEST PASS" if passed else "FAB RESET SELF-TEST FAIL")
        return 0 if passed else 1

    if args.widths:
        passed = width_sweep(args.out)
        print("FAB RESET WIDTHS DONE" if passed else "FAB RESET WIDTHS FAIL")
        return 0 if passed else 1

    reset_ns = SHORTEST_FAB_RESET_NS if args.reset_ns is None else args.reset_ns
    try:
        failed = check(args.out, reset_ns, print)
    except CheckError as error:
        print(f"cannot run: {error}")
        failed = {"run"}
    except Exception:
        traceback.print_exc(file=sys.stdout)
        failed = {"run"}
    print("FAB RESET FAIL" if failed else "FAB RESET PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
