========================================
Port buffers of the top at the west edge
========================================

The 1,228 core ports of rfc_top were wired straight to the crossbar's pins, which stood 0.384 um
from the west edge. Sign-off times the crossbar by its Liberty view, in which each core pin
reaches logic, so its electrical check found no buffer behind any of the ports::

    OPEN  electrical  port_buffers: 1228 ports meet logic with no buffer or pad between:
                      core0_req_data[0], core0_req_data[10], ... and 1223 more

The top now buffers every core port with a cell of its own. A column of rows stands between the
west edge and the crossbar, and each port has a BUFx2 in the row nearest its pin. An input runs
from its port through the buffer to the crossbar's pin, and an output from the crossbar's pin
through the buffer to its port. The buffers are fixed in place and, with both of their nets,
kept from the repairs. Every port pin keeps the track that faces the crossbar's pin, so the core
order north to south is unchanged.

Column
======

The crossbar's core pins lie between y 146.03 and 245.96 um, the height of 371 rows, and up to
five of them fall within the height of one row. A row of the column therefore holds a tap and
five buffers, 0.108 + 5 x 0.27 = 1.458 um. The 1,228 buffers fill rows 540 to 910, at most five
to a row, with a tap at the west end of each row (371 taps). Each row's rails reach the top's
M5 strap pair at x 0.24 to 0.552 um, and the M6 straps of the column reach an M7 strap of each
net in the clearance east of the rows.

With 0.384 um of clearance the crossbar would stand at x 1.92 um. That layout was routed first
and left 35 router markers after the first repairs and 29 at the end of the stage, all within
0.1 um of the crossbar's east edge (x 43.34 um) in the three channels between banks::

    16 at ( 43.28 195.93 ) - ( 43.44 196.58 ): pins or wires hemmed in by obstructions or supply wires
    11 at ( 43.34 102.64 ) - ( 43.44 102.98 ): pins or wires hemmed in by obstructions or supply wires
     6 at ( 43.34 289.24 ) - ( 43.44 289.35 ): pins or wires hemmed in by obstructions or supply wires

The top's M5 strap pairs keep the die's own pitch of 5.4 um, so the partitions' east edges move
against them as the column widens. At x 1.92 um the pair at x 43.44 um stood 0.1 um east of the
crossbar, and the M6 straps of the channel rows reached over to it beside the crossbar's bank
pins. The floorplan now moves the crossbar east in grid steps of 0.192 um until every M5 pair
keeps 1.0 um from the east edges of the crossbar and of the banks. That first holds at x
4.416 um, with 2.082 um and 1.008 um, and the layout then routes with no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity (um)
     - Straight wires
     - Column at x 1.92
     - Column, kept
   * - crossbar x
     - 0.384
     - 1.920
     - 4.416
   * - west edge to crossbar
     - 0.384
     - 1.920
     - 4.416
   * - crossbar to banks
     - 2.166
     - 2.166
     - 2.166
   * - M5 pair from the crossbar's east edge
     - 1.638
     - 0.102
     - 2.082
   * - M5 pair from the banks' east edge
     - 2.376
     - 1.176
     - 1.008
   * - die side
     - 390.912
     - 392.448
     - 394.944
   * - die area (um2)
     - 152,812
     - 154,015
     - 155,981

The channel from the west edge to the crossbar is 4.416 um, under the 12 um of a plain channel,
and the die grows by 4.032 um a side, 3,169 um2 or 2.1%. The east strip (51.072 um) and the
clearance of u_bank0 from the notch (8.184 um) are unchanged.

The larger side put the top rail of the row under the notch 0.024 um below the notch's
obstructions, and the grid could not reach the three taps beneath them::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 3 part(s) with 3 cell and 0 block pins.

Rows whose top lies within a row height of the notch now stop short of it, as the rows that
cross it already did.

Threshold of the buffers
========================

The crossbar's core ports are budgeted at the cluster's 375 ps and 25 ps of the top's wire
(specification, Timing budgets). On the straight wires the delay from a core port to the
crossbar's pin was only that of the port's driver, 24.3 ps at SS on the worst input
(``core2_req_data[31]``). With low threshold buffers it was 55.2 ps, so the column took 30.9 ps
against the 25 ps. Super-low threshold buffers of the same footprint take 46.7 ps, 22.4 ps over the
driver's own delay, so the column fits the crossbar's budget and the buffers are super-low
threshold. From the crossbar's pin to an output port they take 40.8 ps (54.1 ps at low
threshold), where the crossbar's pin now drives the buffer instead of the port's 5 fF. The
top's super-low threshold share rises from 7.1% to 11.3% of its cells, under the 28% cap
(``make check-slvt``).

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Straight wires
     - Column, low threshold
     - Column, super-low (kept)
   * - top setup at SS (ps)
     - +32.3
     - +22.4
     - +34.5
   * - top hold at FF (ps)
     - +10.2
     - +10.6
     - +10.7
   * - core inputs, setup at SS / hold at FF (ps)
     - +255.2 / +18.1
     - +228.7 / +30.4
     - +220.8 / +14.9
   * - core outputs, setup at SS / hold at FF (ps)
     - +127.8 / +16.9
     - +86.0 / +18.1
     - +73.0 / +28.1
   * - core port to crossbar pin, worst input at SS (ps)
     - 24.3
     - 55.2
     - 46.7
   * - flat setup at SS (ps)
     - +31.9
     - +17.1
     - +27.8
   * - flat hold at FF (ps)
     - +6.5 (``core3_rsp_data[39]``)
     - +8.8 (``axi_rdata[150]``)
     - +2.3 (``axi_arid[1]``)
   * - flat core outputs, setup at SS / hold at FF (ps)
     - +76.1 / +6.5
     - +64.5 / +20.4
     - +27.8 / +18.6
   * - flat core inputs, setup at SS / hold at FF (ps)
     - +261.9 / +22.0
     - +226.3 / +25.5
     - +233.7 / +20.9
   * - sign-off port_buffers
     - 1,228 ports fail
     - pass
     - pass
   * - placed cells
     - 24,964
     - 25,392
     - 24,809
   * - hold buffers
     - 8,160
     - 7,578
     - 7,349
   * - port buffers of the top, taps of the column
     - none
     - 1,228, 371
     - 1,228, 371
   * - die
     - 390.912 um square
     - 394.944 um square
     - 394.944 um square

Top timing is sign-off's, with the partitions' Liberty views and sign-off's extraction. The
core port figures are the worst slack over the 164 core inputs and the 1,064 core outputs in the
same setting, read from the layout tool's timer. Flat timing links the three routed netlists
with each level's sign-off extraction (``make check-flat-timing``). The straight wires are the
top of the recorded whole sign-off (Top whole sign-off, recorded, in the run table). Cells are
sign-off's placed cells without taps and fill, and hold buffers are those that the repairs
inserted. The worst core output in setup is ``core0_req_ready``, launched by ``rst_hold_n`` and
gated in the hub. It lost 48 ps of flat slack, 33 ps to its buffer and 9 ps to the clock of
``rst_hold_n``, which the rebuilt tree reaches later against the mean arrival. Hold at the
core ports moves with the trim of the crossbar's clock, which ended 7.1 ps early at FF in the
low threshold build and 8.9 ps late in the kept one, so the core inputs lost hold there (+14.9
ps) and the core outputs gained it (+28.1 ps).

The kept layout passed sign-off's placement, routing and timing groups, ten checks in all::

    PASS  placement    4 of 4 items passed, 372 s
    PASS  electrical   13 of 13 items passed, 595 s
    PASS  slack        45 of 45 items passed, 596 s
    PASS  routing      6 of 6 items passed, 1158 s
    figures: die_area_um2=1.5598e+05 ... setup_slack_ns=0.03449 hold_slack_ns=0.010708 ...
    SIGNOFF PARTIAL rfc_top (not signed off): 10 passed; not run: lock, design, bench, ...

with the items ``port_buffers``, "0 ports meet logic with no buffer or pad between", and
``taps``, "12.42 um (at most 30) ... 0 cells are too far".

The flat hold at FF fell to +2.3 ps on ``axi_arid[1]``, an output of the fill engine in the east
strip. Its register is clocked 52 ps before the register at the mean arrival, which now lies in
u_bank2, so the margin follows the rebuilt tree, not the column. The core outputs gained hold
(+6.5 to +18.6 ps), since each now passes through its buffer. ``make check-pins`` and ``make
check-channels`` pass, with the widest channel between partitions 2.166 um. The channel from
the west edge to the crossbar (4.416 um) lies between the die's edge and a partition, which
the channel check does not measure. The bumps of the grid are unchanged.

Sign-off's grid, power and IR checks also pass on the kept layout, but that run had no run of
either partition to take their power from, so it counts the top's own cells alone (2.957 mW at
TT). The drop is then 0.264% on VDD and 0.248% on VSS, both at clock buffers in the east strip,
so the column's own current makes no hot spot. The drop with the banks' power is not measured.

Not run on this layout: drc, lvs, antenna, equivalence, the bench on the final netlist and
structure. The row for the port buffers was taken off the pending list. ``make
check-port-buffers`` now fails, because no top port reaches a partition pin alone and the check
has nothing left to look at::

    ports that reach only partition pins: 0 inputs, 0 outputs
    FAULT no top port reaches a partition pin alone, so nothing was checked

Since then
==========

These runs stood on the full-height crossbar. The column was carried over to the short
crossbar with four buffers a row (run record Integration of the short crossbar), and the top
now also buffers every port wired straight to a partition pin. ``make check-port-buffers``,
which stood in for sign-off while the core ports were straight wires, was retired, since
sign-off's own port buffer check now passes at the top (run record Whole sign-off of the short
crossbar's layout).
