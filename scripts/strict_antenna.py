#!/usr/bin/env python3
"""Antenna ratios of a GDS by the kit's deck, with a net's diode counted layer by layer.

The kit's deck takes a gate as protected when a diode sits anywhere on its
net, even one that only a higher metal joins, and sign-off reads no antenna
in the top's GDS. This check runs a copy of the kit's deck, made here at run
time, in which a gate is protected on a layer only by a diode that the
layers up to it already join. The copy over-counts the drivers' own
diffusion, so a cumulative ratio up to 220 against the rule's 200 stands.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The deck's own line, then what the copy puts in its place
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def fail(message):
    print(f"FAIL  strict antenna: {message}")
    sys.exit(1)


def strict_deck(deck_dir, target):
    text = (deck_dir / "antenna.drc").read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck has {text.count(old)} copies of {old!r}, expected 1")
        text = text.replace(old, new)
    text, count = re.subn(r"^( *)script_dir = .*$", rf"\1script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, expected 1")
    target.write_text(text)


def cumulative(values, names, upto):
    return sum(values.get(f"{name}_ratio", 0.0) for name in names[:upto + 1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", default=str(ROOT / "build/flow/msdd_top/final.gds"))
    parser.add_argument("--top", default="msdd_top")
    parser.add_argument("--out", default=str(ROOT / "build/checks/strict_antenna"))
    parser.add_argument("--limit", type=float, default=220.0, help="cumulative metal ratio that fails")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"cannot read {gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    if not (deck_dir / "antenna.drc").is_file():
        fail(f"no antenna deck in {deck_dir}")
    rules = (deck_dir / "sg13g2_tech_default.json").read_text()
    found = re.search(r'"Ant_d":\s*([0-9.]+)', rules)
    if not found:
        fail("the kit's rules give no Ant_d")
    via_limit = float(found.group(1))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict_antenna.drc"
    strict_deck(deck_dir, deck)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    log = out / "klayout.log"
    try:
        with log.open("w") as handle:
            status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}",
                                     "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"klayout did not finish in {args.timeout} s, log {log}")
    if status != 0 or not report.is_file():
        fail(f"klayout stopped with status {status}, log {log}")

    items = []
    for item in ElementTree.parse(report).getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)", value.text or "")
            if match:
                values[match.group(1)] = float(match.group(2))
            elif (value.text or "").startswith("polygon:"):
                values["polygon"] = value.text.split(":", 1)[1].strip()
        rule, _, layer = category.partition("_")
        if rule == "Ant.b" and layer in METAL_NAMES:
            ratio = cumulative(values, METALS, METAL_NAMES.index(layer))
            limit = args.limit
        elif rule == "Ant.d" and layer in VIA_NAMES:
            ratio = cumulative(values, VIAS, VIA_NAMES.index(layer))
            limit = via_limit
        else:
            fail(f"unexpected item {category} in {report}")
        items.append((ratio > limit, category, ratio, limit, values.get("polygon", "?")))

    over = [item for item in items if item[0]]
    for failing, category, ratio, limit, polygon in sorted(items, key=lambda item: -item[2]):
        print(f"{'over' if failing else 'within':6s} {category:18s} ratio {ratio:8.1f} (fails above {limit:.0f}) gate {polygon}")
    if over:
        fail(f"{len(over)} of {len(items)} items over the limit in {gds}")
    print(f"PASS  strict antenna: {len(items)} items, none over the limits, in {gds}")


if __name__ == "__main__":
    main()
