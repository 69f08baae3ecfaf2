#!/usr/bin/env python3
# a passed run stands while every input that its report lists, and the configuration kept beside it
# by --stamp, are unchanged
import argparse
import hashlib
import json
import pathlib
import sys


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the run's output folder")
    parser.add_argument("config", nargs="+", help="configuration files of the level")
    parser.add_argument("--stamp", action="store_true", help="record the configuration's digests")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    stamp = run / "config.sha256"
    if args.stamp:
        stamp.write_text("".join(f"{digest(path)}  {path}\n" for path in args.config))
        return 0

    report_path = run / "report.json"
    if not report_path.exists():
        print(f"{run}: no report")
        return 1
    report = json.loads(report_path.read_text())
    if report.get("verdict") != "PASS" or report.get("not_run"):
        print(f"{run}: verdict {report.get('verdict')}, not run {report.get('not_run')}")
        return 1

    changed = []
    for path, expected in report["inputs"].items():
        if not pathlib.Path(path).exists() or digest(path) != expected:
            changed.append(path)
    if not stamp.exists():
        print(f"{run}: no configuration stamp")
        return 1
    recorded = dict(reversed(line.split(None, 1)) for line in stamp.read_text().splitlines())
    for path in args.config:
        if recorded.get(path) != (digest(path) if pathlib.Path(path).exists() else None):
            changed.append(path)
    if changed:
        print(f"{run}: {len(changed)} inputs changed since the run, first {changed[0]}")
        return 1
    print(f"{run}: SIGNOFF PASS stands, {len(report['inputs'])} inputs and the configuration unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
