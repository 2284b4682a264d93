Release 6.0, the link spy
=========================

Release 6.0 adds the link spy to release 5.0: SPY_CONTROL, SPY_ADDRESS and SPY_DATA freeze the eight banks and read
any word over AXI4-Lite (*Warkworth-PZR specification*, Link spy). Outline, pins, grid, spare clusters, clocks,
constraints and limits are release 5.0's. This record gives the runs that decided the layout, in order, and sets
release 6.0 beside release 5.0. Slack is in ns at the slow corner (1.08 V, 125 C) with 5% OCV, at the grade
(132.26 MHz) unless a clock is named. Layouts ran at eight threads, experiments at five, and each sign-off run at
seven cores beside the other.

Figures of release 5.0 come from its records (runs r50_final, r50_pzr_record and r50_grade_record, *Release 5.0, an
outline sized for the memory test*) and, where a figure was not recorded, from its release run's layout in a clone of
commit b6d3870 outside the project tree (run release_5.0), read by the same scripts.

The spy's cells
---------------

Sign-off's synthesis gives the spy 5,691 um2 and 23 registers, which the specification derives (Size of the spy):
starting utilization 52.93%, 408 um2 under the floorplan check's 53.0%. In the routed layout (``make spy-cells``, run
r60_final) the spy's registers and kit rows, with the gates that feed nothing else, stand as follows. The registers
include the two stages' read enables of release 5.0, which became one a bank, and the cells include the buffers that
the repairs put on the spy's own nets::

    Region          Cells  Registers  Area (um2)
    X channel         188          2        1945
    Y channel         214          6        2259
    logic column      108         17        1909
    total             510         25        6113

The picture (``runs/release_6.0.png``) marks the named cells: each channel's AND row stands in the channel's east
half, where the selection of the east banks meets that of the west banks, and the NAND row with the read data
registers at the column's south end. Four of the X stage's registers and its address registers are placed in the Y
channel's east end beside the Y stage's, as in release 5.0.

Layouts in order
----------------

r60_first
   The first RTL, with the selections and the column's selection merged into the read data by synthesis. At the grade
   +0.085 ns, but the core tree 0.241 ns (finish stop) and 590 gcell edges over their adjusted capacity. The memory
   test unit, the status and configuration registers and the read data registers stood in the Y channel's west half
   (mean x 300 to 590 um against release 5.0's 1,478 to 1,661 um), and the half-perimeter wire after the global route
   stage's legalization was 1.653e6 um, 10% over release 5.0's 1.502e6 um.

r60_trace
   Placement alone of variants. Without the spy's words in the read data the units stayed in the column (placed
   1.446e6 um); without the pointer capture they moved as before. A fence of the column's south end for those units
   kept them but acted as an exclusive region: the pairing was pushed out of it and the core clock missed by 0.43 ns at
   placement, so it was dropped. Holding the read data registers at their pins left the units in the Y channel: the
   pull came through the read multiplexer, whose gates synthesis had merged with the spy's.

r60_read_join
   Kit cells that join the spy word to the read data at the register: the units came back to the column (placed
   1.552e6 um). Routed, 245 gcell edges were over, between the bank columns at x 600 to 700 um: synthesis paired bank
   3 with bank 4 in one gate, so every bit crossed between the channels through the 24 um gap between the bank
   columns. A kit row that ends each channel's selection inside the channel followed.

r60_cuts
   The register cuts of the specification (the START answer registers, the idle position register, ``frozen`` from
   the stage). Start 52.94%; 6 edges over (four below the keep-out's corner, one at the X channel's mouth, one in the
   gap); core tree 0.145 ns, but its insertion rose to 1.61 to 1.76 ns (release 5.0: 1.22 to 1.34 ns).

r60_pocket, r60_stages, r60_nand3, r60_pins
   A density cap in the pocket between the banks and the keep-out took the four edges there away, and the others
   moved. Holding the stage registers at the channels' east ends brought the tree's insertion back to 1.19 to 1.40 ns
   but left 7 edges over and 0.207 ns of skew. A NAND3 join that takes the two channels' words apart still found its
   cells drawn into the Y channel, and with the joins held at the read data pins 14 edges were over in the Y channel's
   middle (x 700 to 780 um). Congestion-driven placement gave the same layout, and the spy's words on Metal4 and
   Metal5 alone changed nothing there.

r60_pairs
   The cause in the Y channel: each channel's selection paired a west bank with an east bank, 0 with 1 and 2 with 3,
   so 64 read register bits crossed the channel's middle. Pairing the banks of one bank column, 0 with 2 and 1 with
   3, leaves 32 bits to cross: 1 edge over, core tree 0.105 ns, +0.082 ns, but the synthesized area 53.09%.

r60_area
   The selections enabled only while a spy read is answered, which needs no gate of the words at the read data, an
   AND row in the channels that gives the word inverted, the freeze register in the memory test unit (no gate of one
   register, whose leaf the tree's balance could not delay) and a clock gate a byte for SPY_ADDRESS: 52.93%. With the
   stage holds and the pocket cap still in, 7 edges over and 0.163 ns of skew after detailed routing, against 0.092 ns
   on the global routes: the input registers at the channels' west ends routed 80 ps later than estimated.

r60_eco
   A post-route balance in the ECO stage. Bringing every early leaf towards the latest (250 leaves) met the skew at
   0.116 ns but took the pairing-to-classifier path to +0.004 ns and, with a narrower window, -0.010 ns; a centre at
   the median could not bring the late leaves in. The stage now resizes the balancing buffer above a late leaf towards
   the median and delays an early leaf more than 120 ps before the latest only when its launched paths keep 50 ps of
   setup slack beyond the delay.

r60_free_stages and r60_final
   Without the stage holds (0 or 1 edge over with or without the pocket cap), and without the cap: no gcell edge over
   its adjusted capacity after the last global route, no router violation, core tree 0.114 ns (slow) and 0.088 ns
   (fast) after the ECO stage delayed 15 early leaves and trimmed 2, +0.096 ns at the grade and +0.503 ns at
   120.24 MHz, hold +0.053 ns at fast.

The global route was read at the column's west edge first, where the X channel's 32 words turn south at the channel's
mouth (x 1,411 to 1,433 um, y 785 to 806 um). Runs r60_cuts, r60_stages, r60_area and the earlier layouts of the
same structure left one to four edges over there; r60_final leaves none. The stage holds and the pocket cap are not
in the flow. The placement holds of the read data registers and their
NAND row, and the spy's words on Metal4 and Metal5, are.

Sign-off
--------

Both runs recorded their figures (``--record``) on the layout of r60_final::

    r60_pzr_record    SIGNOFF PASS pzr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    r60_grade_record  SIGNOFF PASS pzr-grade: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The grade's worst setup path is the bank 7 read into ``s1_data[247]``, +0.099 ns (release 5.0: bank 6, +0.072 ns).
As in release 5.0 it is the bank's clock-to-output of 6.95 ns with the read register clocked about level with its
bank once derates apply. The worst spy path, ``u_test_y.bist_read_enable[3]`` through the Y channel's selection and
the NAND row into ``s_axi_rdata[2]``, keeps +0.753 ns to ``axi_clk``.

6.0 against 5.0
---------------

Worst slack of every layout stage (``make stage-slack``, run r60_final beside the layout of the release 5.0 run):

==========  ======  =================================  =================================  =================================
Stage       Corner  Setup core / axi, 120.24 MHz       Setup core / axi, 132.26 MHz       Hold core / axi
==========  ======  =================================  =================================  =================================
6_placed    slow    0.552 / 2.741 (0.654 / 2.458)      0.069 / 1.985 (0.070 / 1.702)      -0.516 / 0.298 (-0.504 / 0.299)
6_placed    fast    1.034 / 5.624 (1.070 / 5.530)      0.887 / 4.867 (0.923 / 4.774)      -0.210 / 0.090 (-0.206 / 0.090)
7_cts       slow    0.418 / 1.979 (0.089 / 2.596)      -0.167 / 1.223 (-0.214 / 1.840)    0.138 / 0.266 (-0.159 / 0.172)
7_cts       fast    0.956 / 5.313 (0.843 / 5.625)      0.809 / 4.557 (0.696 / 4.869)      -0.043 / 0.087 (-0.454 / 0.043)
8_grt       slow    0.499 / 1.982 (0.296 / 2.596)      0.032 / 1.226 (-0.176 / 1.840)     0.158 / 0.159 (-0.158 / 0.276)
8_grt       fast    1.002 / 5.317 (0.920 / 5.625)      0.855 / 4.561 (0.773 / 4.869)      -0.008 / 0.046 (-0.430 / 0.079)
9_route     slow    0.482 / 1.674 (0.364 / 2.556)      0.096 / 0.918 (0.108 / 1.800)      0.216 / 0.187 (0.277 / 0.295)
9_route     fast    0.993 / 5.304 (0.951 / 5.640)      0.846 / 4.548 (0.804 / 4.884)      0.050 / 0.053 (0.089 / 0.090)
10_final    slow    0.503 / 1.674 (0.363 / 2.556)      0.096 / 0.918 (0.108 / 1.800)      0.204 / 0.187 (0.221 / 0.295)
10_final    fast    1.007 / 5.304 (0.950 / 5.640)      0.860 / 4.548 (0.803 / 4.884)      0.053 / 0.053 (0.062 / 0.090)
==========  ======  =================================  =================================  =================================

Release 5.0's figures are in parentheses; hold is the same at both clocks. The ``axi_clk`` setup slack falls by 0.9 ns
because the spy's words reach the read data registers from the channels in one core period.

===================================================  ===========================  ===========================
Figure                                               Release 6.0                  Release 5.0
===================================================  ===========================  ===========================
sign-off setup, 120.24 / 132.26 MHz                  +0.528 / +0.099 ns           +0.518 / +0.072 ns
sign-off hold                                        +0.078 ns                    +0.105 ns
core tree at slow / fast (finish stage)              0.114 / 0.088 ns             0.122 / 0.107 ns
synthesized cells, sign-off's count                  21,263                       20,600
synthesized cell area (flow)                         317,792 um2                  312,101 um2
routed standard cells with the banks, besides fill   28,043                       27,066
placed area of the cells (sign-off)                  429,993 um2                  419,493 um2
placed, X / Y / column                               71.6 / 70.4 / 68.4%          69.9 / 69.6 / 66.7%
routed, X / Y / column                               77.6 / 77.4 / 71.6%          75.9 / 77.0 / 69.1%
wire length (sign-off)                               1.779e6 um                   1.645e6 um
power on the workload, 120.24 / 132.26 MHz           96.5 / 106.2 mW              96.2 / 105.9 mW
power of a memory test run (flow estimate)           60.5 / 66.6 mW               60.0 / 66.0 mW
static drop VDD / VSS, 120.24 MHz                    1.04 / 0.90 mV (0.087%)      0.885 / 0.839 mV (0.074%)
static drop VDD / VSS, 132.26 MHz                    1.14 / 0.99 mV (0.095%)      0.974 / 0.923 mV (0.081%)
``scan_en`` arcs at slow, core_clk setup / hold      0.761 / 0.362 ns             0.621 / 0.541 ns
``scan_en`` arcs at slow, axi_clk setup / hold       0.880 / -0.194 ns            0.493 / 0.149 ns
bank broadcast padding, trunk / branch cells         32 / 8 of 38 roots           18 / 20 of 40 roots
===================================================  ===========================  ===========================

The worst static drop lies in the Y channel between straps, at ``rebuffer1921`` (380.6, 328.4) um on VDD and near
(300, 333) um on VSS. The routed channels hold up to 77.6% of their area in cells against release 5.0's 77.0%, and
they routed with no violation. The wire grew by 8.2%: the spy's 64 words run 1 to 2 mm from the channels to the
column, about 0.1e6 um in all, and the selections' enables fan out along the channels.

Function
--------

The six spy cases and the five moved files pass on the RTL in all 12 bench runs and, in sign-off, on the synthesized
and routed netlists (gatesim 24 of 24). Coverage reaches every line and 237 of 238 branches; the one left is the
``else`` of the memory test unit's ``bist_busy`` branch at ``pzr_memory_test.v:204``. The sign-off draw of mutants
caught 28 of 30 over all modules and 20 of 20 in control logic, and the draw with ``--seed 2`` 26 of 30 (the bar) and
19 of 20. Every spy mutant of both draws was caught, one of them (``~spy_freeze`` stuck at 1 in the release's wait)
only after a step was added to ``spy_edge``: a freeze while frozen, performed at a SPY_DATA read's handshake. The
survivors outside the spy are those of the run record *Mutant survivors* in ``pzr_best_second.v`` and
``pzr_classifier.v``, and two more argued but not proved unreachable:

* ``pzr_axi_regs.v:164``, ``~release_start`` stuck at 0 (seed 1). START and a spy request never wait together, so a
  START is answered at the first core edge that sees it, or disarmed, and the hold always ends after one cycle.
* ``pzr_memory_test.v:201``, ``bist_busy`` stuck at 1 in the logic of ``bist_fail_bank`` (seed 2). A channel's fail bit
  sets only from a comparison armed while a run is busy, and the unit and the channels clear together at START and at a
  core reset, so no fail bit is set while no run is busy and none is recorded. Monitors of both conditions, run through
  all 12 bench runs on a copy of the RTL, never fired.

The reset simulation reads SPY_CONTROL, SPY_ADDRESS and SPY_DATA after every reset in both orders and checks a freeze
ended by a core reset, on the RTL and on the routed netlist. The scan simulation shifts a pattern through all eight
chains of the routed netlist, the 23 new flip-flops included.

What failed or went unchecked
-----------------------------

* The synthesized spy is 5,691 um2, above the plan's 4,500 to 5,500 um2, and leaves 408 um2 under the floorplan
  check's 53.0%, not 1,000. Flat synthesis moves by several hundred um2 between equivalent codings, so the room rests
  on this coding.
* The grade's margin from the hand-off views with their capacitance scaled by 1.12 is -0.012 ns, on the pairing's
  path into the classifier (``make margin``); as handed over it is +0.096 ns. Release 5.0 kept +0.104 ns there.
* The tree's balance on global routes misses the detailed routes by up to 80 ps, and the ECO stage's correction
  holds back any leaf whose launched paths lack the setup slack for the delay, so the skew stop rests on both.
* The layout does not repeat when the stages around it change: the same flow gave 0 to 14 edges over and 0.105 to
  0.209 ns of skew for small changes of the RTL or of a hold.
* The X stage's registers stand partly in the Y channel, as in release 5.0; holding them in their own channel made
  the channels' wiring worse.
* The ``axi_clk`` hold arc of ``scan_en`` is -0.194 ns at slow: the views let the enable change up to 0.194 ns before
  the clock edge, within the 1.5 ns bound.
