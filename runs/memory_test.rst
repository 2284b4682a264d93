Release 4.0, the memory test
============================

Release 4.0 is release 3.0 with a memory built-in self-test: the memory test unit ``u_memory_test`` beside the AXI
registers and one test channel a plane, ``u_test_x`` for banks 0 to 3 and ``u_test_y`` for banks 4 to 7, which run
March C- over two data backgrounds on all eight banks through their functional ports (*Warkworth-PZR
specification*, Memory test). The outline, bank places and orientations, channels, keep-out, grid and pins are those
of release 3.0, and the layout is built at the speed grade as in 3.0. This record gives the runs that decided the
release, in order, and sets release 4.0 beside release 3.0. Slack is in ns at the slow corner (1.08 V, 125 C) with 5%
OCV unless a corner is named. Layouts ran at eight threads; each sign-off run ran alone at eight cores.

Figures of release 3.0 come from its records (runs grade_route6, pzr_record and grade_record, *Release 3.0, the speed
grade*) and, where a figure was not recorded, from its layout rebuilt from commit 18826ac in a worktree of its own
(run rel30_rebuild). That rebuild reproduces both committed stage tables of release 3.0 (``make stage-table``:
"runs/stage_table_grade.rst runs/stage_table.rst match build/pnr/10_final.odb") and gives the hand-off that ``make
compare-views`` reads.

Channel share, derived and placed
---------------------------------

*Warkworth-PZR specification*, Share of the channels, derives one channel's share of the test in its compact forms
as 295 cells and 4,968 um2, and from it about 73.7% (X) and 72.8% (Y) placed once three spare clusters of each
channel are removed. The placed design of release 4.0 (run mt_route6, ``make channel-report``), beside release 3.0
(run rel30_rebuild) and the synthesis by unit (``make synth-units``, which counts cells by the instance they belong
to after optimisation across the units' borders):

==============================================  ================  ================  ==================
Figure                                          X channel         Y channel         logic column
==============================================  ================  ================  ==================
derived share of the test (one channel)         4,968 um2         4,968 um2         (unit not derived)
synthesized, test channel / unit                2,419 um2         2,435 um2         5,952 um2 (unit)
rows                                            128,029 um2       122,694 um2       286,770 um2
placed cells, release 3.0, with spares          90,725 (70.9%)    85,906 (70.0%)    198,956 (69.4%)
spares, release 3.0                             4,482             4,482             7,619
placed cells, release 4.0, with spares          93,173 (72.8%)    88,604 (72.2%)    208,663 (72.8%)
spares, release 4.0                             3,137             3,137             7,619
growth of the function's cells, 3.0 to 4.0      +3,793 um2        +4,043 um2        +9,707 um2
==============================================  ================  ================  ==================

The placed channels stay under the floorplan check's 75% with 2.2 and 2.8 points left, within a point of the
derivation's 73.7% and 72.8%. Each channel grew by less than the derived 4,968 um2: synthesis puts 139 and 141 cells
into the channels' own modules against the derivation's 295, because the write-data gates and part of the address
selects merge with the logic around them, and the repairs add buffers and hold padding that the derivation only
estimates. The logic column grew by 9,707 um2, the unit's 5,952 um2 and the buffers of its broadcast nets.

The same check at every stage (``make channel-report``), with spares:

===========  ==================  ==================  ==================  ==================
Stage        X channel 3.0/4.0   Y channel 3.0/4.0   logic column        overall
===========  ==================  ==================  ==================  ==================
placed       70.9% / 72.8%       70.0% / 72.2%       69.4% / 72.8%       69.9% / 72.6%
clock tree   74.9% / 76.4%       74.8% / 76.8%       70.9% / 74.3%       72.7% / 75.3%
global       78.8% / 77.7%       78.6% / 77.9%       73.8% / 74.7%       76.1% / 76.1%
routed       79.7% / 78.5%       79.7% / 78.9%       75.0% / 75.9%       77.2% / 77.2%
final        79.7% / 78.5%       79.7% / 78.9%       75.0% / 75.9%       77.2% / 77.2%
===========  ==================  ==================  ==================  ==================

The check judges the placed design alone; the later stages add the clock trees, repair buffers and hold padding,
which 3.0 added too, and release 4.0's routed channels hold 0.8 to 1.2 points less than 3.0's, since they carry six
fewer spare clusters and fewer hold delay cells ahead of the bank inputs (205 against 282).

The seven clusters left in each channel could not stay at seven of their ten old places: kept there, the farthest
logic cell stood 147 to 153 um from its nearest spare of one type, over the spare check's 150 um. Re-spaced, four at a
pitch of 235 um in the channel's west two thirds and three at 155 um in its east third, the final layout keeps every
type within 123 to 149 um (``make check-spares``; ``buf_4`` is the farthest, 149 um from the west-edge input buffer
of link 1), and the reserve beside the AXI registers holds 20 unused flip-flops within 150 um, 8 of them on
``axi_clk``.

Layouts and fixes, in order
---------------------------

mt_route1, the first layout
   The RTL of the memory test synthesized to 20,871 cells at the grade (``make synth``). Placed, the channels held
   72.7% each, and the flow's final report gave +0.022 ns at 132.26 MHz and +0.063 ns of hold at the fast corner,
   with the core tree within 0.136 ns (slow) and 0.098 ns (fast). Its sign-off at the grade (run mt_first_grade)
   passed 28 checks and failed one, clocks::

       fail slew/func/typ_1p20V_25C: 162.68 ps (at most 150), u_link_capture.s1_data[181]$_DFF_P_/CLK; 7 of 2944 pins over

   Cause: the seven read registers ``s1_data[181:187]`` of bank 5 sat behind one ``sg13g2_dlygate4sd1_1``, the delay
   cell that keeps read registers behind their bank's clock, whose weak output drove all seven clock pins. Fix 1: a
   read-clock delay cell drives at most four clock pins (``flow/bank_clocks.tcl``).

mt_route2
   With the cells split, those registers were clocked earlier: the read registers of bank 5 followed their bank by
   only 0.021 ns after routing, and the bank read into ``s1_data[187]`` missed setup at the grade by 0.027 ns, with
   the bank's clock-to-output of 6.961 ns at the slow corner. Fix 2: the route stage, on its first extraction, gives a
   delay cell to every read register less than 0.08 ns behind its bank, where it took 0.05 ns before
   (``flow/detail_route.tcl``).

mt_route3
   The read registers then followed their banks by 0.039 ns or more, and the flow's worst path became
   ``scan_out[6]``: -0.025 ns at the grade behind ``output4627``, the port's output buffer, which a hold repair had
   grown into a ``sg13g2_dlygate4sd3_1`` (0.719 ns) although the port then kept 0.289 ns of hold; bank 3's read
   registers missed by 0.001 ns. Fix 3: a scripted ECO stage, ``9_eco`` (``flow/eco.tcl``), on the routed database:
   in two rounds on extracted wires it gives a delay cell to read registers less than 0.05 ns behind their bank, pads
   the reset and scan ports to their own hold margin, and steps an output port's delay cell down the padding ladder
   where the port misses setup while both corners keep the hold margin; only the touched nets are routed again. Each
   round reads the constraints again after extraction, since the ports are timed from the register nearest the core
   tree's mean arrival, which the new cells can change.

mt_route4
   The ECO stage placed 11 read-register delay cells and padded two ports, routing 26 nets again; no port needed
   trimming once the mean arrival had moved. The flow gave +0.003 ns at the grade, and sign-off's slack, clocks and
   electrical checks (runs mt_slack4_grade and mt_slack4) passed: +0.034 ns setup and +0.091 ns hold at
   132.26 MHz, +0.319 ns at 120.24 MHz. The finish stage, however, reported a hold miss of 0.032 ns at
   ``scan_out[1]``: it read the constraints before extraction and so timed the ports from another register than
   sign-off. Fix 4: the finish stage reads the constraints again after extraction (``flow/finish.tcl``).

mt_route5
   Same DEF as mt_route4; the finish report gave +0.057 ns of hold at the fast corner. Both sign-offs on it passed
   (29 checks each: +0.034 ns at the grade with 106.0 mW, +0.319 ns at 120.24 MHz with 96.4 mW). The reset
   simulation of its routed netlist failed, however (``make reset-sim`` with ``RESET_SOURCES`` the routed netlist):
   with the core reset first, BIST_STATUS and BIST_FAIL read unknown after both resets and ``trig_valid`` was
   unknown. Cause (finding B6 in *Warkworth-PZR design review*): while the AXI registers had not yet been reset, the
   memory test took ``start_req`` from their unknown state; the RTL simulation had passed only because an unknown
   condition takes the ``else`` branch there, and on silicon a run could start by itself. Fix 5, in the RTL: START is
   armed by a write address handshake and disarmed by a core reset in the AXI registers, the core sees the request
   only while it is armed, and a disarmed request is answered SLVERR by the AXI side. The model and the case
   ``bist_reset`` follow it; no other case changes.

mt_route_pad, a trial that was not kept
   To pad the banks' broadcast inputs at their roots, a step before the clock tree stage's hold repair padded each
   net that drives two or more bank pins by as much as its least padded pin needed. On the placed design with its
   tree, the four pins of every address select differed by up to 0.5 ns of hold slack (for example -0.341 to
   +0.176 ns at ``_18800_``, ``B_ADDR[8]`` of the Y channel), so no root but the Y channel's write enable could take
   a cell without over-padding a pin, and the finish stage then stopped on a core tree skew of 0.153 ns. The step was
   removed; the repair already pads at the root where every branch needs it. ``make bank-roots`` now reports the
   padding of every broadcast net.

mt_route6, the release 4.0 layout
   The RTL with Fix 5 synthesized to 20,600 cells (sign-off's count). The flow gave +0.109 ns at the grade and
   +0.054 ns of hold at the fast corner, with the core tree within 0.143 ns (slow) and 0.118 ns (fast); the ECO stage
   found nothing to change in either round, and the router left no violation. The reset simulation of the routed
   netlist passes in both orders, and the scan shift simulation shifts all 8 chains (2,945 flip-flops, spares and
   the memory test's included). ``make bank-roots``: of the 40 broadcast nets, 15 carry
   delay cells on their trunk (one or two each) and 9 address selects carry 17 on their branches.

The core tree's skew on the final layout (``make clock-report``), registers and bank clock pins with the read
registers aside, is 0.143 ns at slow (1.254 to 1.397 ns) and 0.118 ns at fast (0.518 to 0.636 ns), under the
0.15 ns that the finish stage holds at both corners; release 3.0 had 0.124 and 0.081 ns. The clock slew at the
registers is at most 125.7 ps at the typical corner (sign-off, clocks).

Sign-off
--------

``signoff run signoff/pzr_grade.toml --record`` (run mt_grade_record, 12 minutes) and then ``signoff run
signoff/pzr.toml --record`` (run mt_pzr_record, 12 minutes) on the layout of mt_route6 gave SIGNOFF PASS for both,
29 checks each, and wrote their figures to ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 707 s
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 703 s
    SIGNOFF PASS pzr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At 132.26 MHz the worst setup is the bank read into ``s1_data[120]`` (+0.100 ns); at 120.24 MHz it is the scan
input ``scan_in[5]`` into its chain head, the memory test's ``bist_bank_fail[3]`` (+0.524 ns). The worst hold,
+0.070 ns at the fast corner at both clocks, is ``core_rst_n`` into its port register, which keeps the ports' own
margin of 0.05 ns. Timed from the hand-off views (``make margin``): at the grade +0.109 ns as handed over and
+0.089 ns with the SPEF's capacitance scaled by 1.12 (the bank read into ``s1_data[133]``); at 120.24 MHz +0.506 and
+0.495 ns (the memory test's ``bist_bank_fail[1]`` to ``scan_out[5]``).

Power of a memory test run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make memory-test-power`` simulates the routed netlist from the hand-off in a window of 2,048 core cycles of
random traffic, once alone and once 3,000 cycles inside a run, at each clock, and reads the activity with the hand-off's
slow SPEF and the typical Liberty as sign-off counts power. These are flow estimates, not sign-off's figures:

==================  ===============  ===============
Window              120.24 MHz       132.26 MHz
==================  ===============  ===============
traffic alone       104.0 mW         114.0 mW
inside a run        59.7 mW          65.6 mW
==================  ===============  ===============

A run draws less than traffic: every crossing is invalid while the test drives the banks, so the pipeline's gated
registers stop, and each bank makes one access an edge where the function makes two. The traffic window draws more
than sign-off's workload (96.1 mW), since its random strips give more peaks a crossing.

Static drop and its cause
~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop rose from 0.084% in release 2.1 to 0.134% in release 3.0 at 120.24 MHz with 0.7 mW more power. The
drop report of sign-off, run again on the rebuilt layout of release 3.0 (``signoff run signoff/pzr.toml --only ir``,
run ir30), gives its worst node on the VDD rail: ``input4085``, the input buffer of a link at (9.80, 813.02) on
Metal1, at the west dead end of the X channel's VDD rail at y = 812.70, which the first VDD strap reaches only at
x = 59.08. It drops 1.61 mV. Along that rail the voltage steps by 0.57 mV at x = 56.655 to 56.660, across a 5 nm
overlap between the VDD pins of ``hold5946`` and ``u_link_capture.s1_data[65]``, which the solver takes as a
segment of about 24 ohm carrying the 23.4 uA of the dead end: the cells west of it reach the grid through that
overlap. Without the step the node would drop about 1.04 mV, within a few percent of release 2.1's 1.01 mV on VSS.
The drop thus comes from two cells' pin geometry at one place, not from the added power.

Release 4.0 has no such overlap at the rail's dead end. Its worst node is ``rebuffer1952`` at (1077.62, 812.25) on
Metal1 in the middle of the X channel's VDD rail: 1.18 mV (0.098%) at 120.24 MHz and 1.30 mV (0.108%) at
132.26 MHz, with 1.10 and 1.21 mV on VSS (runs mt_pzr_record and mt_grade_record, ir).

Release 4.0 against release 3.0
-------------------------------

Sign-off figures are those of runs mt_pzr_record and mt_grade_record against pzr_record and grade_record; flow
figures are those of mt_route6 against grade_route6 (rebuilt as rel30_rebuild).

=======================================  =========================  =========================
Figure                                   Release 4.0                Release 3.0
=======================================  =========================  =========================
setup, slow, 120.24 MHz (sign-off)       +0.524 ns                  +0.466 ns
setup, slow, 132.26 MHz (sign-off)       +0.100 ns                  +0.058 ns
setup, fast, 120.24 / 132.26 MHz         +1.009 / +0.862 ns         +0.998 / +0.851 ns
hold, fast / slow (both clocks)          +0.070 / +0.236 ns         +0.101 / +0.299 ns
core tree skew, slow / fast              0.143 / 0.118 ns           0.124 / 0.081 ns
core tree insertion, slow                1.254 to 1.397 ns          1.385 to 1.509 ns
core tree insertion, fast                0.518 to 0.636 ns          0.579 to 0.660 ns
clock slew at registers, typical         125.7 ps                   127.2 ps
synthesized cells (sign-off)             20,600                     19,473
placed / routed cells, spares included   25,071 / 27,096            24,209 / 27,537
spare cells and ties                     1,023 in 31 clusters       1,221 in 37 clusters
cell area, routed                        415,146 um2                414,866 um2
delay cells, all / ahead of bank inputs  775 / 205                  839 / 282
wire length                              1.590 m                    1.526 m
power, workload, 120.24 / 132.26 MHz     96.1 / 105.7 mW            96.0 / 105.6 mW
static drop VDD, 120.24 / 132.26 MHz     1.18 / 1.30 mV (0.098%,    1.61 / 1.77 mV (0.134%,
                                         0.108%)                    0.148%)
static drop VSS, 120.24 / 132.26 MHz     1.10 / 1.21 mV             1.08 / 1.19 mV
=======================================  =========================  =========================

The memory test adds 114 flip-flops (2,883 synthesized against 2,769), the START arming register among them, and 3
clock gates. Power on the workload rose by 0.1 mW at each clock, since the
unit and its channels are clock gated while no run is going. The hold at the fast corner falls from +0.101 to
+0.070 ns, both on the ports' own 0.05 ns margin (``scan_in`` into the chain heads in 3.0, ``core_rst_n`` in 4.0).

Setup and hold at every stage, by one method for both layouts (``make stage-slack``; stages before the clock tree
with ideal clocks, stages before routing with parasitics from placement, routed stages from extraction), worst of
``core_clk`` in functional mode, release 4.0 / release 3.0:

==========  ===================  ===================  ===================  ===================
Stage       setup slow, product  setup slow, grade    hold slow            hold fast
==========  ===================  ===================  ===================  ===================
placed      +0.600 / +0.597      +0.070 / +0.068      -0.503 / -0.624      -0.205 / -0.254
clock tree  +0.480 / +0.425      -0.164 / -0.182      -0.289 / +0.077      -0.470 / -0.269
global      +0.367 / +0.451      -0.073 / -0.220      +0.015 / +0.225      -0.339 / -0.280
routed      +0.387 / +0.451      +0.109 / +0.096      +0.206 / +0.256      +0.054 / +0.057
final       +0.387 / +0.451      +0.109 / +0.096      +0.206 / +0.256      +0.054 / +0.057
==========  ===================  ===================  ===================  ===================

Hold is the same at both clocks, and setup at the fast corner stays above +0.8 ns at every stage of both. Before
routing, this method's estimate misses both hold and the grade's setup, where the flow's own estimates on global
routes met them (the stages' logs: +0.038 ns setup and +0.056 ns hold at global route for 4.0, +0.060 and +0.051 ns
for 3.0). ``axi_clk`` keeps more than +1.5 ns of setup and +0.08 ns of hold at every stage of both.

The picture
-----------

.. image:: release_4.0.png
   :alt: layout of release 4.0

Banks in blue, cells in grey, the 31 spare clusters in orange, and the memory test's named cells (its flip-flops and
the cells that keep their names) in cyan (``make runs/release_4.0.png``): the unit's status and check registers at the
south end of the logic column beside the AXI registers; its position register, with the address registers of both
channels, at the east end of the Y channel, where the placer drew them toward one another; the force and
expected-value registers of each channel near its west end; and the X channel's comparison and fail bits in its east
third, the Y channel's at its east end.

What failed on the way
----------------------

* The first default mutant draw on the new sources (run mt_check_function) left two mutants of the test channels
  alive, since the fault cases never failed bank 0's odd bits nor read bank 6's bit 22 low; the fault cases were
  extended (*Mutant survivors*, Release 4.0).
* Keeping seven of the ten spare clusters of each channel at their old places left spares beyond the 150 um reach;
  they were re-spaced.
* mt_route1 failed sign-off on clock slew, mt_route2 and mt_route3 missed setup at the grade in the flow, and
  mt_route4's finish report showed a hold miss that sign-off did not (Fixes 1 to 4 above).
* The reset simulation of the routed netlist failed on mt_route5 (Fix 5, finding B6).
* The root padding of broadcast bank inputs (mt_route_pad) found nothing to pad without over-padding a branch and
  tripped the skew stop; it was not kept.
* The statement of B1 in the review says that word couplings toward the next address escape without the two-edge
  order; with an inverting coupling the overlapped order still finds it, later (element 4), and only the decoder
  fault escapes. The fix and its cases stand either way.

Weaknesses and what was not done
--------------------------------

* ``scan_en`` reaches its 2,945 flip-flops through a deep tree of small buffers, which the placement's repair builds
  under the flow's four-period budget, behind a hold delay cell at its port: its setup arc in the hand-off views is
  9.39 ns at the slow corner against 0.41 ns in release 3.0, and its input capacitance 4.4 fF against 53.5 fF. Shift
  at 25 MHz leaves 33.3 ns and sign-off passes in shift mode, but launch-off-shift at the functional clock is not
  possible with it. No tree was built for it by hand.
* The start utilization is 55.7% of the free area, against the 52% that sized the outline at the first RTL freeze,
  because release 4.0 keeps the outline and adds the memory test; it stands open in ``signoff/pending``.
* Nine address selects are padded on their branches, not at their roots (above); every bank input's padding lies on
  the net between its select and the pin.
* The power of a run is a flow estimate; sign-off measures power on the workload only.
* The two control survivors of the mutant draws (109, 110) are argued from the RTL and a probe, not proved.
