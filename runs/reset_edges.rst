Release 6.2, reset edges of the AXI registers
=============================================

Release 6.2 mends two faults of release 6.1 at the reset edges of the AXI registers and lays the block out anew. Both
faults are in ``pzr_axi_regs``, so the change is one RTL change and one layout run. Function, ports, registers, outline,
pins, grid, spare clusters, clocks, constraints and limits are otherwise release 6.1's.

Faults
------

A START or a SPY_CONTROL request is seen by the core only while it is armed. In release 6.1 the arming was cleared at
every ``axi_clk`` edge that sampled the registered core reset active. A core reset of one cycle sampled at an even core
edge ``k`` holds the registered reset active between ``k`` and ``k + 1`` alone, so neither ``axi_clk`` edge ``k`` nor
``k + 2`` saw it. A START whose address handshake came before such a reset, and whose data came after it, was then
answered OKAY and started a run, where *Warkworth-PZR interface* (Memory test, START) asks for SLVERR from the AXI
registers and no run. A freeze behaved the same way.

``s_axi_bvalid`` and ``s_axi_rvalid`` were cleared by the registered AXI reset, one ``axi_clk`` edge after the edge that
samples ``axi_rst_n`` low. A response held by the master through a one-cycle AXI reset therefore stayed valid after
the reset, while AXI4 requires a slave to drive both valids low during reset.

Fix
---

The top level registers its core reset register once more on ``core_clk`` (``core_rst_late_q``). Every ``axi_clk``
edge at which the registered reset or this later copy is active clears the arming, and a write address handshake at
an edge where only the copy is active arms anew, because that edge is the first ``axi_clk`` edge after the reset. Both
valids are now loaded with the readies' run condition, so they drop at the edge that samples ``axi_rst_n`` low.
Resets of two cycles or more, and a one-cycle core reset sampled at an odd edge, behave as before. The reference model
follows the same rules, and the interface, the specification and the integration notes describe them.

The other core-domain controls that the AXI registers sample were read for the same fault. ``commit_ack`` is a level
that the core holds through a reset and until it is synchronized. ``start_ack`` is loaded at the odd edge after a
request appears; the one answer that can be loaded at an even edge (a spy release that waited for a spy read and is
answered in reset) always comes with a reset that now disarms, so the AXI registers answer it SLVERR. The status
registers are levels read as data. None needed a change.

Tests
-----

Three new cases (``start_short_reset``, ``spy_short_reset``, ``axi_short_reset``) and the regenerated expected files of
``axi_reset`` and ``spy_reset`` fail on release 6.1's RTL and pass on the mend. Every other case file is unchanged.
On release 6.1's RTL the testbench reports, among others::

    start_short_reset/ axi edge 32: bresp 00, expected 10
    start_short_reset/ axi edge 40: rresp 00 rdata 00000001, expected 00 00000000
    spy_short_reset/ axi edge 286: bresp 00, expected 10
    spy_short_reset/ axi edge 293: rresp 00 rdata 00000c01, expected 00 00000000
    axi_short_reset/ axi edge 64: awready 0 wready 0 bvalid 1 arready 0 rvalid 1, expected 0 0 0 0 0
    axi_reset/ axi edge 581: awready 0 wready 0 bvalid 1 arready 0 rvalid 0, expected 0 0 0 0 0
    spy_reset/ axi edge 536: awready 0 wready 0 bvalid 0 arready 0 rvalid 1, expected 0 0 0 0 0

The two ``rdata`` lines are BIST_STATUS reading ``busy`` and SPY_CONTROL reading ``frozen``. The reference model can
bring back either old behaviour as a fault, and the case generator checks that each new case gives other outputs with
it. The comparisons with the cases of releases 3.0 and 5.0 accept, in ``axi_reset``, exactly the valids that now drop.

Layout
------

The layout was run with the committed settings (8 threads, placement seed 1) and, to see the spread, with seeds 2 and
3, all with release 6.1's ECO stage. The timing figures are the sign-off command's timing group; the clock figures are
``make clock-stages``. Global routing left 4, 4 and 9 gcell edges over their adjusted capacity (release 6.1: none), and
detailed routing no violation.

=============================================  ================  ==============  ==============  ==============
Figure                                         6.1 (r61_final)   6.2, seed 1     6.2, seed 2     6.2, seed 3
=============================================  ================  ==============  ==============  ==============
setup at 132.26 MHz, ns                        +0.123            +0.134          +0.125          +0.089
setup at 120.24 MHz, ns                        +0.522            +0.281          +0.426          +0.412
hold, ns                                       +0.079            +0.092          +0.079          +0.087
latency difference, global to first route      37.5 ps           29.1 ps         36.2 ps         36.1 ps
core tree at the route stage, slow / fast, ns  0.097 / 0.104     0.096 / 0.112   0.161 / 0.096   0.120 / 0.100
leaves changed by the ECO stage                0                 0               68              0
tree builder's depth, core clock               7                 9               7               7
=============================================  ================  ==============  ==============  ==============

Seed 1 is kept. It is the only layout that meets every clock target, the 30 ps latency target included, which release
6.1 missed. Seed 2 breaks the route-stage skew limit and its ECO stage moves 68 leaves, and seed 3 misses the latency
target and leaves less at the grade. The seeds were laid out at 8 threads, and their figures repeated exactly at 5.

Seed 1 failed two things that the ECO stage now mends (run r62_final is the result):

* The spare check: the legalizers of the placement, tree and global-route stages had pushed ``spare_00_buf_4_0`` 14 um
  east, 158 um from the ``link_start`` input buffer at the west edge (limit 150 um). The ECO stage now moves, for each
  spare gate type, the spare nearest to the logic cell farthest from that type towards it by the excess and 6 um, and
  legalizes it. The check then reads 146 um. Fixing every spare cell in place from the tree stage on was tried first:
  the spare check passed, but the latency difference rose to 47.2 ps and the ECO stage moved three leaves, so it was
  dropped.
* The 120.24 MHz slack fell to +0.281 ns, under the 0.416 ns that release 6.1 aimed at. On seed 1 the tree builder
  made the core tree two levels deeper, and the worst path at both clocks became a scan chain's last register to its
  ``scan_out`` port in functional mode, through a delay cell that the tree stage's hold repair had put on the
  register's branch::

      u_memory_test.bist_position[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   0.4589    2.0688
      hold8036/X (sg13g2_dlygate4sd2_1)                                0.4126    2.4814
      hold7219/X (sg13g2_buf_1)                                        0.1300    2.6114
      output4979/X (sg13g2_buf_1)                                      0.1420    2.7541
                                                                       0.2809   slack (MET)

  The cell's input net is shared with the register's other loads, so the port padding did not count it as the port's,
  and the port kept +0.335 ns of hold at the fast corner. The ECO stage's trim of the reset and scan outputs now walks
  from the port back through cells that drive the next alone and steps each down the padding ladder while both
  corners keep the 0.05 ns hold margin. Four scan outputs gave up a delay cell (log of the ECO stage)::

      eco round 1: scan_out[6]: hold7909 sg13g2_dlygate4sd2_1 to sg13g2_buf_1, setup 0.258 ns, hold 0.162 ns
      eco round 1: scan_out[4]: hold7911 sg13g2_dlygate4sd2_1 to sg13g2_buf_1, setup 0.224 ns, hold 0.171 ns
      eco round 1: scan_out[3]: output4980 sg13g2_dlygate4sd3_1 to sg13g2_buf_1, setup 0.548 ns, hold 0.071 ns
      eco round 1: scan_out[2]: hold8036 sg13g2_dlygate4sd2_1 to sg13g2_buf_1, setup 0.205 ns, hold 0.186 ns
      eco round 1: spare reach: spare_00_buf_4_0 158 um from the logic cell at (9 818), moved 14.0 um towards it
      eco round 1: 27 nets routed again

The ECO stage changes no leaf of the core tree, and the clock stage report passes on the result.

Sign-off
--------

Runs r62_pzr_record and r62_grade_record, on the layout of run r62_final::

    PASS  slack        30 of 30 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 373 s
    PASS  drc          3 of 3 items passed, 874 s
    SIGNOFF PASS pzr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ====================  ======================
Figure                          6.1                   6.2
==============================  ====================  ======================
setup at 120.24 MHz             +0.522 ns             +0.448 ns (scan_out[0])
setup at 132.26 MHz             +0.123 ns             +0.175 ns (bank 0 read)
hold                            +0.079 ns             +0.092 ns
``make margin`` at 1.12, grade  +0.116 ns             +0.173 ns
latency difference              37.5 ps (missed)      29.1 ps
core tree, slow / fast          0.097 / 0.104 ns      0.096 / 0.112 ns
gcell edges over capacity       0                     4
wire length                     1.758e6 um            1.772e6 um
power, 120.24 / 132.26 MHz      96.9 / 106.6 mW       96.6 / 106.3 mW
static drop, 120.24 / 132.26    0.090 / 0.099%        0.098 / 0.108%
synthesized cells               21,263                21,270
spare reach                     142 um                146 um
==============================  ====================  ======================

The mutant draw depends on the RTL, so release 6.2 draws other mutants than release 6.1. It catches 28 of 30 and 20 of
20. One survivor is release 6.0's ``~release_start`` stuck at 0, proved equivalent by ``make survivor-invariants``. The
other is new: ``seen_one | beaten[a*COUNT+b]`` stuck at 0 in ``u_pairing.u_best_final`` (``rtl/pzr_best_second.v``,
line 38). In the mutated netlist it clears ``seen_one`` in the row of entry 5 (group 2's second-best sum) after its
third comparison, which changes ``best_key`` only when group 2's second-best sum lies below the second-best sums of
groups 0 and 1. With both peak lists sorted from the highest energy down, as peak selection sends them, swapping two
crossed pairs never raises the summed mismatch, and every member of group 2 sends X slot 0 to Y slot 2 or 3. ``make
survivor-lemma`` asks an SMT solver for such sums over every pair of peak counts: unsat for all 25 in 4 s, and sat
once the sorted order is dropped (``make survivor-lemma-fails``). An exhaustive search over energies 0 to 9 and
200,000 random crossings found none either. A proof on the RTL's pairing pipeline by k-induction was stopped after 15
minutes undecided, so the survivor rests on the argument over the model's sums.

Not run
-------

The flat timing of a top with the views of release 6.2 was not run. Seeds 2 and 3 were neither laid out again with the
mended ECO stage nor taken through the whole sign-off.
