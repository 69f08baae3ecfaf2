#!/usr/bin/env python3
import argparse
import csv
import os
import statistics
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
MATCH_FLOOR = 0.95
FLOW_COLUMNS = {"stage", "mode", "corner", "endpoint", "slack_ps", "padded"}


def fail(message):
    print(f"FAULT {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def signoff_hold(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no sign-off timing {path}")
    slacks = {}
    lines = 0
    with open(path) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            lines += 1
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                fail(f"{path}: short slack line {line.strip()}")
            if fields[1] != "min":
                continue
            end = plain(fields[5])
            slack = float(fields[4]) * 1000.0
            slacks[end] = min(slack, slacks.get(end, slack))
    if not lines:
        fail(f"{path} has no slack lines")
    if not slacks:
        fail(f"{path} has no hold slacks")
    return slacks


def flow_hold(path):
    if not os.path.isfile(path):
        fail(f"no flow slacks {path}")
    rows = {}
    padded = set()
    stages = set()
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = FLOW_COLUMNS - set(reader.fieldnames or ())
        if missing:
            fail(f"{path} lacks the columns {' '.join(sorted(missing))}")
        for row in reader:
            stages.add(row["stage"])
            key = (row["mode"], row["corner"])
            end = plain(row["endpoint"])
            slack = float(row["slack_ps"])
            table = rows.setdefault(key, {})
            table[end] = min(slack, table.get(end, slack))
            if row["padded"] == "1":
                padded.add(end)
    if not rows:
        fail(f"{path} has no slacks")
    if len(stages) != 1:
        fail(f"{path} mixes stages {sorted(stages)}")
    return stages.pop(), rows, padded


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(pairs):
    deltas = [signoff - flow for _, flow, signoff in pairs]
    if not deltas:
        return None
    worst = min(pairs, key=lambda pair: pair[2] - pair[1])
    return {
        "count": len(deltas),
        "mean": statistics.fmean(deltas),
        "median": statistics.median(deltas),
        "p1": percentile(deltas, 0.01),
        "p5": percentile(deltas, 0.05),
        "min": worst[2] - worst[1],
        "worst": worst,
    }


def main():
    parser = argparse.ArgumentParser(description="flow hold slack against sign-off, end by end")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run of the level")
    parser.add_argument("--near", type=float, default=20.0, help="flow slack under which an end counts as near, ps")
    parser.add_argument("flow", nargs="+", help="slacks of the level's stages, the final one first")
    arguments = parser.parse_args()

    signoff = {(mode, corner): signoff_hold(arguments.signoff, mode, corner) for mode in MODES for corner in CORNERS}
    dumps = [flow_hold(path) for path in arguments.flow]
    padded = dumps[0][2]
    if dumps[0][0] != "final":
        print(f"note: {arguments.flow[0]} is of stage {dumps[0][0]}, so its own hold buffers mark the padded ends")

    header = f"{'level':9} {'stage':7} {'mode':5} {'corner':6} {'ends':13} {'count':>6} {'mean':>7} {'median':>7} " \
             f"{'p1':>7} {'p5':>7} {'min':>7}  worst end (flow, sign-off ps)"
    print("d = sign-off hold slack less the flow's, ps")
    print(header)
    faults = []
    for stage, rows, _ in dumps:
        for mode in MODES:
            for corner in CORNERS:
                reference = signoff[(mode, corner)]
                flow = rows.get((mode, corner), {})
                matched = [(end, flow[end], slack) for end, slack in reference.items() if end in flow]
                share = len(matched) / len(reference)
                if share < MATCH_FLOOR:
                    faults.append(f"{arguments.level} {stage} {mode} {corner}: {len(matched)} of {len(reference)} "
                                  f"sign-off hold ends matched ({100 * share:.1f}%)")
                subsets = (
                    ("all", matched),
                    ("sign-off<10", [pair for pair in matched if pair[2] < 10.0]),
                    (f"flow<{arguments.near:g}", [pair for pair in matched if pair[1] < arguments.near]),
                    ("padded", [pair for pair in matched if pair[0] in padded]),
                )
                for name, pairs in subsets:
                    figures = summary(pairs)
                    if figures is None:
                        print(f"{arguments.level:9} {stage:7} {mode:5} {corner:6} {name:13} {0:6d}")
                        continue
                    end, flow_slack, signoff_slack = figures["worst"]
                    print(f"{arguments.level:9} {stage:7} {mode:5} {corner:6} {name:13} {figures['count']:6d} "
                          f"{figures['mean']:7.2f} {figures['median']:7.2f} {figures['p1']:7.2f} {figures['p5']:7.2f} "
                          f"{figures['min']:7.2f}  {end} ({flow_slack:.1f}, {signoff_slack:.1f})")
                worst_flow = min(flow.values()) if flow else float("nan")
                print(f"{arguments.level:9} {stage:7} {mode:5} {corner:6} matched {len(matched)} of {len(reference)} "
                      f"({100 * share:.1f}%), worst hold flow {worst_flow:.1f}, sign-off {min(reference.values()):.1f}")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
