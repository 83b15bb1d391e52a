#!/usr/bin/env python3

import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"
TOOLS = ["signoff", "yosys", "openroad", "verilator", "iverilog", "make"]


def run(name, command):
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, shell=True)
    lines = log.read_text(errors="replace").splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("SIGNOFF ")), "")
    passed = done.returncode == 0 and not verdict.startswith(("SIGNOFF FAIL", "SIGNOFF ERROR"))
    status = "PASS" if passed else "FAIL"
    print(f"{status}  {name:24s} {time.time() - start:6.0f} s  {verdict[:100]}", flush=True)
    if not passed:
        print("\n".join("    " + line for line in lines[-25:]), flush=True)
    return passed


def chain(*steps):
    """Runs steps in order, stopping at the first failure; the rest count as failed."""
    results = []
    for name, command in steps:
        if results and not all(results):
            print(f"FAIL  {name:24s}      -  not run, an earlier step failed", flush=True)
            results.append(False)
            continue
        results.append(run(name, command))
    return results


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"FAIL  tools: {' '.join(missing)} not found")
        print("0 passed, 1 failed")
        return 1

    tile_placed = "build/flow/msdd_tile/3_place.odb"
    top_synth = "build/flow/msdd_top/1_synth.v"
    groups = [
        [("function_top", "signoff run signoff/msdd_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top -j 5")],
        [("function_tile", "signoff run signoff/msdd_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/function_tile -j 4"),
         ("loop_balance_check_fails", "bash tests/cases/loop_balance_bad/run.sh"),
         ("four_state", "python3 scripts/four_state.py --out build/ci/four_state"),
         ("four_state_check_fails", "python3 scripts/four_state.py --self-test --out build/ci/four_state_self_test"),
         ("snapshot_crossing", "python3 scripts/snapshot_crossing.py --out build/ci/snapshot_crossing"),
         ("snapshot_crossing_check_fails",
          "python3 scripts/snapshot_crossing.py --self-test --out build/ci/snapshot_crossing_self_test"),
         ("fab_reset", "python3 scripts/fab_reset.py --out build/ci/fab_reset"),
         ("fab_reset_check_fails", "python3 scripts/fab_reset.py --self-test --out build/ci/fab_reset_self_test")],
        [("tile_place", "make -C flow tile-place"),
         ("tile_early", f"signoff run signoff/msdd_tile.toml --early {tile_placed} --out build/ci/early_tile -j 2"),
         ("tile_floorplan_check", "python3 scripts/check_floorplan.py msdd_tile"),
         ("floorplan_check_fails", "python3 scripts/check_floorplan.py --self-test"),
         ("tile_cloned_loads", f"python3 scripts/check_cloned_loads.py msdd_tile --odb {tile_placed}"),
         ("cloned_loads_check_fails", "python3 scripts/check_cloned_loads.py msdd_tile --self-test"),
         ("tile_scan_shift", f"python3 scripts/scan_shift.py {tile_placed} --out build/ci/scan_tile"),
         ("top_synth", "make -C flow top-synth"),
         ("top_early", f"signoff run signoff/msdd_top.toml --early {top_synth} --out build/ci/early_top -j 2")],
    ]
    with ThreadPoolExecutor(len(groups)) as pool:
        results = [result for group in pool.map(lambda steps: chain(*steps), groups) for result in group]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
