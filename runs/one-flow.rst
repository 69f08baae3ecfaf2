=========================
One flow for every level
=========================

Every level now goes from the clock tree to the final database through the same stage scripts.
Before this change the shared repair, global route, detailed route and final stages read the
functional constraints and then the shift constraints in turns, while the top kept its own copies
of those four stages, which timed both modes at once. The shared stages now time both modes in
one session: the functional mode keeps the scenes SS and FF, and the shift mode gets SS_shift
and FF_shift. The work that only the top does, the trim of the partitions' clock branches on
extracted wires and its report, is sourced from a hook of the top's own when the shared detailed
route and final stages find one. The top keeps its own floorplan, power grid and clock tree, and
its copies of the other four stages are gone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads, writes
   * - repair
     - ``flow/post_cts_repair.tcl``
     - ``cts.odb``, ``repair.odb``
   * - global route
     - ``flow/global_route.tcl``
     - ``repair.odb``, ``groute.odb``
   * - detailed route
     - ``flow/detail_route.tcl``, with ``flow/LEVEL/route_hook.tcl`` where it exists
     - ``groute.odb``, ``route.odb``
   * - ECO
     - ``flow/eco.tcl``
     - ``fill.odb``, ``eco.odb``
   * - final
     - ``flow/final.tcl``, with ``flow/LEVEL/final_hook.tcl`` where it exists
     - ``eco.odb``, ``final.odb``, DEF, netlist and SPEF

Both modes are read by ``read_both_modes`` in ``flow/modes.tcl``. The detailed route, ECO and
final stages read the constraints over extracted wires, as sign-off does, because the port delays
count from the register that is nearest the mean clock arrival when the constraints are read.
Read without wires, the reference register lay 1.4 ps (bank) and 2.8 ps (crossbar, FF) from the
mean of the extracted layout.

ECO stage
=========

The ECO stage works on the filled, routed database. It extracts the wires, reads the SPEF for
each scene on its own and looks for setup and hold misses in any scene and for slew, capacitance
and fanout violations. With none, it saves the database unchanged. Otherwise it removes the
fillers, opens an incremental global route, repairs what failed (repair_design, repair_timing
with the routed margin of 5 ps), legalizes only the new and resized cells, destroys the wires of
every net whose pins changed or moved, closes the incremental route and routes in detail. Where
the router stops at a pin without access (DRT-1231), the wires of the nets that it names are
destroyed too and the route runs once more. Fillers and the supply connections then go back in.

On the bank, the crossbar and the top of this change the stage found nothing to mend::

    eco: setup 0 hold 0 limits 0
    eco: nothing to mend

The repair path was run once on a copy of the bank's filled database, timed with 16 ps more hold
uncertainty so that it failed hold (a scratch test, not kept). In 26 s the stage found 2,420
failing endpoints, inserted 3,363 hold buffers, routed 7,376 nets anew with no router marker and
ended at +5.1 ps of hold at FF::

    modes: stage eco_found setup_SS 33.0 hold_SS -1.6 setup_FF 110.6 hold_FF -7.7 ...
    modes: stage eco setup_SS 30.8 hold_SS 29.6 setup_FF 110.9 hold_FF 5.1 ...
    eco: left setup 0 hold 0 limits 0

The router did not stop with DRT-1231 in that test, so the second route has not run.

Results
=======

Figures are the layout tool's own at the final stage, on extracted wires, in ps. The clock tree
is unchanged between the first two rows of each level. The third row adds the shallower tree of
Hold buffers and the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow
     - Setup SS
     - Hold SS / FF
     - Hold buffers
     - Cells
   * - rfc_bank
     - stages in turns (database before this change)
     - +17.8
     - +25.5 / +9.0
     - 4,363
     - 18,751
   * - rfc_bank
     - one flow
     - +18.2
     - +23.1 / +8.1
     - 4,317
     - 19,368
   * - rfc_bank
     - one flow, shallower tree
     - +33.0
     - +14.4 / +8.3
     - 3,746
     - 17,941
   * - rfc_xbar
     - stages in turns (database before this change)
     - +3.9
     - +22.8 / +9.1
     - 12,850
     - 32,874
   * - rfc_xbar
     - one flow
     - +2.1
     - +11.8 / +4.9
     - 12,548
     - 32,584
   * - rfc_xbar
     - one flow, shallower tree
     - +6.2
     - +17.9 / +7.1
     - 10,740
     - 30,558

From the clock tree to the final database the bank took 3 min 0 s and the crossbar 3 min 32 s
on four threads each. The top's row is in Hold buffers and the clock tree.

Not run
=======

The whole sign-off of any level was not run on these databases. The partitions' timing was
signed off alone (see Hold buffers and the clock tree). The ECO stage's second route after
DRT-1231 has not been seen to run.
