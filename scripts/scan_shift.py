#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

# the reader beside this script, without a byte-code cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SEARCH_DEPTH = 40
EXTRA_CYCLES = 128
HALF_PERIOD_NS = 5


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUF|HB|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


class ChainFault(Exception):
    pass


def next_element(modules, module, net, prefix):
    found = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(SEARCH_DEPTH):
        following = []
        for current, parity in frontier:
            end = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if end and module.ports.get("scan_out") == "output":
                found.append(("out", int(end.group(1)), parity, None))
            for instance, pin in module.connections.get(current, []):
                cell = instance.cell
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", instance, parity, None))
                elif cell in modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", instance, parity, pin))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A" and instance.pins.get("Y"):
                    output = module.net(instance.pins["Y"][0])
                    if output not in seen:
                        seen.add(output)
                        following.append((output, parity ^ int(is_inverter(cell))))
        if found:
            break
        frontier = following
    if not found:
        raise ChainFault(f"the chain stops at net {prefix}{net}")
    if len(found) > 1:
        names = ", ".join(describe(item) for item in found)
        raise ChainFault(f"the chain forks at net {prefix}{net}: {names}")
    return found[0]


def describe(item):
    kind, target, _, pin = item
    if kind == "out":
        return f"scan_out[{target}]"
    if kind == "block":
        return f"{target.name}/{pin}"
    return f"{target.name}/SI"


def trace(modules, module, start, prefix, visited):
    flops = 0
    inversions = 0
    net = module.net(start)
    while True:
        kind, target, parity, pin = next_element(modules, module, net, prefix)
        inversions += parity
        if kind == "out":
            return target, flops, inversions

        if kind == "flop":
            name = prefix + target.name
            if name in visited:
                raise ChainFault(f"the chain passes {name} twice")
            visited.add(name)
            flops += 1
            # ASAP7 scan flops have only an inverted output, so every flop inverts
            output = target.pins.get("QN")
            if output:
                inversions += 1
            else:
                output = target.pins.get("Q")
            if not output:
                raise ChainFault(f"{name} drives nothing")
            net = module.net(output[0])
            continue

        child = modules[target.cell]
        index, child_flops, child_inversions = trace(modules, child, pin, f"{prefix}{target.name}/", visited)
        flops += child_flops
        inversions += child_inversions
        bits = target.pins.get("scan_out", [])
        names = child.bits("scan_out")
        port = f"scan_out[{index}]"
        if port not in names or len(bits) != len(names):
            raise ChainFault(f"{prefix}{target.name}/{port} is not connected")
        net = module.net(bits[names.index(port)])


def testbench(module, chains, cycles, patterns, hold, clocks):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name in module.order:
        direction = module.ports[name]
        width = module.widths.get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = hold.get(name, 0)
            if name in clocks:
                lines.append(f"  logic {name} = 1'b0;")
            elif name == "scan_in":
                lines.append(f"  logic {declared}{name};")
            else:
                lines.append(f"  logic {declared}{name} = '{value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("")
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  localparam logic [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append('      $display("shift %0d %b", cycle, scan_out);')
    for chain in chains:
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[cycle];")
    rise = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines.append(f"      #{HALF_PERIOD_NS} {rise}")
    lines.append(f"      #{HALF_PERIOD_NS} {fall}")
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    faults = []
    print(f"{arguments.top}: netlists {' '.join(arguments.netlist)}")

    # chains in the netlist
    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"FAULT {arguments.top} is not in the netlists")
    top = modules[arguments.top]
    expected = {}
    visited = set()
    for chain in range(arguments.chains):
        start = f"scan_in[{chain}]"
        if start not in top.port_bits("input"):
            faults.append(f"chain {chain}: the top has no port {start}")
            continue
        try:
            end, flops, inversions = trace(modules, top, start, "", visited)
        except ChainFault as error:
            faults.append(f"chain {chain}: {error}")
            continue
        if end != chain:
            faults.append(f"chain {chain}: scan_in[{chain}] leads to scan_out[{end}]")
            continue
        expected[chain] = (flops, inversions % 2)

    # shift through every traced chain
    traced = sorted(expected)
    longest = max((flops for flops, _ in expected.values()), default=0)
    cycles = longest + EXTRA_CYCLES
    draw = random.Random(1)
    patterns = {chain: [draw.randint(0, 1) for _ in range(cycles)] for chain in traced}
    hold = dict(item.split("=", 1) for item in arguments.hold)
    clocks = arguments.clock or ["clk"]
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top, traced, cycles, patterns, hold, clocks))

    observed = {}
    finished = False
    log_path = os.path.join(arguments.out, "simulation.log")
    if traced:
        command = shlex.split(arguments.simulator) + [bench] + arguments.netlist + arguments.models
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        with open(log_path) as log:
            for line in log:
                match = re.match(r"shift (\d+) ([01xzXZ]+)$", line.strip())
                if match:
                    observed[int(match.group(1))] = match.group(2).lower()
                elif line.strip() == "shift done":
                    finished = True
        if result.returncode != 0 or not finished:
            faults.append(f"the simulation ended with status {result.returncode} before the last shift "
                          f"(see {log_path})")

    # each chain's output against its input, delayed by the chain's length
    width = len(top.bits("scan_out"))
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'first out':>9} {'compared':>8} {'wrong':>5}  result")
    for chain in range(arguments.chains):
        if chain not in expected:
            print(f"{chain:>5} {'-':>6} {'-':>7} {'-':>9} {'-':>8} {'-':>5}  not traced")
            continue
        flops, inverts = expected[chain]
        column = width - 1 - chain
        first = next((cycle for cycle in sorted(observed) if observed[cycle][column] in "01"), None)
        compared = 0
        wrong = 0
        for cycle in range(flops, cycles):
            if cycle not in observed:
                continue
            compared += 1
            value = observed[cycle][column]
            if value not in "01" or int(value) != patterns[chain][cycle - flops] ^ inverts:
                wrong += 1
        problems = []
        if first != flops:
            problems.append("wrong length")
            faults.append(f"chain {chain}: first known output at cycle {first}, expected after {flops} flops")
        if compared < cycles - flops or wrong:
            problems.append("wrong data")
            faults.append(f"chain {chain}: {wrong} of {compared} shifted bits wrong or unknown "
                          f"({cycles - flops} expected)")
        result = ", ".join(problems) or "shifts"
        print(f"{chain:>5} {flops:>6} {'yes' if inverts else 'no':>7} {str(first):>9} {compared:>8} {wrong:>5}  {result}")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"{arguments.top}: {len(faults)} faults in the scan shift simulation")
        sys.exit(1)
    print(f"{arguments.top}: every chain of {arguments.chains} shifts through its length")


if __name__ == "__main__":
    main()
