#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from four_state import ACCEPTED_SORRIES, MODELS, CheckError, apply_patch  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs/msdd_top.json"
BENCH = ROOT / "tb/msdd_snapshot_crossing_tb.sv"
BAD_PATCHES = ROOT / "tests/cases/snapshot_crossing_bad"
DEFAULT_OUT = ROOT / "build/sim_checks"
RUN_SECONDS = 180

# The bench sweeps the core reset across the fab_clk period in steps of at
# most this much, at this many positions.
MAX_STEP_NS = 0.5
MIN_POSITIONS = 40

# MONITORS
# Tally field, and what a count above 0 means
MONITORS = {
    "late": "count_hold loaded at the end of a fab_clk cycle in which a snapshot register changed",
    "outside": "snapshot registers changed outside the handshake (snap_req high, synchronized snap_ack low)",
    "wrong": "counter reads around a core reset that differ from the interface notes",
    "errors": "bench errors (no counts, a handshake that did not end, unknown count_load, counters not 0)",
}

# The monitor that each bad patch must trip
EXPECTED = {
    "snapshot_cleared_by_core_reset.patch": "late",
    "stale_request_copied.patch": "outside",
}


def run_check(folder, report, patch=None):
    started = time.time()
    iverilog, vvp = shutil.which("iverilog"), shutil.which("vvp")
    if not iverilog or not vvp:
        raise CheckError("iverilog or vvp not found")
    for model in MODELS:
        if not model.is_file():
            raise CheckError(f"cannot read {model}")
    folder.mkdir(parents=True, exist_ok=True)

    # Sources, patched in a copy for a bad case
    files = [ROOT / name for name in json.loads(DESIGN.read_text())["files"]]
    if patch:
        copies = []
        for path in files:
            copy = folder / path.relative_to(ROOT)
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(path, copy)
            copies.append(copy)
        apply_patch(patch, folder)
        files = copies
        report(f"RTL patched with {patch.relative_to(ROOT)}")

    # Compile
    simulation = folder / "snapshot_crossing.vvp"
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-s", "msdd_snapshot_crossing_tb", "-o", str(simulation)]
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
        raise CheckError(f"iverilog cannot compile the RTL: {refused[0] if refused else f'status {result.returncode}'}")

    # Simulate
    try:
        result = subprocess.run([vvp, "-n", str(simulation)], capture_output=True, text=True, timeout=RUN_SECONDS,
                                cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took more than {RUN_SECONDS} s")
    lines = result.stdout.splitlines()
    (folder / "simulation.log").write_text(result.stdout + result.stderr)
    checked = next((re.match(r"CHECKED (\d+) read sweep positions from ([\d.]+) ns in ([\d.]+) ns steps, "
                             r"(\d+) handshake sweep positions, (\d+) fab cycles$", line)
                    for line in lines if line.startswith("CHECKED ")), None)
    tally = next((re.match(r"TALLY loads (\d+) late (\d+) changes (\d+) outside (\d+) reads (\d+) wrong (\d+) "
                           r"errors (\d+)$", line) for line in lines if line.startswith("TALLY ")), None)
    stopped = next((line for line in lines if line.startswith("ERROR the run")), None)
    if stopped or not checked or not tally or result.returncode != 0:
        raise CheckError(stopped or f"the simulation ended with status {result.returncode} and no tally")
    positions, step = int(checked.group(1)), float(checked.group(3))
    if positions < MIN_POSITIONS or step > MAX_STEP_NS:
        raise CheckError(f"the bench swept {positions} positions in {step} ns steps, "
                         f"not {MIN_POSITIONS} or more in {MAX_STEP_NS} ns or less")
    counts = dict(zip(("loads", "late", "changes", "outside", "reads", "wrong", "errors"),
                      (int(value) for value in tally.groups())))
    if not counts["loads"] or not counts["changes"] or not counts["reads"]:
        raise CheckError(f"nothing was checked: {counts['loads']} loads, {counts['changes']} snapshot changes, "
                         f"{counts['reads']} reads")

    report(f"{positions} core resets during counter reads, {step} ns apart from {checked.group(2)} ns into the "
           f"cycle, and {checked.group(4)} during snapshot handshakes: {checked.group(5)} fab cycles "
           f"({time.time() - started:.0f} s)")
    report(f"{counts['loads']} count_hold loads, {counts['changes']} snapshot changes, {counts['reads']} counter reads")
    for line in lines:
        if line.startswith("SWEEP "):
            report(line.removeprefix("SWEEP "))
    for line in [line for line in lines if line.startswith(("LATE ", "OUTSIDE ", "WRONG ", "ERROR "))][:8]:
        report(line)

    # Verdict per monitor
    failed = set()
    for name, text in MONITORS.items():
        verdict = f"{counts[name]}: FAIL" if counts[name] else "0: PASS"
        report(f"{text}: {verdict}")
        if counts[name]:
            failed.add(name)
    return failed


def self_test(out):
    patches = sorted(BAD_PATCHES.glob("*.patch"))
    missing = [name for name in EXPECTED if BAD_PATCHES / name not in patches]
    unknown = [patch.name for patch in patches if patch.name not in EXPECTED]
    if missing or unknown:
        print(f"cannot run: patches missing {missing}, patches without an expected monitor {unknown}")
        return False

    # Both patches run at once, each printing once it is done.
    def one(patch):
        lines = []
        try:
            failed = run_check(Path(out) / "snapshot_crossing_self_test" / patch.stem, lines.append, patch)
            return patch, lines, failed, None
        except CheckError as error:
            return patch, lines, None, str(error)
        except Exception:
            return patch, lines, None, traceback.format_exc()

    good = True
    with ThreadPoolExecutor(len(patches)) as pool:
        results = list(pool.map(one, patches))
    for patch, lines, failed, error in results:
        print("\n".join(lines))
        expected = EXPECTED[patch.name]
        if error is not None:
            print(f"self-test {patch.name}: cannot run: {error}")
            good = False
        elif expected not in failed:
            print(f"self-test {patch.name}: the monitor '{MONITORS[expected]}' did not fail")
            good = False
        else:
            print(f"self-test {patch.name}: rejected by the monitor '{MONITORS[expected]}'")
    return good


def main():
    parser = argparse.ArgumentParser(description="White-box simulation of the counter snapshot crossing under "
                                                 "core resets swept across the fab_clk period")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="folder for generated files")
    parser.add_argument("--self-test", action="store_true",
                        help="run on RTL patched back to each known fault, and pass only if every one fails")
    args = parser.parse_args()

    if args.self_test:
        passed = self_test(args.out)
        print("SNAPSHOT CROSSING SELF-TEST PASS" if passed else "SNAPSHOT CROSSING SELF-TEST FAIL")
        return 0 if passed else 1

    try:
        failed = run_check(Path(args.out) / "snapshot_crossing", print)
    except CheckError as error:
        print(f"cannot run: {error}")
        failed = {"run"}
    except Exception:
        traceback.print_exc(file=sys.stdout)
        failed = {"run"}
    print("SNAPSHOT CROSSING FAIL" if failed else "SNAPSHOT CROSSING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
