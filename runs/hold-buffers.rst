===============================
Hold buffers and the clock tree
===============================

The routed partitions carried 4,363 hold buffers in the bank (23% of its 18,751 cells) and
12,850 in the crossbar (39% of 32,874). An earlier record put them down to port registers behind
clock gates that sit 20 to 30 ps after the mean clock arrival. The trees were measured again
before anything was changed, and that is not where the time goes.

Cause
=====

The registers of both partitions meet their mean arrival. After the tree, on estimated wires,
the bank's input registers lay within 5.1 ps of the mean at SS and 8.4 ps at FF, gated and
ungated alike, and the crossbar's within 4.9 and 9.2 ps:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Mean arrival (ps)
     - Gated input registers, mean offset (range)
     - Ungated input registers, mean offset (range)
   * - rfc_bank, SS
     - 385.9
     - +0.1 (-5.1 to +5.1), 522 registers
     - +0.8 (-0.1 to +2.7), 84 registers
   * - rfc_bank, FF
     - 236.2
     - -1.0 (-8.4 to +3.5)
     - +4.7 (-1.9 to +6.2)
   * - rfc_xbar, SS
     - 248.6
     - 0.0 (-4.1 to +4.9), 6,704 registers
     - +0.3 (-2.4 to +3.1), 37 registers
   * - rfc_xbar, FF
     - 144.5
     - +0.3 (-9.2 to +4.8)
     - 0.0 (-7.8 to +3.3)

A port's input delay counts from the early arrival at the reference register that sign-off's
constraint procedure picks nearest the mean, and the capturing register is timed with its late
arrival. The timer gives such a pair no reconvergence credit, although the two share most of the tree, so
every port input pays the 5% derates on the whole insertion delay. OpenROAD's timer reads the
same on the layout and parasitics of the bank's recorded sign-off (fill_data[1], SS)::

   1.49  327.04 ^ u_fill_seq.g_buffer[0].line_q[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.00  327.04 ^ input external delay
   ...
   2.14  379.06 ^ u_fill_seq.g_buffer[1].line_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   8.00  387.06   clock uncertainty
   0.00  387.06   clock reconvergence pessimism

The reference register's clock is taken early (327.04 ps) and the capturing register's late (379.06
ps). Both clock paths run through the same five tree buffers up to clkbuf_leaf_2_clk. The early and
late arrivals of one register lie about 10% of the insertion apart: 51 ps at SS and 30 ps at FF on
the routed bank, whose mean insertion is 355 ps at SS and 217 ps at FF. That gap is the 20 to 30 ps
of the earlier record. In the crossbar, core0_req_data[10] is referred to 134.7 ps (early) and
captured at 158.8 ps (late) at FF, 24 ps apart. With the 8 ps of hold uncertainty, about 7 ps of
library hold time and the repairs' 10 ps hold margin, a bank port input needs about 47 ps at FF on
average, four buffers of 11 to 14 ps, and the FF corner sets their number. On estimated wires after
the tree the bank had 576 failing port inputs at SS (mean -52 ps, worst -69.5 ps) and the crossbar
6,690 (mean -32 ps, worst -70.9 ps, its core inputs having a minimum input delay of -20 ps).

The scan class is the shift hops between neighbouring registers of a chain, which is stitched by
place. There the common clock path is credited, and the need comes from the skew and the derates
below the point where the two clock paths part, with the margin. After the tree 262 such hops of
the bank failed at FF, by 3.9 ps on average.

Fix
===

Only the share that scales with the insertion delay can be changed in the clock tree, so the
shared clock tree stage now builds a shallower tree. The tree builder holds 40 ps of its skew
limit back for legalizing and routing, and under the limit of 20 ps it padded every branch one
or two levels deeper to stay inside it. With a limit of 30 ps, and in the bank a sink slew of
55 ps (under sign-off's 60 ps), the bank's tree has 9 levels instead of 10 and the crossbar's 7
instead of 9. The gates stay where placement put them. The constraints are unchanged.

The tree and the repair stage's steps were run on each partition's detailed placement with
each setting, on estimated wires:

.. list-table::
   :header-rows: 1

   * - Level, tree
     - Levels
     - Insertion at SS (ps)
     - Skew (ps)
     - Hold buffers after repair
     - Setup SS after repair (ps)
     - Hold after repair SS / FF (ps)
   * - rfc_bank, before
     - 10
     - 385.8 to 397.3
     - 11.5
     - 3,204
     - +22.4
     - +15.7 / +10.0
   * - rfc_bank, after
     - 9
     - 317.1 to 338.7
     - 21.6
     - 2,839
     - +24.3
     - +12.0 / +10.0
   * - rfc_xbar, before
     - 9
     - 252.2 to 261.1
     - 9.0
     - 4,693, stopped at the repair's cap on buffers
     - -4.1
     - -37.8 / -19.3
   * - rfc_xbar, after
     - 7
     - 234.8 to 245.7
     - 10.9
     - 4,641, stopped at the same cap
     - -7.3
     - +6.9 / -0.2

After the new tree the bank's gated input registers lay -1.7 ps (SS) and -5.3 ps (FF) from the
mean on average, and every port register within 13.1 ps of it. The crossbar's lay within 8.7 ps.

Results
=======

The census of ``scripts/hold_buffers.tcl`` classes each hold buffer of a final database by the
worst hold path through it. Before is the database of the earlier flow, after is the one flow
with the shallower tree (see One flow for every level). The partitions' rows come from the same
placement, and the top was placed again on the new views.

.. list-table::
   :header-rows: 1

   * - Level
     - Port input
     - Scan
     - SRAM
     - Partition pin
     - Register to register
     - Other
     - Hold buffers
     - Cells
   * - rfc_bank, before
     - 1,881
     - 1,756
     - 680
     - 0
     - 31
     - 15
     - 4,363
     - 18,751
   * - rfc_bank, after
     - 1,558
     - 1,669
     - 499
     - 0
     - 19
     - 1
     - 3,746
     - 17,941
   * - rfc_xbar, before
     - 5,579
     - 6,850
     - 0
     - 0
     - 0
     - 421
     - 12,850
     - 32,874
   * - rfc_xbar, after
     - 5,245
     - 5,443
     - 0
     - 0
     - 0
     - 52
     - 10,740
     - 30,558
   * - rfc_top, before
     - 2,429
     - 3,275
     - 0
     - 1,496
     - 874
     - 86
     - 8,160
     - 24,959
   * - rfc_top, after
     - 2,297
     - 2,873
     - 0
     - 1,840
     - 514
     - 0
     - 7,524
     - 23,345

By clock gate the census tells the same story as the tree. The gates whose registers take the
most buffers sit on the port registers' mean: before the change, u_fill_seq.g_buffer[0]
(1,063 buffers) at +0.3 ps and u_fill_seq.g_buffer[1] (703) at +0.7 ps in the bank, and
u_rsp_queue2.g_entry[1] (1,060) at +1.5 ps in the crossbar, at FF. Against the one flow with the
earlier tree (see One flow for every level), the shallower tree took 2,379 hold buffers (14%)
from the bank and the crossbar together. Against the earlier flow's databases, the three levels
carry 3,363 fewer hold buffers and 4,740 fewer cells.

Sign-off's timing group and its power group, each run alone, pass on the new partitions. Power
is the sign-off's figure from the testbench's activity, with the SRAMs' power an estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Clock latency SS (ps)
     - Clock skew (ps)
     - Port skew (ps)
     - Clock slew TT (ps)
     - Power (mW)
   * - rfc_bank, before (recorded sign-off)
     - +18.2
     - +9.1
     - 352.1
     - 22.0
     - 9.5
     - 28.0
     - 58.46 (clock 1.74)
   * - rfc_bank, after
     - +34.3
     - +8.3
     - 293.6
     - 32.7
     - 13.0
     - 40.7
     - 58.13 (clock 1.44)
   * - rfc_xbar, before (recorded sign-off)
     - +32.3
     - +8.8
     - 242.1
     - 15.1
     - 9.6
     - 24.1
     - 12.84 (clock 1.91)
   * - rfc_xbar, after
     - +44.2
     - +6.4
     - 224.7
     - 20.3
     - 11.5
     - 30.9
     - 12.39 (clock 1.66)

Sign-off's placement, routing, DRC, LVS and equivalence checks, run alone on each new partition,
pass too (antenna is not applicable on this kit). With fewer buffers overshooting, hold keeps
less in hand (+8.3 and +6.4 ps at FF). The registers as a whole lie further apart (32.7 ps in
the bank), but the port registers stay within 13.0 ps of their mean, inside sign-off's 30 ps, and
the clock slew stays under its 60 ps.

The top was rebuilt to GDS on the new views in 13 min 36 s (10 min of it in detailed routing and
the partitions' clock trim), with its own tree unchanged. After the trim the partitions' mean
arrivals lay within +15.5 ps of the top's at SS and within 3.9 ps at FF. The layout tool reads
+29.5 ps of setup and +16.9 / +5.8 ps of hold (SS / FF), against +32.4 and +27.2 / +10.6 ps on the
earlier top. The project's cross-level check reads a spread of the levels' mean arrivals of 19.0 ps
at SS and 8.3 ps at FF, within the 30 ps, against 5.5 and 15.1 ps before. Flat timing of the three
final netlists is met in both modes at both corners, with setup at +29.5 ps (SS) and hold at +2.0
ps (FF, the top's own output axi_araddr[5]), against +31.9 and +6.5 ps before. The worst hold into
a partition is +4.8 ps, from the top's port core3_req_data[38] into the crossbar.

Failed attempts
===============

Each was judged at the repair stage of the bank, against 3,204 hold buffers.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold buffers
     - Why it failed
   * - input-port registers asked 15 ps early (clock latency on their pins, built as skew)
     - 3,432
     - port chains fell by 178 buffers, but the registers that these registers launch into
       took 288 more, and the tree grew to 12 levels
   * - the two fill-buffer gates (261 port registers each) one level up the tree
     - 3,613
     - the gate's input slew on the upper net ate most of the gain, and SRAM and register paths
       from those registers took 558 more
   * - clock gates in low threshold at three times the drive
     - 3,614, hold left at -49 ps
     - hold repair stopped at its buffer cap with 3,573 buffers
   * - larger root and tree cells (BUFx24)
     - 3,648
     - insertion unchanged (381 to 401 ps), skew 19.9 ps
   * - sink slew of 55 ps alone, skew limit 20 ps
     - 3,134
     - the tree kept 10 levels
   * - skew limit of 30 ps alone
     - 3,317
     - 9 levels, but 22.8 ps of skew
   * - useful or intentional skew of 20 ps, skew limit 20 ps
     - 3,204
     - no change: the limit leaves the builder no room
   * - copies of clock gates
     - unchanged
     - none were made, and the tree came out the same

In the crossbar a sink slew of 48 or 55 ps with the 30 ps limit left hold at -12 and -46 ps after
repair, so only the bank takes it.

Open
====

The input delays of every partition count from a reference register and so give up the
reconvergence credit on the shared tree. That is a matter of the budgets, which stay as they are,
and it still sets most of the port class. The 10 ps hold margin of the repairs and the stitching
order of the chains, which set most of the scan class, were not changed. The top's tree was not
changed. The whole sign-off of the new partitions (its function, logic, grid and IR groups) and
the top's sign-off were not run.
