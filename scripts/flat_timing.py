#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STDCELL_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
TILE_MODULE = "msdd_tile"
TILES = [f"u_tile{n}" for n in range(6)]
SESSION_TIMEOUT_S = 3600

# Corners by role: the sign-off run's name for the corner, and the SRAM's view
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

LEVELS = {
    "top": ("msdd_top", "build/signoff/msdd_top"),
    "tile": ("msdd_tile", "build/signoff/msdd_tile"),
}

# Lines of a session log that are understood and harmless
ALLOWED_LINES = [
    # core_clk and fab_clk are asynchronous, and every crossing between them
    # is bounded by a set_max_delay in the SDC.
    re.compile(r"^Warning 1010: No common period was found between clocks (core_clk and fab_clk|fab_clk and core_clk)\.$"),
]


class CheckError(Exception):
    pass


def add_input_arguments(parser):
    parser.add_argument("--level", choices=sorted(LEVELS),
                        help="top: msdd_top with u_tile0 to u_tile5 as the tile's netlist; tile: msdd_tile alone")
    parser.add_argument("--top-run", default=LEVELS["top"][1], help="the top's sign-off folder (OUT)")
    parser.add_argument("--tile-run", default=LEVELS["tile"][1], help="the tile's sign-off folder (OUT)")
    parser.add_argument("--top-netlist", help="default: TOP_RUN/layout/final.v")
    parser.add_argument("--tile-netlist", help="default: TILE_RUN/layout/final.v")
    parser.add_argument("--top-spef", help="path with {corner}; default: TOP_RUN/parasitics/{corner}.spef")
    parser.add_argument("--tile-spef", help="path with {corner}; default: TILE_RUN/parasitics/{corner}.spef")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="development only: time the top without parasitics; the verdict is then always FAIL")
    parser.add_argument("--out", default=str(ROOT / "build/flat_checks"), help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once (one thread each)")


def project_path(text):
    path = Path(text)
    return path if path.is_absolute() else ROOT / path


def design_inputs(args):
    """Netlists and parasitics of the level, with a few lines that name them."""
    level = args.level
    tile_run = project_path(args.tile_run)
    tile_netlist = project_path(args.tile_netlist) if args.tile_netlist else tile_run / "layout/final.v"
    tile_spef = args.tile_spef or str(tile_run / "parasitics/{corner}.spef")
    design = {"level": level, "top": LEVELS[level][0], "development": False}
    if level == "tile":
        if args.no_top_spef or args.top_netlist or args.top_spef:
            raise CheckError("--top-netlist, --top-spef and --no-top-spef belong to --level top")
        design.update(netlists=[tile_netlist], spef=tile_spef, block_spef="", blocks=[])
        design["described"] = [f"tile  {tile_netlist}", f"      {spef_label(tile_spef)}"]
    else:
        top_run = project_path(args.top_run)
        top_netlist = project_path(args.top_netlist) if args.top_netlist else top_run / "layout/final.v"
        if args.no_top_spef and args.top_spef:
            raise CheckError("--top-spef and --no-top-spef exclude each other")
        top_spef = "" if args.no_top_spef else (args.top_spef or str(top_run / "parasitics/{corner}.spef"))
        design.update(netlists=[top_netlist, tile_netlist], spef=top_spef, block_spef=tile_spef, blocks=TILES,
                      development=args.no_top_spef)
        design["described"] = [
            f"top   {top_netlist}",
            f"      {spef_label(top_spef) if top_spef else 'no parasitics (development stand-in)'}",
            f"tiles {tile_netlist} as {TILES[0]} to {TILES[-1]}",
            f"      {spef_label(tile_spef)}",
            f"      {same_tile(args)}",
        ]
    return design


def spef_label(pattern):
    return pattern.replace("{corner}", "CORNER")


def corner_files(design, role):
    corner, sram_corner = CORNERS[role]
    files = {
        "liberty": [STDCELL_LIB / f"sg13g2_stdcell_{corner}.lib", SRAM_LIB / f"{SRAM}_{sram_corner}.lib"],
        "spef": project_path(design["spef"].format(corner=corner)) if design["spef"] else None,
        "block_spef": project_path(design["block_spef"].format(corner=corner)) if design["block_spef"] else None,
    }
    return corner, files


def missing_inputs(design, modes, roles):
    missing = [path for path in design["netlists"] if not path.is_file()]
    for mode in modes:
        sdc = ROOT / "constraints" / f"{design['top']}.{mode}.sdc"
        if not sdc.is_file():
            missing.append(sdc)
    for role in roles:
        _, files = corner_files(design, role)
        for path in files["liberty"] + [files["spef"], files["block_spef"]]:
            if path is not None and not path.is_file():
                missing.append(path)
    return missing


def same_tile(args):
    """The top's run must have placed the tile layout that the tile's run signed off."""
    reports = [project_path(args.top_run) / "report.json", project_path(args.tile_run) / "report.json"]
    if args.top_netlist or args.tile_netlist or not all(path.is_file() for path in reports):
        return "not compared: no pair of sign-off reports"
    top_inputs, tile_inputs = (json.loads(path.read_text()).get("inputs", {}) for path in reports)
    gds = f"build/flow/{TILE_MODULE}/final.gds"
    if gds not in top_inputs or gds not in tile_inputs:
        return f"not compared: {gds} is not among the inputs of both reports"
    if top_inputs[gds] != tile_inputs[gds]:
        raise CheckError(f"the top's run placed another {gds} than the tile's run signed off")
    return f"same {gds} in both runs"


def run_session(design, mode, role, folder, threads=1, paths=True, sinks=False, sdc=None, edit=None):
    """One sta session for one mode and one corner. Returns its facts, or raises CheckError."""
    corner, files = corner_files(design, role)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    environment = dict(os.environ)
    environment.update({
        "FLAT_OUT": str(folder),
        "FLAT_ROOT": str(ROOT),
        "FLAT_TOP": design["top"],
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_ROLE": role,
        "FLAT_LIBERTY": " ".join(str(path) for path in files["liberty"]),
        "FLAT_NETLISTS": " ".join(str(path) for path in design["netlists"]),
        "FLAT_SPEF": str(files["spef"] or ""),
        "FLAT_BLOCK_SPEF": str(files["block_spef"] or ""),
        "FLAT_BLOCKS": " ".join(design["blocks"]),
        "FLAT_BLOCK_MODULE": TILE_MODULE,
        "FLAT_SDC": str(sdc or ROOT / "constraints" / f"{design['top']}.{mode}.sdc"),
        "FLAT_PATHS": "1" if paths else "0",
        "FLAT_SINKS": "1" if sinks else "0",
        "FLAT_SINK_CLOCK": "core_clk",
        "FLAT_SRAM": SRAM,
        "FLAT_EDIT": str(edit or ""),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    (folder / "session.cmd").write_text(" ".join(command) + "\n")
    label = f"{mode} {corner}"
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, env=environment, capture_output=True, text=True,
                                errors="replace", timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: sta did not finish in {SESSION_TIMEOUT_S} s")
    except FileNotFoundError:
        raise CheckError(f"{label}: sta is not on PATH")
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (folder / "session.log").write_text(log)

    problems = [line for line in log.splitlines()
                if re.match(r"(Error|Warning)\b", line) and not any(pattern.match(line) for pattern in ALLOWED_LINES)]
    if problems:
        more = f" (and {len(problems) - 1} more, see {folder / 'session.log'})" if len(problems) > 1 else ""
        raise CheckError(f"{label}: {problems[0]}{more}")
    facts = read_facts(folder / "result.tsv", label)
    if result.returncode != 0:
        raise CheckError(f"{label}: sta ended with status {result.returncode}")
    facts["seconds"] = seconds
    facts["label"] = label
    facts["mode"] = mode
    facts["corner"] = corner
    return facts


def read_facts(path, label):
    """The session's result lines by kind. A line of no known form fails the session."""
    if not path.is_file():
        raise CheckError(f"{label}: the session wrote no results")
    lines = [line.split("\t") for line in path.read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise CheckError(f"{label}: the results end early, at {lines[-1] if lines else 'the start'}")
    facts = {"wns": {}, "tns": {}, "violations": {}, "unannotated": [], "partial": [], "crossing": [],
             "sink": [], "other_sink": [], "edited": set()}
    for fields in lines[:-1]:
        kind = fields[0]
        try:
            if kind in ("cells", "srams") and len(fields) == 2:
                facts[kind] = int(fields[1])
            elif kind in ("wns", "tns") and len(fields) == 3:
                facts[kind][fields[1]] = float(fields[2])
            elif kind == "violations" and len(fields) == 3:
                facts[kind][fields[1]] = int(fields[2])
            elif kind in ("unannotated", "partial") and len(fields) == 3:
                facts[kind].append((fields[1], int(fields[2])))
            elif kind == "crossing" and len(fields) == 6:
                facts[kind].append((fields[1], fields[2], float(fields[3]), fields[4], fields[5]))
            elif kind == "sink" and len(fields) == 6:
                facts[kind].append((fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5]))
            elif kind == "other_sink" and len(fields) == 4:
                facts[kind].append((fields[1], fields[2], fields[3]))
            elif kind == "step" and len(fields) == 3:
                facts.setdefault("steps", []).append((fields[1], float(fields[2])))
            elif kind == "reference" and len(fields) == 3:
                facts.setdefault(kind, []).append((fields[1], fields[2]))
            elif kind == "edited" and len(fields) == 2:
                facts[kind].add(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{label}: cannot read the result line {chr(9).join(fields)!r}")
    for check in ("setup", "hold"):
        if check not in facts["wns"] or check not in facts["tns"] or check not in facts["violations"]:
            raise CheckError(f"{label}: no {check} slack in the results")
    return facts


def block_of(name):
    """The tile instance that holds a pin, or None for the top's own pins and ports."""
    found = re.match(r"(u_tile\d+)/", name)
    return found.group(1) if found else None


def annotation_faults(design, facts):
    """Drivers whose loads see no parasitics, as far as the run allows them."""
    faults = []
    for kind in ("unannotated", "partial"):
        for name, loads in facts[kind]:
            if name in facts["edited"] or (kind == "unannotated" and loads == 0):
                continue
            # The development stand-in has no parasitics for the top, so only
            # the tiles' own nets are held to theirs.
            if design["development"] and block_of(name) is None:
                continue
            if design["development"] and kind == "partial":
                continue
            faults.append(f"{kind} {name}")
    return faults


def crossing_paths(facts, check, direction):
    """Crossing paths of one kind, worst first, with the copies in other tiles folded together."""
    worst = {}
    for kind, way, slack, start, end in facts["crossing"]:
        if kind != check or way != direction:
            continue
        key = (re.sub(r"^u_tile\d+/", "u_tileN/", start), re.sub(r"^u_tile\d+/", "u_tileN/", end))
        tiles = {block_of(start), block_of(end)} - {None}
        if key in worst:
            worst[key][0] = min(worst[key][0], slack)
            worst[key][1] |= tiles
        else:
            worst[key] = [slack, tiles]
    return sorted((slack, start, end, len(tiles)) for (start, end), (slack, tiles) in worst.items())


def run_sessions(design, jobs, plan):
    """Runs (mode, role, folder, options) in parallel; returns facts by (mode, role) and the failures."""
    results, failures = {}, []
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = {(mode, role): pool.submit(run_session, design, mode, role, folder, **options)
                   for mode, role, folder, options in plan}
        for key, future in futures.items():
            try:
                results[key] = future.result()
            except CheckError as error:
                failures.append(str(error))
    return results, failures


def flat_timing(design, modes, roles, out, jobs, sdc=None):
    """Prints the flat timing report and returns the list of failures."""
    print(f"flat timing of {design['top']} ({design['level']} level)")
    for line in design["described"]:
        print(f"  {line}")
    missing = missing_inputs(design, modes, roles)
    if sdc is not None and not sdc.is_file():
        missing.append(sdc)
    if missing:
        return [f"cannot read {path}" for path in missing]

    plan = [(mode, role, out / design["level"] / mode / CORNERS[role][0], {"sdc": sdc}) for mode in modes for role in roles]
    results, failures = run_sessions(design, jobs, plan)

    print()
    print("Slack in ns. Setup includes recovery and the clock gating setup, and hold includes removal and the clock gating hold.")
    print(f"{'mode':6} {'corner':16} {'cells':>7} {'setup WNS':>10} {'setup TNS':>10} {'fails':>6} "
          f"{'hold WNS':>9} {'hold TNS':>9} {'fails':>6} {'time':>7}")
    for mode in modes:
        for role in roles:
            if (mode, role) not in results:
                print(f"{mode:6} {CORNERS[role][0]:16} not run to the end")
                continue
            facts = results[(mode, role)]
            wns, tns, violations = facts["wns"], facts["tns"], facts["violations"]
            print(f"{mode:6} {facts['corner']:16} {facts.get('cells', 0):7d} {wns['setup']:10.3f} {tns['setup']:10.3f} "
                  f"{violations['setup']:6d} {wns['hold']:9.3f} {tns['hold']:9.3f} {violations['hold']:6d} "
                  f"{facts['seconds']:6.0f}s")
            for check in ("setup", "hold"):
                if wns[check] < 0 or violations[check] > 0:
                    failures.append(f"{facts['label']}: {check} WNS {wns[check]:.3f} ns, TNS {tns[check]:.3f} ns "
                                    f"over {violations[check]} endpoints")
            faults = annotation_faults(design, facts)
            if faults:
                failures.append(f"{facts['label']}: {len(faults)} drivers without parasitics, first {faults[0]}")
            bare = [name for kind in ("unannotated", "partial") for name, loads in facts[kind]
                    if block_of(name) is None and (loads or kind == "partial")]
            if design["development"] and bare:
                print(f"{'':23} development: {len(bare)} drivers of the top without parasitics")

    if design["blocks"]:
        print()
        print("Ports count from the register nearest the mean clock arrival at the top's own registers")
        for mode in modes:
            for role in roles:
                facts = results.get((mode, role))
                for clock, pin in sorted(facts.get("reference", [])) if facts else []:
                    print(f"  {mode:5} {facts['corner']:16} {clock:8} {pin}")
                    if block_of(pin):
                        failures.append(f"{facts['label']}: the ports count from {pin}, inside a tile")

        print()
        print("Worst paths across the tile boundary (slack in ns; u_tileN stands for the tiles that share the path)")
        for mode in modes:
            for role in roles:
                facts = results.get((mode, role))
                if facts is None:
                    continue
                for check in ("setup", "hold"):
                    for direction in ("into", "out_of"):
                        paths = crossing_paths(facts, check, direction)
                        if not paths:
                            failures.append(f"{facts['label']}: no {check} path {direction.replace('_', ' ')} the tiles")
                        for slack, start, end, tiles in paths[:3]:
                            print(f"  {mode:5} {facts['corner']:16} {check:5} {direction.replace('_', ' '):6} {slack:8.3f}  "
                                  f"{start} -> {end}  ({tiles} {'tile' if tiles == 1 else 'tiles'})")
    print()
    return failures


def self_test(args):
    """Runs the bad cases and passes when each of them fails for its own reason."""
    case = ROOT / "tests/cases/flat_timing_bad"
    out = project_path(args.out) / "self_test/flat_timing"
    args.level = "tile"
    design = design_inputs(args)
    outcomes = []

    print("== unmeetable constraints on the tile's own run")
    failures = flat_timing(design, ["func"], ["slow"], out / "unmeetable", args.jobs, sdc=case / "unmeetable.func.sdc")
    report(failures)
    setup = any(re.search(r"func slow_1p08V_125C: setup WNS -", line) for line in failures)
    hold = any(re.search(r"func slow_1p08V_125C: hold WNS -", line) for line in failures)
    outcomes.append(("unmeetable constraints fail setup and hold", setup and hold))

    print("\n== the tile's run without its fast parasitics")
    tile_run = project_path(args.tile_run)
    run = scratch_run(out / "missing_spef/run", tile_run)
    (run / "parasitics/slow_1p08V_125C.spef").symlink_to(tile_run / "parasitics/slow_1p08V_125C.spef")
    args.tile_run = str(run)
    failures = flat_timing(design_inputs(args), ["func"], ["slow", "fast"], out / "missing_spef", args.jobs)
    report(failures)
    missing = any(line.startswith("cannot read") and line.endswith("fast_1p32V_m40C.spef") for line in failures)
    outcomes.append(("a missing SPEF stops the run", missing))

    print("\n== the tile's run with one net taken out of its SPEF")
    run = scratch_run(out / "unannotated/run", tile_run)
    net = drop_first_net(tile_run / "parasitics/slow_1p08V_125C.spef", run / "parasitics/slow_1p08V_125C.spef")
    print(f"  without *D_NET {net}")
    args.tile_run = str(run)
    failures = flat_timing(design_inputs(args), ["func"], ["slow"], out / "unannotated", args.jobs)
    report(failures)
    unannotated = len(failures) == 1 and ": 1 drivers without parasitics" in failures[0]
    outcomes.append(("a net without parasitics fails the run", unannotated))

    print("\n== self-test")
    for name, passed in outcomes:
        print(f"  {'expected' if passed else 'NOT AS EXPECTED':16} {name}")
    return 0 if all(passed for _, passed in outcomes) else 1


def scratch_run(folder, tile_run):
    """A sign-off folder that holds the tile's netlist and no parasitics yet."""
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "layout").mkdir(parents=True)
    (folder / "parasitics").mkdir()
    (folder / "layout/final.v").symlink_to(tile_run / "layout/final.v")
    return folder


def drop_first_net(source, target):
    """Copies a SPEF without its first net that has a load, and returns that net's name."""
    names, dropped, block = {}, None, []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if dropped is None and line.startswith("*D_NET"):
                block = [line]
                continue
            if block:
                block.append(line)
                if line.startswith("*END"):
                    if any(re.match(r"\*I \S+ I\b", entry) for entry in block):
                        dropped = block[0].split()[1]
                    else:
                        writer.writelines(block)
                    block = []
                continue
            found = re.match(r"(\*\d+) (\S+)$", line.strip())
            if found:
                names[found.group(1)] = found.group(2)
            writer.write(line)
    if dropped is None:
        raise CheckError(f"no net with a load in {source}")
    return names.get(dropped, dropped)


def report(failures, development=False, word="FLAT TIMING"):
    for line in failures:
        print(f"FAIL  {line}")
    if development:
        print("FAIL  development stand-in: the top has no parasitics, so this run signs nothing off")
    print(f"{word} {'FAIL' if failures or development else 'PASS'}")
    return 1 if failures or development else 0


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the top and its tiles timed as one netlist, "
                                                 "one mode and corner a session")
    add_input_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--self-test", action="store_true", help="run the bad cases of tests/cases/flat_timing_bad")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args)
    if args.level is None:
        parser.error("--level is required")
    try:
        design = design_inputs(args)
    except CheckError as error:
        return report([str(error)])
    failures = flat_timing(design, args.modes, args.corners, project_path(args.out) / "flat_timing", args.jobs)
    return report(failures, design["development"])


if __name__ == "__main__":
    sys.exit(main())
