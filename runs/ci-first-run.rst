==========================
First CI run, clean clone
==========================

CI was run as it runs on a landing: a fresh clone of main at 7620e1d with an empty build
folder and no HOME, through ``.ci/run``. Eleven steps passed and one failed, in 21 minutes.

The early constraint check of the top failed its ``sdc`` item in functional mode::

    fail input_delay/func scan_in[10], scan_in[11], scan_in[12] and 21 more: [0, 0] ns as written at SS (max above 0)
    fail output_delay/func scan_out[10], scan_out[11], scan_out[12] and 21 more: [0, 0] ns as written at SS (max above 0)

The top's functional constraints timed the scan ports to the pin with a delay of zero. Where a
scan port reaches a partition's port register, the check wants an outside budget above zero.
The scan ports now take the core ports' 375 ps in functional mode, in the constraints and in
the top's sign-off configuration (879e776), and the early check of the top passes (23 of 23
sdc items). The same run showed that the top's shift constraints timed the hclk chain's scan
port against clk; it is now timed against hclk (7ccc917).

.. list-table::
   :header-rows: 1

   * - Step
     - First run
     - After the fix
   * - function checks, three levels
     - pass
     - pass
   * - bank flow, equivalence, floorplan check and its bad case
     - pass
     - pass
   * - early check, bank and crossbar
     - pass
     - pass
   * - early check, top
     - fail (sdc, 21 of 23)
     - pass (sdc, 23 of 23)

The time was 21 minutes, of which 13 are the top's mutants; the three levels' function checks
run side by side with the flow.
