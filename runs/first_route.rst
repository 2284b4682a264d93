First route of the frozen netlist
=================================

Run frozen_routed took the placed design of run frozen_placed through the clock trees, global and detailed
routing, fill and the GDS merge with ``make route gds PNR_THREADS=8``. The flow was first brought up on a
stand-in netlist, and the layer adjustments of the global route were chosen then. That run checked the choice
on the frozen design. The figures below come from run final_routed, the same stages on the placed design of
run final_placed, unless a run is named. Two builds of the final flow wrote byte for byte the same
``10_final.def``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Wall time
   * - ``7_cts``: trees, read-register clocks, setup and hold repair
     - ``flow/cts.tcl``
     - 7 to 10 s
   * - ``8_grt``: global route, repair on its estimate, antennas
     - ``flow/global_route.tcl``
     - 4 to 5 s
   * - ``9_route``: detailed route, one repair round on extracted wires, route again
     - ``flow/detail_route.tcl``
     - 9 to 10 s
   * - ``10_final``: fill, DEF, database, netlist, SPEF, timing
     - ``flow/finish.tcl``
     - 4 s
   * - GDS merge in KLayout
     - ``flow/gds.py``
     - 5 s
   * - Routed check
     - ``scripts/check_routed.tcl``
     - 15 s

The wall times of the layout stages are those of three runs of the final flow. The GDS merge and the routed
check were timed in run frozen_routed.

Results
-------

Timing comes from the flow's own extraction in functional mode, with the 5% derates and the uncertainties of
the constraints. Hold timed with ``scan_en`` free gives the same figures. No endpoint fails at either corner.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - core_clk WNS / TNS (ns)
     - axi_clk WNS / TNS (ns)
   * - slow, setup
     - +0.299 / 0
     - +1.330 / 0
   * - slow, hold
     - +0.292 / 0
     - +0.392 / 0
   * - fast, setup
     - +0.912 / 0
     - +5.054 / 0
   * - fast, hold
     - +0.107 / 0
     - +0.129 / 0

The worst setup path of the core clock is the functional budget of a scan input, 1.37 ns inside the block,
whose port buffer the hold repairs turned into a delay cell. The worst path into a data pin ends at
``u_link_capture.s1_data[199]``, at +0.768 ns, and the worst stage is listed in *Worst setup slack per
pipeline stage*::

       6.700    8.003 v input external delay
       0.015    8.018 v scan_in[5] (in)
       0.652    8.670 v input4248/X (sg13g2_dlygate4sd3_1)
       0.000    8.670 v u_core_config.cfg_thr_y[7]$_SDFF_PP0_/SCD (sg13g2_sdfrbpq_2)
                8.969   data required time
                0.299   slack (MET)

Run frozen_routed had +0.220 ns at the slow corner and +0.124 ns of hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock buffers, core_clk / axi_clk
     - 458 / 41
   * - Sinks, core_clk / axi_clk
     - 2,626 / 132
   * - Latency and skew at the tree, core_clk
     - 1.290 to 1.443 ns, 153 ps, 200 ps slew at the registers
   * - Latency and skew at the tree, axi_clk
     - 0.611 to 0.637 ns, 26 ps, 101 ps slew at the registers
   * - Delay cells added by hold repair after the tree
     - 582 (657 in the final design)
   * - Delay cells and buffers ahead of the bank inputs
     - 285 and 451
   * - Global route, gcell edges over capacity
     - 0
   * - Router violations, final check
     - 0
   * - Antenna violations, final check
     - 0 (no diodes, 42 jumpers placed by the router)
   * - Slew, capacitance and fanout violations, flow's check
     - 0
   * - Cells without fill, banks included
     - 25,719 (20,741 fill cells besides)
   * - Design area without fill, banks included
     - 1,591,024 um2
   * - Routed check (keep-out, pin edges, layers, banks)
     - passed

Global route
------------

The global route runs with Metal2 at 0.6, Metal3 at 0.3 and Metal4 and Metal5 at 0.1 of their tracks held
back. Run grt_adjust_trial routed the tree's database of run frozen_routed with the earlier settings too, and
the table gives its figures. Every setting ends with no gcell edge over capacity, except 0.65 / 0.35 / 0.15,
which leaves one.

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4-5
     - Tracks over on the first routes
     - Edges over at the end
     - Metal3 usage
     - Wire (um)
   * - 0.65 / 0.5 / 0.15
     - 12,795 on 6,144 edges
     - 0
     - 51.9%
     - 2,044,072
   * - 0.65 / 0.35 / 0.15
     - not recorded
     - 1
     - 40.7%
     - 2,026,985
   * - 0.6 / 0.3 / 0.1 (kept)
     - 7,583 on 4,223 edges
     - 0
     - 39.6%
     - 2,015,905

The kept setting starts with 40% less overflow and the shortest wire, and the detailed router then needed
seven iterations for the first route of run frozen_routed (406 violations down to 0), so it stays. On the
tree's database of run final_routed, routed again the same way because the stage's log does not print these
figures, the kept setting starts with 6,003 tracks over on 3,273 edges and ends with none, at 40.9% of
Metal3 and 1,954,102 um of wire. Its tightest gcells reach 110% of what the router can fill, on 0.3% of the
die at the west edge of the logic column beside bank 5. The first detailed route of run final_routed went
from 375 violations to none at its fourth iteration.

Not checked
-----------

The kit's DRC and LVS were not run on the GDS of run final_routed here, so it has not been checked against
the rules. The sign-off run signoff_final ran only its electrical and slack checks on this layout (see *Slew
on the tie net and the scan enable*), which passed, the typical corner included. The flow itself did not time
the typical corner.
