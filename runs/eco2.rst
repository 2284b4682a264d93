ECO 2, needs_core on the spare cells
====================================

ECO 2 adds ``needs_core`` at MARGIN bit 11 to the routed database of release 2.0, as a fix on its metal and via
layers alone, and makes release 2.1. The RTL, model, testbench, case and document changes are the patches in
``eco/``, which ``make eco2-src`` applies to a copy of the sources in ``build/eco2/src``. ``make eco2-gds``
synthesizes the patched RTL with the release's script, for the proofs, and runs the layout ECO on
``build/pnr/10_final.odb`` in ``build/eco2/pnr``: the cut script (``flow/eco2_cut.tcl``, stage ``e1_cut``), the cut
proof, the routing of the touched nets (``flow/eco2_route*.tcl``, stage ``9_route``), and the release's finish script,
which extracts and writes the final views and finds no filler to place. The layout ECO takes under a minute at eight
threads. The sign-off configuration is ``signoff/pzr_eco2.toml`` (``pzr-eco2``).

.. image:: eco2.png
   :alt: placement of the release 2.1 layout, with the 23 spare cells in use in red

Cut points
----------

The cut script reads the routed database with the release's parasitics and finds every register by its RTL name and
bit, and every other cut point from them. It stops when one is missing, as ``make ECO=1 eco2-cut-fails`` shows on a
copy that asks for ``s12_ambiguity``: ``cut: no register u_pairing.s12_ambiguity in the routed design``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cut point
     - Found as
     - Net
   * - MARGIN clock gate's enable
     - ``GATE`` of the clock gate ahead of ``stage_margin[0]``
     - ``_00570_``
   * - Strobe 1, write data bit 11
     - outputs of ``write_strb_q[1]`` and ``write_data_q[11]``
     - their own nets
   * - Core set's enable
     - ``GATE`` of the clock gate ahead of ``cfg_margin[0]``
     - ``_00612_``
   * - Pairing's configuration enable
     - ``GATE`` of the clock gate ahead of ``margin_copy[0]``; it has Metal5, so a spare ``nand2_1`` copies its
       driver from the driver's inputs
     - ``_00598_`` and ``_00614_``
   * - Flag register's data
     - ``D`` of ``s12_ambiguous``; the new gates go between the pin and its old driver
     - ``_17278_``
   * - Core bits of the best assignment
     - ``D`` of ``s12_core[3:0]``
     - ``_02391_``, ``_02394_``, ``_02397_``, ``_02400_``
   * - Read data bit 11
     - ``D`` of ``s_axi_rdata[11]``
     - ``_00814_``
   * - Read select of MARGIN
     - the partner of ``stage_margin[10]`` in its read and-or gate, shared with four other bits of the field
     - ``_00719_``
   * - AXI and core resets
     - inverted copies of ``axi_rst_q`` and ``core_rst_q`` (the registers hold the ports' active-low level), each
       the one with most setup slack within 300 um that has a load to spare
     - ``_00627_``, ``net3304``, ``net4733``

Every net that the patch joins or whose pins change was checked for wires above Metal4 in release 2.0, and the
script stops on one (N3). Only the pairing's enable had such a wire.

Spares used
-----------

23 spares from 10 clusters, each the nearest free spare of its type to the mean place of the cells it joins, and each
flip-flop the nearest on the clock of its copy (N6). Distances are from ``build/eco2/pnr/e1_cut.report``, centre to
that mean place.

=================  =============================  ===========  ==============
Use                Spare                          Cell         Distance (um)
=================  =============================  ===========  ==============
staging register   ``spare_22_sdfrbpq_1_0``        sdfrbpq_1    34.5
staging load       ``spare_20_nand2_1_2``          nand2_1      34.3
staging select     ``spare_20_mux2_1_1``           mux2_1       49.5
staging reset      ``spare_20_nor2b_1_1``          nor2b_1      44.0
core set           ``spare_24_sdfrbpq_1_0``        sdfrbpq_1    5.6
core set select    ``spare_22_mux2_1_1``           mux2_1       27.7
core set reset     ``spare_24_nor2b_1_0``          nor2b_1      13.0
hold padding       ``spare_22_dlygate4sd3_1_1``    dlygate      19.9
hold padding       ``spare_22_dlygate4sd3_1_0``    dlygate      11.5
pairing enable     ``spare_25_nand2_1_2``          nand2_1      63.6
pairing copy       ``spare_27_sdfrbpq_1_1``        sdfrbpq_1    25.4
copy select        ``spare_24_mux2_1_1``           mux2_1       28.0
copy reset         ``spare_27_nor2b_1_0``          nor2b_1      25.5
no core, 0 and 1   ``spare_33_nor2_1_2``           nor2_1       68.3
no core, 2 and 3   ``spare_33_nor2_1_1``           nor2_1       97.7
any core           ``spare_33_nand2_1_1``          nand2_1      34.9
any core, buffer   ``spare_31_buf_2_1``            buf_2        79.0
flag clear         ``spare_29_nor2b_1_1``          nor2b_1      44.8
flag data          ``spare_27_nor2b_1_1``          nor2b_1      59.0
read select        ``spare_21_nand2_1_0``          nand2_1      51.5
read term          ``spare_26_nor2_1_0``           nor2_1       40.6
read merge         ``spare_26_nor2_1_1``           nor2_1       9.7
read data          ``spare_26_inv_1_0``            inv_1        28.4
=================  =============================  ===========  ==============

The core bits stand about 590 um north of the flag register, so the any-core term is buffered once on the way.
Each load goes through a multiplexer selected by the clock gate's enable, so no clock gate or clock sink is added,
and each reset through a ``nor2b_1``. The used flip-flops keep their clock leaves, their places in the chains and
their tied reset pins. The spare check of the final layout finds these 23 in use and 18 unused flip-flops within
150 um of the configuration registers, 7 of them on ``axi_clk``, against the reserve of 15 with 7 (N4).

Proof before routing
--------------------

``make eco2-cut`` proves the cut netlist (``e1_cut.v``) equal to the resynthesized patched RTL, register by
register, with the three spare flip-flops paired with the RTL's registers by the cut script's map, applied to the
proof's copy alone (N2), and clock gates taken as enables::

    paired spare_22_sdfrbpq_1_0 with u_axi_regs.stage_needs_core$_DFFE_PP_
    paired spare_24_sdfrbpq_1_0 with u_core_config.cfg_needs_core$_SDFF_PP0_
    paired spare_27_sdfrbpq_1_1 with u_pairing.needs_core_copy$_SDFF_PP0_
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants:
    scan_en=0; ... clock_gates: as_enables ...

``make ECO=1 eco2-cut-fails`` shows the proof reject three faulty patches::

    unreset: 1 registers differ, such as u_axi_regs.s_axi_rdata[11]$_DFF_P_:data
    core_clock: 2 registers differ, such as u_axi_regs.stage_needs_core$_DFFE_PP_:clock
    no_strobe: 1 registers differ, such as u_axi_regs.stage_needs_core$_DFFE_PP_:data

Routing
-------

The cut touches 64 nets: 20 new nets between spares, 25 tie nets that used inputs left, the outputs of the three used
flip-flops, and 16 nets of release 2.0 that the patch joins or whose pins change. Their wires are destroyed in the cut
stage. The routing stage writes the database as DEF, holds every other net as special wires, routes the 64 on
Metal2 to Metal4 with twice the spacing and 1 um clear of clock wires on Metal4, and splices their wiring back. The
router left no violation on the routed nets and needed no pin released, the wiring check found no fault, and the
antenna check finds none, so no bridge or spare buffer was needed. ``make ECO=1 eco2-layers`` compares the final DEF
with release 2.0's::

    layer         before     after   added removed
    Metal1           299       299       0       0
    Via1           91605     91625     154     134
    Metal2        137837    138202     725     360
    Via2           86629     86841     432     220
    Metal3         75975     76530     746     191
    Via3           22808     23206     408      10
    Metal4         20093     20401     313       5
    Via4           19569     19569       0       0
    Metal5         13588     13588       0       0
    TopVia1         3557      3557       0       0
    TopMetal1         90        90       0       0
    wiring changed: 64 (64 nets)
    PASS no shape changed on Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2, and only touched nets changed

Its failing cases move a Metal5 segment of ``_00529_`` and a Metal3 segment of a net that was not routed.

Timing
------

``make ECO=1 eco2-paths`` times the patch's endpoints on the extracted final layout, one corner a session:

============================  ======  =========  ========  =========  ========
Endpoint                      Corner  Setup (ns)           Hold (ns)
----------------------------  ------  -------------------  -------------------
..                            ..      slack      from      slack      from
============================  ======  =========  ========  =========  ========
``stage_needs_core``          slow    13.154     reset     0.851      write data
``cfg_needs_core``            slow    5.184      reset     0.968      itself
``needs_core_copy``           slow    5.457      reset     0.966      core set
``s12_ambiguous``             slow    3.197      s11       0.723      margin copy
``s_axi_rdata[11]``           slow    3.913      count     0.932      threshold
``stage_needs_core``          fast    14.905     AXI       0.320      write data
``cfg_needs_core``            fast    6.794      commit    0.367      itself
``needs_core_copy``           fast    6.993      reset     0.361      core set
``s12_ambiguous``             fast    6.067      s11       0.263      margin copy
``s_axi_rdata[11]``           fast    6.125      count     0.344      threshold
============================  ======  =========  ========  =========  ========

The staging bit crosses from ``axi_clk`` to the core set, whose hold requirement, clock insertion, uncertainty and
hold time together, stands 0.915 ns after the staging register's clock edge at the slow corner and 0.487 ns at the
fast one. The cut script pads that path with spare ``dlygate4sd3_1`` until hold on its estimate
(the new nets without parasitics, so understated) keeps 0.15 ns at both corners, and took two. On the extracted
layout the path keeps 1.392 ns (slow) and 0.468 ns (fast) of hold through them. The commit's enable reaches the
core set's select through the design's own delay cell and keeps 1.508 ns (slow) and 0.509 ns (fast), so it took no
padding.

Against release 2.0 every group of the stage table that the patch does not reach stays within 10 ps, ``s13_``
unchanged at 0.185 ns (``make ECO=1 eco2-stages``)::

    s12_                          97      97     1.561     1.558   -0.003  reached by the change
    s13_                          51      51     0.185     0.185   +0.000
    s14_                          49      49     4.301     4.291   -0.010
    configuration copies         141     141     4.183     4.179   -0.004
    other core registers         484     486     0.191     0.191   +0.000  reached by the change
    AXI domain                   150     151     2.392     2.393   +0.001  reached by the change
    output ports                  90      90     2.528     2.535   +0.007
    every group that the change does not reach is within 0.020 ns

The finish stage reports the same worst slacks as release 2.0 to the picosecond but one (``axi_clk`` setup at the slow
corner, 2.393 against 2.392 ns), and the same core tree skew (0.090 ns slow, 0.074 ns fast). The clock report holds
every group's sinks, insertion and skew to release 2.0's within 5 ps at both corners.

Sign-off
--------

``signoff run signoff/pzr_eco2.toml --record`` on the layout of run eco2_first (run eco2_record) took 1,410 s and
ended ``SIGNOFF PASS pzr-eco2: 30 passed``, recording the figures of release 2.1 in ``runs/signoff.csv``. The goals
of the patch were committed before it. From ``build/signoff/pzr_eco2/report.json``::

    frozen   base_layers 0 changes, clock_tree 0 changes, pins 0 changes, outline 0 changes,
             layer/Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 0 changes each
    goals    cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0,
             nets_rerouted 64 (at most 72)
    equiv    2769 of 2769 registers' next states proved equal to the synthesised netlist
    slack    setup/func/slow 0.1934 ns; hold/func/fast 0.12126 ns; hold/func/slow 0.37534 ns
    mutants  27 of 30 caught, the three survivors of release 2.0
    power    95.3 mW; ir 0.077 % (VDD), 0.084 % (VSS); drc, lvs and antenna clean

==========================  ===========  ===========
Figure                      Release 2.0  Release 2.1
==========================  ===========  ===========
Setup, slow (ns)            0.193333     0.193399
Hold, fast (ns)             0.121231     0.121261
Wire length (m)             1.485        1.489
Cell area (um2)             396,626      396,626
Power (mW)                  95.294       95.296
Timed endpoints             15,149       15,155
==========================  ===========  ===========

What failed on the way
----------------------

* The first cut proof found all four new registers different. The reset registers hold the ports' active-low
  levels, so the copies of ``axi_rst_q`` and ``core_rst_q`` of the same polarity are reset-low. The script now takes
  the inverted copies.
* The spare gates, ties and tie nets are dont_touch, and the database refused to move their pins (ODB-0370). The
  script clears the flag for the one connection and sets it again.
* The pairing's enable net has Metal5 in release 2.0. A spare ``nand2_1`` copies its driver instead.
* The nearest copy of the core reset carried the worst path of the configuration copies, and one more load on it cost
  that group 40 ps, beyond the 20 ps that the stage table allows. The script now takes the copy with most slack
  within 300 um.
