===========================
Top to GDS, first sign-off
===========================

The top was taken from the partitions' routed views (6462d41) through its own flow to GDS on
the 390.912 um die, and then through its first whole sign-off. The flow is that of e9cf9bc,
which had been in the working copy during these runs. Timing is at SS for setup and at SS and
FF for hold, from the layout tool's timer on extracted wires unless marked.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Note
   * - detailed placement
     - +10.3
     - not timed
     - 12,032
     - ideal clocks
   * - clock tree
     - -56.0
     - not timed
     - 12,709
     -
   * - repair, four scenes
     - -47.7
     - -69.5 / -46.6
     - 15,281
     - func and shift read as two modes
   * - global route
     - +14.6
     - -20.8 / -30.2
     - 24,344
     - one track over on one gcell edge, no short
   * - detailed route, trim, routed repair
     -
     -
     -
     - 0 router markers
   * - final, extracted
     - +32.4
     - +3.0 / -10.6
     - 25,943
     - the FF figure is output hold at the core ports, which sign-off reads +33 ps

Each partition's clock pin has two trim buffers ahead of it. The tree builder balances on
estimated wires, which differed from the extracted ones by 10 to 45 ps in either direction, so
the trim is sized again on extracted wires before the routed repair. The crossbar is aimed 17 ps
early because its core inputs are straight wires from the ports, and their hold can only come
from the clock. With the crossbar 5.8 ps early, hold at FF was -4.0 ps on 36 core inputs
(``core3_req_data[20]`` into ``u_xbar``); at 10.2 ps early it passed by 0.18 ps.

Mean clock arrival at the port registers of every level, from the routed netlists and the
extracted wires of all levels (``make check-clock-skew``):

.. list-table::
   :header-rows: 1

   * - Corner
     - top
     - u_xbar
     - u_bank0
     - u_bank1
     - u_bank2
     - u_bank3
     - Spread
   * - SS
     - 521.5
     - 505.4
     - 513.8
     - 512.1
     - 519.2
     - 520.3
     - 16.2 ps
   * - FF
     - 316.9
     - 306.0
     - 314.7
     - 313.5
     - 314.9
     - 321.2
     - 15.2 ps

Whole sign-off
==============

The whole run (``signoff run signoff/rfc_top.toml``, four jobs, about two hours, drc most of
it) ended in SIGNOFF FAIL. Timing passed in both modes at every corner::

    setup_slack_func_SS_ns 0.03131, hold_slack_func_FF_ns 0.000176
    clock_skew_ns 0.0289, port_skew_ns 0.0139, clock_slew_ps 22.5
    power_mw 248.8 (macro_power_mw 246.5), all_levels_cells 68,656

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - 25 constant outputs and 5 unread inputs without an ``[[allow]]`` entry
     - configuration: the line-aligned AXI address bits, word-aligned AHB accesses and the unread AXI bits need written reasons
   * - crossings
     - 413 crossings without an entry; ``hresetn`` reaches 291 clock-gate enables
     - configuration: the toggles, held data and reset of ``u_cfg_cdc`` were not listed, and ``hresetn`` was described as a synchronizer input although the hclk domain uses it as a synchronous reset
   * - ir
     - VDD 8.59% (60.1 mV at the centre of ``u_bank2``), VSS 6.43%, limit 2.0%
     - the grid above the partitions (see below)
   * - drc
     - 465 markers of V6.S.1-2-3 near (332.9, 196.56)
     - via arrays between M6 and M7 in the channel between ``u_bank1`` and ``u_bank2``
   * - electrical
     - port_buffers: 1,228 core ports meet logic with no buffer between
     - the core ports are wired to the crossbar's pins, which sign-off reads as logic from the crossbar's Liberty view; the crossbar's own run finds a buffer behind each
   * - record
     - no row for rfc_top in ``runs/signoff.csv``
     - the run was made without ``--record``

Every other check passed, the levels check among them (both partitions' own runs say PASS on
the same GDS and RTL).

IR drop
=======

Sign-off gives each partition its own run's power and draws it from the partition's M6 supply
pins along the instance's centre line (x = 190.848 um for every bank). The current then runs
along the 0.288 um M6 pins to the top's M7 straps (10.368 um apart for each net) and spreads
through M8 and M9 (1.6 um wide, 21.6 um apart) to the bumps. Sign-off's analysis was repeated on
its own database with layer resistances changed, to see where the drop lies:

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD drop
   * - as built
     - 8.59%
   * - M7 without resistance
     - 7.53%
   * - M8 and M9 without resistance
     - 3.23%
   * - V6, V7 and V8 without resistance
     - 8.01%
   * - M6 and V5 without resistance
     - 1.42%

Both the entry from the partitions' pins into M7 and the spread in M8 and M9 must be improved.
Filler cells in the middle channel sit 48 mV low as well, so the whole grid above the column is
too weak for the current that sign-off draws at the partitions' centre lines.
