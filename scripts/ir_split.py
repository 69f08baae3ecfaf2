#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

# the static drop of a partition and of the top above it add, so the 3% is shared out
LIMITS = {"rfc_bank": 1.0, "rfc_xbar": 1.0, "rfc_top": 2.0}
TOTAL_PERCENT = 3.0
LAYOUT_SUFFIXES = (".def", ".gds")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], help="LEVEL=FOLDER of that level's whole sign-off run")
    parser.add_argument("--name", action="append", default=[],
                        help="LEVEL=NAME where the level's run is of another configuration, such as an ECO's")
    arguments = parser.parse_args()

    runs = dict(item.split("=", 1) for item in arguments.run)
    names = dict(item.split("=", 1) for item in arguments.name)
    faults = []
    drops = {}
    print(f"{'level':<10} {'drop %':>7} {'limit %':>8}  report")
    for level, limit in LIMITS.items():
        if level not in runs:
            faults.append(f"{level}: no sign-off run given")
            continue
        path = os.path.join(runs[level], "report.json")
        if not os.path.exists(path):
            faults.append(f"{level}: no report, {path} is missing")
            print(f"{level:<10} {'-':>7} {limit:>8.1f}  no report")
            continue
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            faults.append(f"{level}: {path} cannot be read ({error})")
            continue

        # only a whole run has judged the drop
        if report.get("name") != names.get(level, level):
            faults.append(f"{level}: {path} is the run of {report.get('name')}")
            continue
        if report.get("early") or report.get("verdict") in ("PARTIAL", "ERROR") or "ir" in report.get("not_run", []):
            faults.append(f"{level}: no report of a whole run, {path} has verdict {report.get('verdict')}")
            print(f"{level:<10} {'-':>7} {limit:>8.1f}  not a whole run")
            continue
        drop = figure(report, "ir_drop_pct")
        if drop is None:
            faults.append(f"{level}: {path} gives no ir_drop_pct")
            print(f"{level:<10} {'-':>7} {limit:>8.1f}  no figure")
            continue
        drops[level] = drop
        print(f"{level:<10} {drop:>7.2f} {limit:>8.1f}  {path} ({report.get('verdict')})")
        for item in report.get("checks", {}).get("ir", {}).get("items", []):
            print(f"{'':<10} {item.get('name', '')}: {item.get('text', '')}")
        if drop > limit:
            faults.append(f"{level}: static drop {drop:.2f}% over its share of {limit:.1f}%")

        # a run on a layout that has since been rebuilt no longer measures the level
        for name, recorded in sorted(report.get("inputs", {}).items()):
            if not name.endswith(LAYOUT_SUFFIXES):
                continue
            if not os.path.exists(name):
                faults.append(f"{level}: the run's layout {name} is gone")
            elif digest(name) != recorded:
                faults.append(f"{level}: the run is on an older {name}")

    partitions = [drops[level] for level in ("rfc_bank", "rfc_xbar") if level in drops]
    if partitions and "rfc_top" in drops:
        total = max(partitions) + drops["rfc_top"]
        print(f"worst partition and top together: {total:.2f}% (at most {TOTAL_PERCENT:.1f}%)")
        if total > TOTAL_PERCENT:
            faults.append(f"partition and top drop {total:.2f}% together, over {TOTAL_PERCENT:.1f}%")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    print("static drop of every level within its share")


if __name__ == "__main__":
    main()
