#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build/own_checks"
TILE = "build/flow/msdd_tile"
TOP = "build/flow/msdd_top"
TILE_RUN = "build/signoff/msdd_tile"
TOP_RUN = "build/signoff/msdd_top"
RUNS = f"--tile-run {TILE_RUN} --top-run {TOP_RUN}"

# Each check's key is its row in signoff/pending while it is open.
CHECKS = [
    ("floorplan", "tile", "python3 scripts/check_floorplan.py msdd_tile"),
    ("floorplan", "top", "python3 scripts/check_floorplan.py msdd_top"),
    ("cloned_loads", "tile", "python3 scripts/check_cloned_loads.py msdd_tile"),
    ("cloned_loads", "top", "python3 scripts/check_cloned_loads.py msdd_top"),
    # At slow, on sign-off's slow extraction: r25's lane read 1.257 ns of
    # spread on the nominal one and 1.417 ns on this.
    ("loop_balance", "tile", f"python3 scripts/check_loop_balance.py msdd_tile --input {TILE}/final.odb --spef {TILE_RUN}/parasitics/slow_1p08V_125C.spef"),
    ("loop_balance", "top", f"python3 scripts/check_loop_balance.py msdd_top --input {TOP}/final.odb --spef {TOP_RUN}/parasitics/slow_1p08V_125C.spef"),
    ("insertion_delay", "top", f"python3 scripts/insertion_delay.py --level top {RUNS} --jobs 2 --out build/own_checks/flat"),
    ("flat_timing", "top", f"python3 scripts/flat_timing.py --level top {RUNS} --jobs 2 --out build/own_checks/flat"),
    ("scan_shift", "tile", f"python3 scripts/scan_shift.py {TILE_RUN}/layout/final.v --out build/own_checks/scan_tile"),
    ("scan_shift", "top", f"python3 scripts/scan_shift.py {TOP_RUN}/layout/final.v {TILE_RUN}/layout/final.v --out build/own_checks/scan_top"),
    ("four_state", "top", "python3 scripts/four_state.py --out build/own_checks/four_state"),
    ("snapshot_crossing", "top", "python3 scripts/snapshot_crossing.py --out build/own_checks/snapshot_crossing"),
    ("fab_reset", "top", "python3 scripts/fab_reset.py --out build/own_checks/fab_reset"),
    ("supply_sources", "top", f"python3 scripts/supply_sources.py --input {TOP}/final.odb"),
    ("view_check", "top", "python3 scripts/view_check.py --out build/own_checks/view_check"),
    ("strict_antenna", "top", f"python3 scripts/strict_antenna.py --gds {TOP}/final.gds --out build/own_checks/strict_antenna"),
]


def pending_keys():
    keys = set()
    for line in (ROOT / "signoff/pending").read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


def run(check):
    key, level, command = check
    log = LOGS / f"{key}_{level}.log"
    start = time.time()
    with log.open("w") as handle:
        done = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    last = lines[-1] if lines else "(no output)"
    return key, level, done.returncode == 0, time.time() - start, last, log


def main():
    parser = argparse.ArgumentParser(description="The project's own checks on the built and signed-off levels")
    parser.add_argument("--only", nargs="*", help="keys to run")
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)
    checks = [check for check in CHECKS if not args.only or check[0] in args.only]
    listed = pending_keys()
    failed = []
    open_items = []
    with ThreadPoolExecutor(3) as pool:
        for key, level, passed, seconds, last, log in pool.map(run, checks):
            if passed:
                status = "PASS"
            elif key in listed:
                status = "OPEN"
                open_items.append(key)
            else:
                status = "FAIL"
                failed.append(key)
            print(f"{status}  {key:16s} {level:5s} {seconds:5.0f} s  {last[:90]}", flush=True)
            if status != "PASS":
                print(f"      log: {log.relative_to(ROOT)}", flush=True)
    stale = sorted(key for key in listed if key in {check[0] for check in checks} and key not in open_items)
    for key in stale:
        print(f"FAIL  {key:16s} passes but is still listed in signoff/pending")
    if failed or stale:
        print(f"OWN CHECKS FAIL: {', '.join(sorted(set(failed)) + stale)}")
        return 1
    if open_items:
        print(f"OWN CHECKS OPEN: {', '.join(sorted(set(open_items)))} listed in signoff/pending")
        return 0
    print("OWN CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
