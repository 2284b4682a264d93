Warkworth-PZR integration notes
===============================

``pzr`` is a flat IHP SG13G2 block of 1,729.44 x 1,158.78 um that holds eight two-port 512 x 32 SRAM banks and 28,262
standard cells besides fill, 1,023 of them spare cells and their tie cells. It runs on ``core_clk`` at 120.24 MHz and
on ``axi_clk`` at 60.12 MHz, both from the chip's clock unit, and it is closed at a speed grade 10% above these clocks
(`Speed grade`_). Its function and ports are specified in *Warkworth-PZR specification* and *Warkworth-PZR
interface*.

Release 6.2 is the current hand-off, for the chip's next floorplan. It is release 6.1 with two mends of the AXI
registers' reset behaviour, laid out anew. A core reset of a single core cycle now disarms a START or SPY_CONTROL
request whose address handshake came before it (`Resets and START`_), and ``s_axi_bvalid`` and ``s_axi_rvalid`` drop at
the ``axi_clk`` edge that samples ``axi_rst_n`` low. *Warkworth-PZR interface*, Memory test and Resets, gives both
rules. Ports, registers, outline, pins, grid, the make-up of the spare clusters, clocks, constraints and limits are
release 6.1's. The one GDS is signed off twice: as ``pzr`` at 120.24 MHz, the product, and as ``pzr-grade`` at
132.26 MHz. The changes are given under `Changes from release 6.1`_, and what the top must run again under `Reruns at
the top`_.

Release 6.1 is release 6.0 laid out anew, with clock nets routed first on layers of their own and a core tree that
keeps on its detailed routes the balance it was built with, and with timing views made as sign-off times the block.
Its synthesized netlist is release 6.0's byte for byte (`Changes from release 6.0`_).

Release 6.0 (commit 8f00f5a, tag ``v6.0``) added the link spy to release 5.0: three registers at 0x34 to 0x3C that
freeze the eight banks and read any of their words over AXI4-Lite (`Link spy`_). While no freeze is in force it is
release 5.0 cycle for cycle, and it keeps release 5.0's outline, pins, grid, spare clusters, clocks, constraints and
limits (`Changes from release 5.0`_). It rebuilds from its commit in a clone of its own (run rel60_rebuild: SIGNOFF
PASS for both configurations and a ``10_final.def`` equal to its release run's).

Release 5.0 (commit b6d3870, tag ``v5.0``) is the RTL, function, clocks, constraints and pin list of release 4.0 in an
outline of 1,729.44 x 1,158.78 um (release 4.0: 1,716.48 x 1,144.08 um), with a designed ``scan_en`` tree. Every pin
keeps the name, direction, layer, size and order along its edge of release 4.0, but 421 of the 425 signal pins move
by up to 14.70 um (`Outline`_, `Pin places in releases 4.0 and 5.0`_). Release 6.0 keeps every pin of release 5.0 in
place.

Release 4.0 (commit 152296f, tag ``v4.0``) stays the pin-compatible block for the chip's current floorplan, which was
planned for the outline and pins of releases 2.0 to 4.0. Release 5.0 suits the next chip floorplan. Release 4.0 is
rebuilt from its commit with ``make signoff`` in a clone of its own, outside this tree, because the project's locked
limits now hold the die-area window of release 5.0 (1,998,100 to 2,009,700 um2), which the die of release 4.0
(1,963,790 um2) lies outside. Run rel40_rebuild did this: both configurations gave SIGNOFF PASS, and its
``10_final.def`` equals that of release 4.0 byte for byte.

Release 4.0 added a memory test of the eight banks to release 3.0 (`Memory test`_). Release 3.0 (commit 18826ac, tag
``v3.0``) is the block of release 2.1 laid out at the grade; release 2.1 (commit 661dd14, tag ``v2.1``) is release 2.0
with ECO 2 made on its metal and via layers alone, and release 2.0 (commit a126816, tag ``v2.0``) is the base of that
mask set. Each of these three rebuilds its hand-off from its commit with ``make handoff``. Releases 1.0, 1.1 and 1.2
are rebuilt from their commits: c822893 (tag ``v1.0``) with ``make handoff``, d5e25b3 with ``make handoff-1.1`` and
b224103 with ``make handoff-1.2``.

Every figure of release 6.2 in these notes comes from its final layout (run r62_final) and the views that ``make
handoff`` builds from it, or from its sign-off runs r62_pzr_record and r62_grade_record. Figures that are marked as
release 6.1's were measured on run r61_final and its sign-off runs r61_pzr_record and r61_grade_record, and where
views are compared, on the hand-off rebuilt from the commit of release 6.1. Figures of release 6.0 come
from its records (runs r60_final, r60_pzr_record and r60_grade_record) and, where views are compared, from the
hand-off of its rebuild (run rel60_rebuild, commit 8f00f5a). Figures of release 5.0 come
from its records (runs r50_final, r50_pzr_record and r50_grade_record) and, where views are compared, from the
hand-off of its release run (run release_5.0, commit b6d3870). Figures of release 4.0 come from its records and from
the hand-off of run rel40_rebuild. The run record *Release 6.0, the link spy* gives the layouts that led to release
6.0. Sections that describe older releases say so in their titles.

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

Addresses 0x40 to 0xFC answer SLVERR. Release 3.0 answered 0x28 to 0xFC so, and releases 4.0 and 5.0 0x34 to 0xFC.

Procedure
~~~~~~~~~

1. Write 1 to START (0x28, ``s_axi_wstrb[0]`` set) and wait for the write response. The block withholds it until the
   core has answered, one ``axi_clk`` cycle later than an ordinary write. OKAY means the run has started at that core
   edge; SLVERR means no run started, because a run was busy, a freeze of the link spy was in force, the core was in
   reset, or a core reset came between the write address and the core's answer.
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
netlist of run r62_final, the hand-off's slow SPEF and the typical Liberty over 2,048 core cycles: 60.6 mW inside a
run against 105.0 mW of random traffic at 120.24 MHz, and 66.6 mW against 115.0 mW at 132.26 MHz (release 6.1: 61.0
and 67.1 mW inside a run). While no run is going the unit and its channels are clock gated, and the workload draws
96.6 mW at 120.24 MHz and 106.3 mW at 132.26 MHz in sign-off (runs r62_pzr_record and r62_grade_record). A supply
sized for the workload covers a run.

Resets and START
~~~~~~~~~~~~~~~~

A write address handshake arms START at any ``axi_clk`` edge outside a core reset, and every ``axi_clk`` edge in a core
reset or on the core edge after it clears the arming held from before, so that a reset of one core cycle disarms at
either phase of ``axi_clk``. A core reset released before the AXI port's first reset thus takes no request from the AXI
registers' unreset state. A START whose address handshake came before or during a core reset is answered SLVERR by the
AXI side, and one whose address handshake comes at the first ``axi_clk`` edge after the reset is taken. Software that
resets the core writes START again after the reset.

Link spy
--------

The link spy freezes the eight banks, which hold the last 512 words of each link (about 170 crossings), and reads any
of their words over AXI4-Lite, so that the delay code ``d`` can be set from the data itself (*Warkworth-PZR
specification*, Link spy; *Warkworth-PZR interface*, Link spy). Release 6.0 maps 0x34 to 0x3C, which answered SLVERR
in releases 4.0 and 5.0:

=======  ============  ===  ==========================================================================================
Address  Register      R/W  Contents
=======  ============  ===  ==========================================================================================
0x34     SPY_CONTROL   R/W  write: bit 0, FREEZE, with ``s_axi_wstrb[0]``, requests a freeze (1) or its release (0);
                            read: bit 0 ``frozen``, bits 5:4 the number in its crossing of the last word written before
                            the freeze (3 before the first ``link_start`` after a core reset), bits 16:8 that word's
                            bank address; both fields read 0 while not frozen
0x38     SPY_ADDRESS   RW   word (8:0) and bank (14:12) to read; reset 0 by the AXI reset
0x3C     SPY_DATA      R    the word at SPY_ADDRESS, while frozen
=======  ============  ===  ==========================================================================================

Procedure
~~~~~~~~~

1. Write 1 to FREEZE (0x34, ``s_axi_wstrb[0]`` set) and wait for the write response. The core answers at the core
   edge after the write, ``f``, so the response comes one ``axi_clk`` cycle later than an ordinary write. OKAY means
   the freeze is taken: port A of every bank writes nothing from ``F0 = f + 2``. SLVERR means no freeze, because a
   memory test run was busy, the core was in reset, a core reset came between the write address and the answer, or
   the write lacked ``s_axi_wstrb[0]``.
2. Read SPY_CONTROL for the pointer ``p`` (bits 16:8) and the word number ``n`` (bits 5:4). Word ``w`` of the
   crossing ``j`` crossings before the last one lies at address ``p - n + w - 3j`` modulo 512, the last crossing
   holding words 0 to ``n`` only, as long as no realignment came in between.
3. For each word, write SPY_ADDRESS and read SPY_DATA. The answer is OKAY with the word, or SLVERR with 0 if the freeze
   ended, which only a core reset does. A write of SPY_ADDRESS takes effect for a read handshaken at any later
   ``axi_clk`` edge. A masked link's bank is read like every other.
4. Write 0 to FREEZE and wait for the response. A release waits up to two core edges for a SPY_DATA read in flight, so
   its response comes one or two ``axi_clk`` cycles later than an ordinary write. The function drives the banks again
   from ``U0 = u + 2``, where ``u`` is the core edge that took the release.

A read of SPY_DATA answers one ``axi_clk`` cycle later than any other register: the master sees ``s_axi_rvalid`` high
from the second edge after the address handshake. From the handshake to the data that is 33.27 ns at 60.12 MHz and
30.24 ns at 66.13 MHz, against 16.63 and 15.12 ns for the other registers. Reading one word, with its SPY_ADDRESS write and the
responses, thus takes about five ``axi_clk`` cycles, and all 4,096 words of the banks about 0.34 ms at 60.12 MHz.

Crossings lost to a freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~

A freeze costs the trigger as a memory test run does. Every crossing with a word read at or after ``F0`` is invalid:
``trig_valid`` stays low, ``trig_word`` is 0 and TRIG_COUNT does not count it. The write pointer, the read address, the
framing, ``link_start`` checking and the commits run on through the freeze, so the alignment is kept, and a delay
commit or a realignment takes effect as it would without one. The fill restarts at the first boundary edge at or
after ``U0``, so the ``d + 1`` crossings from there on are invalid, and so are those read between ``U0`` and that edge.
``STATUS.filled`` follows the rule of a run (`Crossings lost to a run`_). A freeze from ``f`` to ``u`` thus costs
about ``(u - f) / 3 + d + 2`` crossings.

START while frozen, and a freeze while a run is busy, are answered SLVERR and have no effect. A spy after a run reads
the test's last background, and the spy never sets a fail bit of the test. A core reset ends the freeze (``frozen``
reads 0 from the edge after the reset is sampled), and a request that waits for its answer is answered SLVERR; a new
freeze needs a write address handshake after the core reset, as START does. An AXI reset leaves a freeze in force,
drops a waiting response or a read in flight, and returns SPY_ADDRESS to 0. The interface gives every case where
requests meet.

The spy's selections and their 64 wires to the column are still while no freeze is in force and carry a word only
while a read is answered. On the workload release 6.0 drew 96.5 mW at 120.24 MHz and 106.2 mW at 132.26 MHz in
sign-off, 0.3 mW more than release 5.0.

Configuration bit of release 2.1
--------------------------------

Release 2.1 added one field to MARGIN, built from spare cells on the metal layers of release 2.0. Releases 3.0 to 5.0
have it in their RTL with the same address, reset value and behaviour, so software written for release 2.1 runs
unchanged. The register map, with its byte strobes and read-back, is given in *Warkworth-PZR interface*, Registers,
and the rule of the flag in *Warkworth-PZR specification*, Core requirement of the flag.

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

``make handoff`` builds the layout of release 6.2 (``make gds``), writes the views below into ``build/handoff``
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
``specification.rst``      *Warkworth-PZR specification* of release 6.2        ``make handoff``, copied from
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
  arrival. This was measured on the views of an earlier release and not again for releases 5.0 to 6.2. A top must therefore
  derate the block's instance like its own cells to count on-chip variation on the outputs.
* Clock uncertainty, driving cells, port loads and port delays are left out, because the top supplies its own.
* ``scan_en`` is not held low, so that its setup and hold reach the top's shift mode.
* The clocks run at the product's periods, which no arc depends on.

Both clocks are propagated through the block's trees, and the views carry the insertion delay of each. The cells are
timed with the platform's copy of the kit's cell library (revision 0.1.3), which the sign-off command reads, and the
parasitics count 20 ohm for each via cut, as sign-off extracts them. The figures below are read from the views of
release 6.2 at the first point of each table (an ideal clock edge and the least load), in ns.

==========================================  ==============  ==============
Figure                                      Slow            Fast
==========================================  ==============  ==============
``core_clk`` insertion, least to most       1.201 to 1.809  0.556 to 0.831
``axi_clk`` insertion, least to most        0.318 to 0.471  0.148 to 0.220
``trig_word``, clock-to-Q                   2.188 to 2.486  0.969 to 1.097
``trig_valid``, clock-to-Q                  2.399 to 2.462  1.049 to 1.077
``s_axi_*`` outputs, clock-to-Q             0.908 to 1.170  0.395 to 0.495
``scan_out``, clock-to-Q                    1.149 to 2.181  0.486 to 0.957
Link inputs and ``link_start``, setup       0.666           0.206
Link inputs and ``link_start``, hold        0.944           0.440
``s_axi_*`` inputs, setup                   3.271           1.324
``s_axi_*`` inputs, hold                    -0.055          -0.005
``core_rst_n``, setup and hold              -0.645, 0.905   -0.330, 0.437
``axi_rst_n``, setup and hold               0.809, 0.060    0.307, 0.038
``scan_in``, setup and hold                 0.064, 0.959    0.009, 0.455
``scan_en``, setup and hold                 1.072, 0.417    0.487, 0.186
``core_clk`` minimum period                 7.135           2.759
``axi_clk`` minimum period                  5.560           2.371
==========================================  ==============  ==============

Setup and hold are the worst of each group, counted from the clock edge at the block's pin. The minimum period of
``core_clk`` leaves 0.18 ns of the grade's 7.5606 ns after the 250 ps of uncertainty. The arcs of ``scan_en`` to each
clock are given under `Scan enable tree`_, and the changes against release 6.1 under `Changes from release 6.1`_.

Parasitics
~~~~~~~~~~

Both SPEF files are extracted with the platform's rules for the kit, which hold one nominal model, so the two files
carry the same resistance and capacitance. Each via cut counts the technology LEF's resistance (20 ohm on Via1 to
Via4), as in the sign-off command's extraction, and not the tenth of it that the platform's wire file sets, which
release 6.0's files carried. The sign-off command scales the capacitance, ground and coupling alike, to 1.12 times
nominal at the slow corner and 0.88 times at the fast one. Views written from the handed-over SPEF with every ground
and coupling capacitance scaled by these factors differ from the handed-over views, at the first point of each
table, within the ranges below in ps. These ranges were measured on the views of release 3.0 and were not measured
again for releases 4.0 to 6.2.

=========================  ==============  ==============
Arc                        Slow            Fast
=========================  ==============  ==============
clock-to-Q                 +10 to +121     -50 to -4
setup                      -59 to +123     -47 to +27
hold                       -68 to +65      -30 to +28
clock insertion            +5 to +73       -28 to -2
=========================  ==============  ==============

A top that times against the sign-off command's corners should keep that much margin at the block's ports. On release
3.0 the largest rise in clock-to-Q was that of ``trig_valid``, and the largest in setup that of ``s_axi_araddr[7]``.

The block's own paths move as well. ``make margin`` times the hand-off netlist alone at the slow corner, with the
library that the sign-off command reads, with the handed-over SPEF and with its capacitance scaled by 1.12. On
release 6.2 (run r62_final) the worst setup slack of ``core_clk`` at the grade is +0.179 ns as handed over and
+0.173 ns scaled, both on the read data of bank 0 into link capture (``u_bank0.u_sram/B_DOUT[25]`` to
``u_link_capture.s1_data[25]``). The sign-off command's own timing of the layout finds +0.175 ns on the same path (run
r62_grade_record), and +0.301 ns on the worst output path, from the memory test's ``u_memory_test.bist_lag[1]`` to
``scan_out[0]``, which the functional mode times as an output. The pairing's paths into the classifier keep +0.412 ns
at 1.12. At 120.24 MHz that output path is the worst, +0.439 ns as handed over and +0.409 ns scaled, against +0.448 ns
at sign-off (run r62_pzr_record). ``axi_clk`` keeps +1.168 and +0.762 ns at the grade on the read data path from the
memory test's read enables (``u_test_y.bist_read_enable[0]`` to ``u_axi_regs.s_axi_rdata[5]``).

The SPEF files are extracted by the layout tool, whose nets carry about 2% more capacitance than the sign-off
command's extraction with the same rules, so timing from them is slightly pessimistic on long paths (94 ps on a 6 ns
path of the pairing). The layout itself is built against the kit's later cell library (revision 0.1.4), which is about
3% slower than the revision that sign-off and the views take. At that revision the grade keeps +0.143 ns at 1.12 on
the pairing's path into the classifier, and +0.142 ns on the read of bank 0 above (``make margin``). In release 6.0 the
margin analysis took the later revision and the tenth of the via resistance, and found -0.012 ns on that path, where
sign-off found +0.342 ns (run record *Release 6.1, a closure that holds*).

Physical interface
------------------

The abstract is written from the routed database of run r62_final. Compared pin by pin with the abstract of release
6.1, it has the same outline, the same 427 signal and supply pins with the same shapes, and the same obstructions.
Only the antenna figures differ, at 397 of the 427 pins (see `Changes from release 6.1`_). Releases 5.0 to 6.1 have
the same outline, pins and obstructions. Against release 4.0 the
outline and the places of 421 signal pins differ, as in release 5.0.

Outline
~~~~~~~

The die is 1,729.44 x 1,158.78 um, with its origin at the southwest corner. The bank stack and orientations, the 12 um
halos, the 10 um spine, the keep-out and the layers are those of releases 2.0 to 4.0. Every bank keeps its x place
(banks 0, 2, 4 and 6 at 12.00 um and banks 1, 3, 5 and 7 at 721.44 um), and the south bank row keeps its y place. The
taller channels move the three upper rows north:

=========  ======  ===================  ===================  ==========
Bank row   Banks   y, release 4.0 (um)  y, release 5.0 (um)  Move (um)
=========  ======  ===================  ===================  ==========
X north    0, 1    912.24               926.94               +14.70
X south    2, 3    577.08               584.22               +7.14
Y north    4, 5    347.34               354.48               +7.14
Y south    6, 7    12.18                12.18                0
=========  ======  ===================  ===================  ==========

The y places are the lower edges of the banks' placement boxes, the same in releases 5.0 and 6.0. Each channel between
its plane's bank rows is 122.85 um high (release 4.0: 115.5 um), and the logic column east of the bank columns is
310.46 um wide (297.5 um). The outline is derived from the synthesized cells in *Warkworth-PZR specification*,
Release 5.0, and release 6.0's cells start at 52.93% of its free area (Size of the spy).

Pins
~~~~

Every signal pin is 1.0 um deep and 0.2 um wide and touches the die edge. Positions are pin centres in um along the
edge, counted from the southwest corner.

==================================================  ======  ======  =====================
Pins                                                Edge    Layer   Position
==================================================  ======  ======  =====================
``link_start``, ``link0_data`` to ``link3_data``    west    Metal3  y 808.50 to 922.74
``link4_data`` to ``link7_data``                    west    Metal3  y 236.04 to 350.28
``trig_valid``, ``trig_word``                       east    Metal3  y 520.80 to 637.98
``scan_*``, ``core_clk``, ``axi_clk``, resets       south   Metal2  x 1,429.92 to 1,477.44
``s_axi_*``                                         south   Metal2  x 1,479.84 to 1,708.32
==================================================  ======  ======  =====================

Links 0 to 3 carry the X plane and links 4 to 7 the Y plane. No pin lies on the north edge. Each group is spread over
its span of the new outline in the order of release 4.0, so a group is stretched rather than moved
(*Warkworth-PZR specification*, Floorplan).

Pin places in releases 4.0 and 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is generated by ``make pin-table`` from the abstract of release 4.0, rebuilt from commit 152296f, and that
of release 5.0, whose pins release 6.0 keeps in place. Four pins keep their place: ``link4_data[0]``, ``scan_in[5]``, ``scan_in[6]`` and ``scan_out[6]``.
The others move north by 0.42 to 14.70 um on the west edge and by 7.14 to 7.56 um on the east edge, and east by up to
12.96 um on the south edge.

.. include:: pin_table.rst

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are offered as vertical TopMetal1 straps, 2.2 um wide, 24 for ``VDD`` and 25 for ``VSS``. The
regular straps keep their x places of release 4.0, each net at a pitch of 75.6 um with the two nets 37.8 um apart
(strap centres from x 21.28 um for ``VSS`` and from x 59.08 um for ``VDD``). Four straps are added where a rail end
would otherwise lie more than half a pitch from a strap of its own net: ``VDD`` at x 10.78 um and 1,718.66 um, and
``VSS`` at x 1,430.14 um and 1,518.50 um. The straps run from about y 7 to about y 1,149.5, except the six straps
east of x 1,529.44, which end at y 957.14 below the keep-out. The banks' array supply is joined to ``VDD`` inside the
block. The top joins the straps from TopMetal2 with vias alone. TopMetal2 carries nothing of the block and is free for
the top everywhere but in the keep-out.

Obstructions
~~~~~~~~~~~~

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, so the top routes over the block on
TopMetal2 only. The supply straps stay reachable as pins within the TopMetal1 obstruction.

Keep-out
~~~~~~~~

The square of 200 x 200 um at the northeast corner (x 1,529.44 to 1,729.44, y 958.78 to 1,158.78) holds no cell, wire
or pin of the block, on any layer. It is kept for the chip's process and total-dose monitor. The abstract obstructs it
on TopMetal2 as well, so the top must route no wire of its own across it. It stays at the northeast corner, so its
coordinates move with the outline (release 4.0: x 1,516.48 to 1,716.48, y 944.08 to 1,144.08).

Clocks and resets
-----------------

``core_clk`` and ``axi_clk`` must come from the chip's clock unit in phase, with every rising edge of ``axi_clk`` on a
rising edge of ``core_clk``. Paths between the two domains are timed as synchronous paths, and the block was closed
with both edges at the same time at its pins. The domain crossings of release 6.2 leave room for ``axi_clk`` to reach
its pin up to 0.25 ns before ``core_clk`` or up to 0.65 ns after it. Both limits are the worst hold slack of the paths
from one domain to the other at the fast corner, with ``pzr.v`` timed from ``pzr_func.sdc`` and ``pzr_fast.spef``, so
the hold uncertainty below is already counted. The first is set by the spy's bank selection into the Y channel's read
enable (``u_axi_regs.spy_bank[2]`` to ``u_test_y.bist_read_enable[0]``) and the second by the late copy of the core
reset into the arming of START (``core_rst_late_q`` to ``u_axi_regs.start_armed``). The window was 0.18 ns before to
0.60 ns after in release 6.1, 0.18 ns before to 0.56 ns after in release 6.0, 0.19 ns before to 0.42 ns after in
release 5.0, 0.22 ns before to 0.52 ns after in release 4.0 and 0.24 ns before to 0.55 ns after in release 3.0. ``make
clock-window`` times both on the hand-off views, and on the views of run rel40_rebuild it gives release 4.0's figures
and paths again. Hold does not depend on the period, so the window is the same at the grade. The top must keep the two
pins within it.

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
tester's 6.7 ns budget, as ``pzr_shift.sdc`` states, at either grade. Chains 0 to 6 are on ``core_clk`` and hold 400
or 401 flip-flops each, and chain 7 is on ``axi_clk`` and holds 165. The 2,969 flip-flops of the chains include the
62 spare flip-flops, the 114 flip-flops that the memory test adds, the 23 that the link spy adds and the late copy of
the core reset (``core_rst_late_q``), which scan covers like every other. Every chain is stitched anew by placement,
so the tester's patterns must be generated anew for release 6.2.

Scan enable tree
----------------

``scan_en`` drives 3,027 pins: the scan enables of 2,969 flip-flops and the test enables of 58 clock gates. The repair
stage builds its tree from the placement: a root ``sg13g2_buf_16`` by the pin, one buffer for each region (the X
channel, the Y channel, the logic column and the registers on ``axi_clk``), and below each region buffer levels of at
most eight loads down to leaves over groups of neighbouring flip-flops. The clock gates, which are clocked near the
roots of their trees, get leaves of their own straight under their region buffer. The tree has 443 buffers (11
``sg13g2_buf_16``, 74 ``sg13g2_buf_8`` and 358 ``sg13g2_buf_4``), and the route stage's hold repair put one
``sg13g2_dlygate4sd1_1`` on the pin's net ahead of the root (release 6.0: an ``sg13g2_buf_1``). ``make scan-enable-report`` counts the cells that each sink's path
passes:

===============================================  =====  ==================
Sinks                                            Count  Cells from the pin
===============================================  =====  ==================
flip-flops of the channels and the logic column  2,804  6
flip-flops on ``axi_clk``                        165    5
clock gates of every region                      58     4
===============================================  =====  ==================

In release 4.0 timing-driven placement and the repair built ``scan_en`` into 564 cells (mostly ``sg13g2_buf_1`` and
small inverters), 2 to 31 deep behind a hold delay cell at the pin. The rules of the tree, its region levels and its
bounds are given in *Warkworth-PZR specification*, Scan enable tree.

The views give ``scan_en`` a setup and a hold arc to each clock. The table gives their first table points, in ns, with
the delay from the pin to the sinks of each clock, late and early, from ``make scan-enable-report`` on run r62_final,
with the arcs of releases 6.1 (run r61_final), 6.0 (run r60_final), 5.0 (run r50_final) and 4.0 (run rel40_rebuild).
The report times the cells with the kit's later library, which the layout is built against, so its arcs of releases
6.1 and 6.2 lie up to 34 ps from those of the views (`Changes from release 6.0`_). In release 6.0 the two were equal.

=============================  ==============  ==============  ==============  ==============
Figure                         ``core_clk``,   ``core_clk``,   ``axi_clk``,    ``axi_clk``,
                               slow            fast            slow            fast
=============================  ==============  ==============  ==============  ==============
sinks                          2,845           2,845           182             182
delay from the pin, late       0.995 to 1.756  0.485 to 0.925  0.860 to 1.091  0.400 to 0.504
delay from the pin, early      0.871 to 1.512  0.423 to 0.791  0.746 to 0.934  0.345 to 0.427
setup arc                      0.905           0.506           1.098           0.485
hold arc                       0.451           0.208           -0.425          -0.184
setup arc, release 6.1         1.141           0.540           1.014           0.445
hold arc, release 6.1          0.207           0.067           -0.279          -0.131
setup arc, release 6.0         0.761           0.387           0.880           0.367
hold arc, release 6.0          0.362           0.146           -0.194          -0.073
setup arc, release 5.0         0.621           0.287           0.493           0.200
hold arc, release 5.0          0.541           0.226           0.149           0.069
setup arc, release 4.0         9.386           4.053           7.414           3.193
hold arc, release 4.0          0.505           0.242           -0.302          -0.115
=============================  ==============  ==============  ==============  ==============

The Liberty view of each corner holds the arcs of both clocks, so a top that times ``scan_en`` from either clock finds
its own arc. The input capacitance of ``scan_en`` is that of the hold delay cell at the pin, 7.4 fF at the slow corner
and 7.6 fF at the fast one (release 6.1: 8.8 and 9.0 fF; release 6.0: 5.4 and 5.8 fF, a buffer's; release 5.0: 20.1
and 22.9 fF, the root buffer's). The hold arc to ``axi_clk`` is negative: the enable may change up to 0.425 ns before
the clock edge at the slow corner. In sign-off shift mode meets setup and hold on every path of ``scan_en``. No timing
of the chip's own scan enable into the block was run.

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
``pzr.v`` of release 6.2: ``u_pairing.s8_mismatch[107]$_DFF_P_/CLK`` for ``core_clk`` and
``u_axi_regs.write_data_q[8]$_DFF_P_/CLK`` for ``axi_clk``.

The ports of the resets and the scan chains leave only a few tens of picoseconds of setup at the grade, so their nets
are padded for their own hold margin of 0.05 ns at both corners, against the 0.1 ns of every other net
(``flow/port_padding.tcl``), as in releases 3.0 and 4.0.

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
to these pins, within what remains of the chip's limit. On the layout of release 6.2 the sign-off command measured
1.18 mV (0.098%) on ``VDD`` and 1.10 mV (0.092%) on ``VSS`` at 120.24 MHz (run r62_pzr_record), and 1.30 mV (0.108%)
and 1.21 mV (0.101%) at the grade (run r62_grade_record), against 1.02 and 1.08 mV, and 1.12 and 1.19 mV, in release
6.1. The block draws 96.6 mW at the typical corner on the workload run at 120.24 MHz, 75.7 mW of it in the banks, and
106.3 mW at 132.26 MHz, 83.3 mW of it in the banks (release 6.1: 96.9 and 106.6 mW).
A memory test run draws less (`Memory test`_).

Spare cells
-----------

The layout holds 31 clusters of spare cells, spread through the channels and the logic column, so that a fix can be
made on the metal and via layers alone. Releases 4.0 and 5.0 keep seven a channel, where releases 2.0 to 3.0 had ten,
and release 5.0 places them again by the same rules for its channels and column (*Warkworth-PZR specification*,
Spare cells). None of them is in use. They take no part in the function, and nothing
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
150 um of them, 8 of them on ``axi_clk``. ``make check-spares`` holds the layout to it, and on the layout of run
r62_final it finds 20 there, 8 of them on ``axi_clk``. The same check finds every spare cell type within its reach of
150 um from every logic cell. The farthest is the ``link_start`` input buffer by the west edge (``input4892``), 146 um
from the nearest spare ``sg13g2_buf_4``.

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

In release 6.2 every spare is ``unused``. Every spare flip-flop and clock gate is clocked and has a leaf of its clock
tree: 81 on ``core_clk`` and 12 on ``axi_clk`` in the four clusters beside the AXI registers. Every spare flip-flop
is a scan flip-flop in a chain of its own clock, with its scan enable on ``scan_en``, so the scan flush covers it. The
reset pin of every spare flip-flop is tied inactive. Every other input of a spare is tied to a constant by the tie
cells of its cluster. The outputs of the spares are left open, except the spare flip-flops' outputs on the scan path,
so 744 spare outputs (24 a cluster) drive no load and have no parasitics in the SPEF, as in release 4.0 (888 in
release 3.0). That count is taken from the cluster's make-up, and a flat timing of the top with release 6.2 was not
run.

A later fix takes the cells it needs from the nearest clusters and wires them on the metal and via layers. The
specification gives their places and the use of each cell under Spare cells.

Changes from release 6.1
------------------------

Release 6.2 is synthesized, placed and routed anew at the speed grade from the RTL of release 6.1 with two mends of the
AXI registers, with the committed flow (seed 1, 8 threads). These parts of the hand-off are release 6.1's:

* The function but for the two reset cases below, the register map, the latency of 14 cycles and the interval of 3
  cycles, the clocks and modes, the port budgets at both clocks, the uncertainties and every limit.
* The outline, every pin with its name, direction, layer, shape and place, the supply straps and the obstructions of
  the abstract.
* The bank stack, halos, spine, keep-out and layers, and the make-up of the 31 spare clusters.

The RTL changes in two places. A new ``core_clk`` register in the top level, ``core_rst_late_q``, copies the core reset
port's register one core edge later, so that a core reset of a single core cycle disarms a START or SPY_CONTROL request
whose address handshake came before it (`Resets and START`_). ``s_axi_bvalid`` and ``s_axi_rvalid`` now drop at the
``axi_clk`` edge that samples ``axi_rst_n`` low. The synthesized netlist grows from 21,263 to 21,270 cells with one
flip-flop more, which is scanned like the others, so the eight chains hold 2,969 flip-flops.

Every other part changes: every cell, wire and via and so every mask layer of the GDS but the banks', the clock trees,
the ``scan_en`` tree's cells, every timing arc, the input capacitance of the clock, link and ``scan_en`` pins, the
antenna figures of the abstract, the reference registers of the SDC files, the stitching of the scan chains and the
places of the spare clusters' cells. The layout holds 28,262 standard cells besides fill against 28,097 and 1.772 m of
wire against 1.758 m. The core tree keeps its group within 0.096 ns (slow) and 0.112 ns (fast) at the route stage and
after the finish stage, against 0.097 and 0.104 ns, and the ECO stage changed no leaf. Its largest latency difference
from the global routes to the first extraction is 29.1 ps, within the target of 30 ps that release 6.1 missed at 37.5
ps.

Timing views and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/compare_views.py``, the script of ``make compare-views``, was run with the hand-off of release 6.1,
rebuilt from its commit 166438d (tag ``v6.1``), as the reference and the hand-off of run r62_final as the release. The
largest changes, at the first point of each table, in ns, with the change in ps:

=========================================  ======  ===============  ===============  ============
Arcs                                       Corner  Release 6.1      Release 6.2      Change, ps
=========================================  ======  ===============  ===============  ============
``core_clk`` insertion                     slow    1.019 to 1.497   1.201 to 1.809   +181, +312
``core_clk`` insertion                     fast    0.460 to 0.721   0.556 to 0.831   +96, +110
``axi_clk`` insertion                      slow    0.463 to 0.596   0.318 to 0.471   -144, -125
``axi_clk`` minimum period                 slow    6.149            5.560            -589
``trig_word``, clock-to-Q                  slow    1.754 to 1.973   2.188 to 2.486   +434, +514
``trig_valid``, clock-to-Q                 slow    2.075 to 2.117   2.399 to 2.462   +324, +345
``scan_out``, clock-to-Q                   slow    1.169 to 1.923   1.149 to 2.181   -20, +257
link inputs and ``link_start``, hold       slow    0.673            0.944            +271
``s_axi_*`` inputs, setup                  slow    2.966            3.271            +305
``s_axi_*`` inputs, hold                   slow    0.061            -0.055           -115
``core_rst_n``, hold                       slow    0.734            0.905            +171
``axi_rst_n``, hold                        slow    0.212            0.060            -152
``scan_in``, setup                         slow    -0.091           0.064            +156
``scan_en``, hold                          slow    0.173            0.417            +244
=========================================  ======  ===============  ===============  ============

Every other arc group moves by less than 0.16 ns at the slow corner. The input capacitance of ``core_clk`` grows from
66.4 to 93.3 fF and that of ``axi_clk`` from 52.9 to 90.0 fF at the slow corner, while the link inputs fall from 20.5
to 11.2 fF and ``scan_en`` from 8.8 to 7.4 fF. The same 22 pins have no arcs in either release.

The core tree reaches its sinks 0.18 to 0.31 ns later from the pin at the slow corner and the ``axi_clk`` tree 0.13 to
0.14 ns earlier, so the window of `Clocks and resets`_ moves to 0.25 ns before and 0.65 ns after ``core_clk``. The
trigger word and ``trig_valid`` leave their registers up to 0.51 ns later, still within the output budget, which
sign-off checks. ``scan_in`` needs setup again (0.064 ns at the slow corner).

The abstract keeps release 6.1's outline of 1,729.44 x 1,158.78 um, all 427 pins with the same shapes and the same
obstructions. The antenna figures differ at 397 of the 427 pins:

==========================  ==================================  ==================================
Figure                      Release 6.1                         Release 6.2
==========================  ==================================  ==================================
gate area, um2              2.176, ``axi_clk``, Metal5          3.427, ``axi_clk``, Metal5
diffusion area, um2         0.709, ``s_axi_arready``, Metal3    0.709, ``s_axi_arready``, Metal3
partial metal area, um2     59.95, ``core_clk``, Metal4         78.32, ``core_clk``, Metal5
partial cut area, um2       0.036, ``axi_clk``, Via2            0.036, ``axi_clk``, Via2
area ratio                  170.3, ``link3_data[12]``, Metal5   107.3, ``link0_data[12]``, Metal3
side-area ratio             765.0, ``link3_data[12]``, Metal5   478.4, ``link0_data[12]``, Metal3
cut ratio                   1.32, ``link3_data[12]``, TopVia1   1.32, ``link4_data[25]``, TopVia1
==========================  ==================================  ==================================

Sign-off
~~~~~~~~

Release 6.2 is given with runs r62_pzr_record and r62_grade_record on the one GDS of run r62_final. Both give SIGNOFF
PASS, with DRC, LVS and the antenna check clean.

=========================================  ============  ============
Figure                                     6.2, ``pzr``  6.2, grade
=========================================  ============  ============
clock                                      120.24 MHz    132.26 MHz
worst setup slack, output paths, ns        0.448         0.301
worst setup slack, other paths, ns         0.532         0.175
worst hold slack, fast corner, ns          0.092         0.092
synthesized cells                          21,270        21,270
placed cells besides fill                  28,262        28,262
wire length, m                             1.772         1.772
power, typical corner, workload run, mW    96.6          106.3
IR drop on ``VDD`` and ``VSS``, mV         1.18, 1.10    1.30, 1.21
=========================================  ============  ============

At 120.24 MHz the worst setup path is the memory test's ``u_memory_test.bist_lag[1]`` into ``scan_out[0]``, which
the functional mode times as an output, and of the other paths the core reset port into ``core_rst_q``. At the grade
the read of bank 0 into ``u_link_capture.s1_data[25]`` is the worst, ahead of the same output path. The worst hold is
``scan_in[7]`` into ``axi_rst_q`` at the fast corner, and the outputs keep 0.129 ns of hold there (``scan_out[3]``).
Figures of release 6.1 that these notes give and that were not measured again on release 6.2 are marked as release
6.1's where they stand.

Changes from release 6.0
------------------------

This section is kept as the record of release 6.1's hand-off. Its figures are those of releases 6.0 and 6.1.

Release 6.1 is placed and routed anew at the speed grade from release 6.0's synthesized netlist, which synthesis
gives again byte for byte: the RTL gains only two assertions, which synthesis leaves out. These parts of the hand-off
are release 6.0's:

* The function, the register map, the latency of 14 cycles and the interval of 3 cycles, the clocks and modes, the
  port budgets at both clocks, the uncertainties and every limit.
* The outline, every pin with its name, direction, layer, shape and place, the supply straps and the obstructions of
  the abstract.
* The bank stack, halos, spine, keep-out and layers, and the make-up of the 31 spare clusters.

Every other part changes: every cell, wire and via and so every mask layer of the GDS but the banks', the clock trees
(a buffer beside each bank's clock pins, clock nets on their own layers), the ``scan_en`` tree's cells, every timing
arc, the input capacitance of the clock, link and ``scan_en`` pins, the antenna figures of the abstract, the reference
registers of the SDC files, the lengths and stitching of the scan chains and the places of the spare clusters'
cells. The views are now timed with the cell library revision that the sign-off command reads, and the SPEF files
count 20 ohm a via cut (`Parasitics`_), so part of every arc's change comes from the views and not from the layout.

Timing views and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views VIEW_REFERENCE=<hand-off of release 6.0>`` was run once in full, with the hand-off of the
rebuild of release 6.0 (run rel60_rebuild) as the reference ("reference"), in ns or fF, with the change in ps or fF::

    Liberty arc, first table point, ns        corner  reference        release          change, ps
    core_clk insertion, least                 slow    1.001            1.019            +18
    core_clk insertion, least                 fast    0.442            0.460            +18
    core_clk insertion, most                  slow    1.511            1.497            -13
    core_clk insertion, most                  fast    0.683            0.721            +37
    axi_clk insertion, least                  slow    0.401            0.463            +62
    axi_clk insertion, least                  fast    0.176            0.208            +31
    axi_clk insertion, most                   slow    0.547            0.596            +49
    axi_clk insertion, most                   fast    0.247            0.266            +19
    core_clk minimum period                   slow    7.216            7.201            -16
    core_clk minimum period                   fast    2.976            2.802            -174
    axi_clk minimum period                    slow    6.041            6.149            +107
    axi_clk minimum period                    fast    2.450            2.563            +114
    trig_word, clock-to-Q                     slow    1.790 to 2.014   1.754 to 1.973   -35, -41
    trig_word, clock-to-Q                     fast    0.765 to 0.863   0.788 to 0.871   +23, +8
    trig_valid, clock-to-Q                    slow    2.067 to 2.156   2.075 to 2.117   +8, -38
    trig_valid, clock-to-Q                    fast    0.872 to 0.917   0.896 to 0.915   +24, -2
    s_axi_* outputs, clock-to-Q               slow    0.998 to 1.233   1.012 to 1.220   +13, -12
    s_axi_* outputs, clock-to-Q               fast    0.415 to 0.526   0.440 to 0.521   +24, -5
    scan_out, clock-to-Q                      slow    0.999 to 1.839   1.169 to 1.923   +170, +85
    scan_out, clock-to-Q                      fast    0.415 to 0.794   0.499 to 0.835   +84, +42
    link inputs and link_start, setup         slow    0.694            0.744            +50
    link inputs and link_start, setup         fast    0.247            0.256            +9
    link inputs and link_start, hold          slow    0.633            0.673            +40
    link inputs and link_start, hold          fast    0.286            0.336            +50
    s_axi_* inputs, setup                     slow    3.399            2.966            -433
    s_axi_* inputs, setup                     fast    1.373            1.196            -177
    s_axi_* inputs, hold                      slow    0.065            0.061            -5
    s_axi_* inputs, hold                      fast    0.033            0.043            +11
    core_rst_n, setup                         slow    -0.570           -0.489           +82
    core_rst_n, setup                         fast    -0.265           -0.254           +11
    core_rst_n, hold                          slow    0.851            0.734            -118
    core_rst_n, hold                          fast    0.384            0.353            -31
    axi_rst_n, setup                          slow    0.735            0.692            -42
    axi_rst_n, setup                          fast    0.282            0.257            -25
    axi_rst_n, hold                           slow    0.224            0.212            -12
    axi_rst_n, hold                           fast    0.095            0.099            +4
    scan_in, setup                            slow    0.081            -0.091           -172
    scan_in, setup                            fast    0.024            -0.050           -74
    scan_in, hold                             slow    0.841            0.810            -31
    scan_in, hold                             fast    0.384            0.376            -7
    scan_en, setup                            slow    0.880            1.125            +244
    scan_en, setup                            fast    0.387            0.528            +141
    scan_en, hold                             slow    0.362            0.173            -188
    scan_en, hold                             fast    0.146            0.045            -102

    input capacitance, largest, fF            corner  reference        release          change, fF
    core_clk                                  slow    90.9             66.4             -24.5
    core_clk                                  fast    93.7             68.8             -24.9
    axi_clk                                   slow    76.0             52.9             -23.1
    axi_clk                                   fast    82.1             56.5             -25.6
    scan_en                                   slow    5.4              8.8              +3.4
    scan_en                                   fast    5.8              9.0              +3.2
    link inputs and link_start                slow    15.2             20.5             +5.3
    link inputs and link_start                fast    15.5             20.7             +5.2
    s_axi_* inputs                            slow    8.6              6.0              -2.6
    s_axi_* inputs                            fast    8.9              6.3              -2.6
    core_rst_n, axi_rst_n                     slow    4.6              5.4              +0.8
    core_rst_n, axi_rst_n                     fast    5.0              5.7              +0.7
    scan_in                                   slow    5.6              5.0              -0.6
    scan_in                                   fast    5.9              5.2              -0.7

    pins without arcs                         slow    22               22               same pins
    pins without arcs                         fast    22               22               same pins

    abstract outline          1729.44 x 1158.78  1729.44 x 1158.78
    abstract pins             427  427, 0 in one abstract only
    pins with other shapes    0
    obstructions              same
    pins with other antenna figures  392 of 427

    largest antenna figure    reference                                 release
    ANTENNAGATEAREA               3.2162 axi_clk Metal5                     2.1762 axi_clk Metal5
    ANTENNADIFFAREA               0.7086 s_axi_arready Metal3               0.7086 s_axi_arready Metal3
    ANTENNAPARTIALMETALAREA      65.8380 core_clk Metal5                   59.9529 core_clk Metal4
    ANTENNAPARTIALCUTAREA         0.0361 axi_clk Via2                       0.0361 axi_clk Via2
    ANTENNAMAXAREACAR           140.2198 link5_data[18] Metal3            170.3187 link3_data[12] Metal5
    ANTENNAMAXSIDEAREACAR       626.3782 link5_data[18] Metal3            765.0458 link3_data[12] Metal5
    ANTENNAMAXCUTCAR              0.9918 link0_data[11] Via4                1.3223 link3_data[12] TopVia1

The outline, pins, shapes and obstructions are release 6.0's; the antenna figures differ at 392 of the 427 pins. The
``core_clk`` insertion keeps its range within 37 ps. ``axi_clk`` is up to 62 ps later, and the window of `Clocks and
resets`_ stays 0.18 ns before ``core_clk`` and widens to 0.60 ns after it. The input capacitance of both clock pins
falls by about 24 fF. The ``scan_en`` setup arcs grow and its hold arcs shrink (1.125 and 0.173 ns at the slow corner
to ``core_clk``), within 1.5 ns. The ``scan_in`` setup arcs are now below zero, so ``scan_in`` may change up to 91 ps
after the clock edge at the pin.

Changes from release 5.0
------------------------

This section is kept as the record of release 6.0's hand-off. Its figures are those of releases 5.0 and 6.0.

Release 6.0 is synthesized, placed and routed anew at the speed grade from the RTL of release 5.0 with the link spy
added, in release 5.0's outline. These parts of the hand-off are those of release 5.0:

* The function while no freeze is in force, the register map below 0x34, the latency of 14 cycles and the interval of
  3 cycles, the clocks and modes, the port budgets at both clocks, the uncertainties and every limit.
* The outline, every pin with its name, direction, layer, shape and place, the supply straps and the obstructions of
  the abstract.
* The bank stack, halos, spine, keep-out and layers, and the make-up of the 31 spare clusters.

Every other part changes: the registers at 0x34 to 0x3C, every cell, wire and via and so every mask layer of the GDS
but the banks', the clock trees, the ``scan_en`` tree, every timing arc, the input capacitance of the clock, link and
``scan_en`` pins, the antenna figures of the abstract, the reference registers of the SDC files, the lengths and
stitching of the scan chains and the places of the spare clusters' cells.

Timing views and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views VIEW_REFERENCE=<hand-off of release 5.0>`` was run once in full, with the hand-off of the
release 5.0 run (a clone of commit b6d3870) as the reference. It sets every arc group of the views at the first point
of its table, at both corners, beside release 5.0 ("reference"), in ns or fF, with the change in ps or fF, and
compares the abstracts::

    Liberty arc, first table point, ns        corner  reference        release          change, ps
    core_clk insertion, least                 slow    0.978            1.001            +23
    core_clk insertion, least                 fast    0.405            0.442            +37
    core_clk insertion, most                  slow    1.555            1.511            -44
    core_clk insertion, most                  fast    0.682            0.683            +1
    axi_clk insertion, least                  slow    0.520            0.401            -119
    axi_clk insertion, least                  fast    0.227            0.176            -51
    axi_clk insertion, most                   slow    0.635            0.547            -88
    axi_clk insertion, most                   fast    0.282            0.247            -35
    core_clk minimum period                   slow    7.203            7.216            +13
    core_clk minimum period                   fast    2.912            2.976            +64
    axi_clk minimum period                    slow    3.619            6.041            +2423
    axi_clk minimum period                    fast    1.494            2.450            +955
    trig_word, clock-to-Q                     slow    1.841 to 2.084   1.790 to 2.014   -51, -70
    trig_word, clock-to-Q                     fast    0.782 to 0.877   0.765 to 0.863   -17, -14
    trig_valid, clock-to-Q                    slow    2.584 to 2.757   2.067 to 2.156   -517, -601
    trig_valid, clock-to-Q                    fast    1.074 to 1.155   0.872 to 0.917   -203, -238
    s_axi_* outputs, clock-to-Q               slow    1.066 to 1.328   0.998 to 1.233   -68, -96
    s_axi_* outputs, clock-to-Q               fast    0.449 to 0.568   0.415 to 0.526   -34, -41
    scan_out, clock-to-Q                      slow    1.161 to 1.974   0.999 to 1.839   -162, -135
    scan_out, clock-to-Q                      fast    0.489 to 0.842   0.415 to 0.794   -74, -48
    link inputs and link_start, setup         slow    0.659            0.694            +35
    link inputs and link_start, setup         fast    0.240            0.247            +7
    link inputs and link_start, hold          slow    0.626            0.633            +8
    link inputs and link_start, hold          fast    0.308            0.286            -23
    s_axi_* inputs, setup                     slow    2.620            3.399            +780
    s_axi_* inputs, setup                     fast    1.063            1.373            +310
    s_axi_* inputs, hold                      slow    0.062            0.065            +3
    s_axi_* inputs, hold                      fast    0.037            0.033            -5
    core_rst_n, setup                         slow    -0.503           -0.570           -68
    core_rst_n, setup                         fast    -0.228           -0.265           -37
    core_rst_n, hold                          slow    0.774            0.851            +78
    core_rst_n, hold                          fast    0.338            0.384            +46
    axi_rst_n, setup                          slow    0.532            0.735            +202
    axi_rst_n, setup                          fast    0.210            0.282            +72
    axi_rst_n, hold                           slow    0.143            0.224            +81
    axi_rst_n, hold                           fast    0.068            0.095            +27
    scan_in, setup                            slow    0.011            0.081            +70
    scan_in, setup                            fast    -0.011           0.024            +36
    scan_in, hold                             slow    0.840            0.841            +1
    scan_in, hold                             fast    0.369            0.384            +14
    scan_en, setup                            slow    0.621            0.880            +259
    scan_en, setup                            fast    0.287            0.387            +100
    scan_en, hold                             slow    0.541            0.362            -179
    scan_en, hold                             fast    0.226            0.146            -80
    
    input capacitance, largest, fF            corner  reference        release          change, fF
    core_clk                                  slow    54.1             90.9             +36.8
    core_clk                                  fast    55.5             93.7             +38.2
    axi_clk                                   slow    55.4             76.0             +20.6
    axi_clk                                   fast    61.0             82.1             +21.1
    scan_en                                   slow    20.1             5.4              -14.7
    scan_en                                   fast    22.9             5.8              -17.1
    link inputs and link_start                slow    27.8             15.2             -12.6
    link inputs and link_start                fast    28.0             15.5             -12.5
    s_axi_* inputs                            slow    11.8             8.6              -3.2
    s_axi_* inputs                            fast    13.2             8.9              -4.3
    core_rst_n, axi_rst_n                     slow    3.8              4.6              +0.8
    core_rst_n, axi_rst_n                     fast    4.2              5.0              +0.8
    scan_in                                   slow    6.5              5.6              -0.9
    scan_in                                   fast    6.8              5.9              -0.9
    
    pins without arcs                         slow    22               22               same pins
    pins without arcs                         fast    22               22               same pins
    
    abstract outline          1729.44 x 1158.78  1729.44 x 1158.78
    abstract pins             427  427, 0 in one abstract only
    pins with other shapes    0
    obstructions              same
    pins with other antenna figures  398 of 427
    
    largest antenna figure    reference                                 release
    ANTENNAGATEAREA               2.9016 axi_clk Metal5                     3.2162 axi_clk Metal5
    ANTENNADIFFAREA               0.7086 s_axi_arready Metal2               0.7086 s_axi_arready Metal3
    ANTENNAPARTIALMETALAREA      36.8460 core_clk Metal5                   65.8380 core_clk Metal5
    ANTENNAPARTIALCUTAREA         0.0361 axi_clk Via2                       0.0361 axi_clk Via2
    ANTENNAMAXAREACAR           195.4560 link3_data[11] Metal5            140.2198 link5_data[18] Metal3
    ANTENNAMAXSIDEAREACAR       881.4606 link3_data[11] Metal5            626.3782 link5_data[18] Metal3
    ANTENNAMAXCUTCAR              1.3223 link1_data[22] TopVia1             0.9918 link0_data[11] Via4

The ``axi_clk`` tree is shallower and the core tree's spread narrower. The minimum period of ``axi_clk`` rises by
2.4 ns at the slow corner with the spy's read paths, within its 15.12 ns at the grade. The setup arcs of the
``s_axi_*`` inputs rise by 0.78 ns at the slow corner, where a SPY_DATA read's address handshake holds back a write of
SPY_ADDRESS, and stay within the inputs' budget. ``trig_valid`` leaves its register 0.5 to 0.6 ns earlier. The
clock pins load their trees' roots with 21 to 38 fF more, and ``scan_en`` loads only the hold buffer at its pin.

Sign-off
~~~~~~~~

Release 5.0 is given with runs r50_pzr_record and r50_grade_record, release 6.0 with runs r60_pzr_record and
r60_grade_record, each pair on one GDS. All four give SIGNOFF PASS, with DRC, LVS and the antenna check clean.

=========================================  ============  ============  ============  ============
Figure                                     5.0, ``pzr``  6.0, ``pzr``  5.0, grade    6.0, grade
=========================================  ============  ============  ============  ============
clock                                      120.24 MHz    120.24 MHz    132.26 MHz    132.26 MHz
worst setup slack, slow corner, ns         0.518         0.528         0.072         0.099
worst hold slack, ns                       0.105         0.078         0.105         0.078
die area, um2                              2,004,040     2,004,040     2,004,040     2,004,040
cell area, um2                             419,493       429,993       419,493       429,993
wire length, m                             1.645         1.779         1.645         1.779
power, typical corner, workload run, mW    96.2          96.5          105.9         106.2
IR drop on ``VDD`` and ``VSS``, mV         0.89, 0.84    1.04, 0.90    0.97, 0.92    1.14, 0.99
=========================================  ============  ============  ============  ============

The layout holds 28,035 standard cells besides fill against 27,058, 1,023 of them spare cells and their ties in
both. The grade's worst path is the read of bank 7 into ``u_link_capture.s1_data[247]``, where the bank's clock to
output takes 6.95 ns of the 7.56 ns period (release 5.0: bank 6 into ``s1_data[196]``). Wire length grows by 8.2%
with the spy's 64 words from the channels to the column and the enables along the channels.

Changes of release 5.0 from release 4.0
---------------------------------------

This section is kept as the record of release 5.0's hand-off. Its figures are those of releases 4.0 and 5.0 and do
not describe release 6.0.

Release 5.0 is synthesized, placed and routed anew from the RTL of release 4.0 at the speed grade, in the new
outline. These parts of the hand-off are those of release 4.0:

* The function, the register map with the memory test, the latency of 14 cycles and the interval of 3 cycles, the
  clocks and modes, the port budgets at both clocks, the uncertainties and every limit but the die area.
* The name, direction, layer and size of all 427 pins, and the order of the signal pins along each edge.
* The bank stack and orientations, the x places of the banks, the halos, the spine, the layers, the size and corner of
  the keep-out, and the x places of the regular supply straps.
* The make-up of the 31 spare clusters and the lengths of the scan chains.

Every other part changes: the outline, the places of 421 signal pins, the length of every supply strap and four added
straps, the y places of six banks, every cell, wire and via and so every mask layer of the GDS, the clock trees, the
``scan_en`` tree, every timing arc, the input capacitance of the clock, link, reset and ``scan_en`` pins, the antenna
figures of the abstract, the reference registers of the SDC files, the stitching of the scan chains and the places of
the spare clusters.

Timing views and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views VIEW_REFERENCE=<hand-off of release 4.0> VIEW_NEW_OUTLINE=1`` was run once in full, with the
hand-off of run rel40_rebuild as the reference. ``VIEW_NEW_OUTLINE=1`` lets the outline and the pin shapes differ and
still fails on a pin name in one abstract only. It sets every arc group of the views at the first point of its
table, at both corners, beside release 4.0 ("reference"), in ns or fF, with the change in ps or fF::

    Liberty arc, first table point, ns        corner  reference        release          change, ps
    core_clk insertion, least                 slow    0.976            0.978            +1
    core_clk insertion, least                 fast    0.430            0.405            -25
    core_clk insertion, most                  slow    1.719            1.555            -164
    core_clk insertion, most                  fast    0.722            0.682            -39
    axi_clk insertion, least                  slow    0.292            0.520            +228
    axi_clk insertion, least                  fast    0.127            0.227            +100
    axi_clk insertion, most                   slow    0.448            0.635            +187
    axi_clk insertion, most                   fast    0.198            0.282            +85
    core_clk minimum period                   slow    7.203            7.203            -0
    core_clk minimum period                   fast    2.859            2.912            +54
    axi_clk minimum period                    slow    4.073            3.619            -455
    axi_clk minimum period                    fast    1.706            1.494            -211
    trig_word, clock-to-Q                     slow    1.750 to 2.180   1.841 to 2.084   +91, -96
    trig_word, clock-to-Q                     fast    0.744 to 0.918   0.782 to 0.877   +38, -41
    trig_valid, clock-to-Q                    slow    2.308 to 2.456   2.584 to 2.757   +276, +301
    trig_valid, clock-to-Q                    fast    0.974 to 1.048   1.074 to 1.155   +100, +107
    s_axi_* outputs, clock-to-Q               slow    0.969 to 1.143   1.066 to 1.328   +97, +185
    s_axi_* outputs, clock-to-Q               fast    0.409 to 0.481   0.449 to 0.568   +39, +87
    scan_out, clock-to-Q                      slow    0.984 to 1.934   1.161 to 1.974   +177, +40
    scan_out, clock-to-Q                      fast    0.410 to 0.823   0.489 to 0.842   +80, +19
    link inputs and link_start, setup         slow    0.889            0.659            -230
    link inputs and link_start, setup         fast    0.332            0.240            -92
    link inputs and link_start, hold          slow    0.634            0.626            -8
    link inputs and link_start, hold          fast    0.324            0.308            -16
    s_axi_* inputs, setup                     slow    2.614            2.620            +6
    s_axi_* inputs, setup                     fast    1.075            1.063            -11
    s_axi_* inputs, hold                      slow    -0.053           0.062            +115
    s_axi_* inputs, hold                      fast    -0.014           0.037            +51
    core_rst_n, setup                         slow    -0.567           -0.503           +64
    core_rst_n, setup                         fast    -0.263           -0.228           +35
    core_rst_n, hold                          slow    0.827            0.774            -53
    core_rst_n, hold                          fast    0.370            0.338            -32
    axi_rst_n, setup                          slow    0.529            0.532            +4
    axi_rst_n, setup                          fast    0.212            0.210            -2
    axi_rst_n, hold                           slow    0.026            0.143            +117
    axi_rst_n, hold                           fast    0.016            0.068            +52
    scan_in, setup                            slow    0.107            0.011            -96
    scan_in, setup                            fast    0.038            -0.011           -49
    scan_in, hold                             slow    0.829            0.840            +11
    scan_in, hold                             fast    0.368            0.369            +1
    scan_en, setup                            slow    9.386            0.621            -8765
    scan_en, setup                            fast    4.053            0.287            -3766
    scan_en, hold                             slow    0.505            0.541            +36
    scan_en, hold                             fast    0.242            0.226            -16

    input capacitance, largest, fF            corner  reference        release          change, fF
    core_clk                                  slow    81.8             54.1             -27.7
    core_clk                                  fast    84.6             55.5             -29.1
    axi_clk                                   slow    78.9             55.4             -23.5
    axi_clk                                   fast    87.6             61.0             -26.6
    scan_en                                   slow    4.4              20.1             +15.7
    scan_en                                   fast    4.7              22.9             +18.2
    link inputs and link_start                slow    22.7             27.8             +5.1
    link inputs and link_start                fast    23.0             28.0             +5.0
    s_axi_* inputs                            slow    12.4             11.8             -0.6
    s_axi_* inputs                            fast    13.8             13.2             -0.6
    core_rst_n, axi_rst_n                     slow    11.2             3.8              -7.4
    core_rst_n, axi_rst_n                     fast    12.6             4.2              -8.4
    scan_in                                   slow    6.3              6.5              +0.2
    scan_in                                   fast    6.6              6.8              +0.2

    pins without arcs                         slow    22               22               same pins
    pins without arcs                         fast    22               22               same pins

    abstract outline          1716.48 x 1144.08  1729.44 x 1158.78
    abstract pins             427  427, 0 in one abstract only
    pins with other shapes    423
    obstructions              changed
    pins with other antenna figures  397 of 427

    largest antenna figure    reference                                 release
    ANTENNAGATEAREA               3.2929 axi_clk Metal5                     2.9016 axi_clk Metal5
    ANTENNADIFFAREA               0.7086 s_axi_arready Metal4               0.7086 s_axi_arready Metal2
    ANTENNAPARTIALMETALAREA     100.4409 core_clk Metal4                   36.8460 core_clk Metal5
    ANTENNAPARTIALCUTAREA         0.0361 axi_clk Via2                       0.0361 axi_clk Via2
    ANTENNAMAXAREACAR           191.6740 link6_data[23] Metal5            195.4560 link3_data[11] Metal5
    ANTENNAMAXSIDEAREACAR       861.1447 link6_data[23] Metal5            881.4606 link3_data[11] Metal5
    ANTENNAMAXCUTCAR              1.3223 link0_data[30] TopVia1             1.3223 link1_data[22] TopVia1

The main changes and their causes, where known:

* ``scan_en`` needs 0.621 ns of setup at the slow corner against 9.386 ns, and 0.287 ns against 4.053 ns at the fast
  corner, and loads 20.1 fF against 4.4 fF, because it now enters the designed tree through a ``sg13g2_buf_16``
  (`Scan enable tree`_). Its hold arc moves by +36 ps at the slow corner and -16 ps at the fast one.
* ``core_clk`` reaches its latest sinks 0.164 ns earlier at the slow corner, 1.555 against 1.719 ns. The core tree's
  group keeps within 0.122 ns (slow) and 0.107 ns (fast), against 0.143 and 0.118 ns, under the 0.15 ns rule.
* ``axi_clk`` reaches its registers 0.19 to 0.23 ns later at the slow corner (0.520 to 0.635 ns), and its pin loads
  55.4 fF against 78.9 fF. With it the window of `Clocks and resets`_ narrows to 0.19 ns before and 0.42 ns after
  ``core_clk``. The ``s_axi_*`` outputs leave up to 0.185 ns later. The ``s_axi_*`` inputs need 0.115 ns more hold at
  the slow corner (0.062 ns, against -0.053 ns), and ``axi_rst_n`` 0.117 ns more.
* ``trig_valid`` leaves 0.28 to 0.30 ns later at the slow corner, while the range of ``trig_word`` narrows to 1.841
  to 2.084 ns.
* The link inputs need 0.23 ns less setup at the slow corner and load up to 27.8 fF, 5.1 fF more.
* ``scan_in`` needs 0.096 ns less setup at the slow corner, 0.011 ns, and ``core_rst_n`` and ``axi_rst_n`` load 3.8 fF
  against 11.2 fF. The ports' hold padding was set again by the flow for their own margin of 0.05 ns.
* In the abstract the outline and the shapes of 423 pins change (`Pin places in releases 4.0 and 5.0`_, and the
  supply straps under `Supplies`_), and so do the obstructions, which follow the outline and the keep-out. The
  antenna figures differ at 397 of the 427 pins. The largest partial metal area falls from 100.4 to 36.8 um2 (on
  ``core_clk``), and the largest area ratio rises from 191.7 to 195.5 (on ``link3_data[11]``, Metal5).

Sign-off
~~~~~~~~

Release 4.0 is given with runs mt_pzr_record and mt_grade_record, release 5.0 with runs r50_pzr_record and
r50_grade_record, each pair on one GDS. All four give SIGNOFF PASS, with DRC, LVS and the antenna check clean.

=========================================  ============  ============  ============  ============
Figure                                     4.0, ``pzr``  5.0, ``pzr``  4.0, grade    5.0, grade
=========================================  ============  ============  ============  ============
clock                                      120.24 MHz    120.24 MHz    132.26 MHz    132.26 MHz
worst setup slack, slow corner, ns         0.524         0.518         0.100         0.072
worst setup slack, fast corner, ns         1.009         1.030         0.862         0.883
worst hold slack, fast corner, ns          0.070         0.105         0.070         0.105
worst hold slack, slow corner, ns          0.236         0.283         0.236         0.283
die area, um2                              1,963,790     2,004,040     1,963,790     2,004,040
cell area, um2                             415,146       419,493       415,146       419,493
wire length, m                             1.590         1.645         1.590         1.645
clock slew at the registers, typical, ps   125.7         135.2         125.7         135.2
power, typical corner, workload run, mW    96.1          96.2          105.7         105.9
IR drop on ``VDD`` and ``VSS``, mV         1.18, 1.10    0.89, 0.84    1.30, 1.21    0.97, 0.92
=========================================  ============  ============  ============  ============

The layout holds 27,058 standard cells besides fill against 27,096, 1,023 of them spare cells and their ties in
both. The grade's worst path is the read of bank 6 into ``u_link_capture.s1_data[196]``, where the bank's clock to
output takes 6.94 ns of the 7.56 ns period (release 4.0: bank 3 into ``s1_data[120]``). The worst hold at the fast
corner is ``scan_in[0]`` into ``core_rst_q``, 35 ps more than in release 4.0. Wire length grows by 3.5% with the
larger die and the tree's region nets.

Reruns at the top
-----------------

The pin check proves the pin list, the order along each edge and each pin's span, and the view comparison that the
outline, pin shapes and obstructions are those of release 6.1. Every view of release 6.2 (GDS, abstract, netlist,
both SPEF and Liberty files and the three SDC files) must replace that of release 6.1 at the top, because the netlist
and every layout change and the views of the two releases must not be mixed. A top planned for release 6.1 keeps its
floorplan, pin routes, power grid connection and software, and must run the following again with the views of
release 6.2:

* Its clock balance against the new insertion delay of both clocks and the new load of their pins, keeping
  ``axi_clk`` within the window of `Clocks and resets`_, now 0.25 ns before to 0.65 ns after ``core_clk``.
* Its flat timing with the new views, with ``pzr.v``, the SPEF of each corner and the SDC of each mode at the grade it
  runs, at both corners. Every arc moves, the trigger word's by up to 0.51 ns, and the SDC files name other
  reference registers. A top that timed release 6.0's views with the kit's later cell library should time these with
  the library that the sign-off command reads, as they were made.
* Its scan enable timing into the block, against the arcs of `Scan enable tree`_, and its scan patterns for the
  chains as stitched in release 6.2, with one flip-flop more.
* Its static IR drop with the power of release 6.2 (96.6 mW at 120.24 MHz, 106.3 mW at the grade), within the block's
  share stated under `Static IR drop`_.
* Its antenna check with the abstract's new figures.
* DRC and LVS of the chip with ``pzr.gds``, in which every layer of the block but the banks' changes.

Software written for release 6.1 runs unchanged. Software that resets the core writes START or FREEZE again after the
reset, as `Resets and START`_ asks.

A top planned for release 6.0 must also run what the move to release 6.1 asked (`Changes from release 6.0`_), which
the list above covers.

A top planned for release 5.0 must also run what the move to release 6.0 asked (`Changes from release 5.0`_): its
software, if it reads 0x34 to 0x3C as unmapped addresses, since they answer as the link spy's registers.

A top planned for release 4.0 must also run everything that the move to release 5.0's outline asks
(`Changes of release 5.0 from release 4.0`_): its floorplan for the new outline and pin places, and its power grid
connection to the longer straps and the four added ones. Software written for releases 4.0 and 5.0 runs unchanged if
it does not access 0x34 to 0x3C.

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

``make check-pins`` compares every pin of the abstract with a list of the pins of release 4.0
(``tests/release_4.0/pins.txt``), generated from the abstract of release 4.0 by ``make release-4.0-pins``. It fails
unless every pin keeps its name, direction, edge, layer and size, the pins keep their order along each edge, and each
pin's centre lies within its group's span of the new outline (``tests/release_4.0/spans.txt``). ``make
check-pins-fails`` moves ``core_clk`` out of its span and swaps ``axi_clk`` with ``axi_rst_n``, and fails unless the
check rejects both. ``make signoff`` runs these targets.

``make compare-views VIEW_REFERENCE=<folder>`` sets the timing views and abstract of the hand-off beside those of an
earlier hand-off folder, as in `Changes from release 5.0`_, and writes the table to ``compare_views.txt`` in the
hand-off (``scripts/compare_views.py``). It fails when either folder lacks ``pzr_slow.lib``, ``pzr_fast.lib`` or
``pzr.lef``, when an arc that it reads has no table, and when the two abstracts differ in their pins. It also fails
when they differ in their outline or pin shapes, unless ``VIEW_NEW_OUTLINE=1`` is given for a release with an outline
of its own. ``make compare-views-fails`` shows it rejecting a folder without ``pzr_fast.lib`` and a slow view whose
``core_rst_n`` arcs have lost their rise tables.

On the views of release 6.2 (run r62_final) the abstract and the GDS passed: 427 signal and supply pins, 24 ``VDD``
and 25 ``VSS`` straps, 98 outputs with a clock-to-output arc at each corner (0.908 to 2.468 ns at the slow corner,
0.395 to 1.095 ns at the fast one), all 427 pins labelled in the GDS, and 32 layers clear of the keep-out. The pin
check found all 427 pins as in the list of release 4.0, the 425 edge pins in order and within their spans.
``spares.txt`` lists 1,023 cells in 31 clusters, none of them in use. The targets that damage copies
(``make handoff-fails``, ``make compare-views-fails`` and ``make check-pins-fails``) were run on the views of release
6.2, and each rejected every damaged copy. The timing read-back gave these worst slacks, in ns:

==============  ========  ===================  ===================  ===================  ===================
Mode            Corner    Setup, ``core_clk``  Setup, ``axi_clk``   Hold, ``core_clk``   Hold, ``axi_clk``
==============  ========  ===================  ===================  ===================  ===================
``func``        slow      0.439                1.924                0.279                0.279
``func``        fast      1.001                5.293                0.096                0.090
``grade_func``  slow      0.179                1.168                0.279                0.279
``grade_func``  fast      0.854                4.537                0.096                0.090
``shift``       slow      30.700               29.248               0.279                0.279
``shift``       fast      31.881               31.493               0.096                0.090
==============  ========  ===================  ===================  ===================  ===================

The worst hold of both clocks at the fast corner keeps the reset and scan ports' own margin of 0.05 ns. The views are
not compared with flat timing of a top. The GDS read-back compares the layout with the abstract only, and
``spares.txt`` is not read back. DRC, LVS and the antenna check of the layout are left to the sign-off command, which
passed them in runs r62_pzr_record and r62_grade_record.

Changes of release 4.0 from release 3.0
---------------------------------------

This section is kept as the record of release 4.0's hand-off. Its figures are those of releases 3.0 and 4.0 and do
not describe release 6.1.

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

This section is kept as the record of release 3.0's hand-off, with the figures of releases 2.1 and 3.0.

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

Reruns for release 4.0
----------------------

This list is kept from the hand-off of release 4.0. The pin check proved the pins and the outline alone, and a top
that used release 3.0 had to run the following again with the views of release 4.0:

* Its clock balance against the new insertion delay of both clocks and the new load of their pins
  (`Changes of release 4.0 from release 3.0`_), keeping ``axi_clk`` within the window of release 4.0, 0.22 ns before
  to 0.52 ns after ``core_clk``.
* Its flat timing, with ``pzr.v``, the SPEF of each corner and the SDC of each mode at the grade it runs, at both
  corners. The arcs of the links, the trigger word, ``scan_en`` and the reset and scan ports all move, and the SDC
  files name other reference registers.
* DRC and LVS of the chip with ``pzr.gds``, in which every layer of the block changes.
* Its antenna check with the abstract's new figures.
* Its static IR drop with the power of release 4.0 (96.1 mW at 120.24 MHz, 105.7 mW at the grade) and the block's
  share stated under `Static IR drop`_.
* The scan patterns, for the chain lengths of release 4.0, and its scan enable timing for the ``scan_en`` arcs of
  release 4.0.
* Its software: the memory test's procedure and its registers (`Memory test`_). Software of release 3.0 that wrote
  0x28 to 0x30, where release 3.0 answered SLVERR, must move those accesses to an unmapped address from 0x34 on.
