# Namchi-RFC

Namchi-RFC is the reference pixel cache of a four-core HEVC/AV1 encoder cluster. Four encoder
cores read 8x4-sample blocks of up to four reference pictures through their own ports; the
cache holds them in a four-way set associative store of four interleaved banks (32 KB of data
each) and fetches missing blocks over a 256-bit AXI4 read master. Software sets picture
geometry, reference bases and per-tile quotas, and flushes reference slots, through an AHB-Lite
slave. The design is built in ASAP7 at 1,066 MHz as the top level `rfc_top` with a crossbar
partition `rfc_xbar` and four instances of one bank partition `rfc_bank`, 36 SRAM macros in all.

<img src="doc/pictures/rfc_top.png" width="300" alt="rfc_top as routed by the clean-checkout sign-off of 5347979: the crossbar on the west beside banks 1 and 2, banks 0 and 3 further west at the north and south, the top's own logic in the east strip, notch at the north-east">

Every level and the release 1.2 ECO give SIGNOFF PASS in one `make signoff` of a clean checkout of
e9f7206, and the project's checks pass there, those of the ECO's top once a fault of the IR
split's script was mended (44f68bd) and `make signoff` was run again in the same tree
(`runs/release-1.2.rst`). This is release 1.2 (see
below): the top of an ECO on the routed top of release 1.1, with the partitions of release 1.1.
The RTL is frozen at c384dbd, with one change since for review row 22 (specification, RTL
freeze), and the testbench is that of 246e263. The ECO's change to the register block and its
tests are patches in `eco/` that the build applies to copies (specification, Release 1.2 ECO).

## Targets and results

Timing is sign-off's, on extracted wires with 5% derates and 28 ps (setup) and 8 ps (hold) of
uncertainty, setup at SS (0.63 V, 100 C) and hold at FF. The top is timed by the partitions'
Liberty views; flat timing links all three routed netlists. Every figure comes from the one
`make signoff` of a clean checkout of e9f7206, and the Run column names the check or the whole
sign-off run that gave it. Rows that name the ECO give the top of release 1.2, and the others
the levels of release 1.1, which release 1.2 keeps but for the top. The runs are recorded in `runs/`, and short excerpts of the whole
sign-off reports are in `runs/signoff/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, rfc_bank | 0.938 ns | setup +36.6 ps, hold +4.7 ps; SIGNOFF PASS | bank whole sign-off, recorded |
| Clock, rfc_xbar | 0.938 ns | setup +24.3 ps, hold +4.4 ps; SIGNOFF PASS | crossbar whole sign-off, recorded |
| Clock, rfc_top | 0.938 ns and hclk 2.5 ns | setup +56.4 ps, hold +7.0 ps; clock skew 38.4 ps, port skew 19.9 ps; SIGNOFF PASS | top whole sign-off, recorded |
| Clock, rfc_top with the ECO | 0.938 ns and hclk 2.5 ns | setup +56.4 ps, hold +7.0 ps; clock skew 38.4 ps, port skew 19.9 ps; SIGNOFF PASS | ECO whole sign-off, recorded |
| ECO, change | at most what the derived change needs: 12 cells added, none removed, 31 nets routed again (goals set before the run) | 12 cells added, none removed, resized or moved, 31 nets routed again; ports, pins, pin order, outline, clock tree and placement of release 1.1 unchanged | ECO whole sign-off, frozen and goals |
| ECO, equivalence | the ECO's netlist equal to the patched RTL and its synthesis | both proved | ECO whole sign-off, equiv and rtl |
| ECO, AHB stall | `ahb_hreadyout` 0 for at most 7 `hclk` cycles in any transfer (interface manual) | held in every run on the patched RTL and the ECO's netlist; a COMMIT or FLUSH during a flush gets the ERROR response | ECO whole sign-off, bench and gatesim |
| Flat timing, both modes | met at SS and FF | setup +27.5 ps, hold +4.7 ps (a bank SRAM input at FF); every bank port positive in all four contexts | `make check-flat-timing` |
| Flat timing with the ECO's top | met at SS and FF | setup +27.5 ps, hold +4.7 ps; least bank port slack 13.5 ps (hold at FF, u_bank1), no port moved by more than 2.9 ps, against 13.5 ps in release 1.1 | `make eco-checks` |
| Clock arrival across levels | mean at the port registers of every level within 30 ps | 10.1 ps at SS, 15.3 ps at FF | `make check-clock-skew` |
| Sustained hit bandwidth | at least 136 GB/s | 136.46 GB/s | bench run workload, every level's sign-off |
| Hit latency, worst bank | at most 10 cycles | 10 cycles | bench run latency, every level's sign-off |
| Bench runs | all pass | every run passes on the RTL and on the final netlists at every level | whole sign-off of each level |
| Coverage and mutants | sign-off's bars | pass at every level | whole sign-off of each level |
| Utilization, rfc_bank | 54%, within 1 point | 54.5% routed (293.76 x 91.26 um core) | `make check-utilization` |
| Utilization, rfc_xbar | 52%, within 1 point | 52.7% routed (48.60 x 181.17 um core, beside u_bank1 and u_bank2 only) | `make check-utilization` |
| Outline | square, 45 x 45 um notch at the north-east; 138,456 um2 at most | 372.096 um square (138,455 um2), notch free of cells and of M1 to M7 (specification, Die outline) | top whole sign-off, goals |
| Channels between partitions | at most 12 um | 11.904 um at most (the outer banks' channel at the west edge) | `make check-channels` |
| SLVT share | at most 28% of cells | bank 2.4%, crossbar 0.7%, top 17.4% | `make check-slvt` |
| Cells, placed | estimates 20,000, 20,000 and 11,000 | bank 16,480, crossbar 24,393, top's own 21,541 (10,812, 17,049 and 8,419 synthesized) | whole sign-off of each level |
| Hold buffers | for the record; crossbar at most 6,000, every level under release 1.0 | bank 1,925, crossbar 5,702, top 3,065 (2,959, 9,398 and 5,273 in release 1.0) | `make report-hold-buffers` |
| Pins | core ports west, core 0 north; AXI, AHB east | as required at all three levels; the groups of u_bank0 and u_bank3 leave the crossbar by its north and south edges | `make check-pins` |
| Layers | partitions to M6, top to M7; M8, M9 power | as required | `make check-layers` |
| Static IR drop | 1.0% in a partition, 2.0% at the top, 3% in all | bank 0.35%, crossbar 0.22%, top 1.45% (VSS; VDD 1.32%), 1.80% added; ECO's top 1.45% (VSS; VDD 1.32%), 1.80% added | whole sign-off of each level; `make check-ir-split`, `make eco-checks` |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged, LVS passes at every level | whole sign-off of each level |
| Scan | every chain shifts | bank 4, crossbar 8 and top 28 chains shift through their lengths on the final netlists, also with the ECO's top | `make check-scan-shift`, `make eco-checks` |
| Reset, four-state | no control output unknown after reset | 0 unknown in 822 clk and 308 hclk samples, RTL and final netlists, and the patched RTL and the ECO's netlist | `make check-reset`, `make eco-checks` |
| Port buffers | a buffer at every switching port | pass at every level; the top buffers each core port in a column at its west edge | whole sign-off of each level |
| Power | for the record | bank 58.1 mW, crossbar 11.6 mW, top 248.8 mW in all, at TT in the workload | whole sign-off of each level |
| Delivered constraints | never looser than each level's own | inputs equal, outputs up to 39.4 ps stricter, every port positive (least 0.7 ps, a bank output's hold at FF), with the ECO's top as with release 1.1's | `make handoff-compare`, after the clean-checkout sign-off |

`signoff/pending` is empty. The thinnest margins are the hold slack at FF (4.4 ps in the crossbar, 4.7 ps in the bank and in flat timing) and the
top's IR drop (1.45% on VSS against 2.0%). The project's own checks run with `make checks`; each fails on its bad
case in `tests/cases/` (`make checks-cases`).

## Release 1.2

Release 1.2 is the commit that brings this section. It is the top of an ECO on the routed top of
release 1.1, with the partitions of release 1.1, and it closes review row 24: a write to COMMIT or
FLUSH during a flush now gets the two-cycle ERROR response at once and has no effect, where
release 1.1 held `ahb_hreadyout` at 0 for the whole flush, at least 515 `clk` cycles. A write
behind a COMMIT still waits, and no transfer holds `ahb_hreadyout` at 0 for more than 7 `hclk`
cycles (interface manual, Commands during a flush; integration notes, AHB port in release 1.2).

The RTL, testbench, constraints, layout scripts and sign-off configurations of release 1.1 are
unchanged, so `make signoff` still builds release 1.1 and signs it off with its recorded figures.
The change is two patches in `eco/`, one to a copy of the register block (two next-state functions,
no register added) and one to a copy of the testbench, whose new tests fail on release 1.1. `make
eco` synthesizes the patched top, derives the change by proving release 1.1's netlist against the
patched RTL (exactly two registers differ), and adds 12 cells and routes 31 nets again on the
routed top with every other cell locked (`eco/layout.tcl`). The design has no spare cells, so this
is an all-layer ECO; the specification says what a metal-only version of the next change would
need. The ECO has its own sign-off configuration, `signoff/rfc_top_eco.toml`, with the top's
locked limits, a `[frozen]` table that keeps ports, pins, pin order, outline, clock tree and
placement of release 1.1, and the change's size as goals. `make signoff` runs it after the three
levels, and `make eco-checks` runs the project's checks on the ECO's top (`runs/eco-1.2.rst`,
`runs/release-1.2.rst`). After the clean-checkout `make signoff`, `signoff run --release` gave
SIGNOFF PASS at every level and for the ECO (rfc_bank 28, rfc_xbar 27, rfc_top 30 and
rfc_top_eco 31 checks passed, record compared), in the same working tree.

The change's design review found no fault in the RTL and eleven in the documents, now corrected,
and the patched bench found one more (design review, section Release 1.2 ECO). Also corrected in
this release: the specification describes the bank's read-data select as built, one five-term
AND-OR for each bit, and the scan reorder record says why the wire of bank chains 2 and 3 grew
threefold and what it costs at shift (`runs/scan-reorder.rst`).

Closed: review row 24, and the two reset cases that release 1.1 left untested (a FLUSH cut short
by `hresetn`, and a core reset that overlaps `hresetn` by one or two `hclk` cycles), which the
patched bench tests with an access in the first cycle after each reset.

Open: review row 23; the thin hold margins, bank port skew and crossbar setup of release 1.1,
which release 1.2 keeps; the three mutants that survive within the bars (two of them at the top,
as in release 1.1); the 0.39 ns that the 7-cycle bound keeps on the crossing, which rests on the
crossing's signed-off maximum delay and not on a simulation with delays; the shift wire of bank
chains 2 and 3, whose better order waits for a layout release; and the SRAM figures, which are
estimates.

## Release 1.1

Release 1.1 is commit e09fa3f. Its RTL, testbench, constraints, layout
scripts and sign-off configuration are those of 5347979, and the commits after it change only
documents, run records, the committed sign-off figures and a power column of the hold buffer
census. One `make signoff` of a clean checkout of 5347979 gave SIGNOFF PASS at every level with
the project's checks passing, and `signoff run --release` then gave SIGNOFF PASS at every level
(rfc_bank 28, rfc_xbar 27 and rfc_top 30 checks passed, record compared), in the same working
tree (`runs/release-1.1.rst`). The release recovers area and power in the layout: the RTL, the
testbench, the budget set and the die are those of release 1.0. To rebuild release 1.1, check out
e09fa3f into a clean working tree and run `make signoff` there. From release 1.2 on, the same
command also rebuilds release 1.1's levels, whose top is `build/flow/rfc_top/`, before the ECO.

What changed from 1.0:

- Each scan chain is ordered again once the clock tree is built, so that its shift hops stay
  under one leaf buffer (`runs/scan-reorder.rst`). The scan class of hold buffers fell from
  1,276, 4,544 and 2,384 to 34, 62 and 50 (bank, crossbar, top).
- The hold margins of the repair and global-route stages are 7 ps instead of 10, set from an
  end-by-end correlation of the flow's hold against sign-off's (`runs/hold-margin-correlation.rst`,
  `make report-hold-correlation`). The routed margin stays at 5 ps.
- The crossbar's outline follows the present flow's growth (15%, not 28%). The top's M5 straps
  bar every width in the utilization band at full height, so the crossbar keeps its width of
  48.60 um and is 181.17 um tall, 3.4 um short of u_bank1's top edge, and each bank's crossbar
  group takes the lower 84 um of its west edge (`runs/crossbar-utilization.rst`).
- The clock tree stage moves the leaf buffer of an SRAM that the tree hangs beside clock gates
  next to the nearest ungated register leaf, and the top's channel rows keep 0.2 um from the
  partitions.
- `make check-utilization` holds a whole-percent target to 1 point instead of 3, and fails on
  the released crossbar's 49.5% (its bad case is in `make checks-cases`).
- The hold buffer census gives each class's area and its power in sign-off's workload.
- CI installs make, Python 3 and Verilator from the distribution when the image lacks them.

Hold buffers, 1.0 against 1.1: 2,959 to 1,925 in the bank, 9,398 to 5,702 in the crossbar and
5,273 to 3,065 in the top, 511 um2 fewer, with 7,162 fewer placed cells (`runs/release-1.1.rst`).
The bank's global-route overflow (2,401 tracks in 1.1, 1,279 in 1.0) lies over the macros of way
1, where the router keeps 22% of the tracks in reserve and the read data crosses a macro twice.
Detailed routing lays the same wires there with 0 markers, and no change was kept
(`runs/bank-global-route.rst`).

Closed: every target in the table above, with `signoff/pending` empty, the crossbar's 52%
among them, and every fault of the design review but rows 23 and 24.

Open:

- Review rows 23 (stale waiters on an AXI ID that is not outstanding) and 24 (`ahb_hreadyout`
  held low for a whole flush) stay open; the integration notes say what the SoC must do.
- The hold slack at FF is thin (4.4 ps in the crossbar, 4.7 ps in the bank and in flat timing),
  and the delivered constraints leave a bank output 0.7 ps of hold at FF. The bank's port
  registers lie within 21.6 ps of their mean (14.7 ps in 1.0), against sign-off's 30 ps.
- The top's partition-pin class of hold buffers grew from 857 to 1,211, on paths that keep 77 ps
  of hold on average; its cause at the top's global route was not looked into again.
- The port-input class of hold buffers was not changed: it follows from the 10% spread of early
  and late clock arrival over the insertion delay, which the reference register's input delay
  pays in full (`runs/hold-classes.rst`).
- The netlist selects each bank's read data in one four-way gate for each bit rather than way by
  way as the data passes each pair, so the read data of ways 0 and 1 crosses a macro twice
  (`runs/bank-global-route.rst`). The RTL was not changed.
- Three mutants survive the mutation check within its bars (rfc_xbar 1, rfc_top 2). They are
  argued from the documents to make no difference at the ports under legal stimulus, which is
  reasoning and not a proof (`runs/bench-survivors.rst`). A FLUSH cut short by `hresetn`, and a
  core reset that overlaps `hresetn` by one or two `hclk` cycles, are not tested (design review,
  row 22).
- The SRAM macros have typical timing views only, so the figures that rest on them are estimates
  (integration notes, Estimates).

## Release 1.0

Release 1.0 is commit 0598a82. Its RTL, testbench, constraints, layout scripts and sign-off
configuration are those of ddaf13c, on which one `make signoff` of a clean checkout gave SIGNOFF
PASS at every level with the project's checks passing, and `signoff run --release` then passed
at every level (`runs/release.rst`). To rebuild it, check out 0598a82 into a clean working tree
and run `make signoff` there; its figures were bank setup +57.1 ps and hold +5.1 ps, crossbar
+44.6 and +4.3 ps, top +37.2 and +6.9 ps, with the crossbar at 49.5% on a 54.00 x 184.68 um
outline, and 2,959, 9,398 and 5,273 hold buffers.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, at every level, the sign-off checks lock, design, bench, coverage and mutants, and for
the release 1.2 ECO lock, design, bench and mutants on the patched copies (`make eco-sources`); the
bank's flow through global placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies; the equivalence proof of that netlist
against the RTL; the floorplan and scan check on the placed bank and on a bad case that it must
reject; and the early constraint check of every level. It ends with a line `N passed, N failed`.

The RTL is frozen at c384dbd; from then on an RTL change needs a reason from a report, a review
or a failing test (specification, section RTL freeze).

    make signoff

builds every level to GDS with its hand-off views, runs the whole sign-off of both partitions and
then of the top with `--record` (a level's passed run is taken again while its inputs and
configuration are unchanged), then builds the release 1.2 ECO on that top (`make eco`) and runs
its whole sign-off, and then the project's own checks (`make checks`): flat timing, clock arrival
across levels, scan shift, the four-state reset check, utilization, SLVT share, pin sides,
channels, layers, the IR split and the top's power sources against the bumps of its power grid,
and on the ECO's top (`make eco-checks`) flat timing with the slack at every bank port against
release 1.1's, scan shift, the reset check on the patched RTL and the ECO's netlist, the IR split,
pins, layers and channels. Each check fails on its bad case in `tests/cases/` (`make
checks-cases`). From a clean checkout of e9f7206 it took 2 hours 9 minutes on fifteen cores,
beside the release runs of the levels that had passed, and 5 minutes more to run the checks again
after a fix of the IR split (`runs/release-1.2.rst`).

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
power-sources` writes the top's bump points into its sign-off configuration; `make
report-hold-correlation` compares each level's hold slack, end by end, with its sign-off run;
`make model` runs the two protocol models (outside CI); `make eco` builds the release 1.2 ECO under
`build/eco/` from release 1.1's routed top, `make eco-checks` runs the checks on it, and `make
handoff` also writes the views of release 1.2 under `build/eco/handoff/`, the ECO's top beside the
partitions' views of release 1.1, which `make handoff-compare` compares as well.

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
| `eco/` | the release 1.2 ECO: RTL and testbench patches, its design file, layout script and make rules |
