Release 3.0, the speed grade
============================

Release 3.0 is release 2.1's function laid out anew at a speed grade 10% above its clocks: ``core_clk`` at
132.26 MHz (7.5606 ns) and ``axi_clk`` at 66.13 MHz (15.1212 ns), with the functional port budgets kept at their
share of the period (links 3.3636 ns, trigger word 3.8182 ns, AXI, resets and scan 6.0909 ns) and scan shift at
25 MHz and 6.7 ns (*Warkworth-PZR specification*, Speed grade). Synthesis and layout read the grade's constraints
(``constraints/pzr_grade_flow.sdc``), and the one GDS is signed off as ``pzr`` at 120.24 MHz and as ``pzr-grade``
at 132.26 MHz. This record gives the runs that decided the release, in order. Slack is in ns at the slow corner
(1.08 V, 125 C) with 5% OCV unless a corner is named; runs ran at eight threads.

Port paths of release 2.1 at the grade
--------------------------------------

Before any change, the reset and scan port paths were timed on the routed database of release 2.1 (commit 661dd14,
rebuilt with ``make eco2-gds``; its stage table equals the committed one) at the grade's constraints, one corner a
session, by ``scripts/port_paths.tcl``. The reference register of each port budget is the one that the constraints
take with ``at_mean_arrival``, as sign-off does. The flow's view reads the flow's SPEF with its capacitance scaled
by 1.12 at slow and 0.88 at fast, as sign-off scales its extraction; sign-off's view reads the parasitics and
Liberty files of a sign-off run on the same layout and reproduces its port items within 1 ps. "Smallest" keeps one
``sg13g2_buf_1`` on the net in place of its padding, in the session only.

=================  ======================  ======================  ======================  ======================
Port               Setup slow, as built    Setup slow, smallest    Hold fast, as built     Hold fast, smallest
                   (flow / sign-off)       (flow / sign-off)       (flow / sign-off)       (flow / sign-off)
=================  ======================  ======================  ======================  ======================
``core_rst_n``     +0.050 / +0.103         +0.576 / +0.629         +0.203 / +0.204         -0.001 / 0.000
``scan_in[0:6]``   -0.004 to +0.009 /      +0.531 to +0.545 /      +0.200 to +0.203 /      -0.003 to 0.000 /
                   +0.046 to +0.062        +0.583 to +0.597        +0.219 to +0.223        +0.016 to +0.019
``axi_rst_n``      +7.158 / +7.238         +7.193 / +7.278         +0.164 / +0.192         +0.141 / +0.168
``scan_in[7]``     +7.555 / +7.603         +7.880 / +7.929         +0.193 / +0.221         +0.068 / +0.094
``scan_out[0:6]``  +0.468 to +0.656 /      +0.483 to +0.656 /      +0.158 to +0.217 /      +0.158 to +0.208 /
                   +0.467 to +0.657        +0.467 to +0.657        +0.166 to +0.224        +0.166 to +0.224
=================  ======================  ======================  ======================  ======================

Each of these paths loses exactly 0.147 ns against the product's constraints. The padding on ``core_rst_n`` and the
core scan inputs of release 2.1 is one ``sg13g2_dlygate4sd3_1`` each, put there by the hold repair's 0.1 ns margin;
a buffer alone gives back 0.53 ns of setup but leaves no hold at the fast corner, so these nets need some padding,
and ``sg13g2_dlygate4sd2_1`` keeps +0.08 ns of hold in the flow's view and +0.09 to +0.11 ns in sign-off's. Every
port register lies within 0.06 ns of its clock's mean arrival at both corners. The flow's figure for the scan inputs
(0.147 ns in the stage table of release 2.1) and sign-off's (+0.193 ns) differ by 0.046 to 0.059 ns on the same
paths: sign-off reads the platform's copy of the Liberty files, which moves the reference register that
``at_mean_arrival`` takes, and with it every input port's budget by up to 0.04 ns.

Decision: the reset and scan port nets are kept out of the repairs and padded by ``flow/port_padding.tcl`` after each
hold repair with the smallest cells that keep 0.05 ns of hold at both corners, a margin of their own beside the
0.1 ns of the rest. It covers the 0.04 ns that the choice of reference register can move these paths by and the
flow's difference from sign-off, which was within 25 ps on hold.

First placement at the grade (run grade_place1)
-----------------------------------------------

Synthesis at the grade (commit 529b88f) gave 19,481 cells, 2,769 of them registers, and met 7.56 ns by its own layout
estimate with 0.14 ns to spare. The placed design at the grade, with placement estimates and ideal clocks
(``make stage-table-placed``), met every group, so no class of path failed and no placed report named a path for the
RTL:

=======================  ============  =======================  =============  ============
Group                    Placed,       Group                    Placed,        Release 2.1,
                         grade                                  grade          routed, grade
=======================  ============  =======================  =============  ============
``in_``                  1.917         ``s10_``                 1.285          ``s13_`` -0.571
``s1_``                  0.068         ``s11_``                 1.541          ``s4_`` -0.014
``s2_``                  3.933         ``s12_``                 0.902          ``s1_`` +0.109
``s3_``                  0.785         ``s13_``                 0.354          other core registers +0.044
``s4_``                  0.287         ``s14_``                 2.110
``s5_``                  2.258         configuration copies     3.840
``s8_``                  1.737         other core registers     0.737
``s9_``                  1.724         AXI domain               1.986
scan pins                0.717         output ports             1.556
=======================  ============  =======================  =============  ============

The last column is the routed database of release 2.1 timed at the grade (``scripts/stage_table.tcl`` with the
grade's constraints), which the plan's scaling of release 2.1's table foresaw: ``s13_`` at -0.57 ns and ``s4_`` at
-0.01 ns. Those figures belong to a layout synthesized and repaired at 120.24 MHz, whose repairs stopped at their
margin there. Synthesized and repaired at the grade, the classifier spacing (``s13_``) and the peak selection
(``s4_``) meet 132.26 MHz with their logic as it is, so the RTL of release 3.0 stays that of the fold of ECO 2
(commit d0e1500), and no logic moved into ``s14_``. The limiting path at placement is the bank read into the link
capture (``s1_``), which has no logic: the bank's ``B_DOUT`` is valid 6.908 ns after the clock with the derate, and
the read register's delayed clock gives it its margin.

First layout at the grade (run grade_route1)
--------------------------------------------

The flow of release 2.1 run at the grade reached the routed design with setup +0.066 ns and hold +0.105 ns (fast),
no router violation and no antenna, and the finish stage then stopped on the core tree::

    final: core tree skew slow: 2454 registers and bank clock pins from 1.325 to 1.512 ns, 0.187 ns
    Error: finish.tcl, 105 the core tree passes its skew limit of 0.15 ns

The late registers were those behind the clock gates. At global route the mean arrival behind each gate stood 45 to
85 ps after the group's median (``s9_`` 76 ps, ``s10_`` 58 ps, the link delay copies 85 ps) and the ungated
registers 22 ps before it, because the tree builder hangs each gate under a leaf buffer and builds three or four
levels behind it. Their leaf drivers were already the largest inverters, so the balance could not speed them up, and
each larger driver it placed loaded its parent and made the next round's latest leaf later (1.482, 1.478, 1.537 ns
over three rounds).

Fixes and what failed on the way
--------------------------------

=====================  =====================================================================  ================
Run                    Change                                                                 Result (slow)
=====================  =====================================================================  ================
grade_route2           late leaf at the largest size grows the buffer above it, five rounds   skew 0.185 ns,
                                                                                              stopped
(probe)                clock gate's pin moved one buffer up where its registers are late      no gate late by
                                                                                              half a buffer
grade_tree_skew80      tree builder's skew limit 0.08 ns for 0.15                             same tree (131 ps
                                                                                              at placement)
grade_centre           balance centre no more than 60 ps below the latest leaf                skew 0.115 ns,
                                                                                              setup +0.117
grade_measured         each leaf's size tried and measured                                    skew 0.111 ns,
                                                                                              setup +0.015
grade_route5           grade_centre with the port padding (below)                             skew 0.120 ns,
                                                                                              setup +0.112
grade_first            sign-off of grade_route5                                               clocks FAIL
grade_slew_guard       no smaller driver above 0.2 ns of slew, buffer instead; centre moved   skew 0.224 ns,
                       each round                                                             stopped
grade_buffers          early leaves buffered with ``sg13g2_buf_1``, centre fixed              1.547 ns latest
                                                                                              at global route
grade_route6           buffer ahead of an early leaf sized by measurement, centre fixed,      skew 0.124 ns,
                       no smaller driver, one more round on the extracted wires               setup +0.096
=====================  =====================================================================  ================

The moving centre (grade_centre) brought the early leaves up to the gated branches instead of the late ones down to
the median, and held the skew, but sign-off of that layout (run grade_first, stopped after its first 26 checks)
failed the clock slew limit of 150 ps at the typical corner on 170 of 2,843 clock pins (183.5 ps at
``spare_16_sdfrbpq_1_0/CLK``): the balance had made their leaf drivers smaller, down to ``sg13g2_buf_1`` on eight
sinks, 0.289 ns of slew at slow. Buffering early leaves instead with one size overshot by up to 0.17 ns ahead of
large drivers, and a centre that followed the latest leaf climbed round by round (grade_slew_guard). The kept balance
(commit e5db118) inserts a buffer ahead of an early leaf and tries each buffer size, keeping the one that brings the
leaf's registers nearest the centre; a late leaf tries each larger size of its driver and then a larger buffer above
it, kept only if the leaf gains; the centre is set in the first round; and the routing stage balances once more on
its first extraction, which had left some leaves 40 ps earlier than the global routes (60 buffers, run
grade_route6). Every register clock pin then has at most 0.201 ns of slew at slow; the eight banks' clock pins keep
up to 0.251 ns, as in release 2.0.

The port padding (commit 1c89a5e) took the scan inputs of grade_centre from +0.12 to +0.40 ns of setup with 0.07 to
0.08 ns of hold, measured on its routed database before the change went into the flow. In grade_route6 the padding
stage leaves one ``sg13g2_dlygate4sd1_1`` or ``sd2_1`` on each core scan input and on ``core_rst_n``, with 0.051 to
0.090 ns of hold at the fast corner in the flow.

Release 3.0 layout (run grade_route6)
-------------------------------------

The layout of commit e5db118 (``make gds`` at eight threads) routed with no router violation and no antenna, and its
DEF is byte for byte that of the same flow run in another build folder. Worst setup slack per group, from the routed
database and its extraction at the slow corner (``runs/stage_table_grade.rst`` and ``runs/stage_table.rst``), beside
release 2.1 timed the same way:

======================  ===========  ===========  ============  ============
Group                   3.0, grade   2.1, grade   3.0, product  2.1, product
======================  ===========  ===========  ============  ============
``in_``                 1.970        1.736        2.390         2.155
``s1_``                 0.096        0.109        0.853         0.865
``s2_``                 3.790        3.523        4.546         4.279
``s3_``                 0.856        0.840        1.612         1.596
``s4_``                 0.506        -0.014       1.263         0.742
``s5_``                 1.958        2.365        2.714         3.121
``s8_``                 1.416        1.601        2.172         2.357
``s9_``                 1.706        0.847        2.462         1.603
``s10_``                1.258        0.886        2.014         1.642
``s11_``                1.871        1.569        2.627         2.325
``s12_``                0.978        0.802        1.735         1.558
``s13_``                0.403        -0.571       1.160         0.185
``s14_``                1.952        3.535        2.708         4.291
configuration copies    3.435        3.423        4.191         4.179
other core registers    0.458        0.044        0.605         0.191
AXI domain              1.819        1.636        2.575         2.393
output ports            1.617        2.161        1.992         2.535
scan pins               0.350        0.000        0.497         0.147
scan outputs            0.375        0.401        0.522         0.548
======================  ===========  ===========  ============  ============

``s1_``, the bank read into the link capture, is the worst group at the grade. It has no logic: ``B_DOUT`` is valid
6.908 ns after the bank's clock at the slow corner with the derate, and the read registers' clocks follow their
banks by 0.05 ns or more. The other core registers' worst endpoint is ``core_rst_q``, behind the reset port's
budget.

Padding of the reset and scan ports (``make port-paths``, flow's SPEF scaled as sign-off scales it), fast corner
hold and slow corner setup at the grade: ``core_rst_n`` and the seven core scan inputs keep one
``sg13g2_dlygate4sd1_1`` or ``sd2_1``, hold +0.05 to +0.09 ns, and every port register lies within 0.04 ns of its
clock's mean arrival at both corners (sign-off's own item allows 0.5 ns with banks in the block).

Core tree (``make clock-report``), insertion midway between early and late arrival, in ns:

================================  =====================  =====================
Group, slow / fast                Release 3.0            Release 2.1
================================  =====================  =====================
balanced group, skew              0.124 / 0.081          0.090 / 0.074
other core registers, mean        1.436 / 0.614          1.323 / 0.618
read registers, mean              1.703 / 0.719          1.590 / 0.717
link inputs, mean and skew        1.444, 0.073 / 0.626   1.328, 0.058 / 0.617
trigger outputs, mean and skew    1.441, 0.022 / 0.612   1.327, 0.061 / 0.625
AXI ports, mean and skew          0.605, 0.115 / 0.257   0.669, 0.104 / 0.287
================================  =====================  =====================

The core tree is 0.11 ns later at the slow corner than in release 2.1, because the balance brings the early leaves up
to the gated branches; at the fast corner it is where it was. The ``axi_clk`` tree, which the balance leaves alone,
is 0.06 ns earlier at slow.

Utilization of the channels as the floorplan check counts it (``make channel-report``), spares included. Global
routing accepts no overflow in this flow, and every stage ended with none:

=============  ===========  ===========  ============  =======
Stage          X channel    Y channel    logic column  overall
=============  ===========  ===========  ============  =======
placed         70.9%        70.0%        69.4%         69.9%
clock tree     74.9%        74.8%        70.9%         72.7%
global route   78.8%        78.6%        73.8%         76.1%
routed         79.7%        79.7%        75.0%         77.2%
=============  ===========  ===========  ============  =======

The check's 75% bound applies to the placed design, which keeps it. The routed channels hold 4 points more than in
release 2.1 (75.6% and 75.4%), most of it from the global-route stage's timing repair at the grade, and routed with no
violation.

Sign-off
--------

``signoff run signoff/pzr_grade.toml --record`` (run grade_record) and ``signoff run signoff/pzr.toml --record`` (run
pzr_record) on the layout of grade_route6, side by side at seven cores each, gave SIGNOFF PASS pzr-grade and SIGNOFF
PASS pzr, 29 checks each, in 26 minutes, and wrote their figures to ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1546 s
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1524 s
    SIGNOFF PASS pzr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The product's margin: its worst setup slack at 120.24 MHz is +0.466 ns in sign-off. At 132.26 MHz sign-off gives
+0.058 ns; timed from the hand-off netlist and SPEF (``make margin``) the grade keeps +0.097 ns as handed over and
+0.080 ns with the SPEF's capacitance scaled by 1.12, both on the bank read into ``u_link_capture.s1_data[47]``, and
the product keeps +0.451 and +0.433 ns.

Release 3.0 against release 2.1
-------------------------------

Sign-off figures of release 2.1 are those of run eco2_record (``pzr-eco2`` in ``runs/signoff.csv``); release 2.1 was
never signed off at the grade, where its flow timing misses by 0.571 ns (``s13_``).

=======================================  =========================  =========================
Figure                                   Release 3.0                Release 2.1
=======================================  =========================  =========================
setup, slow, 120.24 MHz                  +0.466 ns                  +0.193 ns
setup, slow, 132.26 MHz                  +0.058 ns                  -0.571 ns (flow)
setup, fast, 120.24 / 132.26 MHz         +0.998 / +0.851 ns         (not recorded)
hold, fast / slow                        +0.101 / +0.299 ns         +0.121 / +0.375 ns
core tree skew, slow / fast              0.124 / 0.081 ns           0.090 / 0.074 ns
core insertion, slow / fast (mean)       1.436 / 0.614 ns           1.323 / 0.618 ns
clock slew at a register, typical        127.2 ps                   (within 150 ps)
cells placed (sign-off count)            27,537                     (not recorded)
netlist instances, flops, delay cells    27,545, 2,843, 839         25,860, 2,840, 889
synthesized cells                        19,473                     19,496
spares                                   1,221 in 37 clusters,      1,221 in 37 clusters,
                                         0 in use                   23 in use
cell area                                414,866 um2                396,626 um2
utilization, routed channels X / Y       79.7% / 79.7%              75.6% / 75.4%
wire length                              1,525,504 um               1,488,520 um
power, workload, 120.24 / 132.26 MHz     96.0 / 105.6 mW            95.3 mW (120.24 MHz)
IR drop, worst rail, 120.24 / 132.26     0.134% / 0.148%            0.084%
=======================================  =========================  =========================

Power rises by 9.6 mW at the grade, 7.6 mW of it in the banks and 0.5 mW in the clock tree. The static drop is
measured by sign-off at each configuration's clock; it stays far inside the 3% share of the block.

What was not done
-----------------

No RTL change was made, because no placed report at the grade named a path; the expected moves of classifier logic
into ``s14_`` were not needed, and ``s14_`` still loads the word or its idle zeros as before. No ECO stage on the
routed database was needed, since sign-off found no violation at either clock; the metal-fix method stays rehearsed
on the layout (``make metal-fix-rehearsal``). The grade's sign-off and the product's ran side by side rather than one
after the other; ``make signoff`` then rebuilt the same layout in a fresh clone and ran them one after the other,
with every recorded figure matched (run release_3.0, record *Release 3.0*).
