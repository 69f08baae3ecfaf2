#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# the reader beside this script, without a byte-code cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# an inverter isolates a port as a buffer does, and the partitions' own sign-off takes it as one
BUFFER = re.compile(r"^(BUF|HB|INV)")
SHOWN = 10


def pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S | re.M):
                directions[(macro, pin)] = direction.lower()
    return directions


def kind(cell):
    return re.match(r"[A-Z]+", cell).group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist and each partition's")
    parser.add_argument("--lef", action="append", required=True, help="cell abstracts, for their pins' directions")
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.lef:
        if not os.path.exists(path):
            print(f"FAULT {path} is missing")
            sys.exit(1)
    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        print(f"FAULT module {arguments.top} is not in {' '.join(arguments.netlist)}")
        sys.exit(1)
    directions = pin_directions(arguments.lef)
    top = modules[arguments.top]
    print(f"{arguments.top}: netlists {' '.join(arguments.netlist)}")

    def cell_pins(module, net):
        pins = []
        for instance, pin in module.connections.get(net, []):
            if instance.cell in modules:
                pins.append((instance, pin, "partition"))
                continue
            direction = directions.get((instance.cell, re.sub(r"\[\d+\]$", "", pin)))
            if direction is None:
                raise SystemExit(f"FAULT no direction for pin {pin} of {instance.cell} ({instance.name})")
            pins.append((instance, pin, direction))
        return pins

    # top ports whose nets meet partition pins and no cell of the top
    faults = []
    checked = collections.Counter()
    meets = collections.Counter()
    partitions_used = collections.Counter()
    for port in top.port_bits():
        direction = top.ports[re.sub(r"\[\d+\]$", "", port)]
        pins = cell_pins(top, top.net(port))
        if not pins or any(role != "partition" for _, _, role in pins):
            continue
        checked[direction] += 1
        for instance, pin, _ in pins:
            child = modules[instance.cell]
            partitions_used[instance.cell] += 1
            child_direction = child.ports.get(re.sub(r"\[\d+\]$", "", pin))
            where = f"{port} at {instance.name}/{pin}"
            if child_direction != direction:
                faults.append(f"{where}: a {direction} port on a partition {child_direction}")
                continue
            inside = child.net(pin)
            if inside in child.port_bits():
                if inside != pin:
                    faults.append(f"{where}: wired straight to the partition's port {inside}")
                    continue
            loads = [(cell, name) for cell, name, role in cell_pins(child, inside) if role == "input"]
            drivers = [(cell, name) for cell, name, role in cell_pins(child, inside) if role == "output"]
            if direction == "input":
                # hold repair may hang a second buffer on the port net; the port is buffered while
                # every load is one
                logic = [(cell, name) for cell, name in loads if not BUFFER.match(cell.cell)]
                if not loads:
                    faults.append(f"{where}: no load inside {instance.cell}")
                elif logic:
                    faults.append(f"{where}: meets {logic[0][0].cell} {logic[0][0].name}/{logic[0][1]}, no buffer")
                else:
                    meets[f"input, {len(loads)} x {kind(loads[0][0].cell)}"] += 1
            else:
                if len(drivers) != 1:
                    faults.append(f"{where}: {len(drivers)} drivers inside {instance.cell}")
                elif not BUFFER.match(drivers[0][0].cell):
                    faults.append(f"{where}: driven by {drivers[0][0].cell} {drivers[0][0].name}/{drivers[0][1]}, no buffer")
                else:
                    meets[f"output, {kind(drivers[0][0].cell)}"] += 1

    print(f"ports that reach only partition pins: {checked['input']} inputs, {checked['output']} outputs")
    print("partition pins: " + ", ".join(f"{name} {count}" for name, count in sorted(partitions_used.items())))
    for name, count in sorted(meets.items()):
        print(f"  {name:<14} {count:>6}")
    if not checked:
        faults.append("no top port reaches a partition pin alone, so nothing was checked")
    for fault in faults[:SHOWN]:
        print(f"FAULT {fault}")
    if len(faults) > SHOWN:
        print(f"FAULT and {len(faults) - SHOWN} more")
    if faults:
        print(f"{arguments.top}: {len(faults)} of {sum(checked.values())} ports meet no buffer inside their partition")
        sys.exit(1)
    print(f"{arguments.top}: every one of {sum(checked.values())} ports meets a buffer inside its partition")


if __name__ == "__main__":
    main()
