Repair after detailed routing
=============================

The routing stage extracts the first detailed route, repairs on those parasitics and routes the changed nets
again. Run first_extracted_route checked on the frozen design whether that round is still needed and what it
costs, and run final_first_extract repeated the check on the final layout.

Cause
-----

Run first_extracted_route timed the database of the global route with the parasitics that the routing stage
extracts after its first detailed route (``9_route.first.spef``), before any repair. Setup met with margin,
but hold at the fast corner and the lead of the read registers over bank 5 were under the margins that the
earlier stages aim at (0.1 ns and 50 ps)::

    probe: fast min core_clk wns 0.085 tns 0.000
    bank u_bank5.u_sram: 32 read registers, 0.033 ns or more after the bank

On the final layout the same timing found hold at the slow corner under the margin too, at a bank input, and
read registers of two banks clocked ahead of their bank::

    probe: slow min core_clk wns 0.041 at u_bank4.u_sram/A_DIN[8]
    bank u_bank6.u_sram: 32 read registers, -0.016 ns or more after the bank

Fix
---

``flow/detail_route.tcl`` keeps its one round on extracted wires. It adds buffers ahead of read registers that
lead their bank by less than 50 ps, repairs slew and capacitance with 15% margins (``scan_en`` free, see *Slew
on the tie net and the scan enable*), setup with a margin of 0.1 ns and hold with a margin of 0.1 ns
(``scan_en`` free), legalizes, removes the wires of every net whose pins changed or moved and routes again. On
the final layout setup repair found nothing to do, the read-clock rule added 10 buffers, the slew repair
added 4 buffers and resized 3 cells, and hold repair added 423 buffers and resized 113 cells. On the frozen
design, before the slew repair was part of the round, the read-clock rule added 18 buffers and hold repair
293 buffers with 44 resized cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design, before (first_extracted_route)
     - Frozen design, after (frozen_routed)
     - Final layout, before (final_first_extract)
     - Final layout, after (final_routed)
   * - Slow setup WNS, core_clk / axi_clk
     - +0.503 / +1.430 ns
     - +0.220 / +1.431 ns
     - +0.299 / +1.330 ns
     - +0.299 / +1.330 ns
   * - Fast setup WNS, core_clk / axi_clk
     - +0.995 / +5.101 ns
     - +0.894 / +5.102 ns
     - +0.912 / +5.054 ns
     - +0.912 / +5.054 ns
   * - Slow hold WNS, core_clk / axi_clk
     - +0.157 / +0.333 ns
     - +0.339 / +0.376 ns
     - +0.041 / +0.332 ns
     - +0.292 / +0.392 ns
   * - Fast hold WNS, core_clk / axi_clk
     - +0.085 / +0.104 ns
     - +0.128 / +0.124 ns
     - +0.046 / +0.103 ns
     - +0.107 / +0.129 ns
   * - Least lead of the read registers
     - +33 ps (bank 5)
     - +51 ps (bank 5)
     - -16 ps (bank 6)
     - +53 ps (bank 5)
   * - Nets routed again
     - 0
     - 666
     - 0
     - 977
   * - Router violations after the last route
     - 0
     - 0
     - 0
     - 0

On the final layout the round costs no setup slack. The port buffer of ``scan_in[5]`` was already a
``sg13g2_dlygate4sd3_1`` before it, and that port's functional budget of 1.37 ns sets the worst path at +0.299
ns on both sides. On the frozen design the round cost 0.28 ns, because hold repair turned the port buffer of
``scan_in[4]`` into such a delay cell there. The second detailed route of run final_routed started from 157
violations and ended with none in one iteration, and the stage took 9 to 10 s.

Not checked
-----------

The figures before the round come from a database that differs from the routed one in the wires only, timed
with the parasitics of its first route, outside the flow. Hold at the typical corner was not timed.
