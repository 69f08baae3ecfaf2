#!/usr/bin/env python3
import json
import sys


def main():
    report_path, out_path = sys.argv[1], sys.argv[2]
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    if verdict != "NOT-EQUIVALENT":
        sys.exit(f"FAULT the proof ended {verdict}, so it derived no change")
    if diagnosis.get("undecided") or diagnosis.get("open") or diagnosis.get("unmatched"):
        sys.exit("FAULT the proof left points undecided or unmatched, so the change is not fully derived")
    if diagnosis.get("failing_found") != len(failing) or not failing:
        sys.exit("FAULT the report lists no failing points, or not all that it found")
    # registers whose next state differs, one instance name a line
    registers = []
    for point in failing:
        name, _, kind = point["candidate"].rpartition(":")
        if kind != "data":
            sys.exit(f"FAULT {point['candidate']} is not the data input of a register")
        registers.append(name)
    with open(out_path, "w") as handle:
        handle.write("\n".join(sorted(registers)) + "\n")
    print(f"derived change: next state of {len(registers)} registers: {' '.join(sorted(registers))}")


if __name__ == "__main__":
    main()
