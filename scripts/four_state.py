#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
DESIGN = ROOT / "designs/msdd_top.json"
BENCH = ROOT / "tb/msdd_four_state_tb.sv"
BAD_PATCH = ROOT / "tests/cases/four_state_bad/out_fifo_no_reset.patch"
DEFAULT_OUT = ROOT / "build/sim_checks"
RUN_SECONDS = 120

# The case drives the AHB writes and commit of short_bursts, two STATUS reads,
# and its first one-symbol bursts from core cycle 200, whose beats leave from
# cycle 245 under the case's fec_ready.
CASE = "short_bursts"
CORE_CYCLES = 600

# RULES
# Every output of msdd_top, with its clock and the condition under which it
# must be known, checked in every cycle of that clock from the first edge
# after both resets are asserted. The interface defines fec_data only for a
# beat on offer and ahb_hrdata only in a read's data phase.
KNOWN_WHEN = {
    "ch_ready": ("core", "1'b1"),
    "fec_valid": ("core", "1'b1"),
    "fec_header": ("core", "1'b1"),
    "fec_slot": ("core", "1'b1"),
    "fec_data": ("core", "fec_valid === 1'b1"),
    "ahb_hreadyout": ("fab", "1'b1"),
    "ahb_hresp": ("fab", "1'b1"),
    "ahb_hrdata": ("fab", "data_read"),
}
NOT_CHECKED = {
    "scan_out": "scan chain output, not used in func mode",
}

# Icarus reports these and goes on. The kit's cells carry specify paths that
# it cannot take, which only matter with delays, and a process with a
# constant part-select is made sensitive to the whole vector, which changes
# when it runs but not what it computes.
ACCEPTED_SORRIES = [
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
]


class CheckError(Exception):
    pass


def top_outputs():
    text = (ROOT / "rtl/msdd_top.sv").read_text()
    outputs = {}
    for high, low, name in re.findall(r"^\s*output\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text, re.M):
        outputs[name] = int(high) - int(low) + 1 if high else 1
    if not outputs:
        raise CheckError("no outputs found in rtl/msdd_top.sv")
    return outputs


def write_checks(outputs, folder):
    missing = [name for name in outputs if name not in KNOWN_WHEN and name not in NOT_CHECKED]
    stale = [name for name in list(KNOWN_WHEN) + list(NOT_CHECKED) if name not in outputs]
    if missing or stale:
        raise CheckError(f"the rules do not match the outputs of msdd_top: no rule for {missing}, no output for {stale}")
    for clock in ("core", "fab"):
        lines = []
        for name, (domain, condition) in KNOWN_WHEN.items():
            if domain != clock:
                continue
            radix = "%b" if outputs[name] <= 4 else "%h"
            test = f"$isunknown({name})" if condition == "1'b1" else f"({condition}) && $isunknown({name})"
            lines += [f"if ({test})",
                      f"  unknown($sformatf(\"{clock} cycle %0d: {name} {radix}\", cycle, {name}));"]
        (folder / f"four_state_{clock}.svh").write_text("\n".join(lines) + "\n")


def apply_patch(patch, folder):
    """Applies a unified diff to the copies under folder. Hunks are found by
    their text, not their line numbers."""
    text = patch.read_text()
    parts = re.split(r"^--- .*\n\+\+\+ (?:b/)?(\S+).*\n", text, flags=re.M)
    if len(parts) < 3:
        raise CheckError(f"{patch} holds no file")
    for name, body in zip(parts[1::2], parts[2::2]):
        target = folder / name
        if not target.is_file():
            raise CheckError(f"{patch.name} names {name}, which is not among the design's files")
        content = target.read_text()
        for hunk in re.split(r"^@@.*\n", body, flags=re.M)[1:]:
            old, new = [], []
            for line in hunk.splitlines(keepends=True):
                tag, rest = line[:1], line[1:]
                if line in ("\n", "\r\n"):
                    tag, rest = " ", line
                if tag in (" ", "-"):
                    old.append(rest)
                if tag in (" ", "+"):
                    new.append(rest)
            old, new = "".join(old), "".join(new)
            if content.count(old) != 1:
                raise CheckError(f"{patch.name} does not apply to {name}")
            content = content.replace(old, new)
        target.write_text(content)


def run_check(folder, patch=None, case=CASE, cycles=CORE_CYCLES):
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
        print(f"RTL patched with {patch.relative_to(ROOT)}")
    outputs = top_outputs()
    write_checks(outputs, folder)

    # Compile
    simulation = folder / "four_state.vvp"
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-I", str(folder), "-s", "msdd_four_state_tb", "-o", str(simulation)]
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
    sorries = Counter(next(p.pattern for p in ACCEPTED_SORRIES if p.search(line)) for line in messages if "sorry" in line)
    warnings = [line for line in messages if "warning" in line.lower()]
    print(f"iverilog -g2012 compiled {len(files)} RTL files with the kit's cell and SRAM models: "
          f"{sum(sorries.values())} accepted 'sorry' notes, {len(warnings)} warnings")
    for line in warnings[:5]:
        print(f"  {line}")

    # Simulate from power-up, with every register unknown
    try:
        result = subprocess.run([vvp, "-n", str(simulation), f"+test={case}", f"+cycles={cycles}"],
                                capture_output=True, text=True, timeout=RUN_SECONDS, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took more than {RUN_SECONDS} s")
    lines = result.stdout.splitlines()
    (folder / "simulation.log").write_text(result.stdout + result.stderr)
    errors = [line for line in lines if line.startswith("ERROR")]
    checked = next((line for line in lines if line.startswith("CHECKED ")), None)
    tally = next((re.match(r"TALLY unknown (\d+) different (\d+)$", line) for line in lines if line.startswith("TALLY ")), None)
    if errors or not checked or not tally or result.returncode != 0:
        raise CheckError(errors[0] if errors else f"the simulation ended with status {result.returncode} and no tally")
    print(f"case {case}: {checked.removeprefix('CHECKED ')} ({time.time() - started:.0f} s)")

    # Verdict per output
    unknown = [line.removeprefix("UNKNOWN ") for line in lines if line.startswith("UNKNOWN ")]
    if len(unknown) != int(tally.group(1)):
        raise CheckError(f"the bench counted {tally.group(1)} unknown outputs and printed {len(unknown)}")
    failed = set()
    for name, (clock, condition) in KNOWN_WHEN.items():
        found = [line for line in unknown if re.match(rf"\w+ cycle \d+: {name} ", line)]
        when = "every cycle" if condition == "1'b1" else f"when {condition}"
        result_text = f"unknown in {len(found)} cycles, first {found[0]}: FAIL" if found else "known: PASS"
        print(f"{name:14s} {clock}_clk, {when}: {result_text}")
        if found:
            failed.add(name)
    for name, reason in NOT_CHECKED.items():
        print(f"{name:14s} not checked, {reason}")
    differences = [line for line in lines if line.startswith("DIFFERENT ")]
    for line in differences[:5]:
        print(line)
    if int(tally.group(2)):
        print(f"{tally.group(2)} cycles where ch_ready or fec_valid leave the model's trace of the case")
        failed.add("trace")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of msdd_top from power-up: no control output may be unknown")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="folder for generated files")
    parser.add_argument("--case", default=CASE, help="bench case that drives the inputs")
    parser.add_argument("--cycles", type=int, default=CORE_CYCLES, help="core cycles to run and check")
    parser.add_argument("--self-test", action="store_true",
                        help="run on RTL in which the fec_valid register has lost its reset, and pass only if that fails")
    args = parser.parse_args()

    if args.self_test:
        try:
            failed = run_check(Path(args.out) / "four_state_self_test", BAD_PATCH, args.case, args.cycles)
        except CheckError as error:
            print(f"cannot run: {error}")
            print("FOUR STATE SELF-TEST FAIL")
            return 1
        print("FOUR STATE FAIL" if failed else "FOUR STATE PASS")
        if "fec_valid" not in failed:
            print("self-test: fec_valid was never unknown, so the check does not see a register left without reset")
            print("FOUR STATE SELF-TEST FAIL")
            return 1
        print("self-test: the RTL without the reset was rejected on fec_valid")
        print("FOUR STATE SELF-TEST PASS")
        return 0

    try:
        failed = run_check(Path(args.out) / "four_state", None, args.case, args.cycles)
    except CheckError as error:
        print(f"cannot run: {error}")
        failed = {"run"}
    except Exception:
        traceback.print_exc(file=sys.stdout)
        failed = {"run"}
    print("FOUR STATE FAIL" if failed else "FOUR STATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
