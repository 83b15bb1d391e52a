#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import CORNERS, ROOT, SRAM, SRAM_LIB, STDCELL_LIB, CheckError, project_path  # noqa: E402

TOP = "msdd_top"
MODE = "func"
ROLES = ["slow", "fast"]
SESSION_TIMEOUT_S = 3600
PINS_TIMEOUT_S = 600
SHOWN = 5

DATABASE = "build/flow/msdd_top/final.odb"
VIEWS = "build/views/msdd_top"
LEF = f"{VIEWS}/msdd_top.lef"
MODEL = VIEWS + "/msdd_top_{role}.lib"
# The extraction that the abstract stage wrote the models on, so that a
# difference is the model's and not the extractor's
SPEF = VIEWS + "/msdd_top_{role}.spef"
TILE_MODEL = "build/flow/msdd_tile/msdd_tile_{role}_signoff.lib"
SDC = f"constraints/{TOP}.{MODE}.sdc"

# Groups of ports by their Tcl patterns
GROUPS = [
    ("ch_", "ch_*"),
    ("fec_", "fec_*"),
    ("ahb_", "ahb_*"),
    ("resets", "core_rst_n fab_rst_n"),
]

# Lines of a session log that are understood and harmless
ALLOWED_LINES = [
    # core_clk and fab_clk are asynchronous, and every crossing between them
    # is bounded by a set_max_delay in the SDC.
    re.compile(r"^(Warning 1010:|\[WARNING STA-1010\]) No common period was found between clocks "
               r"(core_clk and fab_clk|fab_clk and core_clk)\.$"),
]


# LEF READING
class LefError(Exception):
    pass


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(path):
    """Units, outline and pins of the one macro of an abstract LEF. Any statement of unknown form fails."""
    tokens = lef_tokens(path)
    position = 0
    lef = {"units": None, "macro": None, "size": None, "origin": (0.0, 0.0), "pins": {}}

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position == len(tokens):
            raise LefError(f"statement without an end: {' '.join(tokens[start:start + 8])}")
        position += 1
        return tokens[start:position - 1]

    def skip_block(name):
        """Skips a block up to END NAME, the statements inside it unread."""
        nonlocal position
        while position < len(tokens) - 1:
            if tokens[position] == "END" and tokens[position + 1] == name:
                position += 2
                return
            position += 1
        raise LefError(f"no END {name}")

    def number(word, where):
        try:
            return float(word)
        except ValueError:
            raise LefError(f"'{word}' is no number in {where}")

    def read_pin(name):
        nonlocal position
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while position < len(tokens):
            word = tokens[position]
            if word == "END":
                if tokens[position + 1] != name:
                    raise LefError(f"pin {name} ends as {tokens[position + 1]}")
                position += 2
                return pin
            if word == "PORT":
                position += 1
                layer = None
                while tokens[position] != "END":
                    fields = statement()
                    if fields[0] == "LAYER" and len(fields) >= 2:
                        layer = fields[1]
                    elif fields[0] == "RECT" and len(fields) == 5 and layer is not None:
                        x0, y0, x1, y1 = (number(field, f"pin {name}") for field in fields[1:])
                        pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    elif fields[0] == "CLASS":
                        continue
                    else:
                        raise LefError(f"cannot read '{' '.join(fields)}' in a port of pin {name}")
                position += 1
                continue
            fields = statement()
            if fields[0] == "DIRECTION" and len(fields) == 2:
                pin["direction"] = fields[1]
            elif fields[0] == "USE" and len(fields) == 2:
                pin["use"] = fields[1]
            elif fields[0] == "SHAPE" or fields[0].startswith("ANTENNA"):
                continue
            else:
                raise LefError(f"cannot read '{' '.join(fields)}' in pin {name}")
        raise LefError(f"pin {name} has no END")

    def read_macro(name):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "END":
                if tokens[position + 1] != name:
                    raise LefError(f"macro {name} ends as {tokens[position + 1]}")
                position += 2
                return
            if word == "PIN":
                pin_name = tokens[position + 1]
                position += 2
                if pin_name in lef["pins"]:
                    raise LefError(f"pin {pin_name} is given twice")
                lef["pins"][pin_name] = read_pin(pin_name)
                continue
            if word == "OBS":
                position += 1
                while tokens[position] != "END":
                    statement()
                position += 1
                continue
            fields = statement()
            if fields[0] == "SIZE" and len(fields) == 4 and fields[2] == "BY":
                lef["size"] = (number(fields[1], "SIZE"), number(fields[3], "SIZE"))
            elif fields[0] == "ORIGIN" and len(fields) == 3:
                lef["origin"] = (number(fields[1], "ORIGIN"), number(fields[2], "ORIGIN"))
            elif fields[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            else:
                raise LefError(f"cannot read '{' '.join(fields)}' in macro {name}")
        raise LefError(f"macro {name} has no END")

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            if lef["macro"] is not None:
                raise LefError(f"a second macro {tokens[position + 1]} after {lef['macro']}")
            lef["macro"] = tokens[position + 1]
            position += 2
            read_macro(lef["macro"])
        elif word == "UNITS":
            position += 1
            while tokens[position] != "END":
                fields = statement()
                if fields[:2] == ["DATABASE", "MICRONS"] and len(fields) == 3:
                    lef["units"] = int(number(fields[2], "UNITS"))
            position += 2
        elif word == "VIA":
            # The block's own vias, which no pin shape uses
            position += 2
            skip_block(tokens[position - 1])
        elif word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
            position += 2
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            statement()
        else:
            raise LefError(f"cannot read the statement '{' '.join(tokens[position:position + 6])}'")
    if lef["macro"] is None or lef["size"] is None:
        raise LefError("no macro with a SIZE")
    return lef


# PINS OF THE LEF AGAINST THE DATABASE
# The LEF writer gives scan, tie-off and reset pins the use SIGNAL.
LEF_USE = {"SCAN": "SIGNAL", "TIEOFF": "SIGNAL", "RESET": "SIGNAL"}


def to_units(value, units, where):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6 * max(1.0, abs(scaled)):
        raise LefError(f"{value} um in {where} is off the database grid of 1/{units} um")
    return round(scaled)


def compare_pins(lef, database):
    """Differences between the LEF's pins and the database's BTerms, as lines."""
    units = database["units"]
    differences = []
    x0, y0, x1, y1 = database["die"]
    size = tuple(to_units(value, units, "SIZE") for value in lef["size"])
    if (x0, y0) != (0, 0) or size != (x1, y1):
        differences.append(f"outline: LEF {lef['size'][0]} x {lef['size'][1]} um, die ({x0} {y0}) to ({x1} {y1}) DBU")
    if lef["origin"] != (0.0, 0.0):
        differences.append(f"outline: LEF origin {lef['origin'][0]} {lef['origin'][1]} where the database has none")
    if lef["units"] is not None and lef["units"] != units:
        print(f"  note: the LEF's units are {lef['units']} per um and the database's {units}")

    for name in sorted(set(database["pins"]) - set(lef["pins"])):
        differences.append(f"{name}: in the database only")
    for name in sorted(set(lef["pins"]) - set(database["pins"])):
        differences.append(f"{name}: in the LEF only")
    for name in sorted(set(lef["pins"]) & set(database["pins"])):
        pin, bterm = lef["pins"][name], database["pins"][name]
        if pin["direction"] != bterm["direction"]:
            differences.append(f"{name}: direction {pin['direction']} in the LEF, {bterm['direction']} in the database")
        use = LEF_USE.get(bterm["use"], bterm["use"])
        if pin["use"] != use:
            differences.append(f"{name}: use {pin['use']} in the LEF, {bterm['use']} in the database")
        if not pin["shapes"]:
            differences.append(f"{name}: no shape in the LEF")
        shapes = Counter((layer, *(to_units(value, units, f"pin {name}") for value in box))
                         for layer, *box in pin["shapes"])
        boxes = Counter(bterm["boxes"])
        for shape in sorted((shapes - boxes).elements()):
            differences.append(f"{name}: LEF {describe(shape, units)} has no box in the database")
        for box in sorted((boxes - shapes).elements()):
            differences.append(f"{name}: database box {describe(box, units)} is not in the LEF")
    return differences


def describe(shape, units):
    layer, *box = shape
    return f"{layer} ({' '.join(f'{value / units:g}' for value in box)}) um"


def database_pins(args, out):
    """BTerms of the database, from an openroad session of their own."""
    folder = out / "pins"
    facts = run_session("pins", folder, {"HANDOFF_DATABASE": str(project_path(args.database))}, "database pins",
                        ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], PINS_TIMEOUT_S)
    database = {"units": None, "die": None, "pins": {}}
    for fields in facts:
        kind = fields[0]
        if kind == "units" and len(fields) == 2:
            database["units"] = int(fields[1])
        elif kind == "die" and len(fields) == 5:
            database["die"] = tuple(int(value) for value in fields[1:])
        elif kind == "pin" and len(fields) == 4:
            database["pins"][fields[1]] = {"direction": fields[2], "use": fields[3], "boxes": []}
        elif kind == "box" and len(fields) == 7:
            database["pins"][fields[1]]["boxes"].append((fields[2], *(int(value) for value in fields[3:])))
        else:
            raise CheckError(f"database pins: cannot read the result line {chr(9).join(fields)!r}")
    if database["units"] is None or database["die"] is None or not database["pins"]:
        raise CheckError("database pins: no units, outline or pins in the results")
    return database


def pin_check(args, out):
    print(f"Pins of {TOP}")
    print(f"  LEF       {args.lef}")
    print(f"  database  {args.database}")
    lef_path, database_path = project_path(args.lef), project_path(args.database)
    missing = [path for path in (lef_path, database_path) if not path.is_file()]
    if missing:
        print()
        return [f"cannot read {path}" for path in missing], None
    try:
        lef = read_lef(lef_path)
        if lef["macro"] != TOP:
            raise LefError(f"the macro is {lef['macro']}, not {TOP}")
        database = database_pins(args, out)
        differences = compare_pins(lef, database)
    except LefError as error:
        return [f"LEF {lef_path}: {error}"], None
    except IndexError:
        return [f"LEF {lef_path}: the file ends inside a statement"], None
    except CheckError as error:
        return [str(error)], None
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    print(f"  {len(lef['pins'])} pins with {shapes} rectangles in the LEF, {len(database['pins'])} BTerms with "
          f"{sum(len(pin['boxes']) for pin in database['pins'].values())} boxes in the database "
          f"({database['units']} DBU per um)")
    for line in differences[:SHOWN]:
        print(f"  {line}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    print()
    failures = [f"pins: {len(differences)} differences between the LEF and the database, first {differences[0]}"] \
        if differences else []
    return failures, database


# SESSIONS
def run_session(session, folder, settings, label, command, timeout):
    """One session of view_check.tcl. Returns its result lines, or raises CheckError."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    environment = dict(os.environ)
    environment.update({"HANDOFF_SESSION": session, "HANDOFF_OUT": str(folder), "HANDOFF_ROOT": str(ROOT)})
    environment.update(settings)
    command = command + [str(ROOT / "scripts/view_check.tcl")]
    (folder / "session.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=folder, env=environment, capture_output=True, text=True,
                                errors="replace", timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: {command[0]} did not finish in {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{label}: {command[0]} is not on PATH")
    log = result.stdout + result.stderr
    (folder / "session.log").write_text(log)
    problems = [line for line in log.splitlines()
                if re.match(r"(Error|Warning|\[(ERROR|WARNING)\b)", line)
                and not any(pattern.match(line) for pattern in ALLOWED_LINES)]
    if problems:
        more = f" (and {len(problems) - 1} more, see {folder / 'session.log'})" if len(problems) > 1 else ""
        raise CheckError(f"{label}: {problems[0]}{more}")
    path = folder / "result.tsv"
    if not path.is_file():
        raise CheckError(f"{label}: the session wrote no results")
    lines = [line.split("\t") for line in path.read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise CheckError(f"{label}: the results end early, at {lines[-1] if lines else 'the start'}")
    if result.returncode != 0:
        raise CheckError(f"{label}: {command[0]} ended with status {result.returncode}")
    return lines[:-1]


def slack(text):
    return None if text == "none" else float(text)


def read_timing(lines, label):
    """Slacks by port and by group, the references and the notes of one timing session."""
    facts = {"ports": {}, "groups": {}, "reference": {}, "left_out": [], "unannotated": [], "partial": [],
             "model_pins": {}, "steps": []}
    for fields in lines:
        kind = fields[0]
        try:
            if kind == "port" and len(fields) == 3:
                facts["ports"][fields[1]] = {"direction": fields[2]}
            elif kind == "slack" and len(fields) == 4 and fields[1] in facts["ports"]:
                facts["ports"][fields[1]].update(setup=slack(fields[2]), hold=slack(fields[3]))
            elif kind == "group" and len(fields) == 6:
                facts["groups"][(fields[1], fields[2])] = (slack(fields[3]), fields[4], fields[5])
            elif kind == "reference" and len(fields) == 5:
                facts["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "left_out" and len(fields) == 2:
                facts["left_out"].append(fields[1])
            elif kind in ("unannotated", "partial") and len(fields) == 3:
                facts[kind].append((fields[1], int(fields[2])))
            elif kind == "model_pin" and len(fields) == 3:
                facts["model_pins"][fields[1]] = fields[2]
            elif kind == "cells" and len(fields) == 2:
                facts["cells"] = int(fields[1])
            elif kind == "step" and len(fields) == 3:
                facts["steps"].append((fields[1], float(fields[2])))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{label}: cannot read the result line {chr(9).join(fields)!r}")
    for group, _ in GROUPS:
        for check in ("setup", "hold"):
            if (group, check) not in facts["groups"]:
                raise CheckError(f"{label}: no {check} result for the group {group}")
    return facts


def corner_inputs(args, role):
    corner, sram_corner = CORNERS[role]
    fill = {"role": role, "corner": corner}
    cells = STDCELL_LIB / f"sg13g2_stdcell_{corner}.lib"
    return {
        "corner": corner,
        "cells": cells,
        "layout_liberty": [cells, SRAM_LIB / f"{SRAM}_{sram_corner}.lib", project_path(args.tile_model.format(**fill))],
        "model": project_path(args.model.format(**fill)),
        "spef": project_path(args.spef.format(**fill)),
    }


def corner_sessions(args, role, out):
    """The routed top, then the model with the routed top's reference arrivals. Returns both sides' facts."""
    inputs = corner_inputs(args, role)
    corner = inputs["corner"]
    common = {
        "HANDOFF_MODE": MODE,
        "HANDOFF_CORNER": corner,
        "HANDOFF_CORNER_ROLE": role,
        "HANDOFF_SDC": str(project_path(args.sdc)),
        "HANDOFF_GROUPS": " ".join(f"{name} {{{patterns}}}" for name, patterns in GROUPS),
        "HANDOFF_INPUT_SLEW": args.input_slew if role == "slow" else "",
    }
    start = time.monotonic()
    layout_label = f"layout {corner}"
    layout = read_timing(run_session("layout", out / "layout" / corner, dict(common, **{
        "HANDOFF_DATABASE": str(project_path(args.database)),
        "HANDOFF_LIBERTY": " ".join(str(path) for path in inputs["layout_liberty"]),
        "HANDOFF_SPEF": str(inputs["spef"]),
    }), layout_label, ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], SESSION_TIMEOUT_S),
        layout_label)
    layout["seconds"] = time.monotonic() - start
    references = []
    for clock, (_, early, late) in sorted(layout["reference"].items()):
        references += [clock, f"{early:.4f}", f"{late:.4f}"]

    start = time.monotonic()
    model_label = f"model {corner}"
    model = read_timing(run_session("model", out / "model" / corner, dict(common, **{
        "HANDOFF_LIBERTY": f"{inputs['cells']} {inputs['model']}",
        "HANDOFF_CELL": TOP,
        "HANDOFF_REFERENCES": " ".join(references),
    }), model_label, ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"], SESSION_TIMEOUT_S), model_label)
    model["seconds"] = time.monotonic() - start
    return layout, model


def flow_setting(name):
    """A setting of the top's flow, as the flow's own rule prints it."""
    result = subprocess.run(["make", "-s", "-f", str(ROOT / "flow/level.mk"), f"DESIGN={TOP}", f"print-{name}"],
                            capture_output=True, text=True, cwd=ROOT / "flow")
    if result.returncode != 0 or not result.stdout.strip():
        raise CheckError(f"cannot read the setting {name} of {TOP}: {result.stderr.strip()}")
    return result.stdout.strip()


# OPERATING POINT OF A MODEL
def operating_point(path):
    """Nominal voltage and temperature from a Liberty file's library header."""
    found = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*(-?[0-9.eE+-]+)\s*;", line)
            if match:
                found.setdefault(match.group(1), float(match.group(2)))
            if len(found) == 2 or number > 2000:
                break
    return found.get("voltage"), found.get("temperature")


def model_corner_faults(args, role):
    inputs = corner_inputs(args, role)
    model, cells = operating_point(inputs["model"]), operating_point(inputs["cells"])
    if None in model:
        return [f"{inputs['model']} gives no nominal voltage and temperature"]
    if model != cells:
        return [f"the {role} model is written at {model[0]:g} V and {model[1]:g} C, where the {inputs['corner']} "
                f"cells are at {cells[0]:g} V and {cells[1]:g} C"]
    return []


# TIMING COMPARISON
def annotation_faults(facts):
    return [f"{kind} {name}" for kind in ("unannotated", "partial") for name, loads in facts[kind]
            if kind == "partial" or loads > 0]


def compare_ports(layout, model, database, label):
    """Pins that the two sides or the database disagree on, and ports timed on one side only."""
    faults = []
    supplies = {name for name, facts in layout["ports"].items() if facts["direction"] in ("power", "ground")}
    ports = {name: facts["direction"] for name, facts in layout["ports"].items() if name not in supplies}
    model_pins = {name: direction for name, direction in model["model_pins"].items() if name not in supplies}
    if database is not None:
        signals = {name: pin["direction"].lower() for name, pin in database["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
        if signals != ports:
            faults.append(f"{label}: the routed top's ports differ from the database's signal pins")
    if model_pins != ports:
        only_model = sorted(set(model_pins) - set(ports))
        only_layout = sorted(set(ports) - set(model_pins))
        turned = sorted(name for name in set(ports) & set(model_pins) if ports[name] != model_pins[name])
        faults.append(f"{label}: the model's pins differ from the routed top's ports (model only {only_model[:SHOWN]}, "
                      f"routed top only {only_layout[:SHOWN]}, other direction {turned[:SHOWN]})")
        return faults
    timed = [name for name in sorted(ports) if "setup" in layout["ports"][name]]
    for check in ("setup", "hold"):
        one_sided = [name for name in timed
                     if (layout["ports"][name][check] is None) != (model["ports"][name].get(check) is None)]
        if one_sided:
            sides = ["model" if layout["ports"][name][check] is None else "routed top" for name in one_sided]
            faults.append(f"{label}: {len(one_sided)} ports have {check} paths on one side only, first "
                          f"{one_sided[0]} on the {sides[0]} only")
    return faults


def group_members(ports, patterns):
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns.split()]
    return [name for name in ports if any(expression.match(name) for expression in expressions)]


def group_rows(layout, model, role, tolerance, label):
    """Table rows of one corner and the failures among them."""
    rows, failures = [], []
    for group, patterns in GROUPS:
        members = group_members(layout["ports"], patterns)
        if not members:
            failures.append(f"{label}: no port of the routed top matches the group {group}")
        for check in ("setup", "hold"):
            layout_slack = layout["groups"][(group, check)][0]
            model_slack = model["groups"][(group, check)][0]
            for side, facts, worst in (("routed top", layout, layout_slack), ("model", model, model_slack)):
                by_port = [facts["ports"][name][check] for name in members
                           if facts["ports"].get(name, {}).get(check) is not None]
                # The path search and the ports' own slacks must give the same worst.
                if (worst is None) != (not by_port) or (by_port and abs(min(by_port) - worst) > 1e-3):
                    failures.append(f"{label}: the {side}'s worst {check} of {group} is "
                                    f"{'none' if worst is None else f'{worst:.4f}'} by path search and "
                                    f"{min(by_port) if by_port else 'none'} by its ports")
            if layout_slack is None or model_slack is None:
                verdict = "untimed"
                difference = None
                untimed = [side for side, value in (("model", model_slack), ("routed top", layout_slack)) if value is None]
                failures.append(f"{group} {role} {check}: untimed on the {' and the '.join(untimed)}")
            else:
                difference = model_slack - layout_slack
                verdict = "ok" if abs(difference) <= tolerance else "differs"
                if verdict != "ok":
                    failures.append(f"{group} {role} {check}: model {model_slack:.3f} ns, routed top "
                                    f"{layout_slack:.3f} ns, {difference:+.3f} ns")
            rows.append((group, role, check, model_slack, layout_slack, difference, verdict))
    return rows, failures


def number(value):
    return "-" if value is None else f"{value:.3f}"


def timing_check(args, out, database):
    print(f"Port timing of the {TOP} models against the routed top, {MODE} mode")
    print(f"  database  {args.database}")
    print(f"  SDC       {args.sdc}")
    for role in args.corners:
        inputs = corner_inputs(args, role)
        print(f"  {role:5}     model {inputs['model']}")
        print(f"            tile  {inputs['layout_liberty'][2]}")
        print(f"            SPEF  {inputs['spef']}")
    failures = []
    missing = [project_path(args.database), project_path(args.sdc)]
    for role in args.corners:
        inputs = corner_inputs(args, role)
        missing += inputs["layout_liberty"] + [inputs["model"], inputs["spef"]]
    missing = [path for path in missing if not path.is_file()]
    if missing:
        return [f"cannot read {path}" for path in missing]
    for role in args.corners:
        failures += model_corner_faults(args, role)

    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {role: pool.submit(corner_sessions, args, role, out) for role in args.corners}
        for role, future in futures.items():
            try:
                results[role] = future.result()
            except CheckError as error:
                failures.append(str(error))

    rows = []
    print()
    print("Reference registers of the port delays, with the rising edge's early and late arrival (ns)")
    for role in args.corners:
        if role not in results:
            print(f"  {role:5} not run to the end")
            continue
        layout, model = results[role]
        label = CORNERS[role][0]
        for clock, (pin, early, late) in sorted(layout["reference"].items()):
            print(f"  {role:5} {clock:9} {early:7.3f} {late:7.3f}  {pin}")
        for clock in ("core_clk", "fab_clk"):
            if clock not in layout["reference"]:
                failures.append(f"{label}: the routed top has no reference register on {clock}")
        faults = annotation_faults(layout)
        if faults:
            failures.append(f"layout {label}: {len(faults)} drivers without parasitics, first {faults[0]}")
        failures += compare_ports(layout, model, database, label)
        corner_rows, corner_failures = group_rows(layout, model, role, args.tolerance, label)
        rows += corner_rows
        failures += corner_failures

    print()
    print(f"Worst slack of each group of ports in ns. The model must lie within {args.tolerance:g} ns of the layout.")
    print(f"{'group':7} {'corner':6} {'check':6} {'model':>8} {'layout':>8} {'difference':>11}  verdict")
    for group, role, check, model_slack, layout_slack, difference, verdict in rows:
        print(f"{group:7} {role:6} {check:6} {number(model_slack):>8} {number(layout_slack):>8} "
              f"{'-' if difference is None else f'{difference:+.3f}':>11}  {verdict}")

    print()
    print("Largest differences at single ports, model less layout in ns (not judged)")
    for role in args.corners:
        if role not in results:
            continue
        layout, model = results[role]
        for check in ("setup", "hold"):
            differences = sorted(((model["ports"][name][check] - facts[check], name)
                                  for name, facts in layout["ports"].items()
                                  if facts.get(check) is not None and model["ports"].get(name, {}).get(check) is not None),
                                 key=lambda item: -abs(item[0]))
            listed = ", ".join(f"{name} {difference:+.3f}" for difference, name in differences[:3])
            print(f"  {role:5} {check:5} {listed or 'none'}")

    print()
    print("Worst path of each group (start -> end)")
    for role in args.corners:
        if role not in results:
            continue
        layout, model = results[role]
        for group, _ in GROUPS:
            for check in ("setup", "hold"):
                for side, facts in (("layout", layout), ("model", model)):
                    value, start, end = facts["groups"][(group, check)]
                    if value is not None:
                        print(f"  {group:7} {role:5} {check:5} {side:6} {start} -> {end}")
    for role in args.corners:
        if role not in results:
            continue
        layout, model = results[role]
        print(f"  {role}: routed top {layout['seconds']:.0f} s ({layout.get('cells', 0)} cells), "
              f"model {model['seconds']:.0f} s")
        for side, facts in (("layout", layout), ("model", model)):
            for line in facts["left_out"]:
                print(f"  {role} {side} left out: {line}")
    print()
    return failures


def report(failures):
    failures = list(dict.fromkeys(failures))
    for line in failures:
        print(f"FAIL  {line}")
    if failures:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        print(f"VIEW CHECK FAIL: {failures[0]}{more}")
        return 1
    print("VIEW CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=f"The hand-off LEF and Liberty models of {TOP} against its "
                                                 "final database and routed timing")
    parser.add_argument("--database", default=DATABASE, help="the final database")
    parser.add_argument("--lef", default=LEF, help="the abstract LEF")
    parser.add_argument("--model", default=MODEL, help="Liberty model, with {role} (slow, fast) or {corner}")
    parser.add_argument("--spef", default=SPEF, help="the top's parasitics, with {role} or {corner}")
    parser.add_argument("--tile-model", default=TILE_MODEL, help="the tile's Liberty view, with {role} or {corner}")
    parser.add_argument("--sdc", default=SDC, help=f"the constraints of {MODE} mode")
    parser.add_argument("--input-slew", help="ns at every data input at slow; default: the flow's VIEW_INPUT_SLEW")
    parser.add_argument("--corners", nargs="+", default=ROLES, choices=ROLES)
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns between the model's and the routed top's "
                                                                      "worst slack of a group")
    parser.add_argument("--out", default="build/view_check", help="work folder")
    parser.add_argument("--jobs", type=int, default=2, help="corners at once (one thread each)")
    args = parser.parse_args()
    out = project_path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    if args.input_slew is None:
        try:
            args.input_slew = flow_setting("VIEW_INPUT_SLEW")
        except CheckError as error:
            return report([str(error)])
    failures, database = pin_check(args, out)
    failures += timing_check(args, out, database)
    print(f"{time.monotonic() - start:.0f} s")
    return report(failures)


if __name__ == "__main__":
    sys.exit(main())
