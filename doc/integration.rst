Warkworth-PZR integration notes
===============================

``pzr`` is a flat IHP SG13G2 block of 1,716.48 x 1,144.08 um that holds eight two-port 512 x 32 SRAM banks and about
24,400 standard cells besides fill. It runs on ``core_clk`` at 120.24 MHz and on ``axi_clk`` at 60.12 MHz, both
from the chip's clock unit. Its function and ports are specified in *Warkworth-PZR specification* and
*Warkworth-PZR interface*.

Release 1.2 adds the LINK_MASK register through ECO 1, made as a netlist patch at its cut points on the routed
database of release 1.0, which keeps every cell of that release. It keeps the ports, pins, outline, latency, clocks and
limits of release 1.0. Release 1.2 replaces release 1.1 as the hand-off. Release 1.1 has the same function, but its
ECO replaced the whole peak test with a copy of its logic cone. The top level takes release 1.2 as a hard macro through
the views below.

Views
-----

``make handoff-1.2`` writes the views below into ``build/handoff_1.2`` (``HANDOFF_DIR``) and then reads each one back
(see `Checks`_). It starts from the ECO layout that ``make eco1-gds`` builds in ``build/eco1/pnr``. Its routed
database is again ``10_final.odb``, written by the finish script of release 1.0 after the ECO steps
(``flow/eco_*.tcl``), and its GDS is merged as for release 1.0. ``make signoff`` builds these views as well.
``make handoff-1.0`` still builds the views of release 1.0 (commit c822893, tag ``v1.0``) from the release layout in
``build/pnr`` into ``build/handoff_1.0``, with the same read-back. Release 1.1 stays buildable from its commit
d5e25b3 (``git checkout d5e25b3``, then ``make handoff-1.1`` there).

======================  =====================================================  =======================================
File                    Contents                                               Written by
======================  =====================================================  =======================================
``pzr.gds``             merged layout, with every standard cell and bank       ``make eco1-gds`` from ``10_final.def``
                        taken from the kit's own GDS                           (``flow/gds.py``), copied
``pzr.lef``             abstract: outline, pins with antenna data,             ``make handoff-1.2``
                        obstructions (see `Obstructions`_)                     (``flow/handoff_abstract.tcl``)
``pzr.v``               routed netlist without fill cells                      ``make eco1-gds``, stage ``10_final``
                                                                               (``flow/finish.tcl``), copied
``pzr_func.sdc``        functional constraints, ``scan_en`` held low           ``make handoff-1.2``
                                                                               (``flow/handoff_sdc.tcl``)
``pzr_shift.sdc``       scan shift constraints, both clocks at 25 MHz          ``make handoff-1.2``
                                                                               (``flow/handoff_sdc.tcl``)
``pzr_slow.lib``        timing view at 1.08 V, 125 C, with the slow cell       ``make handoff-1.2``, slow session
                        and SRAM Liberty                                       (``flow/handoff.tcl``)
``pzr_fast.lib``        timing view at 1.32 V, -40 C, with the fast cell       ``make handoff-1.2``, fast session
                        Liberty and the SRAM's -55 C view                      (``flow/handoff.tcl``)
``pzr_slow.spef``       parasitics of the routed wires, for the slow view      with ``pzr_slow.lib``
``pzr_fast.spef``       parasitics of the routed wires, for the fast view      with ``pzr_fast.lib``
``specification.rst``   *Warkworth-PZR specification*                          ``make handoff-1.2``, copied
``stage_table.rst``     worst setup slack per pipeline stage at the slow       ``make ECO=1 stage-table`` from
                        corner                                                 ``10_final.odb``, copied from
                                                                               ``runs/stage_table_eco1.rst``
======================  =====================================================  =======================================

The trigger word of a crossing reaches ``trig_word`` 14 core cycles after the first bank read of that crossing, for
every crossing. The specification states this latency, with the edge of every pipeline stage, under Pipeline and
latency. The stage table in the hand-off is the committed one, and ``make ECO=1 stage-table`` fails unless it matches
the routed database of the ECO layout.

Each SDC is written from the routed database in a session of its own, from the block's constraints of that mode
(``constraints/pzr_func.sdc`` and ``constraints/pzr_shift.sdc``). The modes are named ``func`` and ``shift``, as in
the sign-off configuration. The Liberty cell is named ``pzr`` in both views, in the libraries ``pzr_slow`` and
``pzr_fast``. The netlist, either SDC and either SPEF together time the block on its own, and serve for flat timing
across the levels, with the SPEF read for the instance path of the block.

Timing views
~~~~~~~~~~~~

Each view is written in a session that holds its corner alone, because with both corners loaded the fast view takes
the slow corner's figures. The views are built from constraints that differ from the functional ones as follows:

* The 5% early and late derates on cells and nets are kept, and the setup and hold arcs include them. The
  clock-to-output arcs do not. At ``trig_word[0]``, ``trig_valid`` and ``s_axi_rvalid`` they agree within 2 ps with
  ``pzr.v`` timed from the same SPEF without derates, and are 5% below the derated arrival. A top must therefore
  derate the block's instance like its own cells to count on-chip variation on the outputs.
* Clock uncertainty, driving cells, port loads and port delays are left out, because the top supplies its own.
* ``scan_en`` is not held low, so that its setup and hold reach the top's shift mode. The other arcs are within
  1 ps of those of views written with ``scan_en`` held low.

Both clocks are propagated through the block's trees, and the views carry the insertion delay of each. The figures
below are read at the first point of each table (an ideal clock edge and the least load), in ns, from the release
1.2 views built by ``make handoff-1.2``.

==========================================  ============  ============
Figure                                      Slow          Fast
==========================================  ============  ============
``core_clk`` insertion, least to most       0.92 to 1.49  0.39 to 0.63
``axi_clk`` insertion, least to most        0.38 to 0.60  0.17 to 0.26
``trig_word``, ``trig_valid`` clock-to-Q    1.68 to 2.23  0.70 to 0.92
``s_axi_*`` outputs, clock-to-Q             0.92 to 1.21  0.39 to 0.50
``scan_out``, clock-to-Q                    1.20 to 1.89  0.50 to 0.79
Link inputs and ``link_start``, setup       0.76          0.30
Link inputs and ``link_start``, hold        0.56          0.27
``s_axi_*`` inputs, setup                   2.46          1.01
``s_axi_*`` inputs, hold                    -0.04         -0.01
``core_rst_n``, ``axi_rst_n``, setup        0.68          0.26
``core_rst_n``, ``axi_rst_n``, hold         0.54          0.22
``scan_in``, setup and hold                 0.22, 0.54    0.08, 0.22
``scan_en``, setup                          5.36          2.31
==========================================  ============  ============

Setup and hold are the worst of each group, counted from the clock edge at the block's pin.

Parasitics
~~~~~~~~~~

Both SPEF files are extracted with the platform's rules for the kit, which hold one nominal model, so the two files
carry the same resistance and capacitance. The sign-off command extracts with the same rules but scales the
capacitance to 1.12 times nominal at the slow corner and 0.88 times at the fast one. Views written from the
handed-over SPEF with every ground and coupling capacitance scaled by these factors differ from the handed-over
views, at the first point of each table, within the ranges below in ps. They were measured on the release 1.2 views
built by ``make handoff-1.2``.

=========================  ==============  ==============
Arc                        Slow            Fast
=========================  ==============  ==============
clock-to-Q                 +7 to +101      -39 to -3
setup, ``scan_en``         +189 to +261    -101 to -73
setup, other inputs        -42 to +128     -46 to +20
hold                       -82 to +47      -22 to +32
clock insertion            +6 to +46       -18 to -3
=========================  ==============  ==============

A top that times against the sign-off command's corners should keep that much margin at the block's ports. Timed
from these views alone at the slow corner, the paths from the peak finder's link-mask copy to ``u_peak_finder.s3_*``
keep 0.715 ns of setup slack with the handed-over SPEF but only 0.431 ns with its capacitance scaled by 1.12.

Physical interface
------------------

The ECO left the abstract as it was. Compared pin by pin with the abstract of release 1.0, the abstract of release
1.2 has the same outline, signal and supply pins, antenna figures and obstructions, because the patch joins no cell to
the net of a pin. Only the order in which the pins are listed differs.

Pins
~~~~

Every signal pin is 1.0 um deep and 0.2 um wide and touches the die edge. Positions are pin centres in um along the
edge, counted from the southwest corner.

==================================================  ======  ======  =====================
Pins                                                Edge    Layer   Position
==================================================  ======  ======  =====================
``link_start``, ``link0_data`` to ``link3_data``    west    Metal3  y 801.36 to 908.04
``link4_data`` to ``link7_data``                    west    Metal3  y 236.04 to 342.72
``trig_valid``, ``trig_word``                       east    Metal3  y 513.24 to 630.84
``scan_*``, ``core_clk``, ``axi_clk``, resets       south   Metal2  x 1,429.92 to 1,475.04
``s_axi_*``                                         south   Metal2  x 1,477.44 to 1,695.36
==================================================  ======  ======  =====================

Links 0 to 3 carry the X plane and links 4 to 7 the Y plane. No pin lies on the north edge. The exact order stands
in the abstract.

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are offered as vertical TopMetal1 straps, 2.2 um wide, 22 for ``VDD`` and 23 for ``VSS``, each net
at a pitch of 75.6 um with the two nets 37.8 um apart. They run from about y 7 to y 1,134.22, except the five straps
east of x 1,516.48, which end at y 942.44 below the keep-out. The banks' array supply is joined to ``VDD`` inside the
block. The top joins the straps from TopMetal2 with vias alone. TopMetal2 carries nothing of the block and is
free for the top everywhere but in the keep-out.

Obstructions
~~~~~~~~~~~~

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, so the top routes over the block on
TopMetal2 only. The supply straps stay reachable as pins within the TopMetal1 obstruction.

Keep-out
~~~~~~~~

The square of 200 x 200 um at the northeast corner (x 1,516.48 to 1,716.48, y 944.08 to 1,144.08) holds no cell, wire
or pin of the block, on any layer. It is kept for the chip's process and total-dose monitor. The abstract obstructs it
on TopMetal2 as well, so the top must route no wire of its own across it.

Clocks and resets
-----------------

``core_clk`` and ``axi_clk`` must come from the chip's clock unit in phase, with every rising edge of ``axi_clk`` on a
rising edge of ``core_clk``. Paths between the two domains are timed as synchronous paths, and the block was closed
with both edges at the same time at its pins. The domain crossings leave room for ``axi_clk`` to reach its pin up to
0.20 ns before ``core_clk`` or up to 0.40 ns after it. Both limits are the worst hold slack of the paths from one
domain to the other at the fast corner, with ``pzr.v`` timed from ``pzr_func.sdc`` and ``pzr_fast.spef``, so the hold
uncertainty below is already counted. They were measured on the release 1.2 views built by ``make handoff-1.2``.
The top must keep the two pins within that window.

=============  ============  ======================  =====================
Clock          Frequency     Setup uncertainty       Hold uncertainty
=============  ============  ======================  =====================
``core_clk``   120.24 MHz    250 ps                  50 ps
``axi_clk``    60.12 MHz     500 ps                  50 ps
=============  ============  ======================  =====================

``core_rst_n`` and ``axi_rst_n`` are synchronous and active low, each sampled by a register on its own clock. Their
clocks must run while they are asserted, and either can be asserted alone. What each reset alone does is stated in
*Warkworth-PZR specification*, Clocks and resets.

``scan_en`` must be low in functional operation. In scan shift both clocks run at 25 MHz and every port gets the
tester's 6.7 ns budget, as ``pzr_shift.sdc`` states.

Port budgets
------------

The block was closed against the delays below at both corners. Each counts from the mean arrival of its clock at the
block's registers, not from the clock pin, so the top's own path to a port must fit the budget measured from the same
edge. Their derivation is in *Warkworth-PZR specification*, Budgets.

========================================================  ============  ============  ============  ======
Ports                                                     Clock         Max, ns       Min, ns       Load
========================================================  ============  ============  ============  ======
``link*_data``, ``link_start``                            ``core_clk``  input 3.7     input 0.0     10 fF
``trig_word``, ``trig_valid``                             ``core_clk``  output 4.2    output 0.0    20 fF
``s_axi_*``                                               ``axi_clk``   6.7           0.0           10 fF
``core_rst_n``                                            ``core_clk``  input 6.7     input 0.0     10 fF
``axi_rst_n``                                             ``axi_clk``   input 6.7     input 0.0     10 fF
``scan_en``, ``scan_in`` and ``scan_out`` of chains 0-6   ``core_clk``  6.7           0.0           10 fF
``scan_in[7]``, ``scan_out[7]``                           ``axi_clk``   6.7           0.0           10 fF
========================================================  ============  ============  ============  ======

The block's constraints drive every input, the clocks included, with an ``sg13g2_buf_4``. In ``pzr_func.sdc`` and
``pzr_shift.sdc`` each port delay names the clock pin of one register near the mean arrival (``-reference_pin``),
which exists only in ``pzr.v``.

SRAM models
-----------

Every timing figure of the block and of its views rests on the kit's Liberty views of
``RM_IHPSG13_2P_512x32_c2_bm_bist``. The slow corner uses its 1.08 V, 125 C view. The kit has no -40 C view, so the
fast corner pairs the cells at 1.32 V, -40 C with the SRAM's 1.32 V, -55 C view. These are the kit's corner views,
not a typical-only or abstract model.

Static IR drop
--------------

The block's share of the static IR-drop limit is 3% of the supply on each rail, measured from its TopMetal1 pins
(*Warkworth-PZR specification*, Budgets). The drops of the levels add, so the top must keep its own drop, from the
pads to these pins, within what remains of the chip's limit. The block draws about 95 mW: 94.7 mW at the typical
corner on the workload run of the release 1.2 sign-off (run eco12_closure), 75.7 mW of it in the banks.

Checks
------

``make handoff-1.2`` and ``make handoff-1.0`` each fail unless the following hold for their views:

* Every port of the routed design has a pin in the abstract on the same layer and at the same place, and no pin is in
  the abstract alone. ``VDD`` and ``VSS`` are on TopMetal1 only.
* Metal1 to TopMetal1 are obstructed over the outline, and TopMetal2 in the keep-out only.
* Both Liberty views read back, hold every signal pin, and every output's clock-to-output at the fast corner is below
  that at the slow corner. The constraints of the views hold no ``set_driving_cell``.
* ``pzr.v`` links with the kit's Liberty at each corner and reads ``pzr_func.sdc`` and ``pzr_shift.sdc`` without a
  warning. Every net with a load has parasitics in that corner's SPEF, and in each mode the setup and hold slack of
  both clocks are positive at both corners.
* The GDS has exactly one top cell, ``pzr``. Its outline on the kit's boundary layer (prBoundary) equals the
  abstract's size and origin within one database unit, and no other shape reaches beyond it.
* Every pin of the abstract has a label of its name in the top cell of the GDS, on the text layer of the pin's metal
  and inside one of the pin's rectangles, and the top cell has no other label.
* No shape of the GDS on any layer but the boundary lies inside the keep-out. The keep-out is taken from the
  abstract's TopMetal2 obstruction, which must be the 200 x 200 um square at the northeast corner.

The GDS read-back looks up every layer number in the kit's KLayout layer map and layer properties. It reads the
labels of the top cell only, since the labels inside the kit's cells name the cells' own pins. Both targets also
write damaged copies of the GDS (a renamed top cell, a missing and a moved pin label, a wire and a cell in the
keep-out, a wider outline) and fail unless the read-back rejects each with its own fault.

The timing read-back of the release 1.2 views built by ``make handoff-1.2`` gave these worst slacks, in ns:

==========  ========  ===================  ===================  ===================  ===================
Mode        Corner    Setup, ``core_clk``  Setup, ``axi_clk``   Hold, ``core_clk``   Hold, ``axi_clk``
==========  ========  ===================  ===================  ===================  ===================
``func``    slow      0.192                2.078                0.283                0.401
``func``    fast      0.859                5.429                0.108                0.136
``shift``   slow      26.463               27.621               0.283                0.401
``shift``   fast      30.208               30.689               0.108                0.136
==========  ========  ===================  ===================  ===================  ===================

The views are not compared with flat timing of a top, and the antenna figures of the abstract are the writer's and are
not checked against the layout. The GDS read-back compares the layout with the abstract only. DRC and LVS of the
layout are left to the sign-off command.
