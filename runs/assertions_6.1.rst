Release 6.1, what the ports cannot show
=======================================

Two rules of the link spy (*Warkworth-PZR specification*, Link spy) were held in release 6.0 by the structure of the
RTL and by the power figures alone. While frozen, port B reads no bank but the addressed one, and while not frozen
the channels' selections and the column's OR of their words stay still. The testbench is locked and does not reach
inside the design, so each rule is now an assertion in the test channel, which holds the B_MEN registers, the
selection enables and the word that goes to the column. Release 6.0 also left two mutant survivors that were
argued unreachable but not proved (run record *Release 6.0, the link spy*). The proofs of the two designs against
each other stayed undecided, and a split proof on one copy of the design then proved both equal to the RTL from
reset.

Assertions
----------

Both are concurrent assertions on ``core_clk`` in ``rtl/pzr_test_channel.v``, and each reports its message from its
last line (85 and 164). Inside the channel, frozen is ``~bist_keep & ~busy``, which is SPY_CONTROL bit 0 as the X
stage gives it. A B_MEN register loaded at edge ``x - 1`` is read by its bank at ``x`` and holds the bank that
SPY_ADDRESS named after ``x - 2``, so the first assertion compares it with SPY_ADDRESS bits 14:12 one edge back.
Frozen, as sampled at a bank edge, is high exactly from ``F0`` to ``U0 - 1``.

=====================  ==========  ================================================================================
Rule                   Line        Checked at every rising edge of ``core_clk``
=====================  ==========  ================================================================================
B_MEN while frozen     83          no B_MEN of the channel is high but that of the bank named one edge earlier
Still selection        163         while not frozen, the four selection enables are low and the word to the column
                                   is all ones (the inverted zero)
=====================  ==========  ================================================================================

The column's 2-to-1 selection is the NAND row at the read data registers, and its enables are the channels' own,
so the second assertion covers both of its inputs. The AXI registers' flag of a SPY_DATA read is no part of the rule,
because a core reset during a read leaves it high for an edge while frozen reads 0 (*Warkworth-PZR
specification*, Requests and resets).

The assertions have no reset term. From the bench's zero start in Verilator, frozen reads 1 before the first core
edge with every B_MEN low, so the first rule holds and the second is not tried. In the four-state simulator
everything is unknown until the reset acts and neither assertion is tried.

Runs on the RTL
---------------

================================================  ==========================================================
Run                                               Result
================================================  ==========================================================
``tb/run.sh``, 12 runs in Verilator               12 passed
sign-off command, lock to mutants                 PASS for all five; bench 16 of 16, coverage 638 of 638 lines
                                                  and 233 of 234 branches, mutants 28 of 30 and 20 of 20
``make bench-sim``, 12 runs, four-state           12 passed, 4 s
``make reset-sim``                                PASS in both reset orders
================================================  ==========================================================

The design check accepts the assertions (14 of 14 items), and the mutant draw is release 6.0's, with the same two
survivors of the default seed. Coverage on release 6.0's RTL (8f00f5a) gives 640 of 640 lines and 237 of 238
branches. With the assertions the command no longer counts the two parity selections of the channel
(``even_wrong`` and ``odd_wrong``) as branches, for a reason that was not found. The one branch left is the same in
both, the ``else`` of ``bist_busy`` in ``pzr_memory_test.v``.

Failing cases
-------------

``make assertions-fails`` copies the RTL, changes one line of ``pzr_test_channel.v`` with a sed script
(``tests/cases/bad_*.sed``), and runs one case in the four-state simulator and in the testbench runner. It passes
only if both runs fail with the assertion's message. It takes 20 s and runs in ``make check`` and ``make signoff``.

=================  ===================================================  =========  ==================================
Case               Change                                               Case run   Result
=================  ===================================================  =========  ==================================
second_bank        B_MEN of banks 0 and 4 ORed with the stage's         spy_read   both fail on line 85; the
                   freeze register at the bank pins                                testbench's own checks pass
loose_selection    the selection enabled by the spy read flag alone,    spy_reset  both fail on line 164; the
                   without the stage register that is high only while              testbench also sees the word in a
                   frozen                                                          SLVERR answer
=================  ===================================================  =========  ==================================

The first case is one that no port shows: the testbench ends with ``BENCH PASS``, and the run fails on the
assertion alone. The first failures in the testbench runner::

    [4669000] %Error: pzr_test_channel.v:85: Assertion failed in pzr_tb.dut.u_test_y: B_MEN of a bank other than the addressed one is high while frozen, channel 1
    [6574000] %Error: pzr_test_channel.v:164: Assertion failed in pzr_tb.dut.u_test_x: spy selection moved while not frozen, channel 0

Run on all 12 runs, the first change fails the six runs with a freeze and passes the other six, each with no error
of the testbench's own.

Synthesized netlist
-------------------

``make synth`` on this RTL and on a clone of 8f00f5a gave byte-equal netlists, so no proof was needed.

==========================  ===============================  ===============================
Figure                      Release 6.0 (8f00f5a)            With the assertions
==========================  ===============================  ===============================
SHA-256 of ``pzr.v``        ade0508a...10863c96              ade0508a...10863c96
cells                       21,271                           21,271
registers                   2,906                            2,906
area, um2                   1,522,993                        1,522,993
==========================  ===============================  ===============================

Survivors
---------

Each survivor is a sed script (``tests/cases/mutant_*.sed``), and both still pass all 12 bench runs in the
four-state simulator:

* ``release_start``: ``~release_start`` stuck at 0 where ``start_next`` is formed in ``pzr_axi_regs.v``, so a START
  is held for one AXI cycle whatever the core answers.
* ``fail_bank``: ``bist_busy`` stuck at 1 in the logic of ``bist_fail_bank`` in ``pzr_memory_test.v``, so BIST_FAIL's
  bank field loads at a first fail whether or not a run is busy.

The first proof of ``release_start`` took the whole block with both clocks listed and found a difference at
``s_axi_awready`` in frame 20. In it ``core_clk`` and ``axi_clk`` tick together in every frame, so the core answers a
START one AXI cycle late, which the chip's 2:1 clocks cannot do. Every later proof therefore makes ``axi_clk`` from
``core_clk`` by a clock gate that opens at every second edge. ``make mutant-proofs`` proves each mutant on the test
column (``tests/equiv/pzr_test_column.v``), which holds the AXI registers, the memory test unit and both channel
stages with every other input free. A proof there covers the whole block, because the rest of the design is the
same in both and its inputs to the column are a subset of the free ones. The proofs of the whole block used a
wrapper that made ``axi_clk`` in the same way. It was not kept, since the column's proofs end the same way in a
third to a half of the time.

=================  =====================================  ===========================================
Mutant             Design proved                          Result
=================  =====================================  ===========================================
release_start      block, both clocks ticking together    not equivalent, frame 20 (no 2:1 clocks)
release_start      block, ``axi_clk`` from ``core_clk``   undecided after 477 s of search
release_start      the same, unreset registers coupled    undecided after 829 s of search
release_start      test column                            undecided after 271 s of search
fail_bank          test column                            undecided after 268 s of search
release_never      test column                            not equivalent, ``s_axi_wready`` in frame 49
=================  =====================================  ===========================================

Both survivors end undecided. The check found no relation between the registers of the two designs that it could
prove, and no difference within the depth of its search. The first mutant is equal only under the fact that
a held START meets the core's answer at the next ``axi_clk`` edge, which ties ``start_held`` to the clock phase and to
``bist_start_seen`` and ``bist_start_ack``. The second needs the fact that no channel fail bit is set while no run is
busy, which ties the fail bits to ``bist_keep``, ``bist_compare`` and the lag of the check position. Both facts tie
several registers of one design together rather than pairing registers of the two, and the check found neither.

``make mutant-proofs-fails`` shows the proof rejecting ``release_never``, the same line with ``~release_start``
stuck at 1, which holds a START for good. The same line's mutant of ``fail_bank`` that never loads the field
stayed undecided after 224 s, because its first difference comes after the 512 writes that open a run.

Second proof with the open formal tools
---------------------------------------

Since the equivalence check ended undecided on both survivors, each was tried again as a model check with
SymbiYosys and Yosys. ``tests/equiv/pzr_column_miter.sv`` instantiates the test column twice, once from the RTL and
once from the mutant copy, whose modules take the prefix ``mutant_``. Both columns take the same inputs, and all 418
output bits are compared at every edge once both resets have been held low for the first eight ``core_clk`` edges,
as in the reset mode of the equivalence check. The resets are free after that, so resets in mid-traffic are covered.
``scan_en`` and the read words from the banks (``s1_data``) are free inputs, which covers every bank behaviour.
The engine is property-directed reachability (``abc pdr``), which needs no bound and passes only with an inductive
invariant.

Two choices in the model were needed before any run gave an answer:

* Every gated clock becomes an enable on ``core_clk`` (Yosys ``formalff -declockgate``, run twice so that the gates
  of the AXI registers, which hang from ``axi_clk``, are taken as well), and every register then steps on the global
  clock. One step of the proof is one ``core_clk`` edge, and the gates' latches, which take their enable while the
  clock is low, become the enable before the edge. The script stops if a latch or a register on any other clock is
  left.
* Both columns power up in one state, as the same chip would. The script lists the 77 registers (279 bits) of one
  column and ties each to its twin at the first step. With independent power-up states the two ``axi_phase``
  registers can start in opposite phases, which gave a false difference at step 21, and a miter of the column
  against an unchanged copy was not proved within 300 s. With the tie, that miter passes in 23 s.

=================  ============================================  ============================================
Mutant             Model                                         Result
=================  ============================================  ============================================
release_start      both clocks as signals, shared ``axi_phase``  undecided at 900 s, frame 110
release_start      the same, register correspondence first       undecided at 900 s
fail_bank          the same, register correspondence first       undecided at 900 s
unchanged copy     the same, register correspondence first       undecided at 300 s
unchanged copy     one clock, one power-up state                 PASS, 23 s
release_never      one clock, one power-up state                 FAIL at step 19 with a trace, 28 s
release_start      one clock, one power-up state                 undecided at 900 s, frame 202
release_start      the same, register correspondence first       undecided at 900 s, frame 213
release_start      the same, with the held START answered at     undecided at 900 s, frame 237
                   the next AXI edge asserted as well
fail_bank          one clock, one power-up state                 undecided at 900 s, frame 226
=================  ============================================  ============================================

``make survivor-proofs`` runs the two survivors with the committed model, each bounded by ``SURVIVOR_WALL``
(900 s), and passes only when SymbiYosys reports PASS. A timeout, an unknown answer or a run that cannot start
fails. On this release both runs went to the bound, in parallel on one core each::

    release_start: timeout
    fail_bank: timeout

================  ===========  =================  ====================
Survivor          Wall time    Frames reached     Result
================  ===========  =================  ====================
release_start     900 s        211                undecided, a miss
fail_bank         900 s        233                undecided, a miss
================  ===========  =================  ====================

``make survivor-proofs-fails`` runs ``release_never`` through the same miter and passes only on FAIL with a trace.
It takes 31 s::

    release_never: FAIL
    summary: engine_0 (abc pdr) returned FAIL
    summary:   failed assertion pzr_column_miter._witness_.check_assert_pzr_column_miter_sv_174_5512 at pzr_column_miter.sv:174.13-174.49 step 19

In the trace both resets are held for eight edges, and a START is then written while the core is in reset. The
core answers it, and the RTL releases it at the next AXI edge with SLVERR. The mutant holds it, so at step 19 the
RTL raises ``s_axi_wready`` and the mutant does not.

The search does not settle, and the cause was not found. The frames grow by about one a second while each holds a
few clauses, which suggests a search along a long counter. The memory test's bank and check positions (15 bits
each) step through a run of about 10,000 edges, and the invariant that keeps their four-edge lag is not a short
clause. Asserting the first survivor's fact beside the miter did not shorten the search. Neither survivor was
proved, and no difference was found within the frames that were reached.

Split proof on one column
-------------------------

Each survivor was then split into a fact of the RTL alone. ``tests/equiv/pzr_column_facts.sv`` instantiates one copy
of the test column under the miter's reset and clock model: the same script steps every register on ``core_clk``,
both resets are held low for the first eight edges, and every input is free after that. The fact compares the
RTL's expression with the mutated one, both written with the RTL's own signals, at every edge after the reset
sequence at which the register that takes the expression is clocked and out of reset. A gated register is clocked
at an edge when its gate holds its enable or test enable before that edge. The script ties the fact's wires to the
column's nets before any optimization, and it stops if a net is missing or if any wire is left undriven, because
an undriven wire would be a free input.

=================  ====================================================  =====================  ======  ===========
Survivor           Fact, at every edge after the reset sequence          Engine                 Time    Result
=================  ====================================================  =====================  ======  ===========
release_start      at every ``axi_clk`` edge with the AXI reset low,     ``abc pdr``            1 s     PASS
                   ``start_held & ~release_start`` equals
                   ``start_held & 1'b0``
fail_bank          at every edge of the unit's clock with the core       ``smtbmc`` (Yices),    1 s     PASS
                   reset low and no start taken, ``bist_busy &           k-induction, depth 10
                   first_fail`` equals ``1'b1 & first_fail``
release_never      at every ``axi_clk`` edge with the AXI reset low,     ``abc pdr``            1 s     FAIL at step
                   ``start_held & ~release_start`` equals                                               16, trace
                   ``start_held & 1'b1``
=================  ====================================================  =====================  ======  ===========

In words, a START that is held at an AXI edge is always released at that edge, and no first fail reaches the unit
while no run is busy. PDR proved the first fact at once. It left the second undecided at 900 s (frame 783), and
k-induction alone failed on states that no run reaches, such as a comparison left in a channel after the run. The
second fact is therefore proved together with supporting facts, which are asserted and proved as well. No
assumption is added beyond the reset sequence.

The supporting facts hold at every edge after the reset sequence:

* While no run is busy, no first fail is seen, and neither channel holds a read edge or a comparison.
* While a run is busy, no freeze is held.
* Until the check position moves (``bist_lag`` below 4), it holds ``FIRST_POSITION``, the bank position is
  ``FIRST_POSITION`` stepped ``bist_lag`` times, and the banks are driven.
* Once the check position moves, the bank position is four March C- steps ahead of it or has reached the end element.
* While a run is busy and the bank position has not reached the end element, the banks are driven.
* At the edge that ends a run, both channels keep their banks and hold no read edge or comparison.

The harness holds its own copy of ``march_next`` for these facts. PDR on the fact with its supporting facts was
still undecided when it was stopped at 300 s (frame 241), so k-induction is the engine of this fact.

The mutated expression is read only in the non-reset branch of its own registers. ``start_next`` is taken by
``start_held`` and, through ``write_held``, by ``s_axi_awready`` and ``s_axi_wready``, all on ``axi_clk``. The
mutant's line of ``bist_fail_bank`` acts only where no start is taken, and where ``bist_busy`` is high it loads the
value that the RTL loads. Where the fact holds, the mutant's next state is therefore the RTL's in every state that
the RTL reaches.

The facts leave out the reset sequence, because the power-up state is free and the first edges can act before
either reset is sampled. A check of the miter that compared both columns' 279 register bits after the first edge
failed at once, so the two designs do part there. ``tests/equiv/pzr_column_reset.sby`` runs the miter with its
power-up tie for the nine edges up to the release of the resets and asserts that both columns are in one state at
the eighth edge. The claim concerns that edge alone, so the bounded run covers every path to it and its pass is a
proof. From the eighth edge both designs are in one state, take the same inputs and make the same step, so they
stay equal at every edge.

Both survivors are proved equivalent to the RTL from reset, and no test can kill either mutant. In the failing
case a START is written while the core is held in reset, so the request is disarmed and released at the next AXI
edge, where the fact of a START held for good does not hold. A bounded probe that was not kept reached a busy run
with the check position moving and both channels driving at edge 20, so the nets of the supporting facts are live.

``make survivor-invariants`` runs both survivors and passes only when the fact and the state at the release of the
resets both give PASS. ``make survivor-invariants-fails`` runs ``release_never`` and passes only on FAIL with a
trace. Both bound each run by ``SURVIVOR_WALL`` (900 s), fail on a timeout, an unknown answer or a run that cannot
start, and join the function checks of ``make check`` and ``make signoff``::

    release_start: fact PASS in 1 s, state at reset release PASS
    fail_bank: fact PASS in 1 s, state at reset release PASS
    release_never: fact FAIL in 1 s, state at reset release PASS
    summary:   failed assertion pzr_column_facts._witness_.check_assert_pzr_column_facts_sv_184_1805 at pzr_column_facts.sv:184.21-184.82 step 16

==================================  ===========  ==================================================
Target                              Wall time    Result
==================================  ===========  ==================================================
``make survivor-invariants``        11 s         both survivors proved
``make survivor-invariants-fails``  5 s          ``release_never`` fails with a trace, as it must
==================================  ===========  ==================================================

What failed or went unchecked
-----------------------------

* The survivors' proofs of the two designs against each other stay misses in the equivalence check and in the
  model check. ``make mutant-proofs`` and ``make survivor-proofs`` still fail on them and are therefore in neither
  ``make check`` nor ``make signoff``. The split proof settles both survivors, but the sign-off command's mutant
  draw still counts them as survivors (28 of 30).
* The proof of ``fail_bank`` rests on supporting facts that were written for it. Each is proved, but the fact
  itself was not proved by an engine alone.
* The model checks' clock gates are replaced by enables in the model, which assumes that every enable is settled
  before the edge, as the timing sign-off checks. A glitch on a gated clock is outside the proof.
* The proof of ``release_start`` with registers that no reset sets chosen after the reset, which narrows the claim,
  was also undecided, after 270 s.
* The assertions act on the RTL only. Synthesis drops them, so the netlist runs of the sign-off command check
  neither rule.
* From a random start before the first reset, which no run on the RTL uses, either assertion could fire.
