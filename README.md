# Namchi-RFC

Namchi-RFC is the reference pixel cache of a four-core HEVC/AV1 encoder cluster. Four encoder
cores read 8x4-sample blocks of up to four reference pictures through their own ports; the
cache holds them in a four-way set associative store of four interleaved banks (32 KB of data
each) and fetches missing blocks over a 256-bit AXI4 read master. Software sets picture
geometry, reference bases and per-tile quotas, and flushes reference slots, through an AHB-Lite
slave. The design is built in ASAP7 at 1,066 MHz as the top level `rfc_top` with a crossbar
partition `rfc_xbar` and four instances of one bank partition `rfc_bank`, 36 SRAM macros in all.

<img src="doc/pictures/rfc_top.png" width="300" alt="rfc_top as routed by the clean-checkout sign-off of ddaf13c: the crossbar on the west beside banks 1 and 2, banks 0 and 3 further west at the north and south, the top's own logic in the east strip, notch at the north-east">

Every level gives SIGNOFF PASS, and the project's own checks pass, in one `make signoff` of a
clean checkout of ddaf13c (`runs/release.rst`). This is release 1.0 (see below). Since then
the bench has two more cases, aimed at the mutants that survived 1.0 (`runs/bench-survivors.rst`),
and one `make signoff` of a clean checkout of 246e263 again gave SIGNOFF PASS at every level,
with the checks passing and every figure of the table unchanged.
The RTL is frozen at c384dbd, with one change since for review row 22 (specification, RTL
freeze).

## Targets and results

Timing is sign-off's, on extracted wires with 5% derates and 28 ps (setup) and 8 ps (hold) of
uncertainty, setup at SS (0.63 V, 100 C) and hold at FF. The top is timed by the partitions'
Liberty views; flat timing links all three routed netlists. Every figure comes from the one
`make signoff` of a clean checkout of ddaf13c, which rebuilt the layout of afb714c to the last
digit, and the Run column names the check or the whole sign-off run that gave it. The runs are
recorded in `runs/`, and short excerpts of the whole sign-off reports are in `runs/signoff/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, rfc_bank | 0.938 ns | setup +57.1 ps, hold +5.1 ps; SIGNOFF PASS | bank whole sign-off, recorded |
| Clock, rfc_xbar | 0.938 ns | setup +44.6 ps, hold +4.3 ps; SIGNOFF PASS | crossbar whole sign-off, recorded |
| Clock, rfc_top | 0.938 ns and hclk 2.5 ns | setup +37.2 ps, hold +6.9 ps; clock skew 29.0 ps, port skew 13.7 ps; SIGNOFF PASS | top whole sign-off, recorded |
| Flat timing, both modes | met at SS and FF | setup +36.8 ps, hold +4.3 ps (a crossbar scan input at FF); every bank port positive in all four contexts | `make check-flat-timing` |
| Clock arrival across levels | mean at the port registers of every level within 30 ps | 17.2 ps at SS, 12.8 ps at FF | `make check-clock-skew` |
| Sustained hit bandwidth | at least 136 GB/s | 136.46 GB/s | bench run workload, every level's sign-off |
| Hit latency, worst bank | at most 10 cycles | 10 cycles | bench run latency, every level's sign-off |
| Bench runs | all pass | every run passes on the RTL and on the final netlists at every level | whole sign-off of each level |
| Coverage and mutants | sign-off's bars | pass at every level | whole sign-off of each level |
| Utilization, rfc_bank | 54% | 54.6% routed (293.76 x 91.26 um core) | `make check-utilization` |
| Utilization, rfc_xbar | 52% | 49.5% routed (54.00 x 184.68 um core, beside u_bank1 and u_bank2 only) | `make check-utilization` |
| Outline | square, 45 x 45 um notch at the north-east; 138,456 um2 at most | 372.096 um square (138,455 um2), notch free of cells and of M1 to M7 (specification, Die outline) | top whole sign-off, goals |
| Channels between partitions | at most 12 um | 11.904 um at most (the outer banks' channel at the west edge) | `make check-channels` |
| SLVT share | at most 28% of cells | bank 2.2%, crossbar 0.6%, top 16.9% | `make check-slvt` |
| Cells, placed | estimates 20,000, 20,000 and 11,000 | bank 17,155, crossbar 28,143, top's own 24,278 (10,812, 17,049 and 8,419 synthesized) | whole sign-off of each level |
| Hold buffers | for the record | bank 2,959, crossbar 9,398, top 5,273 (4,363, 12,850 and 8,160 before the one flow and the missed-only hold repair) | `make report-hold-buffers` |
| Pins | core ports west, core 0 north; AXI, AHB east | as required at all three levels; the groups of u_bank0 and u_bank3 leave the crossbar by its north and south edges | `make check-pins` |
| Layers | partitions to M6, top to M7; M8, M9 power | as required | `make check-layers` |
| Static IR drop | 1.0% in a partition, 2.0% at the top, 3% in all | bank 0.29%, crossbar 0.24%, top 1.63% (VSS; VDD 1.31%) | whole sign-off of each level; `make check-ir-split` |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged, LVS passes at every level | whole sign-off of each level |
| Scan | every chain shifts | bank 4, crossbar 8 and top 28 chains shift through their lengths on the final netlists | `make check-scan-shift` |
| Reset, four-state | no control output unknown after reset | 0 unknown in 822 clk and 308 hclk samples, RTL and final netlists | `make check-reset` |
| Port buffers | a buffer at every switching port | pass at every level; the top buffers each core port in a column at its west edge | whole sign-off of each level |
| Power | for the record | bank 58.1 mW, crossbar 11.6 mW, top 248.8 mW in all, at TT in the workload | whole sign-off of each level |
| Delivered constraints | never looser than each level's own | inputs equal, outputs up to 61.1 ps stricter, every port positive (least 4.6 ps, crossbar hold at FF) | `make handoff-compare`, after the clean-checkout sign-off |

`signoff/pending` is empty. The thinnest margins are the hold slack at FF (4.3 ps in the
crossbar, flat and alone) and the top's IR drop on VSS (1.63% against 2.0%). The project's own
checks run with `make checks`; each fails on its bad case in `tests/cases/` (`make
checks-cases`).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL, testbench, constraints, layout scripts and
sign-off configuration are those of ddaf13c, on which one `make signoff` of a clean checkout
gave SIGNOFF PASS at every level, with the project's checks passing, in 88 minutes on fifteen
cores. The later commits change only documents, run records, the writer of the delivered
constraints and the new comparison of them (`make handoff-compare`, with its bad case in
`make checks-cases`), none of which the layout or sign-off reads. `signoff run --release` then
gave SIGNOFF PASS at every level (rfc_bank 28, rfc_xbar 27 and rfc_top 30 checks passed), and
the record of each run is in `runs/release.rst`.

The release holds the RTL of the three levels, the cluster testbench with its reference model,
the two protocol models, the constraints of both modes, the layout flow from synthesis to GDS
with its ECO stage, the sign-off configuration, the project's checks, and `make handoff`, which
builds the views that chip integration receives (`doc/integration.rst`).

Closed: every target in the table above, with `signoff/pending` empty, and every fault of the
design review but rows 23 and 24.

Open:

- Crossbar utilization is 49.5% against the specification's 52%. The crossbar is 54.00 um wide
  so that the top's M5 strap pairs keep 1.0 um from its east edge, and hold repair now pads only
  the endpoints that miss their margin.
- Review rows 23 (stale waiters on an AXI ID that is not outstanding) and 24 (`ahb_hreadyout`
  held low for a whole flush) stay open; the integration notes say what the SoC must do.
- The hold slack at FF is thin: 4.3 ps in the crossbar and 5.1 ps in the bank.
- Four mutants survive the mutation check within its bars (rfc_bank 1, rfc_xbar 1, rfc_top 2).
  Since 1.0 a new case of the latency run catches the bank's. The other three are argued from
  the documents to make no difference at the ports under legal stimulus, which is reasoning and
  not a proof (`runs/bench-survivors.rst`).
  A FLUSH cut short by `hresetn`, and a core reset that overlaps `hresetn` by one or two `hclk`
  cycles, are not tested (design review, row 22).
- The SRAM macros have typical timing views only, so the figures that rest on them are estimates
  (integration notes, Estimates).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, at every level, the sign-off checks lock, design, bench, coverage and mutants; the
bank's flow through global placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies; the equivalence proof of that netlist
against the RTL; the floorplan and scan check on the placed bank and on a bad case that it must
reject; and the early constraint check of every level. It ends with a line `N passed, N failed`.

The RTL is frozen at c384dbd; from then on an RTL change needs a reason from a report, a review
or a failing test (specification, section RTL freeze).

    make signoff

builds every level to GDS with its hand-off views, runs the whole sign-off of both partitions and
then of the top with `--record` (a level's passed run is taken again while its inputs and
configuration are unchanged), and then the project's own checks (`make checks`): flat timing,
clock arrival across levels, scan shift, the four-state reset check, utilization, SLVT share, pin
sides, channels, layers, the IR split and the top's power sources against the bumps of its
power grid. Each check fails on its bad case in `tests/cases/` (`make checks-cases`). From a
clean checkout it took 88 minutes on fifteen cores, 83 of them in the three whole sign-off runs
(`runs/release.rst`).

Other targets: `make bank-detail`, `make xbar-detail` and `make top-detail` take a level through
detailed placement, and `make bank-gds`, `make xbar-gds` and `make top-gds` to GDS (each stage
saves its database under `build/flow/LEVEL/` and is redone only when the content of its inputs
changes); `make bank-handoff xbar-handoff` write the partitions' GDS, abstracts, timing views,
netlists and parasitics for the top; `make handoff` writes the views that chip integration
receives under `build/handoff/` (for each partition and the assembled top: GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and the SDC of each mode with the mean clock arrivals resolved into
numbers, and `budgets.csv`, the partitions' port budgets read from their constraints; see the
integration notes, `doc/integration.rst`); `make handoff-compare` times every port of each level with its own constraints and with the delivered ones, in both modes at SS, TT and FF, and fails where a delivered set leaves a port negative or unconstrained; `make signoff-excerpts` writes the excerpts of the last
whole sign-off reports under `runs/signoff/`; `make doc-pictures` redraws the pictures; `make
report-hold-buffers` counts each level's hold buffers by the ends that they pad; `make
power-sources` writes the top's bump points into its sign-off configuration; `make model` runs
the two protocol models (outside CI).

The project needs:

- `signoff`, the machine's sign-off command, configured in `signoff/`; only SIGNOFF PASS is
  signed off;
- the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names, with
  their versions and the steps each one runs;
- OpenROAD (pictures and the floorplan check), ImageMagick (pictures), Verilator, GNU make and
  Python 3;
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
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration and limits of each level, and the pending list |
| `doc/` | specification, interface manual, integration notes, design review table |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |
