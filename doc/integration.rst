============================
Namchi-RFC integration notes
============================

Namchi-RFC (rfc_top) is the reference pixel cache of one encoder cluster, and the SoC places it
once for each of its two clusters. It is delivered as a hard block in ASAP7, built from one
crossbar partition (u_xbar, rfc_xbar) and four instances of one bank partition (u_bank0 to
u_bank3, rfc_bank), with the fill engine, the AHB-Lite registers, the port buffers and the
clock, reset and test logic in the top's own cells. What the block does at its ports is
specified in Namchi-RFC interfaces, and how it is built in Namchi-RFC specification. This
document gives what the SoC needs to place, connect, time and power it.

The figures below come from one ``make signoff`` of a clean checkout of the release 1.5 commit,
75dc276, and the views and their comparison from ``make handoff`` and ``make handoff-compare`` in
the same tree (run record Register crossing keeps the core side's set, release 1.5). This is
release 1.5, in which the top is laid out again with a mended register crossing (see `Changes in
release 1.5`_). Each result names the run that measured it. Items still open are
listed at the end.

Outline
=======

The block is square with a notch at the north-east corner, which is reserved for the SoC's
process monitor and thermal sensor. The notch holds no cell of the block and no shape below
M8, so the SoC may place and route there on M1 to M7. The block's M8 and M9 supply straps cross
the notch. The block routes its signals up to M7, and M8 and M9 carry its supply grid.

The crossbar stands beside u_bank1 and u_bank2 only. u_bank0 and u_bank3 stand north and south
of it and further west, and the rows of the top between them and the die's west edge carry the
wires and repeaters of their crossbar groups. A column of rows between the west edge
and the crossbar holds the top's own buffer for every core port. The top's own logic fills a
strip along the east edge, which is 22.66 um wide beside u_bank1 and u_bank2 and reaches west
to about 1 um from the east edges of u_bank0 and u_bank3.

Coordinates are in um from the south-west corner of the block, with the block placed R0. The
partitions are placed R0, and their positions are those of the final database of the top of
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Lower left (x, y)
     - Upper right (x, y)
     - Size
   * - block
     - 0, 0
     - 372.096, 372.096
     - 372.096 x 372.096
   * - notch
     - 327.096, 327.096
     - 372.096, 372.096
     - 45 x 45
   * - port column
     - 0, 133.65
     - 1.188, 233.82
     - 1.188 x 100.17
   * - u_xbar
     - 1.584, 93.312
     - 47.804, 277.992
     - 46.22 x 184.68
   * - u_bank0 (north)
     - 11.904, 279.936
     - 305.664, 371.196
     - 293.76 x 91.26
   * - u_bank1
     - 53.568, 186.624
     - 347.328, 277.884
     - 293.76 x 91.26
   * - u_bank2
     - 53.568, 93.312
     - 347.328, 184.572
     - 293.76 x 91.26
   * - u_bank3 (south)
     - 11.904, 0
     - 305.664, 91.26
     - 293.76 x 91.26
   * - east strip beside u_bank1 and u_bank2
     - 349.440, 93.312
     - 372.096, 277.884
     - 22.656 wide
   * - core port window, west edge
     - 0, 133.904
     - 0, 233.772
     - 99.868 long

The channels west of u_bank0 and u_bank3 are 11.904 um wide and hold rows 10.854 um long. The
derivation of these figures is given in Namchi-RFC specification, sections Partition outlines,
Die outline and Channels.

Pins
====

Every signal pin lies on the block's boundary on an M4 or M6 track, whose pitches are 0.048 um
and 0.064 um, and every bus uses both layers. No pin lies on the north or south edge. Buses
run from their highest bit in the north to bit 0 in the south. The table lists the groups from
north to south, with the span of their pin centres.

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 18 18

   * - Edge
     - Ports, north to south
     - Pins
     - From y
     - To y
   * - west
     - ``core0_rsp_data``, ``core0_rsp_valid``, ``core0_req_data``, ``core0_req_ready``,
       ``core0_req_valid``
     - 307
     - 233.772
     - 209.100
   * - west
     - the same ports of core 1
     - 307
     - 209.004
     - 184.044
   * - west
     - the same ports of core 2
     - 307
     - 183.948
     - 158.988
   * - west
     - the same ports of core 3
     - 307
     - 158.864
     - 133.904
   * - east
     - ``scan_out`` and then ``scan_in``, bits 19:8 and 3:0 of each
     - 32
     - 325.392
     - 281.820
   * - east
     - ``scan_en``, ``axi_arprot``, ``axi_arcache``, ``axi_arburst``, ``axi_arsize``,
       ``axi_arlen``, ``axi_araddr``, ``axi_arid``, ``axi_arvalid``, ``axi_arready``
     - 67
     - 280.092
     - 187.164
   * - east
     - ``test_mode``, ``rst_n``, ``clk``
     - 3
     - 185.916
     - 184.572
   * - east
     - ``scan_out`` and then ``scan_in``, bits 27:20 and 7:4 of each
     - 24
     - 183.516
     - 172.380
   * - east
     - ``axi_rready``, ``axi_rdata``, ``axi_rresp``, ``axi_rid``, ``axi_rlast``, ``axi_rvalid``
     - 265
     - 171.804
     - 43.536
   * - east
     - ``hresetn``, ``hclk``
     - 2
     - 42.972
     - 42.588
   * - east
     - ``ahb_hresp``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hwdata``, ``ahb_hsize``,
       ``ahb_htrans``, ``ahb_haddr``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_hsel``
     - 86
     - 41.628
     - 0.540

Each core port pin lies on the same layer and track as the crossbar's pin of the same name and
passes through its own buffer in the port column, so no core port meets the crossbar's logic
directly. Each scan pin lies on the side of the middle channel where its chain's own scan pin
lies. The clock and the core reset enter at the middle channel, between u_bank1 and u_bank2.
The reset synchronizer and the root of the core clock tree sit in the east strip at that
channel's east end.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Clock
     - Period, func
     - Period, shift
     - Use
   * - ``clk``
     - 0.938 ns
     - 10 ns
     - core ports, AXI4 read master, every partition and the fill engine
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and the registers

The two clocks are asynchronous to each other, and the SoC need not relate their phases, in
shift either. They meet only in the block's register crossing, whose paths are bounded inside
the block (Namchi-RFC specification, section Clocking). The AXI4 read master runs on ``clk``,
so the memory side needs no crossing of the block's own. A port budget counts from the mean
clock arrival at the block's port registers, which the clock tree of the top aligns with those
of every partition to within 30 ps.

In the clean-checkout sign-off of 75dc276 the mean clock arrivals at the port registers of the
three levels spread by 15.9 ps at SS and 13.8 ps at FF (``make check-clock-skew``), against 10.1
ps and 15.3 ps in release 1.1, 29.3 ps and 13.5 ps in release 1.3 and 9.5 ps and 7.6 ps in
release 1.4.

The delivered constraints carry the clock arrivals as numbers. For each level and corner they
hold the clock arrival at the register nearest the mean clock arrival of the level's
registers, early and late, from the clock pin with its driving cell, on extracted wires. The
project's constraints take that register as the reference of the level's port budgets.
``make handoff`` measures these arrivals on the final databases and writes them into each
level's constraints. On the layouts of release 1.5 they are, early and late in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level, clock
     - SS
     - TT
     - FF
   * - rfc_top, ``clk``
     - 443.7, 506.6
     - 334.4, 383.4
     - 273.2, 312.3
   * - rfc_top, ``hclk``
     - 232.4, 270.8
     - 177.2, 204.2
     - 145.0, 167.2
   * - rfc_xbar, ``clk``
     - 169.4, 203.9
     - 125.2, 149.3
     - 101.1, 119.3
   * - rfc_bank, ``clk``
     - 262.4, 309.5
     - 197.8, 228.8
     - 160.3, 185.2

Resets
======

Each clock domain has its own reset, and either may be asserted alone at any time. ``rst_n``
resets the core side. It is asserted asynchronously and released inside the block through a
synchronizer on ``clk``, so the SoC may release it at any time. ``hresetn`` resets the AHB side
and must be released on an ``hclk`` edge, as AMBA requires, because the block takes it as a
synchronous input with the AHB-Lite budget.

A core reset alone closes the core ports and both AXI4 channels at once and clears the whole
core side. Requests and AXI reads in flight are abandoned, and every bank then clears its tags,
which takes 256 cycles. The AHB registers keep their values, and the core side fetches the last
committed register set by itself. ``core{c}_req_ready`` rises about 22 ``clk`` cycles after the
release of ``rst_n``. An AHB reset alone returns the AHB registers to their reset values and
accepts the first transfer after its release, while the core side keeps its set and its
traffic. The exact rules, including a reset during a COMMIT, are given in Namchi-RFC
interfaces, section Resets.

No reset order is required for correct operation. The following order brings the block up with
the first set that software writes already in place when the core ports open:

1. Assert ``rst_n`` and ``hresetn`` together, at power-up for as long as Namchi-RFC interfaces,
   section Resets, asks of a four-state simulation.
2. Release ``hresetn`` on an ``hclk`` edge. Software writes the registers and a COMMIT, which
   completes while ``rst_n`` is still low.
3. Release ``rst_n``. The core side fetches the committed set, and the core ports open once it
   has arrived.

The core side fetches its set only while ``hresetn`` is 1, so a core reset that ends while
``hresetn`` is low keeps the core ports closed until ``hresetn`` rises. In ``test_mode`` the
core reset synchronizer is bypassed, and ``rst_n`` acts directly from its pin.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 1,066 MHz, ``hclk`` 400 MHz
   * - shift
     - 1
     - 1
     - both 100 MHz

The block brings out 28 chains, which are not joined inside it. ``scan_in[n]`` feeds chain n
and ``scan_out[n]`` ends it. Each chain holds flops of one clock only and at most 1,500 of
them. The lengths are those of the layouts of release 1.5, with the bank at its default
miss-table depth; the spare flops are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 20 26

   * - Bits
     - Level
     - Clock
     - Chains
     - Flops in each chain
   * - 2:0
     - rfc_top, own flops
     - ``clk``
     - 3
     - 1,101 to 1,102
   * - 3
     - rfc_top, own flops
     - ``hclk``
     - 1
     - 704
   * - 11:4
     - u_xbar
     - ``clk``
     - 8
     - 1,003 to 1,006
   * - 15:12, 19:16, 23:20, 27:24
     - u_bank0 to u_bank3
     - ``clk``
     - 4 in each bank
     - 854 to 856

The scan flops of ASAP7 have an inverted output only, so a chain passes its data inverted or
not by the parity of its flops and inverters. The scan shift check (``make check-scan-shift``)
reports for each chain whether it inverts, on the final netlists. Clock gates pass the clock
while ``scan_en`` is 1. The budgets of the scan ports are given under `Port budgets`_.

Power
=====

The block has one supply, VDD, and its ground, VSS. Its supply pins are its M9 straps, which the
SoC feeds from a bump array. The corners are SS at 0.63 V and 100 C, TT at 0.7 V and 25 C and
FF at 0.77 V and 0 C.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 12 32

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Extent
   * - M9
     - straps, the block's supply pins
     - 2.0
     - 21.6
     - whole block, the notch included
   * - M8
     - straps
     - 2.0
     - 6.0
     - whole block, the notch included
   * - M7
     - straps, and a group of five pairs on each bank centre line
     - 0.544
     - 10.368
     - whole block but the notch, groups at x 158.784 and 205.824
   * - M6, M5
     - straps of the partitions and of the top's own rows
     - 0.288, 0.12
     - 5.184, 5.4
     - inside the partitions and the top's rows

u_bank0 and u_bank3 share the centre line at x 158.784 um, and u_bank1 and u_bank2 the one at
x 205.824 um. Each group has a VDD strap on the line itself and its straps 0.8 um apart. The
regular M7 straps keep step with the western group up to x 195.3 um and with the eastern one
beyond it.

The bumps form a checkerboard on M9, each a 16 um square pad centred on an M9 strap of its own
net. Each pad feeds its strap at its centre and 7 um to either side along it, 192 points for
each net. The power grid stage reports these points for the final grid, and the sign-off
configuration of rfc_top takes its power sources from that report. The SoC's bumps must sit at
the same places.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Net
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 64
     - 34.4 + 43.2 i, i = 0 to 7
     - 21.6 + 43.2 j, j = 0 to 7
   * - VSS
     - 64
     - 23.6 + 43.2 i, i = 0 to 7
     - 43.2 + 43.2 j, j = 0 to 7

The static IR drop of 3% of the supply is shared out between the levels, because their drops
add. A partition may drop 1.0% inside itself and the top's grid 2.0% from the bumps to the
partitions' pins. Each 256x128 SRAM macro is taken at 3 mW and each 256x64 macro at 1.5 mW at
full activity, which is 25.5 mW in each bank and 102 mW in the block.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Result
     - Limit
     - Measured
     - Run
   * - IR drop inside rfc_bank
     - 1.0%
     - 0.30%
     - whole sign-off of rfc_bank
   * - IR drop inside rfc_xbar
     - 1.0%
     - 0.29%
     - whole sign-off of rfc_xbar
   * - IR drop of the top's grid
     - 2.0%
     - 1.44% (VSS), 1.32% (VDD)
     - whole sign-off of rfc_top
   * - IR drop, partition and top added
     - 3.0%
     - 1.74%
     - ``make check-ir-split``
   * - power at TT in the sustained hit workload, each bank
     - none given
     - 58.0 mW
     - whole sign-off of rfc_bank
   * - power at TT in the sustained hit workload, crossbar
     - none given
     - 10.8 mW
     - whole sign-off of rfc_xbar
   * - power at TT in the sustained hit workload, block
     - none given
     - 247.3 mW
     - whole sign-off of rfc_top

Port budgets
============

The SoC must deliver every input to the block's pin, and take every output from it, within
the delay outside the block given below. Each budget counts from the mean clock arrival at the
block's port registers, and every minimum delay is 0. The derivation is given in Namchi-RFC
specification, section Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - Ports
     - Clock
     - Outside, func
     - Outside, shift
   * - core ports
     - ``clk``
     - 375 ps
     - 2 ns
   * - AXI4 read master
     - ``clk``
     - 515 ps
     - 2 ns
   * - AHB-Lite slave and ``hresetn``
     - ``hclk``
     - 1.25 ns
     - 2 ns
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` but bit 3
     - ``clk``
     - 375 ps
     - 2 ns
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``hclk``
     - 375 ps
     - 2 ns
   * - ``rst_n``
     - ``clk``
     - at most 0.9 ns from the pin, no hold check
     - 2 ns

Inside the block each path between levels starts and ends on a register, and the partitions
have budgets of their own. They are set once for all four bank instances and were revised once
after the first flat timing (Namchi-RFC specification, sections Partition budgets at RTL freeze
and Budget revision after flat timing). ``make handoff`` writes them as one table,
``build/handoff/budgets.csv``, read from the partitions' constraints themselves, with a row for
each level, mode, port group and direction.

Changes in release 1.5
======================

Release 1.5 lays out the top again, with a register crossing that keeps the set of a core side
that holds one through a reset of both domains. The partitions' views are built again from
unchanged files and are those of release 1.3. The ports, pins and pin order, the outline, the
power grid and its bumps, the clocks, the port budgets and the scan chains are unchanged.

* A core side that has taken a set after its reset keeps it until the next COMMIT, also when the
  AHB side meets the two resets as a reset of both domains, so the banks serve no line cached
  under one set after the core side has taken another. An ``hresetn`` that falls less than 10 ns
  after ``rst_n`` rises counts as overlapping the core reset (Namchi-RFC interfaces, section
  Resets).
* A write to COMMIT or FLUSH right after such a reset can wait one ``hclk`` cycle longer, within
  the bound of 7 cycles of ``ahb_hreadyout`` 0.
* The top carries 2,419 hold buffers instead of 1,976, because its routed ECO stage now also keeps
  the ``clk`` outputs and the AXI read data inputs further from the hold bar, which flat timing
  needs. Its least hold at FF is 8.0 ps.

Changes in release 1.4
======================

Release 1.4 lays out the top again, with a register crossing that handles a reset of both domains
as the interface manual gives it. The partitions' views are built again from unchanged files and
are those of release 1.3. The ports, pins and pin order, the outline, the power grid and its
bumps, the clocks and the port budgets are unchanged.

* After a core reset the core ports stay closed while ``hresetn`` is 0, also when the core reset
  ends first, and the set arrives with the fetch after ``hresetn`` rises.
* After a reset of both domains the core side and the held copy hold one whole set, so a FLUSH
  written later leaves the set in use unchanged, and FLUSH_BUSY and COMMIT_BUSY read 0 in the
  first cycle after release when ``hresetn`` was 0 for at least 3 ``hclk`` cycles while the core
  side was in reset and is released first.
* A four-state simulation of the block needs both resets together for at least 10 ``hclk``
  cycles at power-up (Namchi-RFC interfaces, section Resets).
* The top's own scan chains hold 1,101 to 1,102 flops (``clk``) and 704 (``hclk``), 11 more than
  in release 1.3.
* The top carries 1,976 hold buffers instead of 1,156, because its routed ECO stage repaired
  every end below its margin, and its least hold at FF is 8.8 ps instead of 2.0 ps.

Changes in release 1.3
======================

Release 1.3 lays out every level again from the RTL, so the netlist, layout, parasitics, timing
views and constraints of each level are new. ``make handoff`` writes one set of views for each
level from the final databases of this release.

Spare cells
-----------

Every level carries groups of spare cells beside the logic that later changes are most likely to
touch, so that a change of logic can be made in the routing and via layers alone. A group holds 17
spare cells and three tie cells that hold their inputs low. Each is the low-threshold ASAP7 cell
of the name given (suffix ``_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Kinds
     - Cells
   * - inv0, inv1, buf
     - INVx2, INVx2, BUFx2
   * - nand2, nor2, and2, or2
     - NAND2x1, NOR2x1, AND2x2, OR2x2
   * - xnor2, xor2, and4, nor3
     - XNOR2x1, XOR2x1, AND4x1, NOR3x1
   * - ao21, oai21, oa21, ao22, aoi22
     - AO21x1, OAI21x1, OA21x2, AO22x1, AOI22x1
   * - flop
     - SDFHx1
   * - tie0 to tie2
     - TIELOx1

The groups of a region stand beside the region's registers on its clock. The top's groups stand
in its own logic, and none inside a partition.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Level
     - Regions, groups in each
     - Spare cells
     - Tie cells
   * - rfc_bank, each instance
     - miss_table and decide, 4
     - 136
     - 24
   * - rfc_xbar
     - bank_arbiter0 to 3, rsp_arbiter0 to 3 and rsp_queue0 to 3, 1
     - 204
     - 36
   * - rfc_top, own logic
     - ahb_regs (``hclk``) 2, cfg_cdc (its ``clk`` side) 2, fill_engine 4
     - 136
     - 24

The four banks are instances of one layout, so a change to rfc_bank reaches all four. An ECO script
finds the spares by name, with the groups of each region numbered from 0:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Object
   * - spare_<region>_<group>_<kind>
     - a spare cell, for example spare_miss_table_2_nand2 or spare_fill_engine_0_flop
   * - spare_<region>_<group>_tie<k>
     - a tie cell of the group
   * - spare_<region>_<group>_tie<k>_low
     - the net that the tie cell drives

``make report-spares`` lists every spare with its cell, place and region. A spare has no function
until a change connects it. The inputs of a spare are tied low, and the logic spares and the ties
are dont_touch, so that the repairs keep them. A spare flop is clocked from its region's clock
port and captures a constant. It is on no scan chain, so the chains keep their lengths.

Metal-only changes
------------------

A metal-only change may alter M1 and every routing layer above it, with their vias. It must keep
every base layer (wells, diffusion and poly), and with them the place and orientation of every
cell, spares and fillers included. The block's base layers then stay as delivered, and only its
routing and via layers change.

A change is made on the routed database of the level that it touches:

1. The change to the RTL and to the testbench is written as patches in ``eco/``, which the build
   applies to copies under ``build/eco/src``. The files of the release stay as they are, so
   ``make`` still rebuilds its databases.
2. ``make eco-derive`` proves the level's netlist against the patched RTL and writes the registers
   whose next state differs to ``build/eco/derived.txt``. ``ECO_LEVEL`` names the level, rfc_top
   by default. The derivation fails where the proof leaves a point undecided or finds a
   difference at an output rather than at a register.
3. Each changed next state is built from spares of the group nearest its register, found by
   query on their names, and connected in metal. A new state bit takes a spare flop, whose SE is
   connected to ``scan_en`` and whose SI and QN join a chain hop of the same clock.
4. Only the changed nets are routed again, and the other wires stay in place.
5. The change is signed off with a configuration of its own, which has the level's limits, the
   change's targets and a ``[frozen]`` table that keeps the placement and every base layer of the
   release.

No change has been made this way so far.

Crossbar outline
----------------

The crossbar is 46.22 x 184.68 um instead of 48.60 x 181.17 um. With the kit's hold cells its
cells grow less from the scan netlist to global route, and a working build on the outline of
release 1.2 routed below the crossbar's utilization band. The width that the band asks at full
height falls among the widths that the top's M5 strap pairs bar, so the crossbar takes the nearest
allowed width and the full height beside u_bank1 and u_bank2. Its pins keep their order and
heights. u_bank1 and u_bank2 keep their places, so the gap between the crossbar and those banks
grows from 3.38 to 5.76 um. The change lies inside the hard block, and the top's outline, pins and
power grid are as before. The crossbar's views carry the new outline.

Hold buffers
------------

Hold repair takes the kit's hold cells (HB1xp67 to HB4xp67), which give more delay for their area
than a buffer, and the other repairs keep to ordinary buffers. The top's global-route repair
estimates the top's clock tree from the extraction rules. The platform's layer values, which it
used before, put the top's registers later than extraction does, so the repair padded paths from
the partitions' pins that met hold. Each level therefore carries fewer hold buffers than in
release 1.2 (run record Hold buffers in release 1.3). Note that the stock ASAP7 platform lists the
hold cells as dont-use, and the block's netlists contain them.

The bank's scan chains are ordered as a short path instead of a walk of its clock tree, which
shortens their wire. Each chain keeps its flops and its scan ports.

What did not change
-------------------

The ports, pins and pin order, the outline of rfc_top with its notch, the power grid and its
bumps, the clocks and the port budgets are those of release 1.2. ``make handoff`` measures the
clock arrivals in the delivered constraints again on the new layouts.

The AHB-Lite port behaves as in release 1.2. A write to COMMIT or FLUSH whose data phase starts
while a flush is in flight gets the two-cycle ERROR response at once and has no effect. Release
1.2 made this rule by an ECO on the routed top, and it now stands in the RTL. A write behind a
COMMIT, or behind the fetch after a core reset, waits for its acknowledge, and no transfer holds
``ahb_hreadyout`` at 0 for more than 7 ``hclk`` cycles (17.5 ns). The rules are given in
Namchi-RFC interfaces, section Commands during a flush.

Software writes the registers, COMMIT and FLUSH, and waits until STATUS.FLUSH_BUSY reads 0 before
the next command, and then never gets the ERROR response. A refused write reaches its master as an
AHB ERROR. Behind a bridge that posts writes it returns as a write error some time after the
write, which some processors take as an imprecise bus error, so the SoC's error handler must be
able to take it. Software that gets it waits for FLUSH_BUSY 0 and writes every refused COMMIT and
FLUSH again, in the order written.

Views
=====

``make handoff`` builds the views of rfc_top and of both partitions from a clean checkout and
the installed tools. It takes each level's final database from the layout flow, building it
first where it is missing or out of date, and writes the views into ``build/handoff/LEVEL/``.
Nothing that it writes is kept in the repository. With the layouts of release 1.5 in place, it
took 1 min 13 s with four threads, beside three sign-off runs, and wrote 419 MB, most of it
layout and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Files
     - Contents
   * - layout
     - ``LEVEL.gds``
     - The routed layout merged with the cells' layouts. rfc_top holds both partitions' own
       layouts. The SRAM macros have no layout in the kit and stay empty cells, which the SoC
       must fill from its memory compiler's layouts.
   * - abstract
     - ``LEVEL.lef``
     - Pins on the level's own M4 and M6 tracks (M3 and M5 at the crossbar's north and south
       ends), and its supply pins (M6 straps in a partition, M9 straps at rfc_top). A partition
       is closed on M3 to M6 over its outline, and on M1 and M2 over its outline and the
       rails' overhang of 0.023 um past its north and south edges. rfc_top is closed on M1
       to M7 everywhere but the notch, and on M8 and M9 over the whole square, since its
       supply grid lies there.
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - One Liberty cell for each corner, each written in a session with that corner alone and
       from the func constraints without the ports' driving cells, which the parent gives
       again. rfc_top's views time the partitions by their views of the same corner.
   * - netlist
     - ``LEVEL.v``
     - The final netlist, without tap and filler cells. rfc_top instantiates rfc_bank and
       rfc_xbar, whose netlists are their own views.
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - The extraction of the routed level. ASAP7 has one set of extraction rules, so the three
       corners share one file. rfc_top's parasitics hold the top's own nets only, and each
       partition's are read for its instance.
   * - constraints
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - Each mode's constraints, which stand alone and source no other file. A delay counted
       from the mean clock arrival is written as a number for each corner (see below).
   * - budgets
     - ``budgets.csv``
     - The partitions' port budgets by level, mode, port group and direction.

The project's constraints count a port delay from the clock arrival at the register nearest the
mean clock arrival of the level's registers, which sign-off takes as a reference pin. In the
delivered constraints that arrival is added to each delay as a number, from the clock edge at
the clock pin, with the clocks propagated. An input takes the late arrival for setup and the
early one for hold, and an output the early arrival for setup and the late one for hold. A
reference pin also earns the common part of its clock path and that of the launching register
back, which a number cannot, so the delivered output delays are stricter than the project's own
by up to that part of the tree.

``make handoff-compare`` times every port bus of each level with its own constraints and with
the delivered ones, in both modes at SS, TT and FF, on the final database with its parasitics
read first. It fails where a delivered set leaves a port negative or unconstrained, or gives a
port more than 0.5 ps more slack than the level's own constraints. The table gives how much the
worst slack of each port bus moved in func mode, from the least to the most over the buses,
where a negative value means that the delivered constraints are stricter (run record Register
crossing keeps the core side's set, release 1.5). Shift mode moved by the same or less.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Level
     - Corner
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - rfc_bank
     - SS
     - 0.0
     - 0.0
     - -20.2 to -13.9
     - -20.2 to -13.9
   * - rfc_bank
     - FF
     - 0.0
     - 0.0 to +0.1
     - -11.6 to -8.3
     - -11.6 to -8.4
   * - rfc_xbar
     - SS
     - 0.0
     - 0.0
     - -14.4 to 0.0
     - -14.4 to 0.0
   * - rfc_xbar
     - FF
     - 0.0
     - 0.0
     - -8.7 to 0.0
     - -8.6 to 0.0
   * - rfc_top
     - SS
     - 0.0
     - 0.0
     - -36.7 to -9.4
     - -36.7 to -9.4
   * - rfc_top
     - FF
     - 0.0
     - 0.0
     - -19.1 to -5.5
     - -19.1 to -5.5

Every port keeps a positive slack with the delivered constraints. The least is 5.1 ps of hold at
``bank2_rsp_data[25]`` of rfc_xbar at FF, then 5.9 ps of hold at ``lookup_ref[1]`` of rfc_bank
and 10.0 ps of hold at ``ahb_hwdata[19]`` of rfc_top, both at FF. A few input buses keep
up to 0.1 ps more hold with the delivered constraints than with the level's own, within the
comparison's tolerance of 0.5 ps; where the 0.1 ps comes from was not traced. The top's ``rst_n`` has a path delay of 900 ps
that ignores clock latency, and so ignores the reference register's arrival behind an output
delay as well. The delivered constraints therefore add a path delay from ``rst_n`` to each output
group of 900 ps less that group's arrival, without which they gave that path more slack than the
level's own.

Estimates
=========

The SRAM macros have typical timing views only, which every corner derates by 10% instead of
5%. The following figures rest on them and are estimates:

* every slack of a path that starts or ends at an SRAM macro, inside the banks, at each corner,
  and the bank's worst setup and hold slack wherever such a path sets them,
* the SRAM macros' power, taken at the fixed figures under `Power`_, and therefore the block's
  power and every IR drop in the tables above.

The timing views of the partitions and of rfc_top do not rest on the SRAM models, because the
banks register every port, so no arc of a view passes through a macro.

Open items
==========

The sign-off configuration lists no pending item. The following items are open against the
specification's targets or leave little margin in the release.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - hold margins
     - The least hold slack at FF is 4.2 ps in the bank and in the crossbar, 8.0 ps in the top
       and 4.2 ps in flat timing, and the delivered constraints leave at least 5.1 ps at a port.
       That leaves little to spare for the SoC's own extraction.
   * - core reset at the fall of ``hresetn``
     - A core reset that begins within 0.6 ns of the fall of ``hresetn`` can take a set while
       ``hresetn`` is 0, because the core side sees the AHB reset through a synchronizer
       (Namchi-RFC specification, section Resets). The set taken is the last committed one,
       and the core side keeps it.

One fault of Namchi-RFC design review, section Open faults, is open and reaches the SoC.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - No.
     - Case
     - What the SoC must do
   * - 23
     - A fill for an entry that is not allocated, or a read beat whose RID names no outstanding
       read, answers the stale waiters of that entry.
     - The memory system must keep to the AXI4 ID rules and return only outstanding IDs.

The figures of this document come from the runs listed in the run table.
