Release 2.0, the next base
==========================

Release 2.0 is built from RTL that holds the link mask of ECO 1 as its own text. It keeps the floorplan and pins of
releases 1.0 and 1.2, adds spare cells for a later fix on the metal layers alone, and balances the core clock tree
so that its registers and bank clock pins, the read registers aside, end within 0.15 ns of each other at both
corners on the extracted wires. The figures below come from the layout of run base2_final, built by the flow of
commit 6c16c4c, whose layout the later commits leave byte for byte unchanged at eight layout threads, and
the sign-off figures from the run with ``--record`` on that layout (run base2_record).

Spare cells
-----------

The spare stage (``flow/spares.tcl``) runs after global placement and before the scan chains are stitched. It
finds the banks, their pin strips, the cell rows, the two channels, the logic column, the port pins and the
keep-out by query and places 37 clusters of 26 cells with seven tie cells each:

================================  ===========================================================================
Region                            Clusters
================================  ===========================================================================
X channel (y 854 um)              10, at x 86 to 863 um on a 155 um pitch and 999 to 1,349 um on 117 um
Y channel (y 287 um)              10, at the same x
AXI registers and copies          8, two rows of four at y 34 and 106 um across the logic column; the four
                                  nearest the AXI registers on ``axi_clk``, the rest on ``core_clk``
rest of the logic column          9, two a row at x 1,492 and 1,637 um, y 242 to 835 um, and one at
                                  (1,479, 1,032) um, moved west of the keep-out
================================  ===========================================================================

======================================  ========  ==========
Spares                                  Cells     Area (um2)
======================================  ========  ==========
spare cells, 26 a cluster               962       14,702
tie cells, 6 ``tielo`` and 1 ``tiehi``  259       1,880
in all                                  1,221     16,582
======================================  ========  ==========

That is 448 um2 a cluster with its ties, and 4.4% of the placed cell area. The spare check
(``make check-spares``) measures on the routed layout a largest distance of 122 to 131 um from a logic cell to the
nearest spare of each type, against its bound of 150 um, and 21 spare flip-flops within 150 um of the AXI registers
and the configuration copies, 8 of them on ``axi_clk`` (16 and 8 needed). Its failing cases take out cluster 00
(36 clusters, and cells up to 252 um from a spare) and cluster 20 on ``axi_clk`` (19 flip-flops near the
registers, 6 on ``axi_clk``).

.. image:: base2.png
   :alt: placement of release 2.0, spare cells in orange

Every spare flip-flop and clock gate hangs on a clock port before the tree is built, so the tree builder gives each
a leaf: 99 clock pins on ``core_clk`` and 12 on ``axi_clk``. The flip-flops are stitched into the chains of their
own clock (chains 0 to 6 now hold 384 or 385 flip-flops, chain 7 holds 148), and the scan flush shifts 1,179 bits
through each chain. The repair stage's tie split skips the spare ties, which are dont_touch with the spare gates and
their nets, and every spare of the placed design is still there, unresized, in the routed one.

With the spares, the floorplan check finds the channels at 70.6% (X) and 70.1% (Y) on the placed design, 67.1% and
66.5% without them, under its bound of 75%. The routed design holds 75.6% and 75.4% by the same count, up from 71.0%
and 71.7% in release 1.0 and 72.5% and 73.7% in release 1.2, because repair and the clock tree add their cells on
top. The check applies its bound to the placed design, and the routed design has no router violation, but the
channels have little room left for a fix that needs new cells beyond the spares.

Clock tree
----------

The balanced group is the registers and bank clock pins of ``core_clk``, the read registers aside. Skew is the
spread of their insertion, taken midway between early and late arrival, in ns, from ``make clock-report`` on the
extracted wires of each layout. Runs base2_* used the release 2.0 netlist, and the first six had no spares.

=======================  ===========================================================  =========  =========  ======
Run                      Tree                                                         Slow       Fast       Setup
=======================  ===========================================================  =========  =========  ======
release 1.0              timing-driven, the platform's wire values                    0.197      0.068      0.224
base2_old_tree           as release 1.0, release 2.0 netlist                          0.158      0.080      0.227
base2_rules              wire estimates from the extraction rules                     0.159      0.086      0.203
base2_skew_only          built for skew alone, platform's values                      0.210      0.064      0.179
base2_rules_skew_only    both                                                         0.117      0.077      0.149
base2_rules_skew80       extraction rules, timing-driven, skew limit 80 ps             0.143      0.072      0.138
base2_delay_cells        as base2_rules_skew_only, one delay cell a read register     0.121      0.076      0.141
base2_spares             the same with the spares                                     0.172      0.098      0.140
base2_final              the same, balanced again on its global routes                0.090      0.074      0.156
=======================  ===========================================================  =========  =========  ======

Setup is the flow's worst core slack at the slow corner on its extracted wires, in ns. The release 1.0 record had
found the cause: the tree is balanced on placement estimates, and extraction moves its upper levels apart. The
platform's layer values put a clock wire at 2.49 ohm/um and 0.145 fF/um, while the extracted clock wires of
release 1.0 have 0.60 ohm/um and 0.119 fF/um on the upper levels (Metal4 and Metal5) and 0.81 ohm/um and
0.132 fF/um at the leaves, by a probe that summed the routed length and the extracted resistance and capacitance
of every clock net of its final DEF and SPEF. Estimates from the
extraction rules alone changed nothing, because the tree builder spent the skew on the data paths: the gated
branches ended 50 ps behind the rest. Building for skew alone without the rules made it worse. Both together gave
0.117 ns, at 0.4 ns more insertion, and the tree stage's own estimate of 85 ps was still 30 ps short.

With the spares the same tree ended at 0.172 ns, and the finish stage stopped on it:

::

    final: core tree skew slow: 2452 registers and bank clock pins from 1.231 to 1.402 ns, 0.172 ns
    Error: finish.tcl, 105 the core tree passes its skew limit of 0.15 ns: core tree skew slow: ...

The early end was a branch of ``u_peak_finder.s2_data`` at 1.231 ns and the late end the clock pins of banks 1, 3
and 5 at 1.374 to 1.402 ns. Timed at each stage, the group read 0.134 ns on the tree stage's estimates, 0.176 ns on
the global routes and 0.172 ns extracted, so the global routes foretell extraction and the tree stage's estimates do
not. The global-route stage therefore balances the group again on its global routes: each leaf whose registers lie
more than 40 ps from the median at the slow corner gets a larger driver when late, and a smaller driver or a
``buf_1`` ahead of its driver when early. The first round resized 23 leaves and delayed 2, the second resized one,
and the third found nothing to do::

    clock balance: median 1.341 ns, leaves from 1.253 to 1.408 ns, 23 resized, 2 delayed
    clock balance: median 1.342 ns, leaves from 1.301 to 1.385 ns, 1 resized, 0 delayed
    clock balance: median 1.342 ns, leaves from 1.302 to 1.385 ns, 0 resized, 0 delayed
    final: core tree skew slow: 2452 registers and bank clock pins from 1.276 to 1.366 ns, 0.090 ns
    final: core tree skew fast: 2452 registers and bank clock pins from 0.578 to 0.652 ns, 0.074 ns

The balance runs before detailed routing, so no routed wire is held or moved for it. ``make finish-skew-fails``
puts a delay cell ahead of one pairing register's clock in a copy of the routed design, routes it, and shows the
finish stage stop at 0.650 ns. Two other tries were dropped. The placer's own tree repair on the global routes, for skew
alone with an 80 ps limit, judged the tree with the read registers in it, took their deliberate lead for skew, and
left the group at 0.149 ns. Balancing the ``axi_clk`` tree the same way raised its
skew from 0.106 to 0.136 ns at the slow corner, because its few leaves sit near the median and the buffers added
more than they evened out.

Each read register now takes its lead over its bank from one delay cell, ``sg13g2_dlygate4sd1_1``, which is
replaced in place by the ``sd2`` or ``sd3`` cell where its registers are still early, so no register waits behind a
stack. All 256 read registers sit behind exactly one delay cell, 0.202 to 0.370 ns at the slow corner, against one
to four ``buf_2`` in release 1.0, and every bank leads its read registers by 0.057 ns or more.

By group, against release 1.0 (``make clock-report``, mean insertion and skew in ns, as its reports give them):

=================================  =====================  =====================  =====================
Group                              Slow, 1.0              Slow, 2.0              Fast, 2.0 (1.0)
=================================  =====================  =====================  =====================
balanced group                     1.176, 0.197           1.323, 0.090           0.618, 0.074 (0.068)
ungated registers                  1.164, 0.137           1.316, 0.085           0.610, 0.065 (0.068)
gated registers                    1.191, 0.176           1.332, 0.060           0.627, 0.039 (0.065)
bank clock pins                    1.152, 0.044           1.308, 0.068           0.607, 0.063 (0.024)
read registers                     1.363, 0.347           1.590, 0.213           0.717, 0.094 (0.110)
link inputs                        1.144, 0.107           1.328, 0.058           0.617, 0.044 (0.059)
trigger outputs                    1.166, 0.074           1.327, 0.061           0.625, 0.032 (0.036)
``axi_clk``, all sinks             0.662, 0.057           0.669, 0.106           0.287, 0.039 (0.032)
``axi_clk``, AXI ports             0.655, 0.051           0.668, 0.106           0.287, 0.039 (0.029)
=================================  =====================  =====================  =====================

The core tree is 0.15 ns later than in release 1.0, because a tree built for skew alone is deeper. The ``axi_clk``
tree, which no stage balances beyond the tree builder, has twice the skew of release 1.0 among its AXI port
registers. The sign-off port and skew checks pass with it.

Releases 1.0, 1.2 and 2.0
-------------------------

Release 1.0 is run release_1.0 (sign-off figures of ``pzr``), release 1.2 run release_1.2 (``pzr-eco1``), and
release 2.0 run base2_record. Cell counts leave out the banks and fill.

====================================  =================  =================  =================
Figure                                1.0                1.2                2.0
====================================  =================  =================  =================
routed cells, without spares          23,917             24,432             24,631
spare cells and ties                  none               none               1,221
cell area (um2)                       373,153            379,206            396,626
routed utilization, X / Y channel     71.0% / 71.7%      72.5% / 73.7%      75.6% / 75.4%
routed utilization, logic column      67.7%              68.3%              72.3%
wire length                           1.435 m            1.509 m            1.485 m
setup slack, slow / fast (ns)         +0.224 / +0.876    +0.221 / +0.875    +0.193 / +0.894
hold slack, fast / slow (ns)          +0.102 / +0.341    +0.118 / +0.342    +0.121 / +0.375
core tree skew, slow / fast (ns)      0.197 / 0.068      0.333 / 0.125      0.090 / 0.074
power on the workload                 94.6 mW            94.7 mW            95.3 mW
static IR drop, VDD / VSS             0.089 / 0.091%     0.089 / 0.090%     0.077 / 0.084%
====================================  =================  =================  =================

Worst setup slack by stage at the slow corner, from the stage tables of the three routed databases (ns):

==========================  =======  =======  =======
Stage                       1.0      1.2      2.0
==========================  =======  =======  =======
``in_``                     2.438    2.426    2.155
``s1_``                     0.781    0.783    0.865
``s2_``                     4.615    4.621    4.280
``s3_``                     1.471    0.715    1.596
``s4_``                     0.952    0.894    0.742
``s5_``                     2.262    2.262    3.121
``s8_``                     1.997    1.997    2.357
``s9_``                     2.116    2.116    1.604
``s10_``                    1.743    1.737    1.643
``s11_``                    2.490    2.490    2.324
``s12_``                    1.508    1.508    1.561
``s13_``                    0.892    0.893    0.185
``s14_``                    3.069    3.050    4.301
configuration copies        4.230    4.214    4.183
other core registers        0.472    0.443    0.191
AXI domain                  2.077    2.077    2.392
output ports                2.468    2.513    2.528
scan pins                   0.268    0.239    0.147
scan outputs                0.395    0.425    0.548
==========================  =======  =======  =======

``s13_`` lost 0.7 ns, on the path from ``u_pairing.s12_x_strip`` to ``u_classifier.s13_x_spacing``. In release 1.0
the timing-driven tree gave the capture register a later clock, and the tree built for skew alone does not. The
stage still has 0.185 ns on the flow's extraction, and the sign-off run, which extracts the slow corner with more
capacitance, reports its worst setup path elsewhere (``scan_in[6]`` into ``u_core_config.cfg_thr_y[1]``, +0.193
ns). The integration notes give the same path at 0.010 ns when the hand-off SPEF is scaled by 1.12, so it is the
path a later change must watch. The 1.2 skew comes from the clock report of the ECO layout.

What failed on the way
----------------------

* The first layout with spares stopped in the finish stage at 0.172 ns (above), before the global-route balance.
* The layout proof stopped on unmatched registers, because a spare flip-flop drives the scan data pin of a paired
  register. The proof now ties every scan data pin low in its copies, which ``scan_en`` at 0 allows; a spare
  flip-flop fed into a register's data pin in a copy of the netlist still fails it (exit 2). A first version of the
  change also demanded scan data pins in the synthesized netlist, which has none, and stopped the proof.
* The repair stage's tie split tried to take apart the spare clusters' tie cells and stopped; it now leaves cells
  under dont_touch alone.
* The second mutant draw (``--seed 2``) still catches 25 of 30, one below the bar (run record *Mutant survivors*).

Not checked
-----------

The typical corner was not measured for skew. The spares have not yet served a fix: review finding S3 (hold padding
for a new register) is tested only by the metal-only ECO of release 2.1. Exact repetition of the layout was checked
at eight layout threads only.
