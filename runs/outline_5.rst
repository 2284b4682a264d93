Release 5.0, an outline sized for the memory test
=================================================

Release 5.0 is the RTL, function, clocks, constraints and pin list of release 4.0 in an outline sized at the
specification's starting utilization of 52%, with a designed ``scan_en`` tree (*Warkworth-PZR specification*, Release
5.0 and Scan enable tree). This record gives the runs that decided it, in order, and sets release 5.0 beside release
4.0. Slack is in ns at the slow corner (1.08 V, 125 C) with 5% OCV unless a corner is named. Layouts ran at eight
threads; each sign-off run ran alone at eight cores.

Figures of release 4.0 come from its records (runs mt_route6, mt_pzr_record and mt_grade_record, *Release 4.0, the
memory test*) and, where a figure was not recorded, from its layout rebuilt by ``make signoff`` in a fresh clone of
commit 152296f outside the project tree (run rel40_rebuild). That rebuild passed, and its ``10_final.def`` equals
byte for byte that of the release 4.0 run. Its hand-off is the reference of ``make compare-views`` below.

Outline, derived and placed
---------------------------

The specification derives a die of 1,729.44 x 1,158.78 um from 312,101 um2 of synthesized cells at 52%, with the
channels in whole rows: the X channel holds 26 rows and the Y channel 25. The floorplan check counts 600,378 um2 free
and a starting utilization of 51.98% (``ok utilization: start 52.0% (synthesized cells 312101 of 600378 um2 free,
die 1729.44 x 1158.78 um)``). Utilization of the rows by region at every stage (``make channel-report``; the check's
75% bound applies to the placed design only), release 5.0 (run r50_final) beside release 4.0 (run rel40_rebuild,
read by the same check):

=========  ===============  ===============  ===============  ===============  ===============  ===============
Stage      X channel, 5.0   X channel, 4.0   Y channel, 5.0   Y channel, 4.0   column, 5.0      column, 4.0
=========  ===============  ===============  ===============  ===============  ===============  ===============
rows       138,698 um2      128,029 um2      133,363 um2      122,694 um2      305,947 um2      286,770 um2
6_placed   69.9%            72.8%            69.6%            72.2%            66.7%            72.8%
7_cts      73.0%            76.4%            73.6%            76.8%            68.1%            74.3%
8_grt      74.4%            77.7%            75.3%            77.9%            68.3%            74.7%
9_route    75.9%            78.5%            77.0%            78.9%            69.1%            75.9%
10_final   75.9%            78.5%            77.0%            78.9%            69.1%            75.9%
=========  ===============  ===============  ===============  ===============  ===============  ===============

The outline alone placed the regions at 68.4%, 68.0% and 68.2% (run r50_gates), within a point of the plan's 67.2%,
66.4% and 68.2%, which counted release 4.0's cells. The half-density strip at the column's west edge (run r50_final)
moves about 1.5 points of cells from the column into the channels' east ends. The clock tree stage adds 3 to 4
points in the channels, most of it hold padding of the bank inputs, so the X channel routes at 75.9%, not the 73%
that the plan hoped for, and 2.6 points under release 4.0.

Pins
----

``make check-pins`` holds every pin of the hand-off abstract to release 4.0's list (``tests/release_4.0/pins.txt``,
written from the abstract of the rebuild of 152296f, equal to release 1.2's list but for its header) and to its
group's span::

    pin check: all 427 pins of build/handoff/pzr.lef as in tests/release_4.0/pins.txt, the 425 edge pins in order
    and within the spans of tests/release_4.0/spans.txt
    FAIL pins: core_clk at 1367.840 um lies outside the span of south, 1428.98 to 1709.44 um
    FAIL pins: order along the south edge differs at 2 places, first at place 18: axi_rst_n where axi_clk was
    check-pins rejects the pin outside its span and the swapped pins, as it must

Each group stretches over its longer span: ``link4_data[0]`` and ``scan_in[6]`` stay, ``link7_data[31]`` moves
+7.56 um, ``link3_data[31]`` +14.70 um, the trigger word +7.14 to +7.56 um and ``s_axi_rresp[1]`` +12.96 um
(``doc/pin_table.rst``, from both abstracts by ``make pin-table``). A first span table for the check gave the X links'
upper end as 922.01 um, one micron short of the floorplan's 923.01 um, and failed ``link3_data[31]`` at 922.74 um;
the table and the specification give 923.01 um.

Supply grid
-----------

With the regular TopMetal1 straps (VSS from 21.28 um, VDD from 59.08 um, pitch 75.6 um) four groups of rail ends lie
more than half a pitch from a strap of their own net on the rail. The grid stage finds them by query and adds one
strap of that net just inside each::

    grid: VDD rails end at 1721.76 um (east side) 75.1 um from a strap of their net; strap added at 1718.66 um
    grid: VDD rails end at 7.68 um (west side) 51.4 um from a strap of their net; strap added at 10.78 um
    grid: VSS rails end at 1419.36 um (west side) 38.3 um from a strap of their net; strap added at 1430.14 um
    grid: VSS rails end at 1521.60 um (east side) 63.9 um from a strap of their net; strap added at 1518.50 um

A first try placed the VSS strap 3.3 um from the VDD strap at 1,419.88 um, and the grid builder dropped it without a
message, so an added strap keeps 8 um clear of the others. The floorplan check now holds every rail end
(``ok grid: every one of 606 rail ends within half a strap pitch (VDD 75.60 VSS 75.60) of a strap of its net``), and
its failing case takes the west VDD strap out (``FAIL grid: 26 rail ends beyond half a strap pitch, such as {VDD rail
at y 910.98 ends at x 7.68, 51.4 um from a strap}``).

Sign-off's static drop, with ideal supplies at the TopMetal1 pins (runs r50_pzr_record and r50_grade_record, ir):

==========  ====================  ====================  =====================================================
Rail        120.24 MHz            132.26 MHz            worst node
==========  ====================  ====================  =====================================================
VDD         0.885 mV (0.074%)     0.974 mV (0.081%)     ``u_peak_finder.s2_data[79]`` at (316.9, 820.8) um, on
                                                        the X channel's second rail, 31.0 um from the VDD strap
                                                        at 285.88 um
VSS         0.839 mV (0.070%)     0.923 mV (0.077%)     ``rebuffer3482`` at (342.4, 249.2) um, on the Y
                                                        channel's lowest rails, 18.7 um from the VSS strap at
                                                        323.68 um
==========  ====================  ====================  =====================================================

The worst nodes now lie between straps in the channels, not at a rail's dead end as in release 3.0 (51 um from its
strap, 1.61 mV).

Scan enable tree
----------------

In release 4.0, timing-driven placement and the repair built ``scan_en`` into 564 cells (370 ``buf_1``, 40
``buf_2``, 3 ``buf_4``, 150 inverters and a hold delay cell at the pin), 2 to 31 cells deep. In release 5.0 the repair
stage first removes the 541 buffers and inverters that placement put on the net, then builds the tree of the
specification: 437 buffers, with every flip-flop of a channel or the column five buffers from the pin, the
``axi_clk`` flip-flops four and the clock gates three (``make scan-enable-report``, run r50_final, against the same
report on rel40_rebuild)::

    release 4.0  scan enable: core_clk slow late  2835 sinks, delay 0.437 to 10.106 ns, setup arc 9.386 ns
    release 4.0  scan enable: core_clk slow early 2835 sinks, delay 0.385 to 8.062 ns, hold arc 0.505 ns
    release 4.0  scan enable: axi_clk  slow late   166 sinks, delay 0.437 to 7.151 ns, setup arc 7.414 ns
    release 5.0  scan enable: core_clk slow late  2835 sinks, delay 0.673 to 1.176 ns, setup arc 0.621 ns
    release 5.0  scan enable: core_clk slow early 2835 sinks, delay 0.604 to 1.002 ns, hold arc 0.541 ns
    release 5.0  scan enable: axi_clk  slow late   166 sinks, delay 0.468 to 0.682 ns, setup arc 0.493 ns
    release 5.0  scan enable: axi_clk  slow early  166 sinks, delay 0.411 to 0.578 ns, hold arc 0.149 ns

The report takes the arcs as a view does, and its figures equal those of the hand-off views that ``make
compare-views`` reads (``scan_en, setup slow 9.386 -> 0.621``, ``hold slow 0.505 -> 0.541``). The tree's input
capacitance rises from 4.4 to 20.1 fF at slow, that of the root ``sg13g2_buf_16``. Shift-mode hold at sign-off keeps
+0.105 ns at fast, the design's worst hold, on another path, and shift setup +29.8 ns.

Layouts in order
----------------

r50_base
   The new outline and grid with release 4.0's flow. At the grade +0.096 ns, hold +0.056 ns at fast, core tree 0.105
   and 0.143 ns. Global routing left one gcell edge over its adjusted capacity, at (1411, 792) um beside the X south
   bank's corner at the column's west edge.

r50_tree
   The designed tree. The hold repair of the tree stage resized the Y channel's region buffer, whose instance was
   free though its net was not, to a delay cell that took 1.17 ns with a slew of 0.97 ns. With the instances kept
   out of the repairs as well, the setup arc to ``core_clk`` was 1.415 ns: a ``buf_1`` of hold padding at the pin,
   a leaf of eight scattered sinks driving 0.227 pF, and the memory test's stage clock gate, clocked at 0.378 ns,
   fed five buffers deep. At the grade +0.112 ns.

r50_gates
   Clock gates on leaves of their own under the region buffers, and each buffer sized by the span of its loads. The
   setup arc fell to 1.098 ns (``axi_clk`` 1.055 ns), hold 0.270 ns; at the grade +0.111 ns. One gcell edge was left
   over its adjusted capacity, at (1418, 353) um beside the Y north bank's corner. 84 nets crossed that row between
   1,404 and 1,440 um, most of them the Y channel's selection outputs, the link capture's pointers and the test
   channel's addresses on their way from the channels' east ends into the column. Congestion-driven global
   placement gave the same layout, and more rounds of the router or keeping wires to the tracks left the same edge.

r50_mouth
   A strip 21.6 um wide along the column's west edge between the channels, placed at half density. At the grade
   +0.135 ns; the edge over capacity moved to (1411, 922) um, beside the X north bank's corner above the strip.

r50_final
   The strip as high as the banks. No gcell edge over its adjusted capacity after the last global route (the stage
   now clears the router's markers before that route and counts those left: 0), no router violation, no antenna
   violation. At the grade +0.108 ns, hold +0.062 ns at fast, core tree 0.122 and 0.107 ns. The ECO stage changed
   six paddings of the reset and scan ports and routed their 12 nets again, and its second round found nothing.

r50_narrow
   The strip 14.4 um wide: two edges over their adjusted capacity, so the strip stays at 21.6 um.

r50_grade_record, r50_pzr_record
   ``signoff run signoff/pzr_grade.toml --record`` and then ``signoff/pzr.toml --record`` on r50_final, 12 minutes
   each::

       SIGNOFF PASS pzr-grade: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       SIGNOFF PASS pzr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The grade's worst path is the read of bank 6 into ``u_link_capture.s1_data[196]`` (+0.072 ns): the bank's clock to
output takes 6.94 ns of the 7.56 ns period, and the read register, behind its delay cell, is clocked 0.006 ns ahead of
the bank once the derates are applied (0.05 ns after it without them), against +0.100 ns in release 4.0 with a
larger lead. From the hand-off views the margin is +0.475 ns at 120.24 MHz and +0.108 ns at 132.26 MHz, and +0.459
and +0.104 ns with their capacitance scaled by 1.12 (``make margin``).

Release 5.0 against release 4.0
-------------------------------

Sign-off figures are those of runs r50_pzr_record and r50_grade_record against mt_pzr_record and mt_grade_record;
flow figures are those of r50_final against rel40_rebuild.

=======================================  =========================  =========================
Figure                                   Release 5.0                Release 4.0
=======================================  =========================  =========================
die                                      1,729.44 x 1,158.78 um     1,716.48 x 1,144.08 um
start utilization (floorplan check)      52.0%                      55.7%
setup, slow, 120.24 MHz (sign-off)       +0.518 ns                  +0.524 ns
setup, slow, 132.26 MHz (sign-off)       +0.072 ns                  +0.100 ns
setup, fast, 120.24 / 132.26 MHz         +1.030 / +0.883 ns         +1.009 / +0.862 ns
hold, fast / slow (both clocks)          +0.105 / +0.283 ns         +0.070 / +0.236 ns
core tree skew, slow / fast              0.122 / 0.107 ns           0.143 / 0.118 ns
core tree insertion, slow                1.216 to 1.338 ns          1.254 to 1.397 ns
core tree insertion, fast                0.493 to 0.600 ns          0.518 to 0.636 ns
clock slew at registers, typical         135.2 ps                   125.7 ps
synthesized cells (sign-off)             20,600                     20,600
routed cells, spares included            27,058                     27,096
spare cells and ties                     1,023 in 31 clusters       1,023 in 31 clusters
scan enable tree                         437 buffers                564 cells
delay cells, all / ahead of bank inputs  828 / 223                  775 / 205
cell area, routed                        419,493 um2                415,146 um2
wire length                              1.645 m                    1.590 m
power, workload, 120.24 / 132.26 MHz     96.2 / 105.9 mW            96.1 / 105.7 mW
power of a memory test run (flow)        60.0 / 66.0 mW             59.7 / 65.6 mW
static drop, worse rail, both clocks     0.074% / 0.081%            0.098% / 0.108%
``scan_en`` setup arc, slow (views)      0.621 ns                   9.386 ns
``scan_en`` hold arc, slow (views)       0.541 ns                   0.505 ns
=======================================  =========================  =========================

Wire length grew by 3.5%, not the 1% that the plan estimated: the die is 1.5% wider and taller, the strip sends the
channels' traffic a little further into the column, and the tree's region nets run across whole channels.

Setup and hold at every stage, by one method for both layouts (``make stage-slack``), worst of ``core_clk`` in
functional mode, release 5.0 / release 4.0:

==========  ===================  ===================  ===================  ===================
Stage       setup slow, product  setup slow, grade    hold slow            hold fast
==========  ===================  ===================  ===================  ===================
6_placed    0.654 / 0.600        0.070 / 0.070        -0.504 / -0.503      -0.206 / -0.205
7_cts       0.089 / 0.480        -0.214 / -0.164      -0.159 / -0.289      -0.454 / -0.470
8_grt       0.296 / 0.367        -0.176 / -0.073      -0.158 / 0.015       -0.430 / -0.339
9_route     0.364 / 0.387        0.108 / 0.109        0.277 / 0.206        0.089 / 0.054
10_final    0.363 / 0.387        0.108 / 0.109        0.221 / 0.206        0.062 / 0.054
==========  ===================  ===================  ===================  ===================

Stages before the clock tree are timed with ideal clocks, stages before routing with parasitics from placement. The
stage tables (``runs/stage_table_grade.rst``, ``runs/stage_table.rst``) were regenerated from r50_final.

.. image:: release_5.0.png
   :alt: layout of release 5.0, with the spare clusters in orange and the scan enable tree's buffers in cyan

The picture shows the banks in blue, the cells in grey, the 31 spare clusters in orange and the 437 buffers of the
scan enable tree in cyan. The half-density strip shows as the lighter band at the logic column's west edge.

What failed or was not checked
------------------------------

* Congestion-driven global placement changed nothing, and the router's own options left the edge over capacity; the
  strip is a placement fix for a wiring demand, at the cost of 1.5 points in the channels.
* The plan's wire-length estimate (about 1% longer) was missed: 3.5%.
* The grade's setup slack fell from +0.100 to +0.072 ns. Its margin rests, as in 4.0, on the bank's clock-to-output
  and the read registers' lead over their bank.
* ``scan_en``'s arcs are taken from the views and the report at the slow and fast corners; no chip-level timing of the
  enable into the block was run.
* The regions place about 1.5 points apart; the strip's share of the column was not optimized beyond the two widths
  tried.
