ECO 1, link mask
================

ECO 1 adds LINK_MASK (0x24) to the routed database of release 1.0. Release 1.2 makes it as a netlist patch at the
cut points that the RTL patch names, and replaces release 1.1 as the hand-off. The RTL, model, testbench and case
changes are the patches in ``eco/``, which ``make eco1-src`` applies to a copy of the sources in ``build/eco1/src``;
they are those of release 1.1. ``make eco1-gds`` synthesizes the patched RTL with the release's script, for the
equivalence proofs, and runs the layout ECO on ``build/pnr/10_final.odb`` in ``build/eco1/pnr``: the cut script
(``flow/eco_cut.tcl``), placement, routing, two repair rounds and an antenna pass (``flow/eco_*.tcl``), then the
release's finish script, which fills, extracts and writes the final views. The layout ECO takes about four minutes at
eight threads. The sign-off configuration is ``signoff/pzr_eco1.toml`` (``pzr-eco1``).

.. image:: eco1.png
   :alt: placement of the release 1.2 layout, with every cell that release 1.0 lacks in red

Patch
-----

The cut script reads the routed database and the release's timing, finds every register by its RTL name and bit
(the synthesis suffix after the dollar sign stripped), and stops when a name matches no register or another number
of bits than the RTL has. ``make ECO=1 eco1-cut-fails`` runs it on a copy in which ``s2_x_left`` is renamed, and it
stops with ``cut: u_peak_finder.s2_x_held matches 0 registers in the routed design, expected 8``.

The cut nets are the outputs of the registers that the peak test reads: ``s2_data[255:0]`` (link = bit / 32),
``s2_x_left`` (link 3), ``s2_y_left`` (link 7), and the right neighbours ``s1_data[7:0]`` (link 0) and
``s1_data[135:128]`` (link 4). Every cell in their fan-out is classed by the register inputs that it reaches. The
peak test ends at the data pins of ``s3_x`` and ``s3_y``. The other inputs that a cut net may reach are the data
pins of ``s2_data``, ``s2_x_left`` and ``s2_y_left`` and scan data pins, and any other register input stops the
script. From ``build/eco1/pnr/e1_import.log`` and ``e1_import.counts``::

    cut: 288 cut nets reach 3636 cells: 3516 in the peak test alone, 78 outside it, 42 on both sides
    cut: 1028 peak test inputs moved to masked nets, 320 loads kept on the cut nets beside the mask gates,
         42 cells cloned, 36 mask buffers
    cut: 442 cells added, none removed; 811 nets touched

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - What
   * - Mask gates
     - 288
     - ``sg13g2_nor2b_1``, strip and not mask, one per cut net
   * - Clones
     - 42
     - cells that reach both the peak test and another register input, 33 buffers and inverters of the repair
       trees and 9 inverters of the logic; the clone takes the masked inputs and the peak test's loads, and the
       release's cell keeps the rest
   * - Mask trees
     - 36
     - eight loads a buffer, in the order of the strips along the channel, four or five for each mask bit
   * - Registers
     - 24
     - ``stage_link_mask``, ``cfg_link_mask`` and ``link_mask_copy`` as scan flip-flops, named as synthesis names
       them, with their next-state gates (24), reset buffers (3), scan-enable buffers (3) and reset ties (3)
   * - Clock gate
     - 1
     - ``u_axi_regs.u_link_mask_gate.u_icg``, enabled by the write strobe of index 9 or the AXI reset
   * - AXI decode
     - 18
     - index 9 on the read address and the held write index, OKAY in place of SLVERR for both, the read term
       ``(index == 9) & ~rst & stage_link_mask[k]`` ORed into ``s_axi_rdata[7:0]``, and the staging gate's enable

The loads that stay on the cut nets are the ``s2_data`` data pins on ``s1_data``, the left neighbours' next-state
logic on ``s2_data[127:120]`` and ``s2_data[255:248]``, and the scan data pins. Repair buffers are cells of the
fan-out like any other, so a subtree that serves only other loads stays on the unmasked net with its buffers, and a
buffer that serves both sides is cloned. The new reset and scan-enable buffers hang on the copy of their signal
with the most slack in the release's timing and a load to spare.

The script writes the patched netlist before anything is placed, and the equivalence checker proves it equal to the
netlist of the patched RTL, register by register with ``scan_en`` held at 0 (``build/eco1/cut.proved``); that
netlist is itself proved against the patched RTL. ``make ECO=1 eco1-cut-fails`` shows the proof reject a read term
without the reset (the eight ``s_axi_rdata[7:0]`` registers differ) and a patch that moves the shared cells instead
of cloning them (16 registers differ, among them ``s2_data[0]``).

Steps
-----

Each step compares the pins of every net, and the type and place of every cell, with what it started from. A net
whose pins changed loses its wire, and so does a net whose Metal2 passes within 0.5 um of a signal pin of a cell
that the step placed or resized, since the router holds those wires and would find no access to the pin. The step
lists those nets in ``<stage>.touched``. Every routing step routes the nets without a wire and holds every other
wire as it stands: in a session of its own, read from the DEF, the held nets become special wires, the routed nets
take twice the minimum spacing, and clock wires on Metal4 and Metal5 keep 1 um clear of new wires on their layer.
The routed nets' wiring is then spliced into the stage's DEF, and the step stops if any other net's entry differs.

==========  ========  ===========================================================================================
Step        Touched   What it did
==========  ========  ===========================================================================================
cut         811       442 cells added, 1,028 peak test inputs moved, proof before placement
place       1,211     new registers beside a register of their field group, other new cells at the average of their
                      connections, legalised among the locked release cells; leaf clock buffers and scan splices
                      (below); 432 of the nets are held nets released beside new pins
route       (1,252)   1,252 nets routed with 23,663 held, no violation on a routed net
repair 1    269       extracted wires with capacitance scaled 1.12 at slow and 0.88 at fast, setup margin 0.25 ns,
                      hold margin 0.1 ns: 32 cells resized, 10 buffers, 50 hold buffers; 274 nets routed again
repair 2    24        10 hold buffers; 29 nets routed again
antenna     0         no net broke the rule
finish      0         fill, final views, extraction and the timing report
==========  ========  ===========================================================================================

The steps touch 2,315 nets in all, with overlaps. The frozen check counts 1,346 nets rerouted against release 1.0,
within the 1,376 distinct nets that the steps list.

Clocks and scan
---------------

The staging register's gate hangs on an ``axi_clk`` leaf with room, like the release's gates, and drives its eight
flops through a new buffer among them. On the ``axi_clk`` port's own net, as in release 1.1, it made that net be
routed again, and the new wire beside the core clock's port net delayed the whole core tree by 0.05 ns. The core-set
copy joins the commit's gate and the mask copy the threshold copies' gate. Neither tree had eight places within
60 um of the new flops, and the peak finder's tree had its room on two leaves 150 um away, where release 1.1's mask
copy failed setup by 0.35 ns. Each takes a new leaf buffer on the output of its tree's root buffer.

The new flops are spliced into a chain of their own clock, ahead of the flop nearest them that is not a chain head.
A chain head is found by tracing its scan input through buffers and delay cells to the ``scan_in`` port. The
staging flops go ahead of ``stage_tolerance[6]`` in chain 7 (``axi_clk``, 140 flops), the core-set copies ahead of
``cfg_peak_cut[7]`` and the mask copies ahead of ``s3_y[158]`` (381 flops each in chains 2 and 5).
``make ECO=1 scan-sim`` shifts 1,167 bits through all eight chains of the routed netlist without a wrong bit.

Goals
-----

The goals were set from the patch and committed (4f6597a) before the layout run that they judge. Cells removed,
moved and resized are bounded at 0. Cells added are bounded at 545: the 442 cells of the cut script, one leaf clock
buffer for each of the three new register groups, and at most 100 repair buffers and antenna diodes, about one for
every three mask nets. Rerouted nets are bounded at 2,440: the 2,320 nets that the steps counted in the trial layout
that set the goal (811, 1,205, 283, 21 and 0), with a margin of 120 for a rebuild whose repair touches a few more.
The steps of the layout that the goals judge count 2,315 (811, 1,211, 269, 24 and 0).

Sign-off
--------

Run eco12_closure is ``signoff run signoff/pzr_eco1.toml -j 10 --record`` on the layout of commit d0b8e73 (the
cut with reset copies chosen by slack), after every project check of the ECO layout had passed. It wrote the
``pzr-eco1`` rows of ``runs/signoff.csv``. Its DRC and LVS steps read a GDS that a build beside it was rewriting, and
failed on shapes of the previous layout (``gds/wires``: 23,801 shapes of the database missing from the GDS). Run
again alone on the finished GDS (``--only drc,lvs``), both passed, DRC 3 of 3 items in 1,140 s and LVS 10 of 10 in
459 s, and the release build (run release_1.2, in ``runs/release_1.2.rst``) ran them on a GDS of its own. The
other checks::

    PASS  slack        30 of 30 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 204 s
    PASS  frozen       5 of 5 items passed, 307 s
    PASS  power        4 of 4 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 319 s
    PASS  routing      6 of 6 items passed, 472 s
    PASS  goals        12 of 12 items passed, 0 s

The frozen check found no change of ports, pins, pin order, outline or placement, with no exception listed. Its
figures, against the goals::

    cells_added=515 (at most 545) cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1346 (at most 2440)

The 515 added cells are the 442 of the cut script, the three leaf clock buffers and 70 repair cells (60 hold buffers,
10 buffers against slew). The 1,346 rerouted nets lie within the 1,376 distinct nets that the steps list: the rest
were routed again to the same wires.

Before and after
----------------

Figures of release 1.0 are those of run release_1.0, of release 1.1 those of run eco1_closure (commit 2285da3, the
layout of release 1.1, d5e25b3) and of release 1.2 those of run eco12_closure. Stage slacks are from the stage tables
(``runs/stage_table.rst`` and ``runs/stage_table_eco1.rst``), at the slow corner on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release_1.0)
     - Release 1.1 (eco1_closure)
     - Release 1.2 (eco12_closure)
   * - Cells added, removed
     - no ECO
     - 4,181, 3,727
     - 515, 0
   * - Nets rerouted
     - no ECO
     - 8,923
     - 1,346
   * - Wire length
     - 1.435 m
     - 1.581 m
     - 1.509 m
   * - Setup slack, func, slow 1.08 V 125 C
     - +0.224 ns
     - +0.222 ns
     - +0.221 ns
   * - Setup slack, func, fast 1.32 V -40 C
     - +0.876 ns
     - +0.875 ns
     - +0.875 ns
   * - Hold slack, func, slow
     - +0.341 ns
     - +0.329 ns
     - +0.342 ns
   * - Hold slack, func, fast
     - +0.102 ns
     - +0.116 ns
     - +0.118 ns
   * - Worst setup slack, ``in_``
     - +2.438 ns
     - +2.402 ns
     - +2.426 ns
   * - Worst setup slack, ``s1_``
     - +0.781 ns
     - +0.759 ns
     - +0.783 ns
   * - Worst setup slack, ``s2_``
     - +4.615 ns
     - +4.575 ns
     - +4.621 ns
   * - Worst setup slack, ``s3_``
     - +1.471 ns
     - +0.581 ns
     - +0.715 ns
   * - Worst setup slack, ``s4_``
     - +0.952 ns
     - +0.665 ns
     - +0.894 ns
   * - Worst setup slack, ``s5_``
     - +2.262 ns
     - +2.249 ns
     - +2.262 ns
   * - Worst setup slack, ``s8_``
     - +1.997 ns
     - +1.982 ns
     - +1.997 ns
   * - Worst setup slack, ``s9_``
     - +2.116 ns
     - +2.120 ns
     - +2.116 ns
   * - Worst setup slack, ``s10_``
     - +1.743 ns
     - +1.738 ns
     - +1.737 ns
   * - Worst setup slack, ``s11_``
     - +2.490 ns
     - +2.491 ns
     - +2.490 ns
   * - Worst setup slack, ``s12_``
     - +1.508 ns
     - +1.508 ns
     - +1.508 ns
   * - Worst setup slack, ``s13_``
     - +0.892 ns
     - +0.891 ns
     - +0.893 ns
   * - Worst setup slack, ``s14_``
     - +3.069 ns
     - +2.996 ns
     - +3.050 ns
   * - Worst setup slack, ``configuration copies``
     - +4.230 ns
     - +4.218 ns
     - +4.214 ns
   * - Worst setup slack, ``other core registers``
     - +0.472 ns
     - +0.440 ns
     - +0.443 ns
   * - Worst setup slack, ``AXI domain``
     - +2.077 ns
     - +1.993 ns
     - +2.077 ns
   * - Worst setup slack, ``output ports``
     - +2.468 ns
     - +2.616 ns
     - +2.513 ns
   * - Worst setup slack, Scan pins
     - +0.268 ns
     - +0.236 ns
     - +0.239 ns
   * - Worst setup slack, Scan outputs
     - +0.395 ns
     - +0.427 ns
     - +0.425 ns
   * - Standard cells, cell area
     - 23,917, 373,153 um2
     - 24,371, 377,190 um2
     - 24,432, 379,206 um2
   * - Power on the workload run, typical corner
     - 94.56 mW
     - 94.86 mW
     - 94.71 mW
   * - Static IR drop, VDD and VSS
     - 0.089% and 0.091%
     - 0.091% and 0.094%
     - 0.089% and 0.090%

Every stage whose logic the patch leaves unchanged keeps its release 1.0 slack within 20 ps but three:

* ``s4_`` loses 0.058 ns on ``s3_y[131]`` to ``s4_y_top[56]``. The path's cells are unchanged, and its nets are
  held; they gain capacitance from new wires beside them. The largest share is ``net2179`` (+11 ps), which runs
  37 um beside ``eco1_link_mask_copy_next_7_out``, the data net of mask copy 7 on its way from the configuration
  unit across the peak select logic, then ``_06274_`` (+8 ps) beside the cut net ``s2_data[246]``.
* The input ports' paths (``core_rst_q`` in the other core registers, and ``scan_in[4]`` among the scan pins) lose
  0.029 ns, and the output ports gain 0.045 ns, with no change on their paths. The port budgets count from the
  register whose clock arrival lies nearest the mean (the SDC's ``at_mean_arrival``), and with the new registers
  that register is ``u_core_config.cfg_track``, whose clock comes 0.033 ns later than that of release 1.0's
  ``u_link_capture.read_addr_q[7]``. For the same reason the ``axi_clk`` budgets now count from the new
  ``stage_link_mask[0]``, and the fast hold of the ``s_axi_rdata`` outputs falls from +0.139 to +0.042 ns on the
  flow's timing.

Release 1.1
-----------

Release 1.1 (commit d5e25b3) made ECO 1 by simulating the routed netlist of release 1.0 and the netlist of the
patched RTL on random patterns and copying the fan-in cone of every register whose value differed. A cone copy
cannot keep a gate whose inputs change, so it replaced the whole peak test: 3,957 cells copied and 3,727 removed.
Its steps stripped the wires of 4,921 nets and the incremental router moved 4,000 more, 8,923 in all, and the
wire length grew from 1.435 m to 1.581 m. ``s4_`` fell from +0.952 to +0.665 ns and ``s1_`` from +0.781 to +0.759 ns
with no changed cell on their paths. Its goals were set from the measured run. Release 1.1 rebuilds from its commit
(``git checkout d5e25b3 && make signoff``).

What failed on the way
----------------------

* With the wires of only the changed nets released, the router found no access to five pins of new cells under
  held Metal2 (DRT-0073). Each step now also releases the nets whose Metal2 passes within 0.5 um of a new pin.
* The first routed layout lost 0.19 ns on ``s4_`` and 0.05 to 0.1 ns on every port path. New wires at the minimum
  spacing filled the tracks beside held ones and added up to half to their capacitance, and up to 50 fF to the
  core clock's trunks. Twice the spacing for routed nets brought ``s4_`` to -0.10 ns, and the keep-outs beside the
  clock wires took the tree's delay back to that of release 1.0.
* With the keep-outs the router put two antenna diodes of its own into the routing session, which the splice could
  not hand back. The session now leaves antennas to their own step.
* The staging register's gate on the ``axi_clk`` port net (see above), and the new reset buffers on the nearest
  copy of the core reset, which cost ``s14_`` 0.069 ns through ``_00563_``. They now take the copy with most slack.
* The repair steps set every release cell to PLACED when they let it go, which left the banks unfixed, and
  ``make ECO=1 check-routed`` failed. Each cell now gets back its own status.
* The new gates' output nets took the gates' names, and the sign-off netlist reader refused a cell and a wire of one
  name.

Not run, and weak points
------------------------

* ``make check-floorplan`` checks the placement stage of a full flow and has no ECO stage to read. The routed check,
  the scan flush and the sign-off placement and routing checks cover the ECO layout.
* The routing session routes without timing, since the held nets, as special wires, leave the timing graph. The
  repair rounds time the result.
* The router does not see the clock trunks' spacing rule on held wires. The keep-outs on Metal4 and Metal5 cover
  the trunks; on Metal2 and Metal3 a new wire may still pass a clock wire at the minimum spacing.
* The reset simulation's read-back of LINK_MASK after an AXI reset cannot catch the fault of M3 (see the design
  review), because a reset of two or more edges loads the read data register with 0 again at its second edge. The
  proofs do. The reset simulation runs on the routed netlist too (``make signoff``).
* The mask copies stand 150 to 200 um from their clock leaves and up to 600 um from the far channel, so their paths
  into ``s3_`` depend on long buffered nets, as in release 1.1.
* The layout repeats exactly at eight threads: two builds of the same commit gave byte-identical DEF files.
