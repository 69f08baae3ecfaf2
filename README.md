# Namchi-RFC

Namchi-RFC is the reference pixel cache of a four-core HEVC/AV1 encoder cluster. Four encoder
cores read 8x4-sample blocks of up to four reference pictures through their own ports; the
cache holds them in a four-way set associative store of four interleaved banks (32 KB of data
each) and fetches missing blocks over a 256-bit AXI4 read master. Software sets picture
geometry, reference bases and per-tile quotas, and flushes reference slots, through an AHB-Lite
slave. The design is built in ASAP7 at 1,066 MHz as the top level `rfc_top` with a crossbar
partition `rfc_xbar` and four instances of one bank partition `rfc_bank`, 36 SRAM macros in all.

<img src="doc/pictures/rfc_top.png" width="300" alt="rfc_top placed: crossbar strip on the west, four banks in one column, the top's own logic in the east strip, notch at the north-east">

The design is **not signed off**. Every level has been placed on its designed floorplan from
the full-size RTL; clock trees, routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

Timing figures are setup slack at SS (0.63 V, 100 C) after detailed placement, with ideal
clocks, scan flops, clock gates, 5% derates and 28 ps of uncertainty; they rest on the SRAMs'
typical-only views and, at the top, on placement-stage views of the partitions, so they are
estimates. Each figure names the run that made it; the runs are recorded in `runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock, rfc_bank | 0.938 ns | WNS +55.5 ps, TNS 0 (placed) | bank placement, c384dbd |
| Clock, rfc_xbar | 0.938 ns | WNS +66.7 ps, TNS 0 (placed) | crossbar placement, c384dbd |
| Clock, rfc_top (own logic) | 0.938 ns and hclk 2.5 ns | WNS +41.7 ps, TNS 0 (placed) | top placement, c384dbd |
| Sustained hit bandwidth | at least 136 GB/s | 136.46 GB/s | bench run workload, c384dbd |
| Hit latency, worst bank | at most 10 cycles | 10 cycles | bench run latency, c384dbd |
| Bench runs | all pass | 12 of 12 pass | sign-off bench at each level, c384dbd |
| Mutants, every level | 26 of 30, 14 of 20 control | passed at each level | sign-off mutants, see runs/ |
| Utilization, rfc_bank | 54% | 53.5% (293.76 x 91.26 um core) | bank placement, c384dbd |
| Utilization, rfc_xbar | 52% | 50.4% (22.19 x 371.25 um core); does not route at this width | crossbar placement and route trials |
| Outline | square, 45 x 45 um notch at the north-east | 371.3 um square, notch kept free of cells and of M1 to M7 | top placement, c384dbd |
| Channels between partitions | at most 12 um | 2.05 um | floorplan check, top |
| SLVT share | at most 28% of cells | bank 2.7%, crossbar 0.9%, top 0.1% | placements, c384dbd |
| Cells, rfc_bank | estimate 20,000 | 10,821 synthesized, 14,055 placed | first synthesis, MISS_DEPTH 16 |
| Cells, rfc_xbar | estimate 20,000 | 17,049 synthesized, 19,367 placed | first synthesis |
| Cells, rfc_top own | estimate 11,000 | 12,971 placed | top placement |
| Pins | core ports west, core 0 north; AXI, AHB east | as required | floorplan check |
| Layers | partitions to M6, top to M7; M8, M9 power | set in the flow; not yet routed | floorplan check |
| Static IR drop | 1.0% in a partition, 2.0% at the top | not run | |
| Hold at SS and FF | met | not timed before the clock tree | |

Open items stand in `signoff/pending` with their figures. The main ones: the crossbar does not
route at its 52% utilization (about 1,400 nets cross the middle of the 22 um strip against about
1,000 vertical tracks; a 40 um strip routes in a trial), the clock trees, routing, GDS and the
whole sign-off of every level, the flat timing across the hierarchy, and the project's own
scripts of the second milestone (scan shift simulation, four-state reset check, IR split).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, at every level, the sign-off checks lock, design, bench and mutants; the bank's flow
through global placement with its checks for unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies; the equivalence proof of that netlist against the RTL;
the floorplan and scan check on the placed bank and on a bad case that it must reject; and the
early constraint check of every level. It ends with a line `N passed, N failed`.

Other targets: `make bank-detail`, `make xbar-detail` and `make top-detail` take a level through
detailed placement (each stage saves its database under `build/flow/LEVEL/` and is redone only
when the content of its inputs changes); `make bank-views xbar-views` write the partitions'
abstracts and timing views for the top; `make doc-pictures` redraws the pictures; `make model`
runs the two protocol models (outside CI).

The project needs:

- `signoff`, the machine's sign-off command, configured in `signoff/`; only SIGNOFF PASS is
  signed off;
- the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names, with
  their versions and the steps each one runs;
- OpenROAD (pictures and the floorplan check), Verilator, GNU make and Python 3;
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`;
- Debian's `rumur` for `make model`.

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (SRAM, clock gate and synchronizer wrappers), `bank/`, `xbar/`, `top/` |
| `tb/` | cluster testbench and its reference model |
| `model/` | Murphi models of the messages and of the bank pipeline |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | floorplan, power grid, scan, placement and view scripts by stage, and each level's settings |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | the floorplan and scan check and the CI driver |
| `signoff/` | sign-off configuration and limits of each level, and the pending list |
| `doc/` | specification, interface manual, design review table |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |
