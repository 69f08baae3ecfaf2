# Namchi-RFC

Namchi-RFC is the reference pixel cache of a four-core HEVC/AV1 encoder cluster. Four encoder
cores read 8x4-sample blocks of up to four reference pictures through their own ports; the
cache holds them in a four-way set associative store of four interleaved banks (32 KB of data
each) and fetches missing blocks over a 256-bit AXI4 read master. Software sets picture
geometry, reference bases and per-tile quotas, and flushes reference slots, through an AHB-Lite
slave. The design is built in ASAP7 at 1,066 MHz as the top level `rfc_top` with a crossbar
partition `rfc_xbar` and four instances of one bank partition `rfc_bank`, 36 SRAM macros in all.

<img src="doc/pictures/rfc_top.png" width="300" alt="rfc_top routed at 1bdfb1d: crossbar on the west, four banks in one column, the top's own logic in the east strip, notch at the north-east">

The design is **not signed off**. Both partitions give SIGNOFF PASS on their own, and every
level has been taken to GDS and through a whole sign-off run. The top's verdict is SIGNOFF OPEN:
its only open item is sign-off's port buffer check on the 1,228 core ports, which are wired
straight to the crossbar's pins (a `tool:` row in `signoff/pending`, with the project's own
check standing in). The crossbar still routes only at about two thirds of its target
utilization. The RTL is frozen at c384dbd.

## Targets and results

Timing is sign-off's, on extracted wires with 5% derates and 28 ps (setup) and 8 ps (hold) of
uncertainty, setup at SS (0.63 V, 100 C) and hold at FF. The top is timed by the partitions'
Liberty views; flat timing links all three routed netlists. The layouts are those of 6462d41
(bank) and 1bdfb1d (crossbar and top), and the project's checks are those of e8d0d30. Each
figure names the run that made it; the runs are recorded in `runs/`, and short excerpts of the
whole sign-off reports are in `runs/signoff/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, rfc_bank | 0.938 ns | setup +18.2 ps, hold +9.1 ps; SIGNOFF PASS | bank whole sign-off, recorded |
| Clock, rfc_xbar | 0.938 ns | setup +32.3 ps, hold +8.8 ps; SIGNOFF PASS | crossbar whole sign-off, recorded |
| Clock, rfc_top | 0.938 ns and hclk 2.5 ns | setup +32.3 ps, hold +10.2 ps; clock skew 25.0 ps, port skew 10.3 ps | top whole sign-off, recorded |
| Flat timing, both modes | met at SS and FF | setup +31.9 ps, hold +6.5 ps (core3_rsp_data[39] at FF); no bank port fails in any of the four contexts | `make check-flat-timing` |
| Clock arrival across levels | mean at the port registers of every level within 30 ps | 5.5 ps at SS, 15.1 ps at FF | `make check-clock-skew` |
| Sustained hit bandwidth | at least 136 GB/s | 136.46 GB/s | bench run workload, every level's sign-off |
| Hit latency, worst bank | at most 10 cycles | 10 cycles | bench run latency, every level's sign-off |
| Bench runs | all pass | every run passes on the RTL and on the final netlists at every level | whole sign-off of each level |
| Coverage | sign-off's bars | lines and branches: bank 98.9% and 98.5%, crossbar 100% and 100%, top 99.5% and 98.5% | whole sign-off of each level |
| Mutants, every level | 26 of 30, 14 of 20 control | all killed at every level; control 95%, 95% and 90% | whole sign-off of each level |
| Utilization, rfc_bank | 54% | 53.4% placed, 55.3% routed (293.76 x 91.26 um core) | `make check-utilization` |
| Utilization, rfc_xbar | 52% | **27.2%** placed, **34.6%** routed: the strip routes only at 41.418 um; at 22.19 um (50.4%) global routing overflowed by 24,437 tracks | `make check-utilization` |
| Outline | square, 45 x 45 um notch at the north-east | 390.912 um square, notch free of cells and of M1 to M7 (specification, Die outline) | top whole sign-off |
| Channels between partitions | at most 12 um | 2.166 um at most | `make check-channels` |
| SLVT share | at most 28% of cells | bank 2.0%, crossbar 0.5%, top 7.1% | `make check-slvt` |
| Cells, routed | estimates 20,000, 20,000 and 11,000 | bank 18,752, crossbar 32,874, top's own 24,964 (10,812, 17,049 and 8,423 synthesized) | whole sign-off of each level |
| Pins | core ports west, core 0 north; AXI, AHB east | as required at all three levels | `make check-pins` |
| Layers | partitions to M6, top to M7; M8, M9 power | as required | `make check-layers` |
| Static IR drop | 1.0% in a partition, 2.0% at the top, 3% in all | bank 0.21%, crossbar 0.22%, top 1.90% (VDD; VSS 1.48%), 2.12% in all | whole sign-off of each level; `make check-ir-split` |
| DRC and LVS | no class of error beyond a stock block's | 0 markers judged, LVS passes at every level | whole sign-off of each level |
| Scan | every chain shifts | bank 4, crossbar 8 and top 28 chains shift through their lengths on the final netlists | `make check-scan-shift` |
| Reset, four-state | no control output unknown after reset | 0 unknown in 822 clk and 308 hclk samples, RTL and final netlists | `make check-reset` |
| Port buffers | a buffer at every switching port | **open at the top** in sign-off (`tool:` row); all 1,228 core ports meet buffers inside the crossbar | top whole sign-off; `make check-port-buffers` |
| Power | for the record | bank 58.5 mW, crossbar 12.8 mW, top 248.8 mW in all, at TT in the workload | whole sign-off of each level |

Open items stand in `signoff/pending` with their figures: the crossbar's utilization (about
1,400 nets cross the middle of the hub, so the strip routes only at about 41 um) and the top's
port buffer check. The flat hold margin at FF (6.5 ps) is held by the crossbar's own output
hold budget (specification, Budget revision after flat timing). The project's own checks run
with `make checks`; each fails on its bad case in `tests/cases/` (`make checks-cases`).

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
sides, channels, layers, the IR split and the port buffers behind the top's core ports. Each
check fails on its bad case in `tests/cases/` (`make checks-cases`). It takes about four hours
on four cores, most of it in the top's sign-off.

Other targets: `make bank-detail`, `make xbar-detail` and `make top-detail` take a level through
detailed placement, and `make bank-gds`, `make xbar-gds` and `make top-gds` to GDS (each stage
saves its database under `build/flow/LEVEL/` and is redone only when the content of its inputs
changes); `make bank-handoff xbar-handoff` write the partitions' GDS, abstracts, timing views,
netlists and parasitics for the top; `make handoff` writes the views that chip integration
receives under `build/handoff/` (for each partition and the assembled top: GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and the SDC of each mode with the mean clock arrivals resolved into
numbers, and `budgets.csv`, the partitions' port budgets read from their constraints; see the
integration notes, `doc/integration.rst`); `make signoff-excerpts` writes the excerpts of the last
whole sign-off reports under `runs/signoff/`; `make doc-pictures` redraws the pictures; `make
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
| `flow/` | floorplan, power grid, scan, placement and view scripts by stage, and each level's settings |
| `tools/` | everything that names the tools, with their versions |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration and limits of each level, and the pending list |
| `doc/` | specification, interface manual, design review table |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written by the project |
