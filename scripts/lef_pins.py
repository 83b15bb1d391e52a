#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIDES = ("west", "south", "east", "north", "inside")
EDGE_TOLERANCE = 0.01


# LEF READING
def read_lef(path):
    """Outline and pins of the first macro in a LEF."""
    size = None
    pins = {}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "OBS" and pin is None:
            break
        if key == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN" and len(words) > 1:
            pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if size is None:
        sys.exit(f"lef_pins: {path} gives no macro size")
    return size, pins


# SIGNAL PINS BY SIDE
def side_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= EDGE_TOLERANCE:
        return "west", (y0 + y1) / 2
    if x1 >= width - EDGE_TOLERANCE:
        return "east", (y0 + y1) / 2
    if y0 <= EDGE_TOLERANCE:
        return "south", (x0 + x1) / 2
    if y1 >= height - EDGE_TOLERANCE:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def bit_ranges(bits):
    """[31:0] for a whole bus, [15:8,3:0] for runs, nothing for a scalar."""
    if bits == [None]:
        return ""
    bits = sorted(bits, reverse=True)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        runs.append(f"{start}:{previous}" if start != previous else f"{start}")
        if bit is not None:
            start = previous = bit
    return "[" + ",".join(runs) + "]"


def signal_rows(size, pins):
    groups = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        side, position = side_of(pin["shapes"][0], size)
        group = groups.setdefault((base, side), {"bits": [], "layers": set(), "directions": set(), "positions": []})
        group["bits"].append(bit)
        group["layers"].update(shape[0] for shape in pin["shapes"])
        group["directions"].add(pin["direction"].lower())
        group["positions"].append(position)
    rows = []
    for (base, side), group in groups.items():
        rows.append((SIDES.index(side), min(group["positions"]), side, f"{base}{bit_ranges(group['bits'])}",
                     ", ".join(sorted(group["directions"])), ", ".join(sorted(group["layers"])),
                     min(group["positions"]), max(group["positions"])))
    return sorted(rows)


# SUPPLY PINS
def supply_rows(pins):
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = Counter((y1 - y0) > (x1 - x0) for _, x0, y0, x1, y1 in shapes).most_common(1)[0][0]
            if vertical:
                straps = [(x0, x1, y0, y1) for _, x0, y0, x1, y1 in shapes]
            else:
                straps = [(y0, y1, x0, x1) for _, x0, y0, x1, y1 in shapes]
            longest = max(end - start for _, _, start, end in straps)
            full = sorted(strap for strap in straps if strap[3] - strap[2] >= longest - EDGE_TOLERANCE)
            short = sorted(strap for strap in straps if strap[3] - strap[2] < longest - EDGE_TOLERANCE)
            centres = [(low + high) / 2 for low, high, _, _ in full]
            gaps = Counter(round(b - a, 2) for a, b in zip(centres, centres[1:]))
            rows.append({
                "net": pin["name"], "layer": layer, "vertical": vertical, "count": len(full),
                "width": Counter(round(high - low, 2) for low, high, _, _ in full).most_common(1)[0][0],
                "pitch": gaps.most_common(1)[0][0] if gaps else None,
                "first": centres[0], "last": centres[-1], "from": full[0][2], "to": full[0][3], "short": short,
            })
    return rows


# TEXT
def table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}   * - {row[0]}")
        lines += [f"{indent}     - {cell}" for cell in row[1:]]
    return lines


def describe_short(row):
    axis, across = ("x", "y") if row["vertical"] else ("y", "x")
    pieces = [f"{axis} = {(low + high) / 2:.2f} ({across} {start:.2f} to {end:.2f})" for low, high, start, end in row["short"]]
    return "; ".join(pieces)


def pin_text(lef, label, run):
    size, pins = read_lef(lef)
    note = (f"Generated by ``scripts/lef_pins.py`` from ``{label}``{f' ({run})' if run else ''}. "
            f"The outline is {size[0]:.2f} x {size[1]:.2f} um. Positions are pin centres in um from "
            "its lower left corner, x on the south and north edges and y on the west and east edges. "
            "Rerun the script on a new LEF rather than editing these tables.")
    lines = textwrap.wrap(note, 80, break_long_words=False, break_on_hyphens=False) + [""]
    rows = [[side, f"``{pins_name}``", direction, layers, f"{low:.2f} to {high:.2f}" if high > low else f"{low:.2f}"]
            for _, _, side, pins_name, direction, layers, low, high in signal_rows(size, pins)]
    lines += table(["side", "pins", "direction", "layer", "position (um)"], rows)
    lines.append("")
    supplies = supply_rows(pins)
    if supplies:
        rows = []
        for row in supplies:
            axis, across = ("x", "y") if row["vertical"] else ("y", "x")
            pitch = f"{row['pitch']:.2f}" if row["pitch"] is not None else "-"
            rows.append([f"``{row['net']}``", row["layer"], "vertical" if row["vertical"] else "horizontal",
                         f"{row['count']}", f"{row['width']:.2f}", pitch,
                         f"{axis} {row['first']:.2f} to {row['last']:.2f}, {across} {row['from']:.2f} to {row['to']:.2f}"])
        lines += table(["supply", "layer", "direction", "full-length straps", "width (um)", "pitch (um)", "span (um)"], rows)
        lines.append("")
        for row in supplies:
            if row["short"]:
                text = f"``{row['net']}`` also has {len(row['short'])} shorter {row['layer']} pieces: {describe_short(row)}."
                lines += textwrap.wrap(text, 80, break_long_words=False, break_on_hyphens=False) + [""]
    return lines


# UPDATE OF A DOCUMENT
# The text between the two marker comments of the macro is replaced, so that
# a new LEF replaces the table and nothing else.
def update(document, name, text):
    begin = f".. pin table {name} begin"
    end = f".. pin table {name} end"
    source = Path(document).read_text()
    if begin not in source or end not in source:
        sys.exit(f"lef_pins: {document} has no markers '{begin}' and '{end}'")
    head, rest = source.split(begin, 1)
    _, tail = rest.split(end, 1)
    Path(document).write_text(head + begin + "\n\n" + "\n".join(text) + "\n" + end + tail)


def main():
    parser = argparse.ArgumentParser(description="Pin tables of a block from its abstract LEF")
    parser.add_argument("lef")
    parser.add_argument("--run", default="", help="the run whose LEF this is, named in the text")
    parser.add_argument("--update", metavar="DOCUMENT", help="replace the macro's table between its markers")
    args = parser.parse_args()
    lef = Path(args.lef).resolve()
    try:
        # The build folder may be a link: the label keeps the path as given.
        label = str(Path(os.path.abspath(args.lef)).relative_to(ROOT))
    except ValueError:
        label = str(lef)
    label = re.sub(r"^.*?(build/)", r"\1", label)
    text = pin_text(lef, label, args.run)
    if args.update:
        update(args.update, lef.stem, text)
    else:
        print("\n".join(text))


if __name__ == "__main__":
    main()
