#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402


def rewire(text, instance, net):
    """Connects the scan input of one flop to net and returns the net it had."""
    for spelled in ("\\" + instance + " ", instance + " "):
        found = re.search(r"\bsg13g2_\w+\s+" + re.escape(spelled) + r"\s*\(", text)
        if found:
            break
    else:
        sys.exit(f"instance {instance} not found")
    end = text.index(");", found.end())
    block = text[found.start():end]
    pin = re.search(r"\.SCD\(([^()]*)\)", block)
    if not pin:
        sys.exit(f"{instance} has no SCD connection")
    block = block[:pin.start()] + f".SCD({net})" + block[pin.end():]
    old = pin.group(1).strip()
    if old.startswith("\\"):
        old += " "
    return text[:found.start()] + block + text[end:], old


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad.py GOOD_TILE_NETLIST BAD_TILE_NETLIST")
    good, bad = Path(sys.argv[1]), Path(sys.argv[2])
    design = scan_shift.Design([good], scan_shift.read_cells(scan_shift.CELL_LIBERTY))
    if design.top.name != "msdd_tile":
        sys.exit(f"{good} is not a tile netlist")
    chains = scan_shift.trace_chains(design, 2)
    if any(chain.fault or len(chain.flops) < 4 for chain in chains):
        sys.exit(f"the chains of {good} are not whole, so no bad copy is made of it")

    # An inverter halfway along chain 0, which the trace passes through
    text = good.read_text()
    inverted = chains[0].flops[len(chains[0].flops) // 2][1].name
    text, source = rewire(text, inverted, "scan_bad_inverted")
    inverter = f" wire scan_bad_inverted;\n sg13g2_inv_1 scan_bad_inverter (.A({source}), .Y(scan_bad_inverted));\n"

    # Chain 1 cut halfway, its scan input tied high
    cut = chains[1].flops[len(chains[1].flops) // 2][1].name
    text, _ = rewire(text, cut, "1'b1")

    position = text.rindex("endmodule")
    bad.write_text(text[:position] + inverter + text[position:])
    print(f"bad tile {bad}: inverter before {inverted} on chain 0, chain 1 cut before {cut}")


if __name__ == "__main__":
    main()
