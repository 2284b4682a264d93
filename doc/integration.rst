Warkworth-PZR integration notes
===============================

``pzr`` is a flat IHP SG13G2 block of 1,716.48 x 1,144.08 um that holds eight two-port 512 x 32 SRAM banks and 25,852
standard cells besides fill, 1,221 of them spare cells and their tie cells. It runs on ``core_clk`` at 120.24 MHz and
on ``axi_clk`` at 60.12 MHz, both from the chip's clock unit. Its function and ports are specified in
*Warkworth-PZR specification* and *Warkworth-PZR interface*.

Release 2.1 is the hand-off. It is release 2.0 with one fix (ECO 2) made on the metal and via layers alone, which
adds the configuration bit ``needs_core`` (`Configuration bit of release 2.1`_) and builds it from 23 of the spare
cells of release 2.0. Every cell of release 2.0 keeps its master, place and orientation, no cell is added, and only
wires and vias from Via1 to Metal4 change. The outline, pins, abstract, constraints and clock trees are those of
release 2.0, so the top takes release 2.1 in place of release 2.0 without change (`Changes from release 2.0`_).

Release 2.0 is built from RTL that holds the LINK_MASK register, which release 1.2 added as a netlist patch on the
routed database of release 1.0. It has the function, latency, clocks and limits of release 1.2. Its outline, pins,
bank places, power grid and keep-out are those of releases 1.0 and 1.2, so the chip's floorplan takes it in place of
release 1.2 without change. Its layout adds 37 clusters of spare cells for a later fix on the metal layers alone (see
`Spare cells`_), and its core clock tree is balanced for skew (*Warkworth-PZR specification*, Clock trees).

Every figure in these notes comes from the layout of release 2.1 (run eco2_first) and its views, unless another
release is named. Figures of release 2.0 come from its layout (run base2_final) and from its views as
``make handoff-2.0`` builds them.

Configuration bit of release 2.1
--------------------------------

Release 2.1 adds one field to MARGIN. The register map, with its byte strobes and read-back, is given in
*Warkworth-PZR interface*, Registers, and the rule of the flag in *Warkworth-PZR specification*, Core requirement of
the flag.

=======  ======  ===  ==============  =====  ======================================================================
Address  Name    Bit  Field           Reset  When set
=======  ======  ===  ==============  =====  ======================================================================
0x10     MARGIN  11   ``needs_core``  0      the ghost ambiguity flag is cleared in every trigger word whose best
                                             assignment has no core
=======  ======  ===  ==============  =====  ======================================================================

``needs_core`` is written with ``s_axi_wstrb[1]``, together with bits 10:8 of the margin, and a read of MARGIN returns
it as written. Like every other field it reaches the core only through a commit, or through the implied commit after
a core reset, and an AXI reset returns it to 0. The crossing marked by the commit and every later one see the new
value.

With the bit at 0 the block behaves exactly as release 2.0, trigger words and read data included. Release 2.0 ignored
writes to bit 11 and read it as 0, so software written for release 2.0 must write 0 there. With the bit set, only bit
45 of ``trig_word`` (ghost ambiguity) can change, and only in words of core count 0, which then carry no flag. The core
count, every other field, the latency of 14 cycles and the interval of 3 cycles are unchanged.

Views
-----

``make handoff`` builds the layout of release 2.1 (``make eco2-gds``), writes the views below into ``build/handoff``
(``HANDOFF_DIR``) and then reads each one back (see `Checks`_). It starts from the routed database ``10_final.odb`` of
the ECO layout in ``build/eco2/pnr`` and from its merged GDS. The abstract and both SDC files are written from the
routed database of release 2.0 in ``build/pnr``, whose pins, outline and register names release 2.1 keeps.
``make signoff`` builds these views as well. Only the files in the table make up the hand-off. ``make handoff-2.0``
writes the views of release 2.0 into ``build/handoff_2.0``, and release 2.0 also rebuilds from commit a126816 (tag
``v2.0``) with ``make handoff``. Releases 1.0, 1.1 and 1.2 are rebuilt from their commits: c822893 (tag ``v1.0``) with
``make handoff``, d5e25b3 with ``make handoff-1.1`` and b224103 with ``make handoff-1.2``.

======================  =====================================================  =======================================
File                    Contents                                               Written by
======================  =====================================================  =======================================
``pzr.gds``             merged layout, with every standard cell and bank       ``make eco2-gds`` from the ECO's
                        taken from the kit's own GDS                           ``10_final.def`` (``flow/gds.py``),
                                                                               copied
``pzr.lef``             abstract of release 2.0: outline, pins with antenna    ``make handoff`` from ``build/pnr``
                        data, obstructions (see `Obstructions`_)               (``flow/handoff_abstract.tcl``)
``pzr.v``               routed netlist without fill cells                      stage ``10_final`` of the ECO
                                                                               (``flow/finish.tcl``), copied
``pzr_func.sdc``        functional constraints, ``scan_en`` held low           ``make handoff`` from ``build/pnr``
                                                                               (``flow/handoff_sdc.tcl``)
``pzr_shift.sdc``       scan shift constraints, both clocks at 25 MHz          ``make handoff`` from ``build/pnr``
                                                                               (``flow/handoff_sdc.tcl``)
``pzr_slow.lib``        timing view at 1.08 V, 125 C, with the slow cell       ``make handoff``, slow session
                        and SRAM Liberty                                       (``flow/handoff.tcl``)
``pzr_fast.lib``        timing view at 1.32 V, -40 C, with the fast cell       ``make handoff``, fast session
                        Liberty and the SRAM's -55 C view                      (``flow/handoff.tcl``)
``pzr_slow.spef``       parasitics of the routed wires, for the slow view      with ``pzr_slow.lib``
``pzr_fast.spef``       parasitics of the routed wires, for the fast view      with ``pzr_fast.lib``
``specification.rst``   *Warkworth-PZR specification* of release 2.1           ``make handoff``, copied from the
                                                                               patched sources in ``build/eco2/src``
``stage_table.rst``     worst setup slack per pipeline stage at the slow       ``make ECO=1 stage-table`` from the
                        corner                                                 ECO's ``10_final.odb``, copied from
                                                                               ``runs/stage_table_eco2.rst``
``spares.txt``          every spare cell with its place, clock and use (see    ``make handoff`` from the ECO's
                        `Spare cells`_)                                        ``10_final.def``
                                                                               (``scripts/spare_list.tcl``)
======================  =====================================================  =======================================

The trigger word of a crossing reaches ``trig_word`` 14 core cycles after the first bank read of that crossing, for
every crossing. The specification states this latency, with the edge of every pipeline stage, under Pipeline and
latency. The stage table in the hand-off is the committed one, and ``make ECO=1 stage-table`` fails unless it matches
the routed database.

Each SDC is written from the routed database of release 2.0 in a session of its own, from the block's constraints of
that mode (``constraints/pzr_func.sdc`` and ``constraints/pzr_shift.sdc``). Written the same way from the database of
release 2.1, both files are identical to these, because the fix keeps every register and clock pin that they name.
The modes are named ``func`` and ``shift``, as in the sign-off configuration. The Liberty cell is named ``pzr`` in both
views, in the libraries ``pzr_slow`` and ``pzr_fast``. The netlist, either SDC and either SPEF together time the block
on its own, and serve for flat timing across the levels, with the SPEF read for the instance path of the block.

Timing views
~~~~~~~~~~~~

Each view is written in a session that holds its corner alone, because with both corners loaded the fast view takes
the slow corner's figures. The views are built from constraints that differ from the functional ones as follows:

* The 5% early and late derates on cells and nets are kept, and the setup and hold arcs include them. The
  clock-to-output arcs do not. At ``trig_word[0]``, ``trig_valid`` and ``s_axi_rvalid`` they agree within 1 ps with
  ``pzr.v`` timed from the same SPEF without derates, and are 5% below the derated arrival. A top must therefore
  derate the block's instance like its own cells to count on-chip variation on the outputs.
* Clock uncertainty, driving cells, port loads and port delays are left out, because the top supplies its own.
* ``scan_en`` is not held low, so that its setup and hold reach the top's shift mode. The other arcs are within
  1 ps of those of views written with ``scan_en`` held low.

Both clocks are propagated through the block's trees, and the views carry the insertion delay of each. The figures
below are read at the first point of each table (an ideal clock edge and the least load), in ns, from the views of
run eco2_first built by ``make handoff``.

==========================================  ============  ============
Figure                                      Slow          Fast
==========================================  ============  ============
``core_clk`` insertion, least to most       1.15 to 1.64  0.54 to 0.74
``axi_clk`` insertion, least to most        0.44 to 0.59  0.19 to 0.25
``trig_word``, ``trig_valid`` clock-to-Q    1.80 to 2.37  0.81 to 1.06
``s_axi_*`` outputs, clock-to-Q             1.06 to 1.26  0.44 to 0.53
``scan_out``, clock-to-Q                    1.07 to 1.95  0.44 to 0.89
Link inputs and ``link_start``, setup       0.78          0.23
Link inputs and ``link_start``, hold        0.83          0.41
``s_axi_*`` inputs, setup                   2.92          1.17
``s_axi_*`` inputs, hold                    0.08          0.04
``core_rst_n``, ``axi_rst_n``, setup        0.68          0.26
``core_rst_n``, ``axi_rst_n``, hold         0.57          0.32
``scan_in``, setup and hold                 0.32, 0.56    0.13, 0.32
``scan_en``, setup                          6.90          2.93
==========================================  ============  ============

Setup and hold are the worst of each group, counted from the clock edge at the block's pin. The changes against
release 2.0 are given under `Changes from release 2.0`_.

Against release 1.2, ``core_clk`` reaches the block's registers 0.15 to 0.23 ns later at the slow corner and 0.12 to
0.15 ns later at the fast one, with its tree balanced for skew in release 2.0. The hold at the inputs and the
clock-to-Q of ``trig_word`` and the AXI outputs grow with it. The largest change is the hold of the link inputs,
0.83 ns at the slow corner against 0.56 ns. The setup of ``scan_en`` grows from 5.36 to 6.90 ns at the slow corner.

Parasitics
~~~~~~~~~~

Both SPEF files are extracted with the platform's rules for the kit, which hold one nominal model, so the two files
carry the same resistance and capacitance. The sign-off command extracts with the same rules but scales the
capacitance to 1.12 times nominal at the slow corner and 0.88 times at the fast one. Views written from the
handed-over SPEF with every ground and coupling capacitance scaled by these factors differ from the handed-over
views, at the first point of each table, within the ranges below in ps. They were measured on the views of run
eco2_first.

=========================  ==============  ==============
Arc                        Slow            Fast
=========================  ==============  ==============
clock-to-Q                 +18 to +101     -46 to -7
setup, ``scan_en``         +171 to +378    -143 to -65
setup, other inputs        -54 to +150     -56 to +26
hold                       -100 to +60     -30 to +34
clock insertion            +7 to +56       -26 to -3
=========================  ==============  ==============

A top that times against the sign-off command's corners should keep that much margin at the block's ports. The block's
own paths move as well. Timed from these views alone in functional mode at the slow corner, the path from
``u_pairing.s12_x_strip`` to ``u_classifier.s13_x_spacing`` keeps 0.185 ns of setup slack with the handed-over SPEF but
only 0.010 ns with its capacitance scaled by 1.12, and becomes the worst of ``core_clk``. The sign-off command's own
timing of this layout at the slow corner (configuration ``pzr-eco2``) finds 0.193 ns at worst. Its extraction holds 2%
less capacitance than the handed-over SPEF (252.8 against 258.6 pF before scaling).

Physical interface
------------------

The abstract of release 2.1 is that of release 2.0, written from the routed database of release 2.0. An abstract
written the same way from the database of release 2.1 equals it pin by pin, antenna figures included, and in its
obstructions, because the fix changes no pin and no wire of a net that reaches a pin. Compared pin by pin with the
abstract of release 1.2, it has the same outline, signal and supply pins and obstructions. The antenna figures differ
at 389 of the 427 pins, because release 2.0 was placed and routed anew, and the pins are listed in another order.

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
0.20 ns before ``core_clk`` or up to 0.53 ns after it. Both limits are the worst hold slack of the paths from one
domain to the other at the fast corner, with ``pzr.v`` timed from ``pzr_func.sdc`` and ``pzr_fast.spef``, so the hold
uncertainty below is already counted. They were measured on the views of run eco2_first and are those of release 2.0
within 0.1 ps. The new crossing of release 2.1, from the staging copy of ``needs_core`` into the core set, keeps
0.468 ns of hold at the fast corner through its two delay cells, so it does not narrow the window. The top must keep
the two pins within that window.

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
tester's 6.7 ns budget, as ``pzr_shift.sdc`` states. Chains 0 to 6 are on ``core_clk`` and hold 384 or 385 flip-flops
each, and chain 7 is on ``axi_clk`` and holds 148. The 2,840 flip-flops of the chains include the 74 spare
flip-flops, so the chains are longer than the 2,766 of release 1.2. The three spare flip-flops that hold
``needs_core`` in release 2.1 keep their places, so every chain has the length and order of release 2.0.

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
(*Warkworth-PZR specification*, Budgets). The drops of the levels add, so the top must keep its own drop, from the pads
to these pins, within what remains of the chip's limit. On the layout of run eco2_first the sign-off command
(configuration ``pzr-eco2``) measured 0.93 mV (0.08%) on ``VDD`` and 1.01 mV (0.08%) on ``VSS``, as on release 2.0. The
block draws about 95 mW: 95.3 mW at the typical corner on the workload run of that sign-off, 75.7 mW of it in the
banks, as release 2.0 does, against 94.7 mW for release 1.2.

Spare cells
-----------

The layout holds 37 clusters of spare cells, spread through the channels and the logic column, so that a fix can be
made on the metal and via layers alone. Release 2.1 uses 23 of them for ``needs_core``, which are part of the function
from then on. The others take no part in the function and are left free for a later fix. Nothing is required of the
top for them. They add no port, pin, constraint or timing arc to the views.

===================================================  ==========  ============  ===============
Cells (``sg13g2_``)                                  A cluster   In all        In use in 2.1
===================================================  ==========  ============  ===============
``sdfrbpq_1``, scan flip-flop with reset             2           74            3
``slgcp_1``, clock gate with test enable             1           37            0
``nand2_1``, ``nor2_1``                              3 each      111 each      4 each
``nor2b_1``, ``a21oi_1``, ``o21ai_1``, ``xnor2_1``   2 each      74 each       5, 0, 0, 0
``mux2_1``, ``inv_1``, ``buf_2``, ``dlygate4sd3_1``  2 each      74 each       3, 1, 1, 2
``buf_4``                                            1           37            0
``tielo``, ``tiehi``, for the tied inputs            6 and 1     222 and 37
all cells                                            33          1,221         23
===================================================  ==========  ============  ===============

The cells in use come from clusters 20 to 22, 24 to 27, 29, 31 and 33, each the nearest free spare of its type to the
cells that it joins. The specification gives the reserve that remains beside the AXI registers and configuration
copies under Spare cells (15 flip-flops, 7 of them on ``axi_clk``).

``spares.txt`` lists every one of these cells, tie cells included, on a line of its own after two comment lines:

================  ===============================================================================================
Field             Contents
================  ===============================================================================================
name              ``spare_<NN>_<cell>_<k>``, with the cluster ``NN`` (00 to 36), the cell less its ``sg13g2_``
                  prefix and ``k`` counting that cell in the cluster (``spare_07_nand2_1_2``)
cell              the kit's cell (``sg13g2_nand2_1``)
x, y              placement origin in um
orientation       as the DEF writes it (``N``, ``S``, ``FN``, ``FS``)
clock             the clock port behind the cell's clock pin (``core_clk`` or ``axi_clk``), or ``-`` for a cell
                  without one
use               ``used`` or ``unused``, or ``-`` for a tie cell
pins              for a spare in use, the net on each pin in use, as ``pin=net`` (``Y=eco2_read_data``)
================  ===============================================================================================

Every spare flip-flop and clock gate is clocked and has a leaf of its clock tree: 99 on ``core_clk`` in 33 clusters and
12 on ``axi_clk`` in the four clusters beside the AXI registers (clusters 20 to 23). Every spare flip-flop is
a scan flip-flop in a chain of its own clock, with its scan enable on ``scan_en``, so the scan flush covers it (66 in
chains 0 to 6 and 8 in chain 7). The reset pin of every spare flip-flop stays tied, those in use included, because
every register of the design is reset through its data. Every other input of a spare that is not in use is tied to a
constant by the tie cells of its cluster. The outputs of the spares not in use are left open, except the spare
flip-flops' outputs on the scan path, so 868 spare outputs drive no load and have no parasitics in the SPEF. A flat
timing of the top therefore finds 1,132 drivers without parasitics in the block, none of them with a load, against
1,152 in release 2.0 and 264 in release 1.2, most of them the read data outputs of the banks' write ports.

A later fix takes the cells it needs from the nearest clusters and wires them on the metal and via layers. The
specification gives their places and the use of each cell under Spare cells.

Changes from release 2.0
------------------------

Release 2.1 is made on the routed database of release 2.0, and these parts of the hand-off are unchanged:

* The abstract and both SDC files are release 2.0's (see `Physical interface`_ and `Views`_). The fix moves no pin,
  keeps the outline, adds no port and renames no register or clock pin.
* The clock trees are release 2.0's. The three spare flip-flops in use were already clock sinks, and their loads go
  through multiplexers, so no clock gate or sink is added. The clock report of the ECO finds every group's sinks,
  mean insertion and skew within 5 ps of release 2.0 at both corners (``core_clk`` skew 0.090 ns slow and 0.074 ns
  fast).
* The cells, fill, power grid, Metal1, Via4 and every layer above it are release 2.0's. The fix changes wires and
  vias from Via1 to Metal4 alone, on the 64 nets that it touches, and none of these nets reaches a pin.
* The port budgets, latency, interval and limits are those of release 2.0.

The sign-off command holds the layout of run eco2_first to the routed database of release 2.0 and finds no cell added,
removed, moved or resized, 64 nets rerouted, and no change to the base layers, the clock tree, the pins, the outline,
or Via4 and the layers above it. Its figures move as below, for release 2.0 on the layout of run base2_final and for
release 2.1 with the configuration ``pzr-eco2``:

=========================================  ============  ============  =========
Sign-off figure                            Release 2.0   Release 2.1   Change
=========================================  ============  ============  =========
worst setup slack, slow corner, ns         0.193         0.193         +0.07 ps
worst hold slack, fast corner, ns          0.121         0.121         +0.03 ps
wire capacitance, typical corner, pF       252.32        252.77        +0.45 pF
power, typical corner, workload run, mW    95.294        95.296        +0.002 mW
IR drop on ``VDD`` and ``VSS``, mV         0.93, 1.01    0.93, 1.01    none
=========================================  ============  ============  =========

The timing views move by a few picoseconds, because the new wires change the capacitance of the nets beside them.
The extraction gives 0.45 pF more in all (258.6 against 258.1 pF), up to 1.5 fF more or less on a net that the fix
does not touch and up to 0.31 fF on a clock net. Measured on the views of run eco2_first against those of release 2.0
built by ``make handoff-2.0``, every arc of either view is within 5 ps of release 2.0's except those below. The
changes are in ps at the first point of each table, and the worst arc of each group is given in ns.

=================================  ======  ============  ================
Arcs                               Corner  Change, ps    Worst, 2.0, 2.1
=================================  ======  ============  ================
``s_axi_araddr[7:2]``, setup       slow    +20 to +26    2.891, 2.917
``s_axi_araddr[7:2]``, setup       fast    +9 to +11     1.158, 1.168
``scan_en``, setup                 slow    +16 to +27    6.876, 6.896
``scan_en``, setup                 fast    +7 to +10     2.926, 2.934
``trig_valid``, clock-to-Q         slow    -7 to -6      2.381, 2.374
``s_axi_rdata[24]``, clock-to-Q    slow    -6 to -5      1.101, 1.095
``axi_clk`` minimum period         slow    +167          4.508, 4.675
``axi_clk`` minimum period         fast    +67           1.877, 1.944
=================================  ======  ============  ================

The AXI read address reaches the read data register through the read multiplexer of the AXI registers, and the new
wires of the read term of bit 11 run beside it. The first buffers of the ``scan_en`` tree lie near the AXI registers
and gain up to 0.9 fF from the new wires there. The minimum period of ``axi_clk`` in the views is set by the copy of
the AXI reset that now also clears the staging copy and the read term, and stays far below the period of 16.63 ns.
The least insertion of ``axi_clk`` grows by 1.8 ps at the slow corner (0.4335 to 0.4352 ns), which turns 0.43 into
0.44 in the table of `Timing views`_, and that of ``core_clk`` by 0.3 ps. In the read-back of `Checks`_ the setup
slacks in shift mode drop by 7 to 26 ps, with the setup of ``scan_en``. The setup slack of ``axi_clk`` in functional
mode and its hold slack at the slow corner each grow by 1 ps (2.393 against 2.392 ns, 0.358 against 0.357 ns), and
every other slack of that table is release 2.0's to the picosecond.

Checks
------

``make handoff`` fails unless the following hold for its views:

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
* ``spares.txt`` is written only when every cell named ``spare_`` follows the naming above and the clock pin of every
  spare flip-flop and clock gate leads back to a clock port.

The routed design of the first check is that of release 2.1, so the abstract of release 2.0 is held to the layout
that it stands for. The GDS read-back looks up every layer number in the kit's KLayout layer map and layer properties.
It reads the labels of the top cell only, since the labels inside the kit's cells name the cells' own pins.
``make handoff-fails`` writes damaged copies of the GDS (a renamed top cell, a missing and a moved pin label, a wire
and a cell in the keep-out, a wider outline) and fails unless the read-back rejects each with its own fault.

``make check-pins`` compares the layer, shape and place of every pin in the abstract with a list of the pins of release
1.2 (``tests/release_1.2/pins.txt``), generated from the abstract of release 1.2 by ``make release-1.2-pins``, and
fails on any difference. ``make check-pins-fails`` moves ``core_clk`` by two tracks and fails unless the check
rejects it. ``make signoff`` runs all four targets.

On the views of run eco2_first the abstract and the GDS passed: 427 signal and supply pins, 22 ``VDD`` and 23 ``VSS``
straps, 98 outputs with a clock-to-output arc at each corner, all 427 pins labelled in the GDS, 32 layers clear of
the keep-out, and every damaged copy rejected. The pin check found all 427 pins (470 shapes) as in the list of release
1.2, and rejected the moved ``core_clk``. ``spares.txt`` lists 1,221 cells in 37 clusters, 23 of them in use. The
timing read-back gave these worst slacks, in ns:

==========  ========  ===================  ===================  ===================  ===================
Mode        Corner    Setup, ``core_clk``  Setup, ``axi_clk``   Hold, ``core_clk``   Hold, ``axi_clk``
==========  ========  ===================  ===================  ===================  ===================
``func``    slow      0.160                2.393                0.324                0.358
``func``    fast      0.864                5.487                0.107                0.114
``shift``   slow      24.736               27.380               0.324                0.358
``shift``   fast      29.452               30.564               0.107                0.114
==========  ========  ===================  ===================  ===================  ===================

The views are not compared with flat timing of a top, and the antenna figures of the abstract are the writer's and are
not checked against the layout. The GDS read-back compares the layout with the abstract only, and ``spares.txt`` is not
read back. DRC and LVS of the layout are left to the sign-off command.
