Release 6.1, a closure that holds
=================================

Release 6.1 is release 6.0 laid out anew: the function, ports, registers, outline, pins, grid, spare clusters,
clocks, constraints and limits are release 6.0's, and the synthesized netlist is byte-equal to release 6.0's. The
clock nets are routed first and on layers of their own, so that the core tree keeps on its detailed routes the
balance it was given on its global routes, and the grade's margin is measured as sign-off measures it (*Warkworth-PZR
specification*, Clock trees). Slack is in ns at the slow corner (1.08 V, 125 C) with 5% OCV, at the grade
(132.26 MHz) unless a clock is named. Layouts ran at eight threads, and each sign-off run at seven cores beside the
other.

Release 6.0's figures come from a rebuild of commit 8f00f5a in a clone outside the project tree (run rel60_rebuild):
``make signoff`` there gave SIGNOFF PASS for both configurations in 2,177 s, with a DEF byte-equal to release 6.0's
release run. Its records give no skew at the end of the route stage, so those figures were read from the rebuild.

Release 6.0 as a baseline
-------------------------

``make clock-stages`` on the rebuild (run r61_baseline), with the via resistance of release 6.0's flow::

    latency of 2563 balanced sinks at the slow corner, first extraction less global routes
      largest difference 0.0229 ns, from -23 ps to +18 ps
      0 sinks more than 0.030 ns apart
    core tree skew, ns: global routes, first extraction, end of the route stage
      slow: 0.144 0.149 0.152
      fast: 0.092 0.096 0.100
    route stage: 192 of 372 leaves moved: 191 balancing buffers, 1 resized
    ECO stage: 16 of 372 leaves moved (16 balancing buffers added)

The detailed routes followed the global routes to within 23 ps. The skew came from the global-route stage itself:
its balance ended with leaves from 1.240 to 1.347 ns, and its repairs stretched the sinks to 1.384 ns. The route
stage then added 191 balancing buffers on routed wires, whose nets have no extracted wires until they are routed,
and the ECO stage delayed 16 leaves to bring the tree to 0.114 ns.

Two figures of release 6.0 were also measured on the wrong model. The platform's wire file sets every via cut to a
tenth of the technology LEF's 20 ohm, and every estimate and extraction of the flow and the hand-off took that value,
while sign-off extracts with the LEF's. Extracted with 20 ohm a cut, release 6.0's final layout has a core tree of
0.123 ns slow and 0.139 ns fast, where the flow had measured 0.114 and 0.088 ns.

The grade's margin
------------------

``make margin`` at 1.12 found -0.012 ns at the grade on the pairing's path into the classifier
(``u_pairing.s12_x_strip[7]`` to ``u_classifier.s13_x_spacing[3]``) of release 6.0's layout, where sign-off's own
slow timing of that layout finds +0.342 ns on the same path and +0.099 ns on its worst. The 0.354 ns between the two
analyses of this path were taken apart one input at a time, in sta with the hand-off netlist and constraints:

==========================================================  ============  ===========
Analysis of the path                                        Slack         Change
==========================================================  ============  ===========
``make margin`` at 1.12 as in release 6.0                   -0.012
cells from the library revision that sign-off reads         +0.258        +0.270
vias extracted at the LEF's 20 ohm a cut                    +0.248        -0.010
sign-off's own extraction, its capacitance at 1.12          +0.342        +0.094
sign-off's session on its layout and the project's SDC      +0.342        0.000
==========================================================  ============  ===========

* The flow, the hand-off views and ``make margin`` read the kit's cell library, revision 0.1.4. The sign-off command
  reads the platform's copy, revision 0.1.3, whose cells are about 3% faster on this path (8.019 against 8.276 ns of
  data arrival). That is 0.270 ns of the 0.354 ns.
* Both analyses scale ground and coupling capacitance alike: the sign-off command writes its slow SPEF with
  ``*C_UNIT 1.12 PF``, and ``scripts/scale_spef.py`` scales every entry of the ``*CAP`` sections and each net's total.
* The extractions differ. The flow's extraction gives each net about 2% more capacitance (median over the nets) than
  sign-off's with the same rules, and 94 ps on this 6.1 ns path.
* The constraints and derates are the same: the hand-off SDC gives the slack of the project's SDC to 0.1 ps, and so
  are the two registers' clock latencies.

The hand-off views, their own timing check, the port paths, the clock window and ``make margin`` now read the
library revision that sign-off reads, and every extraction takes the LEF's via resistance. ``make margin`` also times
the grade at the kit's later revision, for information. The layout is still built against that revision, which is a
margin of about 3% on the cells. The extraction difference of about 2% stays, as it lies in the layout tool's
extraction.

On release 6.1's layout (run r61_final) the two analyses agree on the worst path at the grade:

============================================  =================================================  ======
Analysis                                      Worst path at 132.26 MHz                           Slack
============================================  =================================================  ======
sign-off, slow (run r61_grade_record)         ``u_bank4.u_sram`` to ``s1_data[145]``             +0.123
``make margin``, hand-off SPEF at 1.12        ``u_bank4.u_sram/B_DOUT[17]`` to ``s1_data[145]``  +0.116
``make margin``, as handed over               the same                                           +0.110
``make margin``, pairing into the classifier  ``s12_x_strip[1]`` to ``s13_y_spacing[5]``         +0.318
``make margin``, kit revision 0.1.4, at 1.12  ``s12_x_strip[1]`` to ``s13_y_spacing[5]``         +0.081
============================================  =================================================  ======

The two agree within 7 ps. At 120.24 MHz ``make margin`` gives +0.516 ns at 1.12 and sign-off +0.522 ns (run
r61_pzr_record). No path was short, so no logic moved across the pairing-to-classifier boundary and the RTL changed
only by the assertions (run record *Release 6.1, what the ports cannot show*).

Layouts in order
----------------

r61_vias
   The clock nets of both trees given their layers and a greatest length (trunks on Metal4 and Metal5, leaves on
   Metal2 and Metal3), and the vias at 20 ohm a cut. With the cuts set only in the database, extraction took 20 ohm
   and the estimates 2 ohm, and the first extraction's sinks came out up to 52 ps after their global-route latency.
   With both set, the largest difference was 37 ps, but the route stage's balance left its new buffers' leaves 50 to
   87 ps late once their bare nets were routed, and the ECO stage made 21 changes to the leaves.

r61_no_rebalance
   The route stage adds no balancing buffer. The ECO stage changed no leaf, the tree was 0.146 ns at the route stage,
   and the largest difference was 39 ps, whole leaves at once: the link input registers at the channels' west ends
   later, the pairing's gated branch earlier.

r61_resize, r61_after_repairs
   A route-stage balance by size alone on the first extraction moved cells in legalization, their nets were routed
   again, and the ECO stage then delayed up to 158 leaves. It was dropped. A last balance of the global-route stage
   after its repairs (up to three rounds) gave 31 ps of difference and 0.144 ns, with one leaf changed by the ECO stage.

r61_diameter, r61_bank_copies, r61_reach, r61_spacing, r61_tree_repair
   Clusters of at most 120 or 250 um in the tree builder raised the insertion by 0.2 and 0.9 ns and the difference to
   46 to 59 ps. Copies of the bank leaves' drivers beside each bank loaded their parents' nets and raised the insertion
   by 0.4 ns. A late reach of 40 ps left 2 edges over and 0.179 ns. Double spacing on Metal4 and Metal5 for the trunks
   gave 40 to 48 ps and two leaves changed by the ECO stage. The layout tool's repair of a routed tree measured
   the core tree with its gates and read registers (0.446 ns) and changed nothing. None of these stayed.

r61_bank_buffers
   One buffer between each bank's two clock pins before the tree is built. The bank pins had stood on three leaves
   that ran 570 um along the bank columns, the far bank 30 ps after the near one, and were the latest sinks. Core tree
   0.104 ns slow and 0.106 ns fast at the route stage, no leaf changed by the ECO stage, 34 ps of difference. Of the
   two other seeds, seed 3 kept one gcell edge over its adjusted capacity (four after a full route, which cleared seed
   2's one edge) and the ECO stage changed 18 of its leaves.

r61_final
   Layers by the span of a net's pins: over 150 um on Metal4 and Metal5, shorter nets on Metal2 and Metal3, which
   takes the short nets between the balancing buffers and the leaf drivers off the upper layers. No gcell edge over its
   adjusted capacity in any of the three draws, the ECO stage changes no leaf of seed 1 and one of seed 2, and seed 1
   gives 0.097 ns slow and 0.104 ns fast at the route stage. Against r61_bank_buffers the grade's setup on the bank
   read paths falls by 46 ps in the flow and by 29 ps at sign-off (+0.152 to +0.123 ns), and the largest difference
   rises to 37.5 ps.

The clock tree, before and after
--------------------------------

``make clock-stages`` on release 6.0's rebuild and on r61_final, slow corner:

============================================================  ====================  ====================
Figure                                                        Release 6.0           Release 6.1
============================================================  ====================  ====================
largest difference, global routes to the first extraction     23 ps                 37.5 ps
sinks more than 30 ps apart                                   0 of 2,563            162 of 2,563
core tree on global routes, slow / fast                       0.144 / 0.092 ns      0.092 / 0.096 ns
core tree at the end of the route stage, slow / fast          0.152 / 0.100 ns      0.097 / 0.104 ns
leaves moved by the route stage                               192 (191 buffers)     7 (read-register delays)
leaves moved by the ECO stage                                 16                    0
core tree after the finish stage, slow / fast                 0.114 / 0.088 ns      0.097 / 0.104 ns
============================================================  ====================  ====================

Release 6.0's differences and skew were measured with 2 ohm a cut, as its flow measured them, and release 6.1's
with 20 ohm. The route stage of release 6.1 changes the core tree only by the delay cells ahead of read registers that
follow their banks by less than 0.08 ns. The largest differences lie in whole leaves, so they arise above the leaf
nets: the global-route estimate takes a net's guides, one gcell per wire longer than the drawn route, and an average
of coupling. The peak finder's leaves in the column come out up to 38 ps early on extracted wires, and the link input
registers at the channels' west ends, among the link nets, up to 26 ps late. The target of 30 ps is missed (see
below).

Seeds
-----

The final flow from three placement seeds (``PNR_SEED``; 1 builds the release layout), each through the ECO stage.
Slack is the flow's, from ``make stage-slack`` on the routed database, with the kit's cell library and nominal
capacitance; sign-off's figures of seed 1 are +0.522 and +0.123 ns.

==========================================  ====================  ====================  ====================
Figure                                      Seed 1 (release)      Seed 2                Seed 3
==========================================  ====================  ====================  ====================
gcell edges over their adjusted capacity    0                     0                     0
router violations                           0                     0                     0
largest difference, global to first route   37.5 ps               38.5 ps               59.9 ps
core tree at the route stage, slow / fast   0.097 / 0.104 ns      0.122 / 0.099 ns      0.117 / 0.101 ns
core tree after the ECO stage, slow / fast  0.097 / 0.104 ns      0.114 / 0.099 ns      0.117 / 0.101 ns
leaves changed by the ECO stage             0                     1 (a buffer added)    0
setup at 120.24 / 132.26 MHz                +0.381 / +0.085 ns    +0.332 / +0.073 ns    +0.209 / +0.062 ns
hold, fast                                  +0.060 ns             +0.054 ns             +0.057 ns
==========================================  ====================  ====================  ====================

Every seed meets timing at both clocks, the gcell and router bars and the skew stop, and the seeds' skew spans
0.097 to 0.122 ns, against 0.105 to 0.209 ns for small changes of release 6.0. Seed 2's ECO stage delayed one early
leaf. Seed 3's largest difference is 60 ps, on one leaf of six memory test registers of the Y channel behind their
clock gate, which its extraction finds earlier than the estimate; the next leaves are 40 ps early. The difference is
the listed miss below, in all three seeds.

6.1 against 6.0
---------------

Worst slack of every layout stage (``make stage-slack``, run r61_final beside the rebuild of release 6.0, both read
with 20 ohm a cut):

==========  ======  ===================  ===================  ===================
Stage       Corner  Setup core / axi,    Setup core / axi,    Hold core / axi,
                    120.24 MHz           132.26 MHz           132.26 MHz
==========  ======  ===================  ===================  ===================
6_placed    slow    0.634 / 2.109        0.070 / 1.353        -0.518 / 0.304
            (6.0)   0.551 / 2.737        0.069 / 1.981        -0.516 / 0.298
7_cts       slow    0.490 / 1.603        0.058 / 0.847        0.189 / 0.202
            (6.0)   0.415 / 1.953        -0.177 / 1.197       0.135 / 0.267
8_grt       slow    0.508 / 1.464        -0.063 / 0.708       0.204 / 0.206
            (6.0)   0.496 / 1.956        0.022 / 1.200        0.152 / 0.160
8_grt       fast    1.008 / 5.084        0.861 / 4.328        -0.029 / 0.060
            (6.0)   0.999 / 5.270        0.852 / 4.514        -0.032 / 0.046
9_route     slow    0.381 / 1.548        0.085 / 0.792        0.230 / 0.212
            (6.0)   0.486 / 1.625        0.080 / 0.869        0.229 / 0.196
10_final    slow    0.381 / 1.548        0.085 / 0.792        0.230 / 0.212
            (6.0)   0.479 / 1.625        0.080 / 0.869        0.187 / 0.196
10_final    fast    0.966 / 5.135        0.819 / 4.379        0.071 / 0.060
            (6.0)   0.982 / 5.228        0.835 / 4.472        0.046 / 0.063
==========  ======  ===================  ===================  ===================

These are the flow's figures, with the kit's later cell library and nominal capacitance. At 120.24 MHz the flow's
worst falls from 0.479 to 0.381 ns, where sign-off gives +0.522 ns against +0.528 ns. The global-route stage's fast
hold of -0.029 ns is repaired by the route stage.

=================================================  ===========================  ===========================
Figure                                             Release 6.1                  Release 6.0
=================================================  ===========================  ===========================
sign-off setup, 120.24 / 132.26 MHz                +0.522 / +0.123 ns           +0.528 / +0.099 ns
sign-off hold                                      +0.079 ns                    +0.078 ns
grade's worst path                                 bank 4 read into             bank 7 read into
                                                   ``s1_data[145]``             ``s1_data[247]``
``make margin`` at 1.12, 132.26 MHz                +0.116 ns                    -0.012 ns (6.0's script)
core tree at slow / fast (finish stage)            0.097 / 0.104 ns             0.114 / 0.088 ns (2 ohm)
placed area of the cells (sign-off)                430,860 um2                  429,993 um2
placed, X / Y / column                             71.6 / 70.2 / 68.5%          71.6 / 70.4 / 68.4%
routed, X / Y / column                             77.4 / 77.8 / 71.8%          77.6 / 77.4 / 71.6%
wire length (sign-off)                             1.758e6 um (-1.2%)           1.779e6 um
power on the workload, 120.24 / 132.26 MHz         96.9 / 106.6 mW              96.5 / 106.2 mW
static drop, worse rail, 120.24 / 132.26 MHz       0.090 / 0.099%               0.087 / 0.095%
``scan_en`` arcs at slow, core_clk setup / hold    1.141 / 0.207 ns             0.761 / 0.362 ns
``scan_en`` arcs at slow, axi_clk setup / hold     1.014 / -0.279 ns            0.880 / -0.194 ns
clock nets on Metal4 and Metal5 / Metal2 and 3     97 / 919                     not set
=================================================  ===========================  ===========================

Sign-off
--------

Both runs recorded their figures (``--record``) on the layout of r61_final::

    r61_pzr_record    SIGNOFF PASS pzr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    r61_grade_record  SIGNOFF PASS pzr-grade: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What failed or went unchecked
-----------------------------

* The largest latency difference from the global routes to the first extraction is 37.5 ps, over the target of 30 ps,
  in every seed (37.5, 38.5 and 59.9 ps). Release 6.0 had 23 ps with 2 ohm a cut. The layers and greatest length, the
  spans, a leaf diameter, bank copies, double spacing and the bank buffers were tried in turn (layouts above), and
  none brought it under 30 ps with the other bars held. It lies in the global-route estimate of whole leaves, which the
  flow cannot calibrate. ``make clock-stages`` fails on it, and ``make signoff`` lists the miss with this figure and
  fails on a layout that moves further.
* The flow's extraction gives about 2% more capacitance than sign-off's with the same rules. ``make margin`` is
  therefore 7 ps pessimistic on the worst path and 94 ps on the 6 ns paths of the pairing.
* At the kit's cell library revision 0.1.4, which the layout is built against, the grade keeps +0.081 ns at 1.12; the
  sign-off command reads revision 0.1.3.
* The global-route stage's last balance after its repairs changed nothing in seed 1; it acts in other draws.
* The seeds were judged on the flow's figures. Only seed 1 was signed off.
