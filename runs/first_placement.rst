First placement of the frozen netlist
=====================================

The layout flow was first brought up on a stand-in netlist before the RTL existed. Run frozen_placed then took
the netlist of run synthesis_slots4 (18,974 cells, 2,742 registers) through floorplan, scan swap, grid, global
placement, scan stitching and repair with ``make place PNR_THREADS=8`` in 10 s. The flow has changed since in
the handling of the tie nets (see *Slew on the tie net and the scan enable*), and the figures below come from
run final_placed, the placed database of the final layout, unless a run is named. Its placement stages took
7 s at 8 threads. The floorplan, the regions and the congestion are recorded in the run record of the
floorplan.

Timing
------

Placed timing is taken at the slow corner with ideal clocks and wires estimated from the placement, with
the derates and uncertainties of the constraints. Both clocks meet with margin, and the flow constraints
give the same figures as the functional ones.

.. list-table::
   :header-rows: 1

   * - Clock
     - Synthesis, run synthesis_slots4, WNS / TNS (ns)
     - Placed, functional, WNS / TNS (ns)
     - Placed, flow constraints, WNS / TNS (ns)
   * - core_clk
     - -0.904 / -46.44
     - +0.668 / 0
     - +0.668 / 0
   * - axi_clk
     - -0.887
     - +1.658 / 0
     - +1.658 / 0

Synthesis timed the netlist as written, before sizing and buffering, and repair at placement recovers all
of it (run frozen_placed had +0.588 ns). The worst core_clk path is now the output budget of ``scan_out[6]``,
at +0.668 ns, and next come the paths that synthesis named, from the pairing's strip index to the
classifier's spacings::

    Startpoint: u_pairing.s12_x_strip[0]$_DFF_P_
    Endpoint: u_classifier.s13_x_spacing[5]$_DFF_P_
                                         0.670   slack (MET)

The worst axi_clk path runs from the trigger count of the core domain to the AXI read data, at +1.658 ns.
The repair fixed 41 slew and 68 fanout violations with 566 buffers on 555 nets and 149 resized cells, and no
slew, capacitance or fanout violation remains.

Scan enable
-----------

The flow constraints leave ``scan_en`` free, so that repairs see the shift paths, and give the paths from
it four core periods for setup, because the enable changes only while the tester clocks the chains at
25 MHz. With that multicycle the enable no longer sets the worst slack in the flow constraints. Its worst path
ends at ``u_pairing.s8_x_strip[20]``, with 19.68 ns to spare.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Cells of the placed design
     - Count
   * - Every instance, the eight banks included
     - 24,335
   * - Scan flip-flops, in eight chains
     - 2,742
   * - Tie cells, 2,443 of them added by repair
     - 2,445
   * - Port buffers, inputs and outputs
     - 303 and 98
   * - Buffers from repair
     - 566
   * - Design area, banks included
     - 1,572,791 um2

Not checked
-----------

Hold was not timed at placement, since the clocks are still ideal. The fast corner, the early sign-off run
on the placed DEF and the equivalence of the placed netlist were not run on run final_placed. The slack of
the scan enable comes from a separate timing of its database with the flow constraints.
