#!/usr/bin/env python3
import argparse
import os
import re
import sys

# the reader beside this script, without a byte-code cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PERCENT = 28.0
KIT_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=NETLIST")
    arguments = parser.parse_args()

    faults = []
    print(f"{'level':<10} {'cells':>7} {'SLVT':>7} {'share':>7}  netlist")
    for item in arguments.levels:
        level, _, path = item.partition("=")
        if not os.path.exists(path):
            faults.append(f"{level}: no netlist {path}")
            print(f"{level:<10} {'-':>7} {'-':>7} {'-':>7}  {path} is missing")
            continue
        modules = netlist.read([path])
        if level not in modules:
            faults.append(f"{level}: module {level} is not in {path}")
            continue

        # the level's own standard cells; its partitions, macros and physical cells are left out
        cells = 0
        super_low = 0
        for instance in modules[level].instances.values():
            match = KIT_CELL.match(instance.cell)
            if not match or PHYSICAL.match(instance.cell):
                continue
            cells += 1
            super_low += match.group(1) == "SL"
        if cells == 0:
            faults.append(f"{level}: no standard cells in {path}")
            continue
        share = 100.0 * super_low / cells
        print(f"{level:<10} {cells:>7} {super_low:>7} {share:>6.1f}%  {path}")
        if share > LIMIT_PERCENT:
            faults.append(f"{level}: SLVT is {share:.1f}% of the cells, over {LIMIT_PERCENT:.0f}%")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    print(f"SLVT share of every level at most {LIMIT_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
