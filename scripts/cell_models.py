#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    # physical cells (taps, fillers, decaps) have empty models of their own
    sources = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(arguments.kit, "empty.v"))
    if not sources:
        sys.exit(f"no cell models in {arguments.kit}")

    primitives = {}
    modules = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        # the kit models the regular threshold only; the other flavours share its function
        for flavour in FLAVOURS:
            for body in modules:
                out.write("`celldefine\n")
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body) + "\n")
                out.write("`endcelldefine\n\n")
    print(f"{len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives: {arguments.output}")


if __name__ == "__main__":
    main()
