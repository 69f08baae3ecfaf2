=============
Top placement
=============

The top rfc_top is a die of 371.328 um square with the 45 x 45 um notch at the north-east
corner. The crossbar abuts the west edge, the four banks stand in one column beside it, and the
top's own logic lies in the east strip and in rows kept in the channels between the banks. The
partitions enter as the abstracts and SS views of their placed databases (ideal clocks), so every
slack to or from a partition is an estimate. The top and crossbar RTL are those of commit
47c12fb, and the bank views come from the bank placement of the time.

The worst path runs from ``rst_n`` through the reset synchronizer and the middle channel to the
crossbar's ``rst_sync_n``, and through the reset gates of the hub to the core outputs. It is
timed by a 900 ps maximum delay less the 375 ps outside the port. Repeaters in the channel are
all that the path has, so its slack moves with each placement.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Run
     - WNS (ps)
     - Global route check
   * - no rows in the channels
     - -190.6
     - not run. The path has 430 ps of unbuffered wire to the crossbar.
   * - rows kept in the channels
     - +42.5
     - routes, through the openings of the partition views
   * - same, views closed on M1 to M6 (trial)
     - -19.7
     - does not route: 163%, 365 tracks over, all in the gap between crossbar and banks at y 140
       to 230 um
   * - straight wires kept (15:36)
     - +14.6
     - routes, 121% at the tightest place
   * - same, views closed on M1 to M6 (trial)
     - +46.2
     - routes, 116% at the tightest place, none of the die over capacity
   * - port gates held, ``rst_n`` pin at the north end
     - -77.5
     - not run
   * - port gates held, ``clk``, ``rst_n`` and ``test_mode`` at the middle channel (15:40)
     - +60.1
     - routes, 119% at the tightest place, 1% of the die over capacity
   * - same, views closed on M1 to M6 (trial)
     - +41.7
     - routes, 117% at the tightest place, none of the die over capacity

The first run kept no rows in the channels, so repair could not place a repeater between the
synchronizer in the east strip and the crossbar. With rows kept in the channels (taps with a
0.1 um vertical halo) the path met. The closed-view trial then showed why the open views had
routed: repair had buffered 181 to 278 of the 1,204 nets between crossbar and banks and 45 core
port nets, and placed the buffers in the channel rows away from both pins, so their wires ran
along the 2.19 um gap. Nets that have no top cell and whose ends lie within 5.1 um of each other
(facing partition pins, core ports) are now kept as straight wires, none is buffered, and the
closed-view trial routes.

From the path report of the 15:36 placement (TNS 0, 12,363 own cells, 2,345.2 um2 of own cells,
85.5% utilization with the partitions):

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: core0_rsp_valid (output port clocked by clk)
        1    9.35  100.65   84.19  510.26 v u_xbar/core0_rsp_valid (rfc_xbar)
                                  510.39   data arrival time
                          900.00  900.00   max_delay
                         -375.00  525.00   output external delay
                                   14.61   slack (MET)

The last three runs use a working copy of the top RTL (15:36) in which the hub's reset gates and
the AXI handshake gates are held for three more cycles after the synchronizer releases. With the
``rst_n`` pin at the north end of the east edge, the path from the new hold register
``rst_hold_n[2]`` ran 90 um north through the gate logic and back before the middle channel, and
missed by 77.5 ps. With ``clk``, ``rst_n`` and ``test_mode`` placed at the middle channel the
placement reaches +60.1 ps and TNS 0 with 12,339 own cells (2,355.5 um2). Its worst path runs from
``rst_hold_n[0]`` to ``axi_arvalid``:

::

   Startpoint: rst_hold_n[0]$_DFF_P_
   Endpoint: axi_arvalid (output port clocked by clk)
                                  334.92   data arrival time
                         -515.00  395.00   output external delay
                                   60.08   slack (MET)

Not checked
===========

Clock tree, routing, hold, the FF corner and sign-off have not run at the top. After repair
seven pins still miss their slew limit, all on ``u_xbar/bank2_rsp_data`` (worst 280.69 ps
against 241.27 ps). The picture rule of the top's build ends with an error because the picture
script reads no partition abstracts, and the floorplan check of the top passes only when they
are added by hand. The slack of the reset paths ranged from -19.7 to +46.2 ps between
placements and then from -77.5 to +60.1 ps with the pin positions, so a single placement says
little about them.
