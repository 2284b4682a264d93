Warkworth-PZR integration notes
===============================

``pzr`` is a flat IHP SG13G2 block of 1,716.48 x 1,144.08 um that holds eight two-port 512 x 32 SRAM banks and 27,096
standard cells besides fill, 1,023 of them spare cells and their tie cells. It runs on ``core_clk`` at 120.24 MHz and
on ``axi_clk`` at 60.12 MHz, both from the chip's clock unit, and it is closed at a speed grade 10% above these clocks
(`Speed grade`_). Its function and ports are specified in *Warkworth-PZR specification* and *Warkworth-PZR
interface*.

Release 4.0 is the hand-off and replaces release 3.0. It adds a memory test of the eight banks, started and read over
AXI4-Lite (`Memory test`_); while no run is going it is the block of release 3.0, cycle for cycle and pin for pin. It
is laid out anew at the speed grade, and the one GDS is signed off twice: as ``pzr`` at 120.24 MHz, the product, and as
``pzr-grade`` at 132.26 MHz. The outline, pins, bank places and orientations, power grid and keep-out are those of
releases 2.0 to 3.0, and ``make check-pins`` against release 1.2 passes, so the chip's floorplan takes release 4.0
without re-planning. Every mask layer and every timing view changes, however, so the top cannot take release 4.0 in
place of release 3.0 unchanged. The changes are given under `Changes from release 3.0`_, and what the top must run
again under `Reruns at the top`_.

Release 3.0 (commit 18826ac, tag ``v3.0``) is the block of release 2.1 laid out at the grade; release 2.1 (commit
661dd14, tag ``v2.1``) is release 2.0 with ECO 2 made on its metal and via layers alone, and release 2.0 (commit
a126816, tag ``v2.0``) is the base of that mask set. Each rebuilds its hand-off from its commit with ``make handoff``.
Releases 1.0, 1.1 and 1.2 are rebuilt from their commits: c822893 (tag ``v1.0``) with ``make handoff``, d5e25b3 with
``make handoff-1.1`` and b224103 with ``make handoff-1.2``.

Every figure in these notes comes from the layout of release 4.0 (run mt_route6) and its views as ``make handoff``
builds them, unless another release is named. Figures of release 3.0 come from its records and from its views as
``make handoff`` builds them at commit 18826ac.

Speed grade
-----------

The speed grade stands for a chip whose delays are all 10% longer. Both clocks run 10% faster, and each functional
port budget keeps its share of the period, the product's budget times 7.5606 / 8.3167, because the units that drive
and take the block's ports slow down with the chip. Scan shift stays at the tester's 25 MHz and 6.7 ns, and the clock
uncertainties keep their values in picoseconds. The derivation is given in *Warkworth-PZR specification*, Speed
grade.

===============================  ===============================  ===============================
Figure                           Product                          Speed grade
===============================  ===============================  ===============================
``core_clk``                     120.24 MHz, 8.3167 ns            132.26 MHz, 7.5606 ns
``axi_clk``, synchronous 2:1     60.12 MHz, 16.6334 ns            66.13 MHz, 15.1212 ns
link inputs, input delay         3.7 ns                           3.3636 ns
trigger word, output delay       4.2 ns                           3.8182 ns
AXI, resets and scan             6.7 ns                           6.0909 ns
scan shift, both clocks          25 MHz, 6.7 ns                   25 MHz, 6.7 ns
functional constraints           ``pzr_func.sdc``                 ``pzr_grade_func.sdc``
shift constraints                ``pzr_shift.sdc``                ``pzr_shift.sdc``
stage table                      ``stage_table.rst``              ``stage_table_grade.rst``
sign-off configuration           ``pzr`` (``signoff/pzr.toml``)   ``pzr-grade``
                                                                  (``signoff/pzr_grade.toml``)
===============================  ===============================  ===============================

The layout is built with the grade's constraints, and the product's sign-off reads the product's constraints on the
same GDS. Both share the setup uncertainty of 250 ps on ``core_clk`` and 500 ps on ``axi_clk``, the hold uncertainty
of 50 ps, the corners and the 5% derates. The timing views serve both, because no arc depends on the clock period:
views written with the grade's periods have the same value at the first point of every table. A chip run at the grade
times the block with ``pzr_grade_func.sdc``, and one run at the product's clocks with ``pzr_func.sdc``.

Memory test
-----------

The memory test runs March C- over two data backgrounds on all eight banks at once, through their functional ports,
and finds every fault type of the list in *Warkworth-PZR specification*, Memory test. It is started by a write of
START and read through two status registers; *Warkworth-PZR interface*, Memory test, gives the fields and every
response.

=======  ============  ===  ==========================================================================================
Address  Register      R/W  Contents
=======  ============  ===  ==========================================================================================
0x28     BIST_CONTROL  W    bit 0, START, with ``s_axi_wstrb[0]``; reads 0
0x2C     BIST_STATUS   R    ``busy``, ``done``, ``fail`` and one fail bit a bank (bits 15:8)
0x30     BIST_FAIL     R    the first failing read: lowest failing bank, background, element and address
=======  ============  ===  ==========================================================================================

Addresses 0x34 to 0xFC answer SLVERR, as 0x28 to 0xFC did in release 3.0.

Procedure
~~~~~~~~~

1. Write 1 to START (0x28, ``s_axi_wstrb[0]`` set) and wait for the write response. The block withholds it until the
   core has answered, one ``axi_clk`` cycle later than an ordinary write. OKAY means the run has started at that core
   edge; SLVERR means no run started, because a run was busy, the core was in reset, or a core reset came between the
   write address and the core's answer.
2. Poll ``BIST_STATUS.done`` with a time limit of at least 10,256 core cycles from the response: 85.30 us at
   120.24 MHz and 77.54 us at 132.26 MHz, plus the polling reads. ``busy`` reads 1 until the done edge. A core reset
   during the run stops it and leaves ``done`` at 0, which the time limit catches.
3. Read the fail bits in ``BIST_STATUS`` and BIST_FAIL. A bank with its bit clear passed; BIST_FAIL names the first
   failing read when ``fail`` is set and reads 0 otherwise.

Results hold until the next START taken or a core reset. An AXI reset leaves a run going and its result readable.

Crossings lost to a run
~~~~~~~~~~~~~~~~~~~~~~~

A run owns both ports of every bank from its first bank edge ``T0``, two core edges after the edge that takes the
START, to ``T0`` + 10,253. While it does, no link word is written, but the write pointer, the read address, the
framing and the commits run on, so the alignment is kept. Every crossing with a word read at or after ``T0`` is
invalid: ``trig_valid`` stays low, ``trig_word`` is 0 and TRIG_COUNT does not count it. Since the banks then hold the
test's words, the fill restarts at the first boundary after the run, and the ``d + 1`` crossings from there on are
invalid as after a realignment, where ``d`` is the delay code in force. A run thus costs the trigger 10,256 core
cycles, about 3,419 crossings, plus ``d + 1`` crossings, at most 128. ``STATUS.filled`` reads 0 from the first
crossing read at or after ``T0`` until the fill is complete again. A masked link's bank is tested like the others.

Power of a run
~~~~~~~~~~~~~~

A run draws less than traffic, since the invalid crossings stop the pipeline's gated registers and each bank makes one
access an edge where the function makes two. ``make memory-test-power`` gives, as flow estimates from the routed
netlist, the hand-off's slow SPEF and the typical Liberty over 2,048 core cycles: 59.7 mW inside a run against
104.0 mW of random traffic at 120.24 MHz, and 65.6 mW against 114.0 mW at 132.26 MHz. While no run is going the unit
and its channels are clock gated, and the workload draws 96.1 mW at 120.24 MHz and 105.7 mW at 132.26 MHz in
sign-off, 0.1 mW more than release 3.0. A supply sized for the workload covers a run.

Resets and START
~~~~~~~~~~~~~~~~

START is armed by a write address handshake and disarmed at every ``axi_clk`` edge at which the registered core reset
is active. A core reset released before the AXI port's first reset thus takes no request from the AXI registers'
unreset state, and a START whose address handshake came before or during a core reset is answered SLVERR by the AXI
side. Software that resets the core writes START again after the reset.

Configuration bit of release 2.1
--------------------------------

Release 2.1 added one field to MARGIN, built from spare cells on the metal layers of release 2.0. Releases 3.0 and
4.0 have it in their RTL with the same address, reset value and behaviour, so software written for release 2.1 runs unchanged. The
register map, with its byte strobes and read-back, is given in *Warkworth-PZR interface*, Registers, and the rule of
the flag in *Warkworth-PZR specification*, Core requirement of the flag.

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

``make handoff`` builds the layout of release 4.0 (``make gds``), writes the views below into ``build/handoff``
(``HANDOFF_DIR``) and then reads each one back (see `Checks`_). Every view is written from the routed database
``10_final.odb`` in ``build/pnr``, from its DEF and netlist, or from its merged GDS. ``make signoff`` builds these
views as well. Only the files in the table make up the hand-off.

=========================  ==================================================  ==================================
File                       Contents                                            Written by
=========================  ==================================================  ==================================
``pzr.gds``                merged layout, with every standard cell and bank    ``make gds`` from ``10_final.def``
                           taken from the kit's own GDS                        (``flow/gds.py``), copied
``pzr.lef``                abstract: outline, pins with antenna data,          ``make handoff``
                           obstructions (see `Obstructions`_)                  (``flow/handoff_abstract.tcl``)
``pzr.v``                  routed netlist without fill cells                   stage ``10_final``
                                                                               (``flow/finish.tcl``), copied
``pzr_func.sdc``           the product's functional constraints, 120.24 MHz,   ``make handoff``
                           ``scan_en`` held low                                (``flow/handoff_sdc.tcl``)
``pzr_grade_func.sdc``     the grade's functional constraints, 132.26 MHz,     ``make handoff``
                           ``scan_en`` held low                                (``flow/handoff_sdc.tcl``)
``pzr_shift.sdc``          scan shift constraints, both clocks at 25 MHz       ``make handoff``
                                                                               (``flow/handoff_sdc.tcl``)
``pzr_slow.lib``           timing view at 1.08 V, 125 C, with the slow cell    ``make handoff``, slow session
                           and SRAM Liberty                                    (``flow/handoff.tcl``)
``pzr_fast.lib``           timing view at 1.32 V, -40 C, with the fast cell    ``make handoff``, fast session
                           Liberty and the SRAM's -55 C view                   (``flow/handoff.tcl``)
``pzr_slow.spef``          parasitics of the routed wires, for the slow view   with ``pzr_slow.lib``
``pzr_fast.spef``          parasitics of the routed wires, for the fast view   with ``pzr_fast.lib``
``specification.rst``      *Warkworth-PZR specification* of release 4.0        ``make handoff``, copied from
                                                                               ``doc/specification.rst``
``stage_table.rst``        worst setup slack per pipeline stage at the slow    copied from ``runs/stage_table.rst``
                           corner, at 120.24 MHz
``stage_table_grade.rst``  the same at 132.26 MHz                              copied from
                                                                               ``runs/stage_table_grade.rst``
``spares.txt``             every spare cell with its place, clock and use      ``make handoff`` from
                           (see `Spare cells`_)                                ``10_final.def``
                                                                               (``scripts/spare_list.tcl``)
=========================  ==================================================  ==================================

The trigger word of a crossing reaches ``trig_word`` 14 core cycles after the first bank read of that crossing, for
every crossing. The specification states this latency, with the edge of every pipeline stage, under Pipeline and
latency. Both stage tables in the hand-off are the committed ones, and ``make stage-table`` fails unless each matches
the routed database at its clock.

Each SDC is written from the routed database in a session of its own, from the block's constraints of that mode
(``constraints/pzr_func.sdc``, ``constraints/pzr_grade_func.sdc`` and ``constraints/pzr_shift.sdc``). The two
functional files differ in the clock periods and the maximum port delays alone. Both sign-off configurations name
their modes ``func`` and ``shift``, and ``pzr-grade`` reads the grade's functional constraints as its ``func`` mode.
The Liberty cell is named ``pzr`` in both views, in the libraries ``pzr_slow`` and ``pzr_fast``. The netlist, any of
the three SDC files and either SPEF together time the block on its own, and serve for flat timing across the levels,
with the SPEF read for the instance path of the block.

Timing views
~~~~~~~~~~~~

Each view is written in a session that holds its corner alone, because with both corners loaded the fast view takes
the slow corner's figures. The views are built from constraints that differ from the functional ones as follows:

* The 5% early and late derates on cells and nets are kept, and the setup and hold arcs include them. The
  clock-to-output arcs do not. At ``trig_word[0]``, ``trig_valid`` and ``s_axi_rvalid`` the late arcs agree within
  2 ps with ``pzr.v`` timed from the same SPEF without derates and without a port load, and are 5% below the derated
  arrival. A top must therefore derate the block's instance like its own cells to count on-chip variation on the
  outputs.
* Clock uncertainty, driving cells, port loads and port delays are left out, because the top supplies its own.
* ``scan_en`` is not held low, so that its setup and hold reach the top's shift mode.
* The clocks run at the product's periods, which no arc depends on.

Both clocks are propagated through the block's trees, and the views carry the insertion delay of each. The figures
below are read at the first point of each table (an ideal clock edge and the least load), in ns.

==========================================  ============  ============
Figure                                      Slow          Fast
==========================================  ============  ============
``core_clk`` insertion, least to most       0.98 to 1.72  0.43 to 0.72
``axi_clk`` insertion, least to most        0.29 to 0.45  0.13 to 0.20
``trig_word``, clock-to-Q                   1.75 to 2.18  0.74 to 0.92
``trig_valid``, clock-to-Q                  2.31 to 2.46  0.97 to 1.05
``s_axi_*`` outputs, clock-to-Q             0.97 to 1.14  0.41 to 0.48
``scan_out``, clock-to-Q                    0.98 to 1.93  0.41 to 0.82
Link inputs and ``link_start``, setup       0.89          0.33
Link inputs and ``link_start``, hold        0.63          0.32
``s_axi_*`` inputs, setup                   2.61          1.08
``s_axi_*`` inputs, hold                    -0.05         -0.01
``core_rst_n``, setup and hold              -0.57, 0.83   -0.26, 0.37
``axi_rst_n``, setup and hold               0.53, 0.03    0.21, 0.02
``scan_in``, setup and hold                 0.11, 0.83    0.04, 0.37
``scan_en``, setup and hold                 9.39, 0.51    4.05, 0.24
``core_clk`` minimum period                 7.20          2.86
``axi_clk`` minimum period                  4.07          1.71
==========================================  ============  ============

Setup and hold are the worst of each group, counted from the clock edge at the block's pin. The minimum period of
``core_clk`` leaves 0.11 ns of the grade's 7.5606 ns after the 250 ps of uncertainty. The changes against release
3.0 are given under `Changes from release 3.0`_.

Parasitics
~~~~~~~~~~

Both SPEF files are extracted with the platform's rules for the kit, which hold one nominal model, so the two files
carry the same resistance and capacitance. The sign-off command extracts with the same rules but scales the
capacitance to 1.12 times nominal at the slow corner and 0.88 times at the fast one. Views written from the
handed-over SPEF with every ground and coupling capacitance scaled by these factors differ from the handed-over
views, at the first point of each table, within the ranges below in ps. These ranges were measured on the views of
release 3.0 and were not measured again for release 4.0.

=========================  ==============  ==============
Arc                        Slow            Fast
=========================  ==============  ==============
clock-to-Q                 +10 to +121     -50 to -4
setup                      -59 to +123     -47 to +27
hold                       -68 to +65      -30 to +28
clock insertion            +5 to +73       -28 to -2
=========================  ==============  ==============

A top that times against the sign-off command's corners should keep that much margin at the block's ports. The largest
rise in clock-to-Q is that of ``trig_valid``, and the largest in setup that of ``s_axi_araddr[7]``. The block's own
paths move as well. Timed from the hand-off netlist alone (``make margin``) at the slow corner, the worst setup slack
of ``core_clk`` at the grade is 0.109 ns with the handed-over SPEF and 0.089 ns with its capacitance scaled by 1.12, on
the path from the read data of bank 4 into link capture (``u_bank4.u_sram/B_DOUT[5]`` to
``u_link_capture.s1_data[133]``). At 120.24 MHz the worst is the memory test's ``bist_bank_fail[1]``, the last
flip-flop of scan chain 5, into ``scan_out[5]``, with 0.506 and 0.495 ns. The sign-off command's own timing of this
layout at the slow corner finds 0.100 ns on a bank read path at the grade (bank 3 into ``s1_data[120]``, run
mt_grade_record) and 0.524 ns at 120.24 MHz on the scan input ``scan_in[5]`` into the head of chain 5 (run
mt_pzr_record).

Physical interface
------------------

The abstract is written from the routed database of release 4.0. Compared pin by pin with the abstract of release
3.0, it has the same outline, the same 427 signal and supply pins on the same layers and at the same places, and the
same obstructions. The antenna figures differ at 384 of the 427 pins, because the block was placed and routed anew
(see `Changes from release 3.0`_).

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
0.24 ns before ``core_clk`` or up to 0.55 ns after it. Both limits are the worst hold slack of the paths from one
domain to the other at the fast corner, with ``pzr.v`` timed from ``pzr_func.sdc`` and ``pzr_fast.spef``, so the hold
uncertainty below is already counted. On release 4.0 the window is 0.22 ns before to 0.52 ns after: the first is set
by the clear of the sticky sync error into the core status (``u_axi_regs.sync_error_clear`` to
``u_core_status.sync_error_q``) and the second by the crossing counter into the read data
(``u_core_status.count_q[16]`` to ``u_axi_regs.s_axi_rdata[16]``); on release 3.0 it was 0.24 ns before to 0.55 ns
after. Hold does not depend on the period, so the window is the same at the grade. The top must keep the two pins
within it.

=============  ============  ============  ======================  =====================
Clock          Product       Speed grade   Setup uncertainty       Hold uncertainty
=============  ============  ============  ======================  =====================
``core_clk``   120.24 MHz    132.26 MHz    250 ps                  50 ps
``axi_clk``    60.12 MHz     66.13 MHz     500 ps                  50 ps
=============  ============  ============  ======================  =====================

``core_rst_n`` and ``axi_rst_n`` are synchronous and active low, each sampled by a register on its own clock. Their
clocks must run while they are asserted, and either can be asserted alone. What each reset alone does is stated in
*Warkworth-PZR specification*, Clocks and resets.

``scan_en`` must be low in functional operation. In scan shift both clocks run at 25 MHz and every port gets the
tester's 6.7 ns budget, as ``pzr_shift.sdc`` states, at either grade. Chains 0 to 6 are on ``core_clk`` and hold 399
or 400 flip-flops each, and chain 7 is on ``axi_clk`` and holds 151. The 2,945 flip-flops of the chains include the
62 spare flip-flops and the 114 flip-flops that the memory test adds, which scan covers like every other. Every chain
is stitched anew by placement, so the tester's patterns must be generated anew. ``scan_en`` reaches its flip-flops
through a deep tree of small buffers: its setup arc is 9.39 ns at the slow corner, which shift at 25 MHz allows, but
it leaves no room for switching ``scan_en`` within one functional cycle.

Port budgets
------------

The block was closed against the delays below at both corners, the product's at 120.24 MHz and the grade's at 132.26
MHz. Each counts from the mean arrival of its clock at the block's registers, not from the clock pin, so the top's own
path to a port must fit the budget measured from the same edge. Their derivation is in *Warkworth-PZR specification*,
Budgets and Speed grade.

========================================================  ============  =========  =========  =======  ======
Ports                                                     Clock         Product,   Grade,     Min,     Load
                                                                        max, ns    max, ns    ns
========================================================  ============  =========  =========  =======  ======
``link*_data``, ``link_start`` (inputs)                   ``core_clk``  3.7        3.3636     0.0      10 fF
``trig_word``, ``trig_valid`` (outputs)                   ``core_clk``  4.2        3.8182     0.0      20 fF
``s_axi_*``                                               ``axi_clk``   6.7        6.0909     0.0      10 fF
``core_rst_n``                                            ``core_clk``  6.7        6.0909     0.0      10 fF
``axi_rst_n``                                             ``axi_clk``   6.7        6.0909     0.0      10 fF
``scan_en``, ``scan_in`` and ``scan_out`` of chains 0-6   ``core_clk``  6.7        6.0909     0.0      10 fF
``scan_in[7]``, ``scan_out[7]``                           ``axi_clk``   6.7        6.0909     0.0      10 fF
========================================================  ============  =========  =========  =======  ======

The block's constraints drive every input, the clocks included, with an ``sg13g2_buf_4``. In each SDC every port
delay names the clock pin of one register near the mean arrival (``-reference_pin``), which exists only in the
``pzr.v`` of release 4.0: ``u_peak_select.s5_x_list[35]$_DFF_P_/CLK`` for ``core_clk`` and
``u_axi_regs.stage_core_cut[9]$_DFFE_PP_/CLK`` for ``axi_clk``.

The ports of the resets and the scan chains leave only a few tens of picoseconds of setup at the grade, so their nets
are padded for their own hold margin of 0.05 ns at both corners, against the 0.1 ns of every other net
(``flow/port_padding.tcl``), as in release 3.0.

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
to these pins, within what remains of the chip's limit. On the layout of release 4.0 the sign-off command measured
1.18 mV (0.10%) on ``VDD`` and 1.10 mV (0.09%) on ``VSS`` at 120.24 MHz (run mt_pzr_record), and 1.30 mV (0.11%) and
1.21 mV (0.10%) at the grade (run mt_grade_record). The block draws 96.1 mW at the typical corner on the workload run
at 120.24 MHz, 75.7 mW of it in the banks, and 105.7 mW at 132.26 MHz, 83.3 mW of it in the banks, against 96.0 and
105.6 mW for release 3.0. A memory test run draws less (`Memory test`_). Release 3.0's larger drop (1.61 mV on
``VDD``) came from one place, a 5 nm overlap of two cells' supply pins at the west dead end of the X channel's rail,
which release 4.0 does not have (run record *Release 4.0, the memory test*).

Spare cells
-----------

The layout holds 31 clusters of spare cells, spread through the channels and the logic column, so that a fix can be
made on the metal and via layers alone; release 4.0 keeps seven a channel, re-spaced, where releases 2.0 to 3.0 had ten
(*Warkworth-PZR specification*, Spare cells). None of them is in use. They take no part in the function, and nothing
is required of the top for them. They add no port, pin, constraint or timing arc to the views.

===================================================  ==========  ============
Cells (``sg13g2_``)                                  A cluster   In all
===================================================  ==========  ============
``sdfrbpq_1``, scan flip-flop with reset             2           62
``slgcp_1``, clock gate with test enable             1           31
``nand2_1``, ``nor2_1``                              3 each      93 each
``nor2b_1``, ``a21oi_1``, ``o21ai_1``, ``xnor2_1``   2 each      62 each
``mux2_1``, ``inv_1``, ``buf_2``, ``dlygate4sd3_1``  2 each      62 each
``buf_4``                                            1           31
``tielo``, ``tiehi``, for the tied inputs            6 and 1     186 and 31
all cells                                            33          1,023
===================================================  ==========  ============

The reserve beside the AXI registers and configuration copies is that of release 2.0, 16 spare flip-flops within
150 um of them, 8 of them on ``axi_clk``. ``make check-spares`` holds the layout to it and finds 20 there, 8 of them on
``axi_clk``.

``spares.txt`` lists every one of these cells, tie cells included, on a line of its own after two comment lines:

================  ===============================================================================================
Field             Contents
================  ===============================================================================================
name              ``spare_<NN>_<cell>_<k>``, with the cluster ``NN`` (00 to 30), the cell less its ``sg13g2_``
                  prefix and ``k`` counting that cell in the cluster (``spare_07_nand2_1_2``)
cell              the kit's cell (``sg13g2_nand2_1``)
x, y              placement origin in um
orientation       as the DEF writes it (``N``, ``S``, ``FN``, ``FS``)
clock             the clock port behind the cell's clock pin (``core_clk`` or ``axi_clk``), or ``-`` for a cell
                  without one
use               ``used`` or ``unused``, or ``-`` for a tie cell
pins              for a spare in use, the net on each pin in use, as ``pin=net``
================  ===============================================================================================

In release 4.0 every spare is ``unused``. Every spare flip-flop and clock gate is clocked and has a leaf of its clock
tree: 81 on ``core_clk`` and 12 on ``axi_clk`` in the four clusters beside the AXI registers. Every spare flip-flop
is a scan flip-flop in a chain of its own clock, with its scan enable on ``scan_en``, so the scan flush covers it. The
reset pin of every spare flip-flop is tied inactive. Every other input of a spare is tied to a constant by the tie
cells of its cluster. The outputs of the spares are left open, except the spare flip-flops' outputs on the scan path,
so 744 spare outputs (24 a cluster) drive no load and have no parasitics in the SPEF, against 888 in release 3.0. That
count is taken from the cluster's make-up; a flat timing of the top with release 4.0 was not run.

A later fix takes the cells it needs from the nearest clusters and wires them on the metal and via layers. The
specification gives their places and the use of each cell under Spare cells.

Changes from release 3.0
------------------------

Release 4.0 is synthesized, placed and routed anew from its RTL at the speed grade. These parts of the hand-off are
those of release 3.0:

* The outline, the layer, shape and place of every signal and supply pin, and the obstructions of the abstract.
* The function while no memory test runs, the register map below 0x28, the latency of 14 cycles and the interval of 3
  cycles, the port budgets at both clocks and the limits of the product.
* The bank places and orientations, the channels, the power grid and the keep-out.

New: the registers BIST_CONTROL, BIST_STATUS and BIST_FAIL at 0x28 to 0x30, with SLVERR from 0x34 (`Memory test`_).
Every other part changes: every cell, wire and via, and so every mask layer of the GDS, the clock trees, every
timing arc, the input capacitance of the clock pins, the links and ``scan_en``, the antenna figures of the abstract,
the reference registers of the SDC files, the length of the scan chains, and the spare clusters, 31 at new places
where release 3.0 had 37.

Timing views and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views VIEW_REFERENCE=<hand-off of release 3.0>`` was run once in full, with the hand-off of release
3.0 built by ``make handoff`` at commit 18826ac in a worktree of its own. It sets every arc group of the views at the
first point of its table, at both corners, beside release 3.0 ("reference"), in ns or fF, with the change in ps or
fF::

    Liberty arc, first table point, ns        corner  reference        release          change, ps
    core_clk insertion, least                 slow    1.095            0.976            -118
    core_clk insertion, least                 fast    0.473            0.430            -43
    core_clk insertion, most                  slow    1.608            1.719            +111
    core_clk insertion, most                  fast    0.692            0.722            +29
    axi_clk insertion, least                  slow    0.304            0.292            -12
    axi_clk insertion, least                  fast    0.138            0.127            -10
    axi_clk insertion, most                   slow    0.451            0.448            -3
    axi_clk insertion, most                   fast    0.200            0.198            -2
    core_clk minimum period                   slow    7.214            7.203            -11
    core_clk minimum period                   fast    2.880            2.859            -22
    axi_clk minimum period                    slow    4.138            4.073            -65
    axi_clk minimum period                    fast    1.741            1.706            -35
    trig_word, clock-to-Q                     slow    1.809 to 2.013   1.750 to 2.180   -59, +167
    trig_word, clock-to-Q                     fast    0.766 to 0.853   0.744 to 0.918   -22, +65
    trig_valid, clock-to-Q                    slow    2.650 to 2.837   2.308 to 2.456   -342, -382
    trig_valid, clock-to-Q                    fast    1.105 to 1.199   0.974 to 1.048   -131, -151
    s_axi_* outputs, clock-to-Q               slow    0.919 to 1.181   0.969 to 1.143   +50, -38
    s_axi_* outputs, clock-to-Q               fast    0.388 to 0.497   0.409 to 0.481   +21, -16
    scan_out, clock-to-Q                      slow    1.059 to 1.904   0.984 to 1.934   -75, +30
    scan_out, clock-to-Q                      fast    0.448 to 0.815   0.410 to 0.823   -38, +8
    link inputs and link_start, setup         slow    0.611            0.889            +278
    link inputs and link_start, setup         fast    0.235            0.332            +97
    link inputs and link_start, hold          slow    0.730            0.634            -96
    link inputs and link_start, hold          fast    0.339            0.324            -15
    s_axi_* inputs, setup                     slow    2.594            2.614            +20
    s_axi_* inputs, setup                     fast    1.056            1.075            +18
    s_axi_* inputs, hold                      slow    -0.057           -0.053           +5
    s_axi_* inputs, hold                      fast    -0.014           -0.014           +0
    core_rst_n, setup                         slow    -0.596           -0.567           +29
    core_rst_n, setup                         fast    -0.272           -0.263           +9
    core_rst_n, hold                          slow    0.881            0.827            -54
    core_rst_n, hold                          fast    0.391            0.370            -21
    axi_rst_n, setup                          slow    0.590            0.529            -61
    axi_rst_n, setup                          fast    0.228            0.212            -16
    axi_rst_n, hold                           slow    0.036            0.026            -10
    axi_rst_n, hold                           fast    0.024            0.016            -8
    scan_in, setup                            slow    0.161            0.107            -54
    scan_in, setup                            fast    0.049            0.038            -11
    scan_in, hold                             slow    0.891            0.829            -62
    scan_in, hold                             fast    0.399            0.368            -31
    scan_en, setup                            slow    0.409            9.386            +8977
    scan_en, setup                            fast    0.207            4.053            +3845
    scan_en, hold                             slow    0.855            0.505            -350
    scan_en, hold                             fast    0.344            0.242            -102

    input capacitance, largest, fF            corner  reference        release          change, fF
    core_clk                                  slow    88.4             81.8             -6.6
    core_clk                                  fast    89.8             84.6             -5.2
    axi_clk                                   slow    87.3             78.9             -8.4
    axi_clk                                   fast    97.1             87.6             -9.5
    scan_en                                   slow    53.5             4.4              -49.1
    scan_en                                   fast    63.0             4.7              -58.3
    link inputs and link_start                slow    15.8             22.7             +6.9
    link inputs and link_start                fast    16.1             23.0             +6.9
    s_axi_* inputs                            slow    12.7             12.4             -0.3
    s_axi_* inputs                            fast    14.1             13.8             -0.3
    core_rst_n, axi_rst_n                     slow    10.7             11.2             +0.5
    core_rst_n, axi_rst_n                     fast    12.1             12.6             +0.5
    scan_in                                   slow    5.9              6.3              +0.4
    scan_in                                   fast    6.2              6.6              +0.4

    pins without arcs                         slow    22               22               same pins
    pins without arcs                         fast    22               22               same pins

    abstract outline          1716.48 x 1144.08  1716.48 x 1144.08
    abstract pins             427  427, 0 in one abstract only
    pins with other shapes    0
    obstructions              same
    pins with other antenna figures  384 of 427

    largest antenna figure    reference                                 release
    ANTENNAGATEAREA               3.8688 scan_en Metal4                     3.2929 axi_clk Metal5
    ANTENNADIFFAREA               0.7086 s_axi_arready Metal3               0.7086 s_axi_arready Metal4
    ANTENNAPARTIALMETALAREA      74.0960 core_clk Metal5                  100.4409 core_clk Metal4
    ANTENNAPARTIALCUTAREA         0.0361 axi_clk Via2                       0.0361 axi_clk Via2
    ANTENNAMAXAREACAR           189.4231 link7_data[30] Metal3            191.6740 link6_data[23] Metal5
    ANTENNAMAXSIDEAREACAR       847.7930 link7_data[30] Metal3            861.1447 link6_data[23] Metal5
    ANTENNAMAXCUTCAR              1.3223 link3_data[21] TopVia1             1.3223 link0_data[30] TopVia1

The main changes and their causes:

* ``core_clk`` insertion spreads wider, 0.98 to 1.72 ns at the slow corner against 1.10 to 1.61 ns: the earliest
  leaves are earlier, and the latest are the read registers behind their delay cells, which now follow their banks by
  0.05 ns or more after routing (run record *Release 4.0, the memory test*). The core tree's own group keeps within
  0.143 ns (slow) and 0.118 ns (fast), against 0.124 and 0.081 ns, under the 0.15 ns rule.
* ``trig_valid`` leaves 0.34 to 0.38 ns earlier at the slow corner, because its output path was placed anew; the
  trigger word's latest bit leaves 0.17 ns later.
* The link inputs need 0.28 ns more setup and 0.10 ns less hold at the slow corner, and load 6.9 fF more: their input
  buffers stand at new places and drive new trees to the input registers.
* ``scan_en`` needs 9.39 ns of setup at the slow corner against 0.41 ns, and loads 4.4 fF against 53.5 fF: it now
  enters through a hold delay cell and a deep tree of small buffers, which the flow's four-period budget for
  ``scan_en`` allows. Shift at 25 MHz leaves 33.3 ns, and sign-off passes in shift mode at both clocks.
* The reset and scan ports move by up to 62 ps, within their own padding.

Sign-off
~~~~~~~~

Release 3.0 is given with runs pzr_record and grade_record, release 4.0 with runs mt_pzr_record and mt_grade_record,
each on one GDS. All four give SIGNOFF PASS, with DRC, LVS and the antenna check clean.

=========================================  ============  ============  ============  ============
Figure                                     3.0, ``pzr``  4.0, ``pzr``  3.0, grade    4.0, grade
=========================================  ============  ============  ============  ============
clock                                      120.24 MHz    120.24 MHz    132.26 MHz    132.26 MHz
worst setup slack, slow corner, ns         0.466         0.524         0.058         0.100
worst hold slack, fast corner, ns          0.101         0.070         0.101         0.070
cell area, um2                             414,866       415,146       414,866       415,146
wire length, m                             1.526         1.590         1.526         1.590
power, typical corner, workload run, mW    96.0          96.1          105.6         105.7
IR drop on ``VDD`` and ``VSS``, mV         1.61, 1.08    1.18, 1.10    1.77, 1.19    1.30, 1.21
=========================================  ============  ============  ============  ============

The layout holds 27,096 standard cells besides fill against 27,537, 1,023 of them spare cells and their ties against
1,221. The worst hold falls by 31 ps, to ``core_rst_n`` into its port register, which keeps the ports' own margin of
0.05 ns in the flow.

Changes of release 3.0 from release 2.1
---------------------------------------

Release 3.0 is synthesized, placed and routed anew from its RTL at the speed grade. These parts of the hand-off are
those of release 2.1:

* The outline, the layer, shape and place of every signal and supply pin, and the obstructions of the abstract.
* The function, the register map, the latency of 14 cycles and the interval of 3 cycles, the port budgets at
  120.24 MHz and the limits of the product.
* The bank places and orientations, the channels, the power grid, the keep-out and the places of the 37 spare
  clusters.

Every other part changes: every cell, wire and via, and so every mask layer of the GDS, the clock trees, every
timing arc, the input capacitance of the clock pins and of ``scan_en``, the antenna figures of the abstract, the
reference registers of the SDC files and the length of the scan chains. The grade's constraints and stage table are
new files of the hand-off.

Timing arcs
~~~~~~~~~~~

Measured on the views of release 3.0 against those of release 2.1, at the first point of each table, in ns, with the
worst of each group for setup and hold and the range for insertion and clock-to-Q:

=========================================  ======  ===============  ===============  ============
Arcs                                       Corner  Release 2.1      Release 3.0      Change, ps
=========================================  ======  ===============  ===============  ============
``core_clk`` insertion                     slow    1.149 to 1.636   1.095 to 1.608   -55, -28
``core_clk`` insertion                     fast    0.539 to 0.743   0.473 to 0.692   -66, -51
``axi_clk`` insertion                      slow    0.435 to 0.587   0.304 to 0.451   -131, -136
``axi_clk`` insertion                      fast    0.189 to 0.255   0.138 to 0.200   -51, -55
``trig_word``, clock-to-Q                  slow    1.805 to 2.100   1.809 to 2.013   +4, -87
``trig_word``, clock-to-Q                  fast    0.814 to 0.941   0.766 to 0.853   -49, -88
``trig_valid``, clock-to-Q                 slow    2.246 to 2.374   2.650 to 2.837   +404, +463
``trig_valid``, clock-to-Q                 fast    0.998 to 1.062   1.105 to 1.199   +107, +137
``s_axi_*`` outputs, clock-to-Q            slow    1.060 to 1.258   0.919 to 1.181   -141, -77
``s_axi_*`` outputs, clock-to-Q            fast    0.437 to 0.534   0.388 to 0.497   -49, -37
``scan_out``, clock-to-Q                   slow    1.073 to 1.955   1.059 to 1.904   -14, -51
``scan_out``, clock-to-Q                   fast    0.445 to 0.890   0.448 to 0.815   +3, -75
link inputs and ``link_start``, setup      slow    0.782            0.611            -171
link inputs and ``link_start``, setup      fast    0.232            0.235            +3
link inputs and ``link_start``, hold       slow    0.834            0.730            -103
link inputs and ``link_start``, hold       fast    0.407            0.339            -68
``s_axi_*`` inputs, setup                  slow    2.917            2.594            -322
``s_axi_*`` inputs, setup                  fast    1.168            1.056            -112
``s_axi_*`` inputs, hold                   slow    0.085            -0.057           -142
``s_axi_*`` inputs, hold                   fast    0.044            -0.014           -59
``core_rst_n``, setup                      slow    -0.249           -0.596           -347
``core_rst_n``, setup                      fast    -0.177           -0.272           -95
``core_rst_n``, hold                       slow    0.574            0.881            +307
``core_rst_n``, hold                       fast    0.320            0.391            +71
``axi_rst_n``, setup                       slow    0.676            0.590            -86
``axi_rst_n``, setup                       fast    0.265            0.228            -36
``axi_rst_n``, hold                        slow    -0.017           0.036            +53
``axi_rst_n``, hold                        fast    -0.003           0.024            +27
``scan_in``, setup                         slow    0.324            0.161            -163
``scan_in``, setup                         fast    0.127            0.049            -79
``scan_in``, hold                          slow    0.562            0.891            +329
``scan_in``, hold                          fast    0.319            0.399            +80
``scan_en``, setup                         slow    6.896            0.409            -6,486
``scan_en``, setup                         fast    2.934            0.207            -2,726
``scan_en``, hold                          slow    0.420            0.855            +435
``scan_en``, hold                          fast    0.272            0.344            +72
``core_clk`` minimum period                slow    7.882            7.214            -668
``core_clk`` minimum period                fast    3.309            2.880            -428
``axi_clk`` minimum period                 slow    4.675            4.138            -537
``axi_clk`` minimum period                 fast    1.944            1.741            -202
=========================================  ======  ===============  ===============  ============

Both clocks reach the registers earlier from an ideal edge at the pin, ``axi_clk`` by about 0.13 ns at the slow corner.
The link inputs need 0.10 ns less hold at the slow corner and the AXI inputs none. ``trig_valid`` reaches its port
buffer through four cells that also drive the register's other loads, against one buffer in release 2.1, so its
clock-to-Q grows by up to 0.46 ns at the slow corner, while the range of ``trig_word`` moves by less than 0.09 ns. The
reset and scan inputs carry less hold padding (`Port budgets`_), so their setup falls and their hold grows by up to
0.33 ns. ``scan_en`` now reaches its loads through a tree of large inverters (up to ``sg13g2_inv_16``) built by the
timing repair, where release 2.1 had chains of the smallest buffers and inverters, so its setup falls from 6.90 to 0.41
ns at the slow corner and its hold grows by 0.44 ns. In every group of the table the 22 inputs that reach no register
(bits 1:0 of both AXI addresses, bits 31:16 of the write data and bits 3:2 of the strobes) have no arc in either
release.

The input capacitance of the clock pins and of ``scan_en`` grows several times, and the top's drivers of these nets
must be sized for it. The figures are the largest of each group, in fF.

==============================  ============  ============  ============  ============
Pins                            2.1, slow     3.0, slow     2.1, fast     3.0, fast
==============================  ============  ============  ============  ============
``core_clk``                    21.4          88.4          24.2          89.8
``axi_clk``                     67.8          87.3          78.6          97.1
``scan_en``                     5.6           53.5          6.0           63.0
link inputs, ``link_start``     10.9          15.8          11.2          16.1
``s_axi_*`` inputs              6.3           12.7          6.7           14.1
resets and ``scan_in``          11.3          10.7          11.7          12.1
==============================  ============  ============  ============  ============

Each clock pin reaches the first buffer of its tree over a longer Metal5 wire than in release 2.1 (74.1 um2 of Metal5
on the net of ``core_clk`` against 4.7 um2, and 52.6 um2 on that of ``axi_clk`` against 18.1 um2). With the
``sg13g2_buf_4`` of the block's constraints driving that wire, the mean insertion of all ``core_clk`` sinks at the slow
corner is 1.461 ns against 1.349 ns in release 2.1 (0.624 against 0.627 ns at the fast corner), although the arcs from
an ideal edge fall. That of ``axi_clk`` is 0.601 against 0.670 ns (0.256 against 0.287 ns), by ``make clock-report``.
The core tree keeps its group within 0.124 ns at the slow corner and 0.081 ns at the fast one, against 0.090 and 0.074
ns in release 2.1, under the 0.15 ns rule.

Abstract
~~~~~~~~

The antenna figures differ at 377 of the 427 pins. The largest of each kind, with its pin and layer:

==========================  ==================================  ==================================
Figure                      Release 2.1                         Release 3.0
==========================  ==================================  ==================================
gate area, um2              3.869, ``axi_clk``, Metal5          3.869, ``scan_en``, Metal4
diffusion area, um2         0.709, ``s_axi_arready``, Metal4    0.709, ``s_axi_arready``, Metal3
partial metal area, um2     18.13, ``axi_clk``, Metal5          74.10, ``core_clk``, Metal5
partial cut area, um2       0.036, ``axi_clk``, Via2            0.036, ``axi_clk``, Via2
area ratio                  93.2, ``link1_data[11]``, Metal3    189.4, ``link7_data[30]``, Metal3
side-area ratio             414.7, ``link1_data[11]``, Metal3   847.8, ``link7_data[30]``, Metal3
cut ratio                   1.32, ``link7_data[13]``, TopVia1   1.32, ``link3_data[21]``, TopVia1
==========================  ==================================  ==================================

The area ratio of ``core_clk`` rises from 4.1 to 111.1 on Metal5, and 100 pins have an area ratio above 50, against
91 in release 2.1. The figures are the writer's and are not checked against the layout, whose own antenna check the
sign-off command runs.

Sign-off
~~~~~~~~

Release 2.1 is given with the configuration ``pzr-eco2`` (run eco2_record), release 3.0 with ``pzr`` (run pzr_record)
and ``pzr-grade`` (run grade_record) on the one GDS. Both configurations of release 3.0 give SIGNOFF PASS, with DRC,
LVS and the antenna check clean.

=========================================  ============  ==========================  ==========================
Figure                                     Release 2.1   Release 3.0, ``pzr``        Release 3.0, ``pzr-grade``
=========================================  ============  ==========================  ==========================
clock                                      120.24 MHz    120.24 MHz                  132.26 MHz
worst setup slack, slow corner, ns         0.193         0.466                       0.058
worst hold slack, fast corner, ns          0.121         0.101                       0.101
cell area, um2                             396,626       414,866                     414,866
wire length, m                             1.489         1.526                       1.526
wire capacitance, typical corner, pF       252.77        258.15                      258.15
power, typical corner, workload run, mW    95.3          96.0                        105.6
IR drop on ``VDD`` and ``VSS``, mV         0.93, 1.01    1.61, 1.08                  1.77, 1.19
=========================================  ============  ==========================  ==========================

The layout holds 27,537 standard cells besides fill against 25,852, 1,221 of them spare cells and their ties in
both. The routed cells of the function grow from 24,631 to 26,316 with the repairs at the grade.

Reruns at the top
-----------------

The pin check proves the pins and the outline alone. A top that used release 3.0 must run the following again with
the views of release 4.0:

* Its clock balance against the new insertion delay of both clocks and the new load of their pins
  (`Changes from release 3.0`_), keeping ``axi_clk`` within the window of `Clocks and resets`_, which is now 0.22 ns
  before to 0.52 ns after ``core_clk``.
* Its flat timing, with ``pzr.v``, the SPEF of each corner and the SDC of each mode at the grade it runs, at both
  corners. The arcs of the links, the trigger word, ``scan_en`` and the reset and scan ports all move, and the SDC
  files name other reference registers.
* DRC and LVS of the chip with ``pzr.gds``, in which every layer of the block changes.
* Its antenna check with the abstract's new figures.
* Its static IR drop with the power of release 4.0 (96.1 mW at 120.24 MHz, 105.7 mW at the grade) and the block's
  share stated under `Static IR drop`_.
* The scan patterns, for the chain lengths of `Clocks and resets`_, and its scan enable timing for the new
  ``scan_en`` arcs.
* Its software: the memory test's procedure and its registers (`Memory test`_). Software of release 3.0 that wrote
  0x28 to 0x30, where release 3.0 answered SLVERR, must move those accesses to an unmapped address from 0x34 on.

Checks
------

``make handoff`` fails unless the following hold for its views:

* Every port of the routed design has a pin in the abstract on the same layer and at the same place, and no pin is in
  the abstract alone. ``VDD`` and ``VSS`` are on TopMetal1 only.
* Metal1 to TopMetal1 are obstructed over the outline, and TopMetal2 in the keep-out only.
* Both Liberty views read back, hold every signal pin, and every output's clock-to-output at the fast corner is below
  that at the slow corner. The constraints of the views hold no ``set_driving_cell``.
* ``pzr.v`` links with the kit's Liberty at each corner and reads each of the three SDC files without a warning.
  Every net with a load has parasitics in that corner's SPEF, and in each mode the setup and hold slack of both
  clocks are positive at both corners.
* The GDS has exactly one top cell, ``pzr``. Its outline on the kit's boundary layer (prBoundary) equals the
  abstract's size and origin within one database unit, and no other shape reaches beyond it.
* Every pin of the abstract has a label of its name in the top cell of the GDS, on the text layer of the pin's metal
  and inside one of the pin's rectangles, and the top cell has no other label.
* No shape of the GDS on any layer but the boundary lies inside the keep-out. The keep-out is taken from the
  abstract's TopMetal2 obstruction, which must be the 200 x 200 um square at the northeast corner.
* ``spares.txt`` is written only when every cell named ``spare_`` follows the naming above and the clock pin of every
  spare flip-flop and clock gate leads back to a clock port.

The GDS read-back looks up every layer number in the kit's KLayout layer map and layer properties. It reads the labels
of the top cell only, since the labels inside the kit's cells name the cells' own pins. ``make handoff-fails`` writes
damaged copies of the GDS (a renamed top cell, a missing and a moved pin label, a wire and a cell in the keep-out, a
wider outline) and fails unless the read-back rejects each with its own fault.

``make check-pins`` compares the layer, shape and place of every pin in the abstract with a list of the pins of release
1.2 (``tests/release_1.2/pins.txt``), generated from the abstract of release 1.2 by ``make release-1.2-pins``, and
fails on any difference. ``make check-pins-fails`` moves ``core_clk`` by two tracks and fails unless the check
rejects it. ``make signoff`` runs these targets.

``make compare-views VIEW_REFERENCE=<folder>`` sets the timing views and abstract of the hand-off beside those of an
earlier hand-off folder, as in `Changes from release 3.0`_, and writes the table to ``compare_views.txt`` in the
hand-off (``scripts/compare_views.py``). It fails when either folder lacks ``pzr_slow.lib``, ``pzr_fast.lib`` or
``pzr.lef``, when an arc that it reads has no table, and when the two abstracts differ in their outline or pins. ``make
compare-views-fails`` shows it rejecting a folder without ``pzr_fast.lib`` and a slow view whose ``core_rst_n`` arcs
have lost their rise tables.

On the views of release 4.0 the abstract and the GDS passed: 427 signal and supply pins, 22 ``VDD`` and 23 ``VSS``
straps, 98 outputs with a clock-to-output arc at each corner, all 427 pins labelled in the GDS, 32 layers clear of the
keep-out, and every damaged copy rejected. The pin check found all 427 pins (470 shapes) as in the list of release 1.2.
``spares.txt`` lists 1,023 cells in 31 clusters, none of them in use. The timing read-back gave these worst slacks, in
ns:

==============  ========  ===================  ===================  ===================  ===================
Mode            Corner    Setup, ``core_clk``  Setup, ``axi_clk``   Hold, ``core_clk``   Hold, ``axi_clk``
==============  ========  ===================  ===================  ===================  ===================
``func``        slow      0.506                2.405                0.206                0.271
``func``        fast      1.019                5.554                0.057                0.085
``grade_func``  slow      0.109                1.649                0.206                0.271
``grade_func``  fast      0.872                4.798                0.057                0.085
``shift``       slow      22.380               24.284               0.206                0.271
``shift``       fast      28.440               29.278               0.057                0.085
==============  ========  ===================  ===================  ===================  ===================

The worst hold of both clocks at the fast corner keeps the reset and scan ports' own margin of 0.05 ns. Shift-mode
setup is lower than in release 3.0 (31.027 ns at slow) because of the deep ``scan_en`` tree. The views are not
compared with flat timing of a top. The GDS read-back compares the layout with the abstract only, and ``spares.txt``
is not read back. DRC, LVS and the antenna check of the layout are left to the sign-off command.
