#!/usr/bin/env python3
"""Capacitance per micrometre of each routing layer, fitted to an extraction.

Run as: python3 scripts/fit_layer_rc.py build/flow/msdd_top/final.def build/flow/msdd_top/final.spef
"""
import argparse
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
NET = re.compile(r"\n\s*- (\S+) (.*?);", re.S)
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+) (?:\d+ )?(\( [^)]*\))\s*(\( [^)]*\))?")


def routed_lengths(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit(f"fit: {path} has no NETS section")
    end = text.find("\nEND NETS", start)
    lengths = {}
    for net in NET.finditer(text, start, end):
        per_layer = {}
        for layer, first, second in SEGMENT.findall(net.group(2)):
            if not second:
                continue
            x0, y0 = first.strip("() ").split()[:2]
            x1, y1 = second.strip("() ").split()[:2]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            per_layer[layer] = per_layer.get(layer, 0.0) + (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
        lengths[net.group(1).replace("\\", "")] = per_layer
    return lengths


def net_capacitances(path):
    names = {}
    capacitances = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if re.match(r"\*\d+ ", line):
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                capacitances[names.get(fields[1], fields[1])] = float(fields[2])
    return capacitances


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            sys.exit("fit: the layers' lengths are not independent")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=50.0, help="nets shorter than this (um) are left out")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    capacitances = net_capacitances(args.spef_file)
    samples = []
    for name, capacitance in capacitances.items():
        per_layer = lengths.get(name)
        if per_layer and sum(per_layer.values()) >= args.min_length:
            samples.append(([per_layer.get(layer, 0.0) for layer in LAYERS] + [1.0], capacitance))
    if len(samples) < 10 * (len(LAYERS) + 1):
        sys.exit(f"fit: only {len(samples)} nets of {args.min_length} um or more matched between DEF and SPEF")

    size = len(LAYERS) + 1
    normal = [[sum(x[i] * x[j] for x, _ in samples) for j in range(size)] for i in range(size)]
    right = [sum(x[i] * c for x, c in samples) for i in range(size)]
    fit = solve(normal, right)
    print(f"{len(samples)} nets of {args.min_length:.0f} um or more")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer:8s} {value:.3e} pF/um")
    print(f"{'per net':8s} {fit[-1]:.4f} pF")


if __name__ == "__main__":
    main()
