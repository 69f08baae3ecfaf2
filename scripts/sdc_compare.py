#!/usr/bin/env python3
"""Compare port slack under a level's own constraints and under its delivered ones."""
import argparse
import sys

# the delivered numbers are rounded to the femtosecond, and a register picked on another
# rounding of the same tree may differ by a little
LOOSER_PS = 0.5


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ("input", "output") or fields[2] not in ("setup", "hold"):
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            group, direction, check, slack, port = fields
            rows[(group, direction, check)] = (None if slack == "none" else float(slack), port)
    if not rows:
        raise SystemExit(f"{path}: no port rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", help="NAME=OWN,DELIVERED for each level, mode and corner")
    arguments = parser.parse_args()
    faults = []
    print(f"{'level mode corner':28} {'input setup':>16} {'input hold':>16} {'output setup':>16} {'output hold':>16}  least delivered slack")
    for pair in arguments.pairs:
        name, _, files = pair.partition("=")
        own_path, _, delivered_path = files.partition(",")
        own = read_rows(own_path)
        delivered = read_rows(delivered_path)
        if own.keys() != delivered.keys():
            faults.append(f"{name}: port groups differ: {sorted(set(own) ^ set(delivered))}")
            continue
        ranges = {}
        least = None
        for key, (own_slack, _) in own.items():
            delivered_slack, port = delivered[key]
            if own_slack is None and delivered_slack is None:
                continue
            if delivered_slack is None:
                faults.append(f"{name}: {key[0]} {key[2]} is unconstrained in the delivered constraints")
                continue
            if own_slack is None:
                faults.append(f"{name}: {key[0]} {key[2]} is unconstrained in the level's own constraints")
                continue
            if delivered_slack > own_slack + LOOSER_PS:
                faults.append(f"{name}: {key[2]} slack at {key[0]} is {delivered_slack - own_slack:.1f} ps larger with the delivered constraints")
            if delivered_slack < 0:
                faults.append(f"{name}: {key[2]} slack {delivered_slack:.1f} ps at {port} with the delivered constraints")
            ranges.setdefault((key[1], key[2]), []).append(delivered_slack - own_slack)
            if least is None or delivered_slack < least[0]:
                least = (delivered_slack, key[2], port)
        cells = []
        for column in (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")):
            moves = ranges.get(column)
            if not moves:
                cells.append("none")
            elif min(moves) == max(moves):
                cells.append(f"{min(moves):+.1f}")
            else:
                cells.append(f"{min(moves):+.1f} to {max(moves):+.1f}")
        least_text = f"{least[0]:+.1f} ps {least[1]} at {least[2]}" if least else "none"
        print(f"{name:28} {cells[0]:>16} {cells[1]:>16} {cells[2]:>16} {cells[3]:>16}  {least_text}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"delivered constraints: {len(arguments.pairs)} comparisons, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
