# Namchi-RFC

Namchi-RFC is the reference pixel cache of a four-core HEVC/AV1 encoder cluster. Four encoder
cores read 8x4-sample blocks of up to four reference pictures through their own ports; the
cache holds them in a four-way set associative store of four interleaved banks (32 KB of data
each) and fetches missing blocks over a 256-bit AXI4 read master. Software sets picture
geometry, reference bases and per-tile quotas, and flushes reference slots, through an AHB-Lite
slave. The design is built in ASAP7 at 1,066 MHz as the top level `rfc_top` with a crossbar
partition `rfc_xbar` and four instances of one bank partition `rfc_bank`, 36 SRAM macros in all.

<img src="doc/pictures/rfc_top.png" width="300" alt="rfc_top as routed by the clean-checkout sign-off of 75dc276: the crossbar on the west beside banks 1 and 2, banks 0 and 3 further west at the north and south, the top's own logic in the east strip, notch at the north-east">

This is release 1.5. The register crossing no longer gives a core side that holds a set the
reset values after a reset of both domains, and the top is laid out again from that RTL. Every
level gives SIGNOFF PASS in one `make signoff` of a clean checkout of 75dc276, where the
project's checks pass, and again in `signoff run --release`; `make handoff` and `make
handoff-compare` ran in the same tree (`runs/release-1.5.rst`).

## Targets and results

Timing is sign-off's, on extracted wires with 5% derates and 28 ps (setup) and 8 ps (hold) of
uncertainty, setup at SS (0.63 V, 100 C) and hold at FF. The top is timed by the partitions'
Liberty views; flat timing links all three routed netlists. Every figure comes from the
clean-checkout `make signoff` of 75dc276 and the runs that followed it in the same tree, and the
Run column names the check or the whole sign-off run that gave it. Short excerpts of the
whole sign-off reports are in `runs/signoff/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, rfc_bank | 0.938 ns | setup +20.6 ps, hold +4.2 ps; SIGNOFF PASS | bank whole sign-off, recorded; release run |
| Clock, rfc_xbar | 0.938 ns | setup +15.8 ps, hold +4.2 ps; SIGNOFF PASS | crossbar whole sign-off, recorded; release run |
| Clock, rfc_top | 0.938 ns and hclk 2.5 ns | setup +44.9 ps, hold +8.0 ps; clock skew 26.3 ps, port skew 9.3 ps (at most 46.9 ps); SIGNOFF PASS | top whole sign-off, recorded; release run |
| Flat timing, both modes | met at SS and FF | setup +39.9 ps, hold +4.2 ps (a bank SRAM input at FF); every bank port compared with release 1.1 in all four contexts | `make check-flat-timing`, `make check-port-slack` |
| Clock arrival across levels | mean at the port registers of every level within 30 ps | 15.9 ps at SS, 13.8 ps at FF | `make check-clock-skew` |
| Sustained hit bandwidth | at least 136 GB/s | 136.46 GB/s | bench run workload, every level's sign-off |
| Hit latency, worst bank | at most 10 cycles | 10 cycles | bench run latency, every level's sign-off |
| Bench runs, coverage and mutants | all pass; sign-off's bars | pass at every level on the RTL and the final netlists; survivors: crossbar 103, top 97 and 103, the same mutants as in release 1.2 | whole sign-off of each level |
| Utilization, rfc_bank | 54%, within 1 point | 54.5% routed (293.76 x 91.26 um core) | `make check-utilization` |
| Utilization, rfc_xbar | 52%, within 1 point | 51.5% routed (46.22 x 184.68 um core) | `make check-utilization` |
| Outline | square, 45 x 45 um notch at the north-east; 138,456 um2 at most | 372.096 um square (138,455 um2) | top whole sign-off |
| Channels, SLVT share, pins, layers | specification | pass | `make checks` |
| Cells, placed | estimates 20,000, 20,000 and 11,000 | bank 16,879, crossbar 21,960, top's own 20,958, spares and their ties included | whole sign-off of each level |
| Spare cells | about 0.5% to 1% of each level's cells | 136 (0.81%), 204 (0.93%), 136 (0.65%) | `make report-spares` |
| Hold buffers | crossbar at most 4,000; none above release 1.1 (1,925, 5,702, 3,065); area 15% below 1.1 | bank 1,644 (131.3 um2, -20%), crossbar 2,985 (205.0 um2, -58%), top 2,419 (170.3 um2, -32%) | `make report-hold-buffers` |
| Static IR drop | 1.0% in a partition, 2.0% at the top | bank 0.30%, crossbar 0.29%, top 1.44% | whole sign-off of each level; `make check-ir-split` |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged, LVS passes at every level | whole sign-off of each level |
| Scan | every chain shifts | bank 4, crossbar 8 and top 28 chains shift through their lengths on the final netlists | `make check-scan-shift` |
| Reset, four-state | no control output unknown after reset | 0 unknown in 848 clk and 318 hclk samples, after both resets held for 12 hclk cycles at power-up | `make check-reset` |
| Power | for the record | bank 58.0 mW, crossbar 10.8 mW, top 247.3 mW in all, at TT in the workload | whole sign-off of each level |

`signoff/pending` is empty. The project's own checks run with `make checks`; each fails on its bad
case in `tests/cases/` (`make checks-cases`).

## Release 1.5

Release 1.5 is commit 75dc276, with the documents and records of the commits after it up to the
one that brings this section.

What changed:

- The register crossing (rfc_cfg_cdc) decides the reload after a cold reset once no send has
  been in flight for two `hclk` edges. A core side without a set gets the reset values, and one
  that holds a set keeps it, where release 1.4 sent it the reset values and the banks then served
  lines cached under its old set (specification, Resets). The bench run cold_lines served 144
  stale lines in 12 of 160 rounds on the RTL of release 1.4 and none on this one.
- The interface manual says when the fetch starts with `rst_n` released first, that an `hresetn`
  falling less than 10 ns after `rst_n` rises counts as overlapping the core reset, and that a
  core reset within 0.6 ns of the fall of `hresetn` can take the last committed set.
- The top is laid out again from that RTL with the flow of release 1.4. Its ECO hook now also
  keeps the `clk` outputs 15 ps and the AXI read data inputs 5 ps further from the hold bar,
  because flat timing, whose port reference is a bank register, read `axi_araddr` at -1.9 ps at
  FF. The ECO inserted 1,282 hold buffers, so the top carries 2,419 (`runs/release-1.5.rst`).
- The partitions are built again from unchanged files and give the layouts of release 1.3.

Open:

- The bank's chains 1 to 3 are 9%, 14% and 16% longer than in release 1.0 (chain 0 is shorter),
  and its scan class of hold buffers is 58 against 34 in release 1.1, because the shorter
  hops between clock gates need hold buffers. The aim of both was missed after the orders that
  `runs/scan-reorder.rst` gives.
- The crossbar's outline changed in width, not in height: at full width no height between the
  bank's pins and the held outline brings it into its band (`runs/crossbar-utilization.rst`).
- The hold slack at FF is thin in the partitions (bank and crossbar 4.2 ps, flat timing 4.2 ps at
  a bank SRAM input), and their setup margins are lower than in release 1.1 (bank +20.6 ps
  against +36.6, crossbar +15.8 against +24.3).
- Review row 23 (stale waiters on an AXI ID that is not outstanding) stays open; the integration
  notes say what the SoC must do.
- Three mutants survive the mutation check within its bars (rfc_xbar 103, rfc_top 97 and 103).
  They are argued from the documents to make no difference at the ports under legal stimulus,
  which is reasoning and not a proof (`runs/bench-survivors.rst`, `runs/release-1.5.rst`).
- The 0.39 ns that the 7-cycle bound of the AHB stall keeps on the crossing rests on the
  crossing's signed-off maximum delay and not on a simulation with delays. The crossing's reset
  handling is argued from synchronizer delays in the specification and tested at zero delay in
  the bench, not in a simulation with delays.
- A core reset that begins within 0.6 ns of the fall of `hresetn` can still take a set while
  `hresetn` is 0, because the core side sees the AHB reset through a synchronizer
  (specification, Resets). It keeps that set, which is the last committed one.
- The testbench's response monitor does not accept a request in flight at a COMMIT that is
  clamped with one set and addressed with the other, which the interface manual allows, so
  cold_lines keeps its lines inside both pictures (`runs/release-1.5.rst`).
- The arrival spread across levels rose from 9.5 to 15.9 ps at SS with the new top, and the
  top's hold buffers from 1,976 to 2,419; neither was traced beyond the ECO's added budgets.
  At the top's ends within 10 ps of the bar, sign-off reads up to 12.4 ps less hold at FF than
  the flow (`make report-hold-correlation`), which the ECO's 5 ps margin does not cover; the
  sign-off figures pass regardless.
- The SRAM macros have typical timing views only, so the figures that rest on them are estimates
  (integration notes, Estimates).

## Earlier releases

Release 1.4 is commit 29080cc, which lays out the top again with a register crossing that keeps
its request toggle through a reset of both domains and takes no set while `hresetn` is 0 after a
core reset. To rebuild it, check out 29080cc into a clean working tree and run `make signoff`
there (`runs/release-1.4.rst`).

Release 1.3 is commit 7da3f39, which lays out every level again from the RTL with the change of
release 1.2 in it, spare cells at every level, the kit's hold cells and the crossbar's new
outline. To rebuild it, check out 7da3f39 into a clean working tree and run `make signoff` there
(`runs/release-1.3.rst`).

Release 1.2 is commit f1cdb36, the top of an all-layer ECO on the routed top of release 1.1 that
closes review row 24, with the partitions of release 1.1. To rebuild it, check out f1cdb36 into a
clean working tree and run `make signoff` there, which builds release 1.1's levels and then the
ECO on their top (`runs/release-1.2.rst`, `runs/eco-1.2.rst`).

Release 1.1 is commit e09fa3f, which recovers area and power in the layout of release 1.0 (scan
chains ordered after the tree, smaller hold margins, the crossbar's outline from its growth). To
rebuild it, check out e09fa3f into a clean working tree and run `make signoff` there
(`runs/release-1.1.rst`).

Release 1.0 is commit 0598a82, the first signed-off release. To rebuild it, check out 0598a82
into a clean working tree and run `make signoff` there (`runs/release.rst`).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, at every level, the sign-off checks lock, design, bench, coverage and mutants; the
bank's flow through global placement with its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies; the equivalence proof of that netlist
against the RTL; the floorplan and scan check on the placed bank and on bad cases that it must
reject; and the early constraint check of every level. It ends with a line `N passed, N failed`.
On a clean clone of 75dc276 with an empty HOME and `CI_CORES=2`, beside the release runs, it
passed 12 steps and failed none in 24 min 35 s.

The RTL is frozen at c384dbd; from then on an RTL change needs a reason from a report, a review
or a failing test (specification, section RTL freeze).

    make signoff

builds every level to GDS with its hand-off views, runs the whole sign-off of both partitions and
then of the top with `--record` (a level's passed run is taken again while its inputs and
configuration are unchanged), and then the project's own checks (`make checks`): flat timing with
the slack at every bank port against release 1.1's, clock arrival across levels, scan shift, the
four-state reset check, utilization, SLVT share, pin sides, channels, layers, the IR split and the
top's power sources against the bumps of its power grid. Each check fails on its bad case in
`tests/cases/` (`make checks-cases`). From a clean checkout of 75dc276 it took 40 min 38 s on
fifteen cores, with the partitions built first (`runs/release-1.5.rst`).

Other targets: `make bank-detail`, `make xbar-detail` and `make top-detail` take a level through
detailed placement, and `make bank-gds`, `make xbar-gds` and `make top-gds` to GDS (each stage
saves its database under `build/flow/LEVEL/` and is redone only when the content of its inputs
changes); `make bank-handoff xbar-handoff` write the partitions' GDS, abstracts, timing views,
netlists and parasitics for the top; `make handoff` writes the views that chip integration
receives under `build/handoff/` (for each partition and the assembled top: GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, the SDC of each mode with the mean clock arrivals resolved into
numbers, and `budgets.csv`; see the integration notes, `doc/integration.rst`); `make
handoff-compare` times every port of each level with its own constraints and with the delivered
ones, in both modes at SS, TT and FF, and fails where a delivered set leaves a port negative or
unconstrained; `make report-spares` lists each level's spare cells after placement and after
routing; `make report-hold-buffers` counts each level's hold buffers by the ends that they pad,
with their area and power; `make report-hold-correlation` compares each level's hold slack, end by
end, with its sign-off run; `make eco-derive` proves a level's netlist against the RTL patched by
`eco/*.patch` and lists the registers whose next state differs; `make signoff-excerpts` writes the
excerpts of the last whole sign-off reports under `runs/signoff/`; `make doc-pictures` redraws the
pictures; `make power-sources` writes the top's bump points into its sign-off configuration; `make
model` runs the two protocol models (outside CI).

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
| `flow/` | floorplan, power grid, scan, spare cells, placement and view scripts by stage, and each level's settings |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration and limits of each level, and the pending list |
| `doc/` | specification, interface manual, integration notes, design review table |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |
| `eco/` | make rules that derive a functional change from the equivalence proof, for patches placed in `eco/` |
