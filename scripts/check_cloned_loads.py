#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()), *sys.argv[1:]])


def setting(design, name):
    result = subprocess.run(["make", "-s", "-f", str(ROOT / "flow/level.mk"), f"DESIGN={design}", f"print-{name}"],
                            capture_output=True, text=True, cwd=ROOT / "flow")
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"FAIL  cloned loads: cannot read setting {name} of {design}: {result.stderr.strip()}")
    return result.stdout.strip()


def is_buffer_or_inverter(master):
    return re.match(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master.getName()) is not None


# A load is a pin of a cell that is not a buffer or an inverter, or an
# output port, reached through buffers and inverters only.
def net_loads(net):
    loads = 0
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() != "INPUT":
            continue
        master = iterm.getInst().getMaster()
        if master.getName() == "sg13g2_antennanp":
            continue
        if is_buffer_or_inverter(master):
            for output in iterm.getInst().getITerms():
                if output.getMTerm().getIoType() == "OUTPUT" and output.getNet() is not None:
                    loads += net_loads(output.getNet())
        else:
            loads += 1
    loads += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return loads


def check(design, database_path, limit):
    if not Path(database_path).exists():
        sys.exit(f"FAIL  cloned loads: no database at {database_path}")
    patterns = [re.compile(pattern) for pattern in setting(design, "CLONE_REGISTERS").split()]
    database = odb.dbDatabase.create()
    odb.read_db(database, str(database_path))
    block = database.getChip().getBlock()

    worst = {}
    for inst in block.getInsts():
        if not re.match(r"^sg13g2_s?df", inst.getMaster().getName()):
            continue
        name = inst.getName().replace("\\", "")
        original = re.sub(r"_clone\d+$", "", name)
        matched = [pattern.pattern for pattern in patterns if pattern.search(original)]
        if not matched:
            continue
        loads = sum(net_loads(iterm.getNet()) for iterm in inst.getITerms()
                    if iterm.getMTerm().getIoType() == "OUTPUT" and iterm.getNet() is not None)
        for pattern in matched:
            if loads > worst.get(pattern, ("", -1))[1]:
                worst[pattern] = (name, loads)

    failed = False
    for pattern in (pattern.pattern for pattern in patterns):
        if pattern not in worst:
            print(f"FAIL  {pattern}: matches no register")
            failed = True
            continue
        name, loads = worst[pattern]
        verdict = "PASS" if loads <= limit else "FAIL"
        failed |= loads > limit
        print(f"{verdict}  {pattern}: at most {loads} loads ({name})")
    print(f"CLONED LOADS {'FAIL' if failed else 'PASS'} ({design}, {database_path}, limit {limit})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Loads of the cloned register classes")
    parser.add_argument("design", choices=["msdd_tile", "msdd_top"])
    parser.add_argument("--odb", help="database to read; default: the flow's final database")
    parser.add_argument("--self-test", action="store_true",
                        help="read the placed database before cloning, and pass only if that fails")
    args = parser.parse_args()
    work = ROOT / "build/flow" / args.design
    limit = int(setting(args.design, "CLONE_MAX_LOADS"))
    if args.self_test:
        status = check(args.design, args.odb or work / "3_1_gpl.odb", limit)
        print(f"self-test: the database before cloning was {'rejected as expected' if status else 'ACCEPTED'}")
        sys.exit(0 if status else 1)
    sys.exit(check(args.design, args.odb or work / "final.odb", limit))


main()
