#!/usr/bin/env python3
import argparse
import os
import re
import sys

# highest signal layer of each level, and the layers that carry supply only
LIMITS = {
    "rfc_bank": {"signal": 6, "supply": 6},
    "rfc_xbar": {"signal": 6, "supply": 6},
    "rfc_top": {"signal": 7, "supply": 9},
}
PARTITION_LIMIT = 6
ROUTE_LAYER = re.compile(r"\b(?:ROUTED|FIXED|COVER|SHIELD|NEW|RECT|POLYGON)\s+(?:\S+\s+)?M(\d+)\b")
SUPPLY = ("POWER", "GROUND")


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.S | re.M):
        found[match.group(1)] = [entry for entry in re.split(r"^\s*-\s+", match.group(2), flags=re.M) if entry.strip()]
    return found


def layers(entry):
    # a routing statement names its layer first, or after a shield net's name
    return [int(number) for number in ROUTE_LAYER.findall(entry)]


def settings_top_layer(level):
    value = None
    for path in ("flow/plan.tcl", f"flow/{level}/settings.tcl"):
        if os.path.exists(path):
            with open(path) as handle:
                for match in re.finditer(r"^\s*set\s+top_layer\s+M(\d+)", handle.read(), re.M):
                    value = int(match.group(1))
    return value


def view_layers(path):
    with open(path) as handle:
        text = handle.read()
    return [int(number) for number in re.findall(r"^\s*LAYER\s+M(\d+)\s*;", text, re.M)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--view", action="append", default=[], help="abstract LEF of a partition that the level holds")
    parser.add_argument("--settings", action="store_true", help="hold the flow's routing setting to the limit too")
    arguments = parser.parse_args()

    limits = LIMITS[arguments.level]
    faults = []
    rows = []
    print(f"layers of {arguments.level} in {arguments.def_file}")
    if not os.path.exists(arguments.def_file):
        print(f"FAULT no layout {arguments.def_file}")
        sys.exit(1)
    with open(arguments.def_file) as handle:
        found = sections(handle.read())
    for name in ("PINS", "NETS", "SPECIALNETS"):
        if name not in found:
            faults.append(f"the layout has no {name} section")

    # routing limit that the flow sets
    if arguments.settings:
        setting = settings_top_layer(arguments.level)
        rows.append(("routing setting", setting, limits["signal"]))
        if setting is None:
            faults.append("the flow's settings give no top_layer")
        elif setting > limits["signal"]:
            faults.append(f"the flow routes up to M{setting}")

    # signal and supply pins
    signal_pins = []
    supply_pins = []
    for entry in found.get("PINS", []):
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        target = supply_pins if use and use.group(1) in SUPPLY else signal_pins
        target.extend(int(number) for number in re.findall(r"\+\s*LAYER\s+M(\d+)", entry))
    rows.append(("signal pins", max(signal_pins, default=None), limits["signal"]))
    if signal_pins and max(signal_pins) > limits["signal"]:
        faults.append(f"{sum(layer > limits['signal'] for layer in signal_pins)} signal pins above M{limits['signal']}")
    if supply_pins:
        rows.append(("supply pins", max(supply_pins), limits["supply"]))
        if max(supply_pins) > limits["supply"]:
            faults.append(f"supply pins on M{max(supply_pins)}")

    # signal wires, which exist only once the level is routed
    routed = 0
    signal_layers = []
    for entry in found.get("NETS", []):
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if use and use.group(1) in SUPPLY:
            continue
        net_layers = layers(entry)
        if net_layers:
            routed += 1
            signal_layers.extend(net_layers)
    rows.append((f"signal wires ({routed} nets)", max(signal_layers, default=None), limits["signal"]))
    if not routed:
        faults.append("no signal net is routed, so the signal layers are not measured")
    elif max(signal_layers) > limits["signal"]:
        faults.append(f"signal wires on M{max(signal_layers)}")

    # supply wires, and layers above the signal limit that hold anything but supply
    supply_layers = []
    for entry in found.get("SPECIALNETS", []):
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        net = entry.split()[0]
        net_layers = layers(entry)
        if use and use.group(1) in SUPPLY:
            supply_layers.extend(net_layers)
        elif any(layer > limits["signal"] for layer in net_layers):
            faults.append(f"special net {net} on M{max(net_layers)}, which carries supply only")
    rows.append(("supply wires", max(supply_layers, default=None), limits["supply"]))
    if not supply_layers:
        faults.append("no supply wires in the layout")
    elif max(supply_layers) > limits["supply"]:
        faults.append(f"supply wires on M{max(supply_layers)}")

    # the partitions' abstracts, which close their own layers to the level above
    for view in arguments.view:
        if not os.path.exists(view):
            faults.append(f"no view {view}")
            continue
        view_found = view_layers(view)
        rows.append((f"view {os.path.basename(view)}", max(view_found, default=None), PARTITION_LIMIT))
        if not view_found:
            faults.append(f"{view} names no layer")
        elif max(view_found) > PARTITION_LIMIT:
            faults.append(f"{view} reaches M{max(view_found)}")

    print(f"{'item':<36} {'highest':>8} {'limit':>6}")
    for item, highest, limit in rows:
        print(f"{item:<36} {('M' + str(highest)) if highest else 'none':>8} {'M' + str(limit):>6}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"{arguments.level}: {len(faults)} faults in the layers")
        sys.exit(1)
    print(f"{arguments.level}: every layer within its limit")


if __name__ == "__main__":
    main()
