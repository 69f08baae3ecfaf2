#!/usr/bin/env python3
# a run stands while every input that its report lists, and the configuration kept beside it by
# --stamp, are unchanged; of the pending list only the level's own rows count
import argparse
import fnmatch
import hashlib
import json
import pathlib
import sys


def digest(path, level):
    data = pathlib.Path(path).read_bytes()
    if pathlib.Path(path).name == "pending":
        rows = []
        for line in data.decode().splitlines():
            key = line.split(None, 1)[0] if line.strip() else ""
            if ":" in key and fnmatch.fnmatch(level, key.split(":")[0]):
                rows.append(line)
        data = "\n".join(rows).encode()
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the run's output folder")
    parser.add_argument("config", nargs="+", help="configuration files of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stamp", action="store_true", help="record the configuration's digests")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    stamp = run / "config.sha256"
    if args.stamp:
        stamp.write_text("".join(f"{digest(path, args.level)}  {path}\n" for path in args.config))
        return 0

    report_path = run / "report.json"
    if not report_path.exists():
        print(f"{run}: no report")
        return 1
    report = json.loads(report_path.read_text())
    if report.get("name") != args.level or report.get("not_run") or "verdict" not in report:
        print(f"{run}: not a whole run of {args.level}")
        return 1

    changed = []
    for path, expected in report["inputs"].items():
        if not pathlib.Path(path).exists() or digest(path, args.level) != expected:
            changed.append(path)
    if not stamp.exists():
        print(f"{run}: no configuration stamp")
        return 1
    recorded = dict(reversed(line.split(None, 1)) for line in stamp.read_text().splitlines())
    for path in args.config:
        current = digest(path, args.level) if pathlib.Path(path).exists() else None
        if recorded.get(path) != current:
            changed.append(path)
    if changed:
        print(f"{run}: {len(changed)} inputs changed since the run, first {changed[0]}")
        return 1
    print(f"SIGNOFF {report['verdict']} {args.level} (run in {run} taken again, "
          f"{len(report['inputs'])} inputs and the configuration unchanged)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
