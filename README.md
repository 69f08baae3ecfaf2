# Namchi-RFC

Namchi-RFC is the reference pixel cache of a four-core HEVC/AV1 encoder cluster. Four encoder
cores read 8x4-sample blocks of up to four reference pictures through their own ports; the
cache holds them in a four-way set associative store of four interleaved banks (32 KB of data
each) and fetches missing blocks over a 256-bit AXI4 read master. Software sets picture
geometry, reference bases and per-tile quotas, and flushes reference slots, through an AHB-Lite
slave. The design is built in ASAP7 at 1,066 MHz as the top level `rfc_top` with a crossbar
partition `rfc_xbar` and four instances of one bank partition `rfc_bank`, 36 SRAM macros in all.

<img src="doc/pictures/rfc_top.png" width="300" alt="rfc_top placed at c384dbd, on the first crossbar strip: crossbar on the west, four banks in one column, the top's own logic in the east strip, notch at the north-east">

The design is **not signed off**. Both partitions give SIGNOFF PASS on their own (whole runs
with their records, routed databases of 6462d41), but the crossbar routes only at about half
its target utilization. The top has been routed to GDS on the wider crossbar; its whole
sign-off has not been run, and the project's checks of flat timing, skew across levels, layers
and the IR split do not pass yet.

## Targets and results

Timing figures are setup slack at SS (0.63 V, 100 C) after detailed placement, with ideal
clocks, scan flops, clock gates, 5% derates and 28 ps of uncertainty; they rest on the SRAMs'
typical-only views and, at the top, on placement-stage views of the partitions, so they are
estimates. Each figure names the run that made it; the runs are recorded in `runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Clock, rfc_bank | 0.938 ns | routed: setup +18.2 ps, hold +9.1 ps (FF); SIGNOFF PASS | bank whole sign-off with record, 6462d41 |
| Clock, rfc_xbar | 0.938 ns | routed: setup +41.1 ps, hold +6.8 ps (FF); SIGNOFF PASS | crossbar whole sign-off with record, 6462d41 |
| Clock, rfc_top (own logic) | 0.938 ns and hclk 2.5 ns | placed: setup +41.7 ps | top placement, c384dbd |
| Sustained hit bandwidth | at least 136 GB/s | 136.46 GB/s | bench run workload, e94a77d |
| Hit latency, worst bank | at most 10 cycles | 10 cycles | bench run latency, e94a77d |
| Bench runs | all pass | 12 of 12 pass, RTL; 24 of 24 gate-level runs at the bank | CI at 6462d41; bank whole sign-off |
| Mutants, every level | 26 of 30, 14 of 20 control | passed at every level (bank and top 30 of 30) | CI at 6462d41 |
| Utilization, rfc_bank | 54% | 53.5% placed (293.76 x 91.26 um core) | bank placement, c384dbd |
| Utilization, rfc_xbar | 52% | **27.2%** placed: the strip routes only at 41.418 um; at 22.19 um (50.4%) global routing overflowed by 24,437 tracks | crossbar to GDS, 6462d41 |
| Outline | square, 45 x 45 um notch at the north-east | 390.5 um square on the 41.418 um crossbar (371.3 um on the first, narrower one), notch free of cells and of M1 to M7 | top to GDS, 0c68e68 |
| Channels between partitions | at most 12 um | 2.17 um at most | channel check on the routed top, 0c68e68 |
| SLVT share | at most 28% of cells | bank 2.8%, crossbar 0.8%, top 0.1% | SLVT check on the placements |
| Cells, rfc_bank | estimate 20,000 | 10,812 synthesized at MISS_DEPTH 16 | first synthesis; bank whole sign-off |
| Cells, rfc_xbar | estimate 20,000 | 17,049 synthesized | first synthesis |
| Cells, rfc_top own | estimate 11,000 | 12,971 placed | top placement, c384dbd |
| Pins | core ports west, core 0 north; AXI, AHB east | as required at all three levels | pin check on the placements |
| Layers | partitions to M6, top to M7; M8, M9 power | partitions routed to M6 | layer check waits for the top's routing |
| Static IR drop | 1.0% in a partition, 2.0% at the top | bank 0.21%, crossbar 0.20% | whole sign-off of each, 6462d41 |
| Power | for the record | bank 58.5 mW, crossbar 12.7 mW at TT in the workload | whole sign-off of each, 6462d41 |
| Hold at SS and FF | met | bank +9.1 ps, crossbar +6.8 ps at FF | whole sign-off of each, 6462d41 |

Open items stand in `signoff/pending` with their figures. The main ones: the crossbar's
utilization (about 1,400 nets cross the middle of the hub, so the strip routes only at about
41 um), the top's hold at the crossbar's core inputs, its port buffers and its whole sign-off,
and the checks that wait for them (flat timing with extracted wires, skew across levels, layers,
IR split). The project's own checks run with `make checks`; each fails on its bad case in
`tests/cases/` (`make checks-cases`).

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
