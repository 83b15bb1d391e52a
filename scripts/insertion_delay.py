#!/usr/bin/env python3
import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402
from flat_timing import CORNERS, ROOT, SRAM, CheckError, block_of, project_path  # noqa: E402

# Limits at the slow corner, in ns, from the block pin to any flop or SRAM
LIMIT_MAX = 4.6
LIMIT_SKEW = 0.7
TARGET_MIN = 3.9
JUDGED_ROLE = "slow"


def describe(facts, design):
    """Counts and figures of the core_clk sinks of one corner."""
    sinks = [(name, cell, (early + late) / 2, edge) for name, cell, early, late, edge in facts["sink"]]
    groups = {"top flops": [], "SRAMs": [], "tile flops": []}
    by_tile = {block: 0 for block in design["blocks"]}
    for sink in sinks:
        name, cell = sink[0], sink[1]
        block = block_of(name) if design["blocks"] else None
        if cell == SRAM:
            groups["SRAMs"].append(sink)
        elif block is not None or design["level"] == "tile":
            groups["tile flops"].append(sink)
        else:
            groups["top flops"].append(sink)
        if block is not None:
            by_tile[block] += 1
    return sinks, groups, by_tile


def insertion_delay(design, roles, out, jobs, edit=None):
    """Prints the insertion delay report and returns the list of failures."""
    print(f"core_clk insertion delay of {design['top']} ({design['level']} level), func mode")
    for line in design["described"]:
        print(f"  {line}")
    missing = flat_timing.missing_inputs(design, ["func"], roles)
    if missing:
        return [f"cannot read {path}" for path in missing]

    plan = [("func", role, out / design["level"] / CORNERS[role][0],
             {"paths": False, "sinks": True, "edit": edit, "threads": 2}) for role in roles]
    results, failures = flat_timing.run_sessions(design, jobs, plan)

    print()
    print("Arrival of the core_clk rise at each clock pin, from the core_clk port, midway between early and late (ns)")
    print(f"{'corner':16} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7} {'time':>6}")
    judged = None
    for role in roles:
        facts = results.get(("func", role))
        if facts is None:
            print(f"{CORNERS[role][0]:16} not run to the end")
            continue
        faults = flat_timing.annotation_faults(design, facts)
        if faults:
            failures.append(f"{facts['label']}: {len(faults)} drivers without parasitics, first {faults[0]}")
        sinks, groups, by_tile = describe(facts, design)
        if not sinks:
            failures.append(f"{facts['label']}: core_clk reaches no register")
            continue
        arrivals = [sink[2] for sink in sinks]
        low, high = min(arrivals), max(arrivals)
        print(f"{facts['corner']:16} {len(sinks):6d} {low:7.3f} {statistics.fmean(arrivals):7.3f} {high:7.3f} "
              f"{high - low:7.3f} {facts['seconds']:5.0f}s")
        if role == JUDGED_ROLE:
            judged = (facts, sinks, groups, by_tile, low, high)

    if judged is None:
        if not failures:
            failures.append(f"the {CORNERS[JUDGED_ROLE][0]} corner was not measured")
        return failures
    facts, sinks, groups, by_tile, low, high = judged

    print()
    print(f"Sinks at {facts['corner']}")
    for group, members in groups.items():
        if not members:
            print(f"  {group:11} {0:6d}")
            continue
        times = [sink[2] for sink in members]
        print(f"  {group:11} {len(members):6d}   min {min(times):6.3f}   mean {statistics.fmean(times):6.3f}   "
              f"max {max(times):6.3f}")
    if by_tile:
        print("  per tile    " + ", ".join(f"{block} {count}" for block, count in by_tile.items()))
    inverted = [sink for sink in sinks if sink[3] != "rise"]
    if inverted:
        print(f"  {len(inverted)} sinks take the rise inverted, first {inverted[0][0]}")
    others = {}
    for name, cell, clocks in facts["other_sink"]:
        others.setdefault(clocks or "no clock", []).append(name)
    for clocks, names in sorted(others.items()):
        print(f"  {len(names)} register clock pins on {clocks} only, first {names[0]}")

    ranked = sorted(sinks, key=lambda sink: sink[2])
    print()
    print("Latest sinks")
    for name, cell, arrival, _ in ranked[::-1][:5]:
        print(f"  {arrival:7.3f}  {name} ({cell})")
    print("Earliest sinks")
    for name, cell, arrival, _ in ranked[:5]:
        print(f"  {arrival:7.3f}  {name} ({cell})")

    # A register that no clock reaches would drop out of the figures unseen.
    if "no clock" in others:
        failures.append(f"{len(others['no clock'])} register clock pins see no clock, first {others['no clock'][0]}")
    if design["level"] == "top":
        if groups["top flops"] == []:
            failures.append("core_clk reaches no register of the top")
        srams = facts.get("srams")
        if srams is None or srams == 0 or len(groups["SRAMs"]) != srams:
            failures.append(f"core_clk reaches {len(groups['SRAMs'])} SRAM clock pins of {srams} SRAMs")
        if len(set(by_tile.values())) != 1 or 0 in by_tile.values():
            failures.append("the tiles differ in the number of clock pins that core_clk reaches: "
                            + ", ".join(f"{block} {count}" for block, count in by_tile.items()))

    skew = high - low
    print()
    requirement = high <= LIMIT_MAX and skew <= LIMIT_SKEW
    print(f"requirement  max {high:.3f} ns (at most {LIMIT_MAX}), skew {skew:.3f} ns (at most {LIMIT_SKEW}): "
          f"{'met' if requirement else 'missed'}")
    if high > LIMIT_MAX:
        failures.append(f"insertion delay {high:.3f} ns over {LIMIT_MAX} ns at {ranked[-1][0]}")
    if skew > LIMIT_SKEW:
        failures.append(f"skew {skew:.3f} ns over {LIMIT_SKEW} ns, from {ranked[0][0]} to {ranked[-1][0]}")

    # The target is the registers' window: the neighbours' registers are
    # clocked 3.9 to 4.6 ns after the chip's root, and the port budgets count
    # from ours. The SRAMs may be clocked early within the skew limit (the
    # architecture, Timing budgets), which the skew limit above judges.
    registers = [sink for sink in ranked if sink[1] != SRAM]
    if not registers:
        failures.append("core_clk reaches no register")
        return failures
    register_low = registers[0][2]
    target = register_low >= TARGET_MIN
    if design["level"] == "top":
        srams = [sink[2] for sink in groups["SRAMs"]]
        print(f"target       registers' min {register_low:.3f} ns (at least {TARGET_MIN}): "
              f"{'met' if target else 'missed'}")
        if srams:
            print(f"             SRAMs from {min(srams):.3f} ns, which may be early within the skew limit")
        if not target:
            failures.append(f"insertion delay {register_low:.3f} ns under the registers' target of {TARGET_MIN} ns "
                            f"at {registers[0][0]}")
    else:
        # The top's tree adds its own delay ahead of every tile, so the lower
        # bound means nothing for the tile alone.
        print(f"target       registers' min {register_low:.3f} ns (at least {TARGET_MIN}): "
              f"{'met' if target else 'missed'}, judged at the top only")
    print()
    return failures


def self_test(args):
    """Runs the bad case and passes when it fails on both limits."""
    case = ROOT / "tests/cases/insertion_delay_bad"
    args.level = "tile"
    design = flat_timing.design_inputs(args)
    print("== a delay chain in one clock leaf net of the tile")
    failures = insertion_delay(design, ["slow"], project_path(args.out) / "self_test/insertion_delay", args.jobs,
                               edit=case / "delay_chain.tcl")
    flat_timing.report(failures, word="INSERTION DELAY")
    over = any(line.startswith("insertion delay") and f"over {LIMIT_MAX} ns" in line for line in failures)
    skew = any(line.startswith("skew") for line in failures)
    others = [line for line in failures if not line.startswith(("insertion delay", "skew"))]
    passed = over and skew and not others
    print("\n== self-test")
    print(f"  {'expected' if passed else 'NOT AS EXPECTED':16} the delay chain breaks the insertion and skew limits")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="core_clk insertion delay and skew over every register and SRAM "
                                                 "of both levels, from the flat session")
    flat_timing.add_input_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS),
                        help=f"the limits are judged at {JUDGED_ROLE}, which is always run")
    parser.add_argument("--self-test", action="store_true", help="run the bad case of tests/cases/insertion_delay_bad")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    if args.level is None:
        parser.error("--level is required")
    roles = [JUDGED_ROLE] + [role for role in args.corners if role != JUDGED_ROLE]
    try:
        design = flat_timing.design_inputs(args)
    except CheckError as error:
        return flat_timing.report([str(error)], word="INSERTION DELAY")
    failures = insertion_delay(design, roles, project_path(args.out) / "insertion_delay", args.jobs)
    return flat_timing.report(failures, design["development"], word="INSERTION DELAY")


if __name__ == "__main__":
    sys.exit(main())
