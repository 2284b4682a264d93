Warkworth-PZR design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the
plan alone. A second reading of the plan later added four cases (S1 to S4). The plan of ECO 1, which adds the link
mask of release 1.1, was reviewed in the same way against the requirements and release 1.0, and gave E1 to E3. The
plan of release 1.2, which makes the same ECO as a netlist patch at its cut points, was reviewed against both plans
of ECO 1 and the release 1.0 and 1.1 scripts and records, and gave M1 to M5. The plan of release 2.0, the next base
built from RTL with spare cells and a rebalanced clock tree, was reviewed against the requirements and the release
1.0 records and flow scripts, and its findings have a table of their own (`Review of release 2.0`_). The plan of
release 2.1, ECO 2 made from the spare cells of release 2.0 on its metal layers alone, was reviewed against the
requirements and the release 2.0 sources and records, and gave N1 to N7 (`Review of release 2.1`_). The plan of
release 3.0, the same block signed off at a speed grade 10% above its clocks, was reviewed against the requirements
and the release 2.1 records, stage table, constraints and flow scripts, and gave G1 to G7 (`Review of release 3.0`_).
The plan of release 4.0, which adds the memory test, was reviewed against the requirements, the specification and
interface of release 3.0, the link capture, bank and AXI RTL, the release 3.0 run record and the kit's datasheet,
Liberty and model of the bank, and gave B1 to B5 (`Review of release 4.0`_). The plan of release 5.0 gave R1 to R7
(`Review of release 5.0`_), and the plan of release 6.0, which adds the link spy, was reviewed against release 5.0's
documents, RTL, testbench and case formats and gave P1 to P8 (`Review of release 6.0`_). Two faults found in release
6.1 are A1 and A2 (`Faults found in release 6.1`_). Each row gives the failing case, its severity, the fix that the
specification now states, and the testbench run or flow step that exercises it. Testbench runs are named by their ``+test`` argument.

Findings up to release 1.2
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - X empty and one Y peak of 100: every assignment sums to 100, so a plain minimum with second best sets the ghost
       flag on the commonest crossing. X peaks 200 and 100 with one Y peak of 190: two assignments both sum to 110.
     - serious
     - Assignments are grouped by the present pairs they make, one per class is kept by a mask chosen from the peak
       counts, and the flag needs two kept assignments.
     - ``empty``, ``ghost``
   * - R2
     - Commit A, a tolerance write and commit B eight cycles later give one crossing the thresholds of A and the
       tolerance of B.
     - serious
     - Each unit loads its copy as the commit marker passes, and no write is accepted until the commit's marker has
       left the classifier (see S2).
     - ``commit``
   * - R3
     - A staging register gated by its write enable never sees the AXI reset; core copies gated by the commit are never
       clocked at power-up.
     - serious
     - Every clock gate's enable includes the registered reset of its domain.
     - ``axi_reset`` (registers read back after the reset); four-state reset simulation (``make reset-sim``); gate-level
       bench runs from random starts in the sign-off gatesim check
   * - R4
     - With d = 100 committed, a core reset restarted the fill at the default delay while the register still read 100.
     - serious
     - Core copies return to their reset values on a core reset, and follow the staging registers until the first
       ``link_start`` (implied commit).
     - ``core_reset``
   * - R5
     - With d = 127 a one-word slip of the links misframes 128 crossings that leave with ``trig_valid`` high.
     - serious
     - A ``link_start`` out of phase realigns, restarts the fill and sets a sticky status bit; a missing one sets the
       bit and the phase runs on.
     - ``sync``
   * - R6
     - Selection, pairing, classifier and registers fill the logic column to 61-69% at synthesis while the channels
       sit near 35%.
     - serious
     - Per-group selection moves into the east third of each channel; channels of 155 um and a 10 um spine.
     - floorplan check (utilization per region) on the placed design
   * - R7
     - Strips of 12 and 12 with thresholds of 10, a peak cut of 30 and a core cut of 20 gave one core or none
       depending on where the cut applied.
     - minor
     - A peak needs a 3-strip energy that reaches the peak cut.
     - ``saturation``
   * - R8
     - Strips of 170, 171 and 170 sum to exactly 511 without clipping.
     - minor
     - Bit 44 means the unclipped sum exceeded 511; a clip bit travels with each slot.
     - ``saturation``
   * - R9
     - X and Y peaks of 200, 150, 120 and 90 with a tolerance of 10 give four cores, which a 2-bit count wraps to 0.
     - minor
     - The core count saturates at 2.
     - ``saturation``
   * - R10
     - Write registers between the input registers and port A would move edge r by one cycle.
     - minor
     - The input registers drive port A directly.
     - every run (each trigger word is checked at its cycle)
   * - R11
     - The bank inputs need 1.15 to 1.2 ns of hold at the slow corner with uncertainty and derate, not 1.0 ns.
     - minor
     - Budget 1.2 ns and 400 to 800 delay cells in the channels.
     - hold at both corners in the sign-off slack check; delay cells counted in the route record
   * - R12
     - A scan port on ``core_clk`` has 1.37 ns inside the block in functional mode, and a chain ending at bank 0 would
       be 2,390 um from its pin.
     - minor
     - Each chain starts and ends at registers beside its south pins.
     - floorplan check (chain ends); sign-off slack check of the scan ports in both modes
   * - S1
     - One peak per plane of 12 each and a margin of 32: pairing X0 with Y0 sums 0, leaving both unpaired sums 24, and
       the flag was set for a single photon.
     - serious
     - The mask also drops every assignment that leaves a present peak unpaired in both planes.
     - ``ghost``
   * - S2
     - Commit 1, a margin write and commit 2 seven cycles later: marker 1 loads the margin of set 2; a write two cycles
       after a commit is copied with it.
     - serious
     - After a commit no write is accepted, and its response is withheld, until its own marker has left the
       classifier.
     - ``commit``
   * - S3
     - A core reset drops the marker in flight; with silent links no boundary ever comes, and a commit waits forever.
     - serious
     - A core reset clears the marker record; until the first ``link_start`` a commit is answered at once and the
       implied commit applies it.
     - ``core_reset``
   * - S4
     - A ``link_start`` one cycle late pairs a crossing in flight with peaks of the next one, and the plan left its
       validity open.
     - serious
     - A realignment invalidates every crossing in the pipeline and keeps commit markers; a delay change lets crossings
       read before it leave valid.
     - ``sync``, ``delay``
   * - E1
     - A commit taken at boundary b marks the crossing read at b + 3. A mask copy beside the delay copy in link
       capture is new from b + 1, while the crossing read at b, which must keep the old mask, is still in the read
       registers. With LINK_MASK going from 0x00 to 0x01 and X 200 on link 0 and Y 190 in that crossing, the model
       gives one core of 390 and such an RTL none. Clearing the mask fails the same way.
     - serious
     - The peak finder loads its mask copy on the gated clock of its threshold copies at r + 2 and applies it at the
       inputs of the peak test.
     - ``link_commit`` (run ``commit+link_commit``), generated by the patched model: the mask set and cleared in
       mid-traffic with the masked peak in word 2 of the crossing read just before the marked one, on the patched RTL
       with the peak finder's mask copy
   * - E2
     - The AXI protocol case of release 1.0 writes 5 to 0x24 and expects SLVERR with read data 0, then commits. On
       release 1.1 it reads 5 back with OKAY and masks links 0 and 2 for every later crossing.
     - moderate
     - Every case is regenerated from the patched model. The unmapped-address probes move to 0x28, and every other
       case keeps LINK_MASK at 0.
     - ``axi_protocol`` regenerated (0x28 probed, LINK_MASK written and read); the trigger words of every other
       release 1.0 case compared with those of release 1.0 (``make eco1-cases``)
   * - E3
     - Hung on the DELAY field's clock gate, a DELAY write of 5 would also stage a mask of 0x05. Widening that gate's
       enable would clock the DELAY flip-flops on mask writes.
     - moderate
     - The LINK_MASK staging register gets its own clock gate, enabled by its write strobe or the AXI reset, with
       ``scan_en`` as test enable. Its core copies join the gates of their groups.
     - the staging register's own gate in the patched RTL; the sign-off equiv and rtl checks of ``pzr-eco1``; the
       scan flush of every chain (``make ECO=1 scan-sim``); the clocks and electrical checks of that sign-off run
   * - M1
     - Release 1.1 stripped the wires of the 4,921 nets that its steps touched, and the router moved 4,000 more:
       the frozen check counted 8,923 rerouted nets, and ``s4_`` lost 0.287 ns with no changed cell on its paths.
       A goal of the patch's count plus a margin, and a bound of 20 ps on unchanged stages, rest on the router
       leaving other nets alone, while clock leaves, scan splices, repair and antenna diodes touch nets after the
       patch.
     - serious
     - Each step releases the wires of the nets that it changes, and lists them. Every routing step routes those
       alone, with every other wire held as a special wire in a session of its own, and splices them back; it stops
       if any other net's wiring differs. The goal on rerouted nets is the sum of the steps' counts and a margin.
     - the frozen check's ``nets_rerouted`` against that goal in ``pzr-eco1``; the stage table of release 1.2
       (``runs/stage_table_eco1.rst``) against release 1.0's, in ``runs/eco1.rst``
   * - M2
     - One cell can serve both sides of a cut, such as an inverter on ``s2_data[127]`` that feeds a comparator of
       strip 15 and the next state of ``s2_x_left[7]``. Moved, it masks ``s2_x_left[7]``; left, the comparator
       reads strip 15 unmasked. With LINK_MASK bit 3 set, one of the two registers takes another next state than the
       patched RTL.
     - serious
     - Every cell in the fan-out of a cut net is classed by the register inputs that it reaches (42 reach both), and
       such a cell is cloned onto the masked side. The patched netlist is proved equal to the patched RTL before
       placement.
     - the proof before placement (``build/eco1/cut.proved``) and its failing case ``unshared`` in
       ``make ECO=1 eco1-cut-fails`` (16 registers differ); the sign-off equiv and rtl checks of ``pzr-eco1``
   * - M3
     - The read data registers take their synchronous reset in their data logic, so a term ``(index == 9) &
       stage_link_mask[k]`` ORed into it ignores the reset: an AXI reset with ``s_axi_araddr`` at 0x24 and LINK_MASK
       0x05 loads 0x05 where the RTL loads 0.
     - serious
     - The added term is ``(index == 9) & ~rst & stage_link_mask[k]``.
     - the proof before placement and its failing case ``unreset`` (the eight ``s_axi_rdata[7:0]`` registers
       differ); the reset simulation's read-back of LINK_MASK after an AXI reset, which a reset of two or more edges
       cannot tell from the fault, since the second edge loads 0 again
   * - M4
     - In a repair tree Q, B1, B2 that serves both peak test inputs and a scan input or the ``s2_x_left`` next state,
       moving only the other loads back onto Q leaves B2 without loads, which [frozen] forbids removing, and strips
       those paths of their delay and hold buffers.
     - minor
     - A buffer is a cell of the fan-out like any other: the subtree that serves only other loads stays on the
       unmasked net with its buffers, and a buffer that serves both sides is cloned.
     - hold at the fast corner on the scan paths into the affected registers, in the sign-off slack check of
       ``pzr-eco1``
   * - M5
     - The splice skipped a flop whose scan input net reaches a port, but every ``scan_in`` port drives a buffer or a
       delay cell first, so the test never fires. A new flop ahead of a chain head would take the 1.37 ns
       ``scan_in`` budget, the path that sets the design's worst slack.
     - minor
     - A chain head is found by tracing its scan input through buffers and delay cells to the port, and no new flop
       goes ahead of one.
     - the scan flush of every chain (``make ECO=1 scan-sim``); the scan-path slack in the sign-off slack check of
       ``pzr-eco1``

Review of release 2.0
---------------------

The rows of this table are the findings of the review of release 2.0, numbered S1 to S5 within it. They are not the
rows S1 to S4 of the table above. The reviewer worked a spare flip-flop through placement, the tie rule, the checks,
scan and a later metal-only fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With the clock pins of every spare flip-flop and clock gate on a tie cell, the flow's constraint check after
       repair finds about 100 unclocked registers, reports their pins as unconstrained endpoints and stops the
       placement stage, so CI fails. Sign-off's constrained check judges the same. A fix that needs a clock would
       also find no leaf with room, since the leaves are built to the fanout limit of eight.
     - serious
     - Every spare flip-flop and clock gate is clocked, by ``axi_clk`` in the four clusters nearest the AXI registers
       and by ``core_clk`` elsewhere, and the tree builder gives it a leaf.
     - the placement stage's constraint check; the sign-off constrained and clocks checks; the sink counts of
       ``make clock-report`` (2,708 on ``core_clk``, 148 on ``axi_clk``)
   * - S2
     - The floorplan check counts every cell with a scan data pin as a scan flip-flop that must be in a chain, so
       spares outside the chains fail it. Chained with their scan enable tied low, they would load their tied ``D``
       during shift and break the flush.
     - serious
     - Spare flip-flops are stitched into the chains of their own clock, with their scan enable on ``scan_en``.
     - the floorplan check's chain count (2,840 scan flip-flops, every one in a chain); the scan flush of every chain
       (``make scan-sim``)
   * - S3
     - A new configuration bit staged on ``axi_clk`` and copied on ``core_clk`` meets a clock up to 0.2 ns later at
       its capture flip-flop at the fast corner, so a bare wire misses hold by about 0.1 ns. The design pads such
       paths with ``dlygate4sd3_1``, which the spare set lacked, and a ``buf_2`` gives only 0.054 ns at the fast
       corner. ECO 1 needed 60 hold cells and three ``buf_4`` leaf buffers for one 8-bit field.
     - serious, for release 2.1
     - Each cluster holds two ``dlygate4sd3_1`` and one ``buf_4``.
     - the spare check's count of every cluster's cells; ECO 2 of release 2.1 pads the staging bit into the core
       set with two spare ``dlygate4sd3_1`` and keeps 1.392 ns (slow) and 0.468 ns (fast) of hold there
       (``make ECO=1 eco2-paths``; the sign-off slack check of ``pzr-eco2``)
   * - S4
     - On a 150 um grid the logic column holds two clusters a row, which puts 4 to 8 spare flip-flops within 150 um
       of the AXI registers and configuration copies, against 16 for one 8-bit field with its staging register and
       core-set copy. ECO 1 showed that flip-flops 150 um from their leaves already cost 0.35 ns of setup. A check
       of the distance from any logic cell by cell type would not see the shortage.
     - minor
     - Eight clusters stand beside those registers in two rows of four, the four nearest the AXI registers on
       ``axi_clk``, for 16 spare flip-flops within 150 um, half of them on ``axi_clk``.
     - the spare check's count there (21, 8 of them on ``axi_clk``); its failing case, one cluster taken out,
       removes a channel cluster and leaves this count passing
   * - S5
     - Resizing or adding tree buffers after routing strips the wires of their nets, and the detailed router then
       moves neighbours and clock trunks (in ECO 1 one new wire beside the core clock's port net delayed the whole
       tree by 0.05 ns). The hold repair that follows times on estimates with +0.10 ns of worst hold, and no stage
       fails when the final skew passes 0.15 ns.
     - serious
     - The tree is built on wire estimates that follow extraction and balanced again on its global routes, which
       extraction follows within a few picoseconds, before detailed routing, so no routed wire has to be held. The
       finish stage stops when the skew of the balanced group passes 0.15 ns at either corner on extracted wires.
     - the finish stage's stop, seen once on a real layout (with spares and without the balance on global routes it
       stopped at 0.172 ns slow) and in ``make finish-skew-fails``; the clock report of the final layout at both
       corners (0.090 ns slow, 0.074 ns fast)

The review also recomputed the cluster area from the LEF, the tie load inside a cluster, the cluster count and reach,
the channel utilization with spares, the single delay cell ahead of each read register against the stage slack, and
the reuse of the pins, outline and keep-out, and found them sound. The X channel rises to about 71%, under the
floorplan check's 75% but with little margin for routing.

Review of release 2.1
---------------------

The reviewer worked the plan of ECO 2 through the 2.0 cases, the cut proof, the routing of touched nets, the spare
check and the timing of the new crossing, and found four serious and three minor faults. The make targets in the last
column are those of commit 661dd14 (release 2.1), which rebuilds them. From release 3.0 on, the function of ECO 2 is
part of the RTL and its cases are locked, and the routing of touched nets, the splice and the layer comparison stay
as the metal-fix method (G7).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The 2.0 case ``axi_protocol`` walks ones and zeros through every RW register. It writes 0x00000800 to MARGIN
       and expects 0 on the read, and a later commit leaves bit 11 set with a margin of 0x700, after which three
       valid words of core count 0 carry the flag. A check that every 2.0 case is unchanged fails on real data.
     - serious
     - Every case but ``axi_protocol`` must be identical. In ``axi_protocol`` each differing record must be a
       MARGIN read that differs in bit 11 alone or a count-0 word that differs in the flag alone after a commit
       with bit 11 set, and the check prints their count.
     - ``make eco2-cases`` (48 MARGIN reads and 3 words) with three failing copies in ``make eco2-cases-fails``
   * - N2
     - The cut proof pairs registers by name, and the new registers are spare flip-flops with spare names, so the
       proof stops with unmatched registers. Renaming the spares would break the spare check and the frozen
       comparison.
     - serious
     - The cut script writes a map from the three spare flip-flops to the RTL's register names, which the proof
       applies to its own copy of the candidate alone, taking library clock gates as enables.
     - the cut proof before routing and ``make ECO=1 equiv`` on the final netlist; the equiv and rtl checks of
       ``pzr-eco2``; ``make ECO=1 eco2-cut-fails``
   * - N3
     - The routing of touched nets strips every wire of a net whose pins change and routes it again with Metal5
       open, so a joined net that had Metal5 comes back changed and the frozen layers fail.
     - serious
     - Cut points and joined nets are chosen among those with no shape above Metal4 (the pairing's enable net has
       Metal5, so a spare ``nand2_1`` copies its driver), and the touched nets are routed on Metal2 to Metal4 with
       every other net held.
     - ``make ECO=1 eco2-layers`` (no shape on Via4 and above changed, only the 64 touched nets changed) with its
       failing cases; the frozen check of ``pzr-eco2``
   * - N4
     - Release 2.0 has exactly 8 spare flip-flops on ``axi_clk`` beside the AXI registers and copies, the spare
       check's bound, and the staging copy takes one, so the check fails on what is left.
     - serious
     - The specification states the reserve after the fix (15 flip-flops, 7 on ``axi_clk``), the check holds
       release 2.1 to it and reports the spares in use apart.
     - ``make ECO=1 check-spares`` (18 unused, 7 on ``axi_clk``; 23 spares in use) and its failing case with one
       more ``axi_clk`` flip-flop in use
   * - N5
     - No 2.0 net carries the staging load term (MARGIN written with strobe 1), since bits 10:8 select on the
       strobe behind the MARGIN clock gate.
     - minor
     - A spare ``nand2_1`` forms the term from the clock gate's enable and the registered strobe 1.
     - the byte strobe case ``needs_core_strobe``; the cut proof, which rejects a load without the strobe
   * - N6
     - Four of the eight clusters beside the configuration copies are on ``axi_clk``, and a core-set copy on an
       ``axi_clk`` flip-flop would miss every second one-cycle commit load.
     - minor
     - A flip-flop is the nearest free one on the clock of its copy.
     - the commit cases; the clock report's groups, unchanged against 2.0; the cut proof, which rejects a staging
       copy on ``core_clk``
   * - N7
     - A read term without the AXI reset leaves bit 11 of the read data register loaded during an AXI reset, which
       only a proof sees.
     - minor
     - The read term takes a copy of the AXI reset.
     - the cut proof, which rejects the term without the reset; ``make ECO=1 reset-sim`` on the patched RTL and the
       routed netlist

Review of release 3.0
---------------------

The reviewer read the plan of the speed grade with the requirements, the release 2.1 records, stage table,
constraints and flow scripts, and found four serious and three minor faults. One part of G3 did not hold: the
sign-off command's lock check does read the case hashes beside the lock, and passes on the sources with ECO 2 folded
in.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - At 7.5606 ns, functional budgets of 6.7 ns on ``core_rst_n``, ``scan_in`` and ``scan_out`` leave 0.61 ns after
       the setup uncertainty, of which a scan flip-flop's setup takes 0.35 ns at the slow corner. The scan inputs of
       release 2.1 would miss by about 0.11 ns with the smallest buffer on each net.
     - serious
     - The grade keeps each functional port budget at its share of the period (3.3636, 3.8182 and 6.0909 ns) and
       scan shift at 6.7 ns and 25 MHz. The reset and scan port nets take the smallest hold padding that keeps
       0.05 ns at both corners, a margin of their own beside the 0.1 ns of the rest.
     - the port items of ``pzr-grade`` and ``pzr`` at both corners; ``make port-paths`` with its failing case; the
       port study of release 2.1 in the run record *Release 3.0, the speed grade*
   * - G2
     - Skew planned for ``s13_`` is pulled back by the balance on the global routes and stops the finish stage,
       and a skewed group moves the mean arrival that every port budget counts from.
     - serious
     - ``s13_`` and ``s4_`` close without planned skew. Logic would move forward into ``s14_`` if a placed report at
       the grade named them; the first placement and layout at the grade met both without a change of the RTL.
     - both stage tables (``make stage-table``, with a failing case at each clock); ``make clock-report``; the
       finish stage's skew stop (``make finish-skew-fails``)
   * - G3
     - The locked pending list's one row ``*`` matches any key, so an item of the bench, coverage or mutants listed
       by the project would end OPEN with exit 0 and CI would not stop an RTL change that moves a cycle.
     - serious
     - ``signoff/pending`` holds rows for the grade's timing items alone, and none while every item passes; no item
       of the lock, design, bench, gate simulation, coverage, mutants, equivalence or of ``pzr`` is listed.
     - CI (``make check``) with the function checks of both configurations; the pending list read at each landing
   * - G4
     - Release 3.0 is laid out anew, so insertion delay, link-input hold, trigger-word clock-to-output, the reset and
       scan arcs and the abstract's antenna figures all move, and grade files named ``pzr_fast`` would clash with the
       fast-corner views.
     - serious
     - The plan claims the floorplan and pins alone; the integration notes give each view's change against 2.1 at
       both corners and what the top reruns. The grade's files are named ``pzr_grade``.
     - ``make handoff`` with its read-back; ``make check-pins`` against release 1.2; *Warkworth-PZR integration
       notes*, Changes from release 2.1
   * - G5
     - The plan quoted sign-off's +0.193 ns for the scan inputs, where the flow's stage table gives 0.147 ns.
     - minor
     - Both figures are given.
     - the port study in the run record
   * - G6
     - At the grade ``s12_`` keeps only 0.80 ns and ``s5_`` 2.37 ns beside their neighbours.
     - minor
     - Logic moves forward into ``s14_``, never back into ``s12_``.
     - both stage tables
   * - G7
     - Dropping ECO 2's routing scripts with its patches loses the held-net routing that N3 needed, while the spares
       of release 3.0 exist for a metal fix.
     - minor
     - ECO 2's cut and patches leave main, and the routing of touched nets with every other net held, the splice
       and the layer comparison stay as a metal-fix method with a rehearsal on every layout.
     - ``make metal-fix-rehearsal`` and ``make metal-fix-fails``; ``make check-spares`` with its failing cases

Review of release 4.0
---------------------

The reviewer read the plan of the memory test with the requirements, the specification and interface of release 3.0,
the link capture, bank and AXI RTL, the release 3.0 run record and the kit's datasheet, Liberty and model of the
two-port bank, and found three serious and two minor faults. Checked and found sound: the banks' share of the die,
the idle edge where the address direction turns, ``3(d+1)`` never 0 modulo 512, the bank's lack of conflict
handling, the Liberty's read arcs from ``B_CLK`` alone, the negative setup of the bank inputs, the unchanged ``s1_``
read path, the ``d + 1`` invalid crossings after a fill restart and the decode of the new addresses. Not settled by
reading: the core tree's skew with the new gated registers, coupling between bits of a word, and the routability of
the channels with the test's cells.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - With port B reading ``a + 1`` at the edge that writes ``a``, the read returns the word before the write. A
       decoder fault by which a write of 100 also reaches 101 is then overwritten before any read sees it, in every
       element, and so are word couplings toward the next address (and toward the one before in the descending
       elements). A model that runs the same schedule agrees with the RTL, so no comparison shows it.
     - serious
     - A read-write element takes two edges an address, so that every read follows the last write of its
       neighbours. The testbench requires each planted fault to set its bank's fail bit, and no other, from the
       specification's list of the faults found, before it compares the first failure with the model.
     - the planted decoder and coupling faults in both address directions at addresses 0 and 511 (``bist_faults``
       runs), on the RTL and both netlists
   * - B2
     - ``axi_protocol`` writes 5 to 0x28, which starts a run and invalidates most of its trigger words. ``mixed``
       and ``mixed_long`` read 0x30 as an unmapped address, answered SLVERR in release 3.0 and OKAY in 4.0.
     - serious
     - The write goes to an address that stays unmapped, and the reads likewise, so every trigger word of release
       3.0 stays. 156 case files of release 3.0 are locked by hash.
     - the lock check in CI and in the project tree; ``make release-3.0-cases`` with its failing case
   * - B3
     - A plain test takes about 6,000 um2 of the X channel, which then holds 75.6% placed, over the floorplan
       check's bound of 75%, before the broadcast selects are buffered and new bank inputs padded.
     - serious
     - The specification derives each channel's share in compact forms (one gate a written bit, two reductions of
       each parity class a read word), keeps the hold padding on the nets that drive the bank pins and pads a
       broadcast net at its root. With less than a point left, three spare clusters of each channel are removed and
       the seven left are re-spaced along it, since at their old places they stood up to 153 um from the cells they
       serve.
     - the floorplan check on each placed design; ``make channel-report`` at each stage; ``make check-spares``
   * - B4
     - The read address register has no reset. With ``d`` = 0 and ``core_rst_n`` sampled low while the write
       pointer is 2, both ports address word 0 at the edge after.
     - minor
     - The read address register resets to 256 and the write pointer to 0. The bank model's assertion fails any edge
       that addresses one word through both ports, in every run and through every reset.
     - ``bist_reset`` (core resets at each pointer phase) and every run, against the assertion
   * - B5
     - A START performed at the ``axi_clk`` edge at which ``core_rst_n`` is sampled low is answered OKAY, but the
       core is in reset when it would take it, so no run starts and a poll of ``done`` waits for ever.
     - minor
     - START is a request answered by the core: OKAY when taken, SLVERR when a run is busy or the core is in
       reset. The procedure polls with a time limit.
     - ``bist_reset`` and ``bist_start``: START during a core reset, at its edge and while busy

One more fault of release 4.0 was found after the review, by the reset simulation of the routed netlist, and is
listed here with its fix:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B6
     - With the core reset released before the AXI port is first reset, the AXI registers hold no defined state, and
       the memory test takes ``start_req`` as it finds it: the four-state simulation of the routed netlist reads
       BIST_STATUS, BIST_FAIL and ``trig_valid`` unknown after both resets, and on silicon a run could start by
       itself. The RTL simulation passes, since an unknown condition takes the ``else`` branch there.
     - minor
     - START is armed by a write address handshake and disarmed by a core reset, in the AXI registers; the core sees
       the request only while it is armed, and a disarmed request is answered SLVERR by the AXI side.
     - ``make reset-sim`` on the routed netlist (core reset first); ``bist_reset`` (a START whose address comes in a
       core reset)

Review of release 5.0
---------------------

The reviewer read the plan of release 5.0 with the requirements, the release 4.0 specification, integration notes and
run record, the floorplan, grid, repair and spare scripts, the floorplan and pin checks, the constraints and the
limits, and worked the floorplan script's row and pin formulas by hand. It found two serious and five minor faults.
Checked and found sound: the outline arithmetic, the floorplan check's free area for the new die, the channel height
and column width from the floorplan script, the goal window inside the check's one point, the trigger word below the
keep-out, the scripts that work relative to the die, the spares' reach, ``scan_en`` in sign-off (shift meets 40 ns
with any tree, and functional mode holds it low), the unchanged mutant draw, and release 3.0's drop diagnosis against
the grid script. Not settled by reading: the placed and routed densities, timing at the grade, and the tree's spread.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The plan bounded the ``scan_en`` tree below by the latest clock arrival at a scan flip-flop plus the hold
       margin (1.77 ns at slow) and its setup arc above by 1 ns. The earliest ``core_clk`` sink arrives at 0.98 ns and
       the enable's setup takes 0.18 to 0.51 ns, so the arc is at least 0.97 ns before any spread of the tree, and the
       ``axi_clk`` sinks (0.29 to 0.45 ns) give at least 1.50 ns. A delay at the root only moves time from one arc to
       the other.
     - serious
     - The lower bound comes from shift-mode hold at sign-off, which counts the input delay from the core tree's mean
       arrival. Each arc is held to 1.5 ns at the slow corner, with the ``axi_clk`` and clock-gate sinks in the
       derivation, and the clock gates, which arrive up to 1 ns before the flip-flops, take leaves straight under
       their region buffer.
     - ``make scan-enable-report`` on each layout; the arcs of the hand-off views at both corners; shift-mode hold
       in sign-off
   * - R2
     - Scaled to exactly 3:2 (1,733.76 x 1,155.84 um) the X channel's halos leave 97.27 um, one row short of 26, so
       X holds 25 rows and places at about 69.9%, not the 68.4% estimated.
     - serious
     - The channels are derived in whole rows: the least height on the grid at which X holds 26 rows, 1,158.78 um,
       and a width of 1,729.44 um (2,004,040 um2, 51.98%).
     - the floorplan check on each placed design; ``make channel-report`` at each stage
   * - R3
     - The plan moved each pin group by its region's shift. The floorplan script spreads each group over its span,
       so ``link4_data[0]`` moves 0 um and ``link7_data[31]`` +5.88 um, and a check written to the shifts would
       fail on nearly every pin.
     - minor
     - The pin check holds every pin to release 4.0's name, direction, edge, layer, size and order, and to its
       group's span as the specification derives it. The integration notes give every pin's place in both releases
       from both abstracts.
     - ``make check-pins`` and ``make check-pins-fails`` (a pin out of its span, two pins swapped); ``make
       pin-table``
   * - R4
     - The floorplan check fails a listed ``floorplan-*`` row whose item passes, so with the new outline at 51.98%
       the row ``floorplan-start-utilization`` fails CI at every landing until it is removed.
     - minor
     - The row leaves ``signoff/pending`` in the commit that changes the outline.
     - CI on that commit; ``make check-floorplan-fails`` (a stale row)
   * - R5
     - About 3,000 sinks need about 376 leaf buffers at a fanout of 8, and four region buffers feed 32, so at least
       two levels lie between them, which adds to the spread in R1.
     - minor
     - The tree has as many levels as the fanout needs, and the specification states them by region.
     - ``make scan-enable-report``; the run record of release 5.0
   * - R6
     - The outline comment of both limits files gave 1,716.48 x 1,144.08 um beside the new window.
     - minor
     - The comment gives the new derivation.
     - ``signoff validate`` on both limits files
   * - R7
     - Once the lock holds release 5.0's window, ``signoff lock`` on commit 152296f in the project tree fails on
       both limits files, so a rebuild of release 4.0 beside the lock fails its lock check.
     - minor
     - Release 4.0 rebuilds and signs off in a clone that does not see the lock, as every release run is made.
     - the rebuild of 152296f in the release record of release 5.0

Review of release 6.0
---------------------

The reviewer read the plan of the link spy with the requirements, release 5.0's specification, interface, RTL,
testbench and case formats, and worked cases through the plan. It found four serious and four minor faults. Checked
and found sound: the lock (only five case files of release 5.0 touch 0x34, and the random cases keep their lists),
the outline (the die stays inside the goal), the spy read path at the grade, the separation of the two ports while
frozen and after a core reset, the X channel's density and the bench's case limits. Not settled by reading: the
placed and routed densities with the spy's wires at the column's west edge, and timing at the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The spy drives the banks through the memory test's register stage, two edges behind the core. A freeze taken
       at a boundary edge still lets port A write two more words, so a pointer reported from the take edge is off by
       one, and after a release at ``d`` of 0 the first crossing reads addresses that port A never wrote.
     - serious
     - The specification states the bank edges ``F0 = f + 2`` and ``U0 = u + 2`` as it states ``T0`` and ``H``. The
       invalid crossings, the fill restart at the first boundary edge at or after ``U0``, and the pointer and word
       number (captured at ``f + 1``) come from them, and the freeze is not tied to a boundary edge.
     - ``spy_release`` at ``d`` of 0, 1 and 127 with the first valid crossing; ``spy_read`` (pointer and word
       number)
   * - P2
     - The stage's port B select also armed the comparison, so a spy read of a word with a 1 bit set a bank's fail
       bit, which stayed through the release and made the next START report a good bank failing at element 0,
       address 0.
     - serious
     - The comparison takes a read only while a run is busy, and the channels' fail bits clear at the edge at which
       a START is taken.
     - ``spy_bist``: spy reads of words with ones in every bank, a release, then a fault-free run with no failure
   * - P3
     - A SPY_DATA read in flight across a release was answered OKAY with a word that the function had read into the
       read registers after ``U0``.
     - serious
     - A release is not taken while a SPY_DATA read is in flight, and a read is OKAY only when ``frozen`` reads 1 at
       its handshake and its answer.
     - ``spy_edge``: a release and a read at one edge and one edge apart
   * - P4
     - Moving the unmapped accesses to 0x40 broke the comparison with release 3.0's cases, which accepted moves to
       0x34 alone, and its failing case edited a record that no longer exists.
     - serious
     - The comparison with release 3.0 takes 0x40, with the reason, its failing case edits a record that exists, and
       a comparison with release 5.0's cases lists each moved access with its reason and has its own failing case.
     - ``make check`` on the first landing; the failing-case targets of both comparisons
   * - P5
     - The plan listed a START meeting a waiting freeze and a commit meeting a waiting release, which the slave's one
       write at a time makes impossible; rules for them would be dead logic.
     - minor
     - No rule and no case for them; the specification says why.
     - none needed
   * - P6
     - The plan's 4,000 to 5,000 um2 for the spy left out the read multiplexer, the address select and the decode.
     - minor
     - The specification derives the spy's cells from sign-off's synthesis (5,691 um2, 52.93% starting utilization)
       and makes the plan's cuts, since less than 1,000 um2 of room is left.
     - the floorplan check
   * - P7
     - A release written during a core reset while frozen was OKAY by one rule and SLVERR by another.
     - minor
     - Every write of SPY_CONTROL during a core reset is answered SLVERR and has no effect.
     - ``spy_reset``
   * - P8
     - Without a freeze, the selections would pass bank 0 and bank 4 words onto 64 wires about 2 mm long at every
       edge, about 1 mW.
     - minor
     - The selections' enables are low while no freeze is in force.
     - power on the workload against release 5.0

Review of release 6.1
---------------------

The reviewer read the plan of release 6.1 against the requirements, release 6.0's run records and flow scripts and
the layout tool's help, and found five serious and three minor faults. Checked and found sound: the outline and
die-area goal, the grade's period, the locked limits, ``make margin`` at both clocks, the layout tool's layers and
lengths for single nets and its placement seed, ``make compare-views`` against release 6.0's hand-off, the renewal of
the record, the equivalence tool's reset mode, the 0.919 ns of room in the pairing stage, and whether the skew stop
and the ``scan_en`` report can be measured.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The plan put the clock trunk on Metal4 and Metal5 as the least resistive layers, but Metal2 to Metal5 have the
       same sheet resistance, and the clock layer rule never reaches nets that end at register clock pins, so the leaf
       nets could keep detouring.
     - serious
     - Every net of both trees gets its layers and a greatest length in every stage from the tree on. The layers are
       chosen by the span of a net's pins and the free tracks of release 6.0's global route, with short nets and
       leaves beside their pins. A buffer between each bank's two clock pins gives every bank a short leaf.
     - ``make clock-stages`` and ``make track-use`` on run r61_final (run record *Release 6.1, a closure that
       holds*); the latency difference misses its 30 ps (37.5 ps)
   * - C2
     - The ECO stage's guard could keep bringing a route-stage skew of 0.12 to 0.15 ns back and spend setup slack
       unseen.
     - serious
     - The number of leaves that the ECO stage delays or trims is a target of none in the release layout, and the
       report counts them from the databases.
     - ``make clock-stages``: no leaf changed in r61_final, one in seed 2's draw
   * - C3
     - The 30 ps target compared no defined pair of layouts, since the route stage changes the tree between the
       global routes and the final layout.
     - serious
     - The report compares 8_grt's global routes with the route stage's first extraction, which share netlist and
       placement, and counts the route stage's changes and the ECO stage's apart.
     - ``make clock-stages`` and ``make clock-stages-fails`` (four bad inputs)
   * - C4
     - A margin fix across the pairing-to-classifier boundary was to be proven by the flow's equivalence check, which
       pairs registers by name.
     - serious
     - A sequential proof from reset against release 6.0's RTL is required for such a change. None was needed: the
       margin's gap lay in the analysis, and the RTL changed only by assertions, with a byte-equal netlist.
     - ``make margin`` and sign-off on r61_final agree within 7 ps; ``make synth`` against 8f00f5a's netlist
   * - C5
     - The assertions for ``B_MEN`` and the still selections had no place, since the testbench is locked and the RTL
       frozen.
     - serious
     - One assertion for each rule in the test channel, the only other RTL edit, each with a failing case on a broken
       RTL copy. The two survivors are proved equal to the RTL from reset.
     - ``make assertions-fails``, every bench run on the RTL in both simulators (run record *Release 6.1, what the
       ports cannot show*); ``make survivor-invariants`` proves both survivors, where the equivalence check's reset
       mode ended undecided
   * - C6
     - Sign-off times the slow corner at 1.12 times nominal capacitance and found at least +0.099 ns on the path where
       ``make margin`` at 1.12 found -0.012 ns.
     - minor
     - The 0.354 ns on that path were taken apart: 0.270 ns from the cell library revision, 0.094 ns from the
       extraction, -0.010 ns from the via resistance, none from constraints or latencies. The views and the margin read
       what sign-off reads.
     - ``make margin`` and runs r61_grade_record and r61_pzr_record
   * - C7
     - Release 6.0's skew before the ECO stage was never recorded, so there was no baseline.
     - minor
     - Release 6.0 was rebuilt from 8f00f5a and read by the same report.
     - run rel60_rebuild; ``make clock-stages`` on it (0.152 ns slow at the route stage, 16 leaves changed by the
       ECO stage)
   * - C8
     - The wire length bar was new but called unchanged, and setup at 120.24 MHz had no floor.
     - minor
     - Wire length at most 2% over release 6.0's 1.779e6 um, and at least 0.416 ns at 120.24 MHz.
     - run r61_pzr_record: 1.758e6 um and +0.522 ns

Faults found in release 6.1
---------------------------

Two faults of release 6.1 at the reset edges of the AXI registers were found after its release, by working the reset
rules of *Warkworth-PZR interface* and AXI4 through its RTL. Release 6.2 mends both.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - A core reset of one cycle sampled at an even core edge was active between two ``axi_clk`` edges only, so a START
       or freeze whose address came before it stayed armed and was taken after the reset.
     - serious
     - A ``core_clk`` copy of the registered reset one edge later also disarms; an address handshake at the edge that
       sees only the copy arms, since it is the first ``axi_clk`` edge after the reset.
     - cases ``start_short_reset`` and ``spy_short_reset``, which fail on release 6.1's RTL (run record *Release 6.2,
       reset edges of the AXI registers*)
   * - A2
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high for one ``axi_clk`` cycle after ``axi_rst_n`` was sampled
       low, against AXI4's rule for a slave in reset.
     - serious
     - Both valids are loaded low at the edge that samples the reset, with the readies.
     - case ``axi_short_reset`` and the regenerated ``axi_reset`` and ``spy_reset``, which fail on release 6.1's RTL
