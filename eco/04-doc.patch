diff --git a/doc/interface.rst b/doc/interface.rst
index 812754d..5312f11 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -3,8 +3,8 @@ Warkworth-PZR interface
 
 This document specifies what is seen at the ports and registers of ``pzr``, cycle by cycle where it matters. The
 function behind them is in *Warkworth-PZR specification*. Every input is sampled into a register at the block's edge,
-and every output is driven by a register. The ports and registers are those of release 2.0, and releases 1.1 and 1.2
-have the same.
+and every output is driven by a register. The ports are those of release 2.0, and releases 1.1 and 1.2 have the same.
+The registers are those of release 2.0 with one more field, MARGIN bit 11 (``needs_core``), which release 2.1 adds.
 
 Ports
 -----
@@ -60,6 +60,8 @@ Address  Name         Access  Bits   Field
 0x08     PEAK_CUT     RW      8:0    peak energy cut on the 3-strip energy                    12
 0x0C     TOLERANCE    RW      8:0    largest mismatch of a core                               32
 0x10     MARGIN       RW      10:0   ghost margin                                             16
+                              11     ``needs_core``: the ghost flag is set only when the      0
+                                     best assignment has a core
 0x14     CORE_CUT     RW      9:0    core energy cut                                          40
 0x18     DELAY        RW      6:0    delay code ``d``, an alignment delay of ``d+1``          0
                                      crossings
@@ -76,6 +78,10 @@ A masked link is still captured and delayed, and the peak finder takes its strip
 specification*, section *Link mask*). LINK_MASK is part of the register map of release 2.0. Release 1.0 had no
 register at 0x24 and answered a read or write of it with SLVERR and read data 0.
 
+``needs_core`` lies in byte 1 of MARGIN and is written with ``s_axi_wstrb[1]``, together with bits 10:8, so a write
+with ``s_axi_wstrb[0]`` alone leaves it. Its effect on the flag is given in *Warkworth-PZR specification*, section
+*Core requirement of the flag*. Release 2.0 had no bit 11 in MARGIN, and the bit read 0 and ignored writes.
+
 Reads of the RW registers return the staging values, not the values in force. A configuration takes effect only
 through a commit, or through the implied commit that follows a core reset. Byte strobes apply per byte, and COMMIT
 needs ``s_axi_wstrb[0]``. A write to CONTROL without bit 0 is an ordinary write with OKAY and no effect.
diff --git a/doc/specification.rst b/doc/specification.rst
index 69c10cf..70051a6 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -12,12 +12,13 @@ The ports and registers are specified in *Warkworth-PZR interface*. This documen
 the clocks and resets, the floorplan and the budgets. All arithmetic is unsigned integer and the reference model
 (``model/pzr_model.py``) implements it bit for bit and cycle for cycle.
 
-This document specifies release 2.0, which is built from its RTL and is the base for later fixes. The link mask
-(`Link mask`_) is part of its RTL. Release 1.0 had no link mask. Releases 1.1 and 1.2 added it as ECOs on the routed
-database of release 1.0, release 1.1 with copies of the patched logic cones and release 1.2 as a netlist patch at the
-cut points that the RTL patch names. Release 2.0 has the function, latency and limits of release 1.2, and adds spare
-cells for a fix on the metal layers alone (`Spare cells`_). Releases 1.0, 1.1 and 1.2 rebuild from commits c822893,
-d5e25b3 and b224103.
+This document specifies release 2.1, which is release 2.0 with ECO 2 made on its spare cells (`Release 2.1`_).
+Release 2.0 is built from its RTL and is the base of the next mask set. Figures of size, timing and layout are those
+of release 2.0 unless release 2.1 is named. The link mask (`Link mask`_) is part of the RTL of release 2.0. Release
+1.0 had no link mask. Releases 1.1 and 1.2 added it as ECOs on the routed database of release 1.0, release 1.1 with
+copies of the patched logic cones and release 1.2 as a netlist patch at the cut points that the RTL patch names.
+Release 2.0 has the function, latency and limits of release 1.2, and adds spare cells for a fix on the metal layers
+alone (`Spare cells`_). Releases 1.0, 1.1 and 1.2 rebuild from commits c822893, d5e25b3 and b224103.
 
 Data flow
 ---------
@@ -147,16 +148,17 @@ Let ``N = PEAK_SLOTS``, ``Ex(i)`` and ``Ey(j)`` the energies of X slot ``i`` and
   selects it.
 * The best assignment is the kept one of least sum, with ties to the lower number. The second best is the least sum
   among the other kept assignments. Both are found at ``r + 10`` and ``r + 11``.
-* The ghost ambiguity flag is set at ``r + 12`` when at least two assignments are kept and ``S(second) - S(best)`` is
-  less than the margin.
+* The ghost ambiguity flag is set at ``r + 12`` when at least two assignments are kept, ``S(second) - S(best)`` is
+  less than the margin, and either ``needs_core`` is clear or at least one pair of the best assignment is a core
+  (`Core requirement of the flag`_).
 
 Both lists are sorted by energy, and a sorted pairing minimizes a sum of absolute differences, so the identity always
 has the least sum, and as number 0 it wins every tie. Another kept assignment can still reach the same sum with other
 cores. With ``X = (100, 50, 10)``, ``Y = (50, 10)``, a tolerance of 32 and a core energy cut of 40, the identity sums
 50 + 40 + 10 = 100 and gives no core. Pairing X slot 1 with Y slot 0 and X slot 2 with Y slot 1 also sums 100 and
-would give one core of energy 100. The trigger word has core count 0 and, for any margin above 0, the flag set. A
-search that broke such a tie the other way would change the cores. The RTL keeps the full search that this section
-states, and the testbench checks it through the trigger word.
+would give one core of energy 100. The trigger word has core count 0 and, for any margin above 0, the flag set unless
+``needs_core`` is set, in which case the flag is clear. A search that broke such a tie the other way would change the
+cores. The RTL keeps the full search that this section states, and the testbench checks it through the trigger word.
 
 With ``nx`` or ``ny`` equal to 0, or both equal to 1, a single assignment is kept and the flag is clear. With
 ``X = Y = (200, 10)`` the kept assignments are the identity (sum 0) and the swap (sum 380), so a margin of 32 leaves
@@ -165,6 +167,29 @@ the flag clear.
 A pair ``(i, p(i))`` of the best assignment is a core when both slots are present, ``m(i, p(i))`` is at most the
 tolerance, and its core energy ``Ex(i) + Ey(p(i))`` (10 bits) reaches the core energy cut.
 
+Core requirement of the flag
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The trigger system counts every flagged word as a ghost, so ``needs_core`` (MARGIN bit 11) lets a sector with no
+core report no ghost. The bit does not change which pairs are cores, so the core count and every other field of the
+trigger word are the same with the bit set or clear. Its reset value 0 gives the flag of release 2.0.
+
+``needs_core`` is a staging field like the others, and it is committed exactly as the margin is. It has the same
+three copies as the margin, each reset to 0 by the reset of its own domain:
+
+====================  ============  ===============================================================  ==========
+Register              Clock         Loaded                                                           Reset by
+====================  ============  ===============================================================  ==========
+``stage_needs_core``  ``axi_clk``   by a write of MARGIN with ``s_axi_wstrb[1]``, with bits 10:8     AXI reset
+``cfg_needs_core``    ``core_clk``  with the core set, by a commit or the implied commit             core reset
+``needs_core_copy``   ``core_clk``  in the pairing with ``margin_copy``, as the marked crossing      core reset
+                                    passes ``r + 9``
+====================  ============  ===============================================================  ==========
+
+The flag register loads at ``r + 12`` of the same crossing, so the marked crossing and every later one see the new
+value, and every earlier one the old. An AXI reset leaves the core copies as last committed. After a core reset the
+implied commit copies the staging bit into both core copies at every edge until the first ``link_start``.
+
 Classifier and trigger word
 ---------------------------
 
@@ -227,8 +252,8 @@ marks the crossing read at the following boundary edge (normally ``b + 3``). Tha
 processed with the new configuration in full, delay code included, and every earlier crossing with the old one in
 full. Each unit keeps its own copy of the fields it uses next to its logic and loads it as the marked crossing passes:
 the link capture takes the delay code for the marked read, the peak finder the thresholds, the peak energy cut and
-the link mask at ``r + 2``, and the pairing the tolerance, the margin and the core energy cut at ``r + 9``. No
-configuration net therefore crosses the die within a cycle.
+the link mask at ``r + 2``, and the pairing the tolerance, the margin, ``needs_core`` and the core energy cut at
+``r + 9``. No configuration net therefore crosses the die within a cycle.
 
 The write response of a commit is withheld, and no other write is accepted, until the marked crossing has reached the
 classifier's output registers. The staging registers and the core set therefore never change under a marked crossing
@@ -282,8 +307,10 @@ its south pins. ``scan_en`` selects shift and is also the test enable of every c
 ``sg13g2_slgcp_1`` behind one wrapper. Registers that load once per crossing are gated by their crossing token, and
 configuration registers by their load condition. Every gate's enable includes the registered reset of its domain,
 because a synchronous reset reaches no register whose clock is stopped. Each staging field, LINK_MASK included, has
-its own gate, enabled by its write strobe or the AXI reset. The core set shares one gate, and the peak finder's copy
-of the link mask shares the gate of its threshold copies.
+its own gate, enabled by its write strobe or the AXI reset, except ``needs_core``, which shares the gate of the
+margin. The core set shares one gate, and the peak finder's copy of the link mask shares the gate of its threshold
+copies. The layout of release 2.1 builds the three registers of ``needs_core`` from spare flip-flops on the free
+clock, loaded through a multiplexer (`Release 2.1`_).
 
 Clock trees
 ~~~~~~~~~~~
@@ -418,8 +445,8 @@ overall         70.0%           67.0%
 The spare check (``make check-spares``) counts the clusters and their cells, and measures for each type of spare the
 largest distance from a logic cell to the nearest spare of that type. It fails above 150 um, and on the final layout
 the largest distance is 122 to 131 um. One new 8-bit field with its staging register and core-set copy needs 16 spare
-flip-flops within 150 um of the AXI registers and configuration copies, 8 of them on ``axi_clk``, and the check
-counts 21 there, 8 on ``axi_clk``.
+flip-flops within 150 um of the AXI registers and configuration copies, 8 of them on ``axi_clk``, and on the layout
+of release 2.0 the check counts 21 there, 8 on ``axi_clk``.
 
 Every spare flip-flop and clock gate is clocked, by ``axi_clk`` in the four clusters nearest the AXI registers and by
 ``core_clk`` in the others, and the tree builder gives its clock pin a leaf like any register's. An unclocked register
@@ -445,6 +472,15 @@ gated clock from the spare clock gate, whose ``GATE`` takes the enable, and from
 of their own. The delay cells pad the hold of a field copied from ``axi_clk`` to ``core_clk``, which a bare wire
 misses at the fast corner.
 
+Release 2.1 takes the cells of ECO 2 from these clusters, each the nearest of its type to its cut point. A flip-flop
+is the nearest on the clock of the copy that it holds, so the staging copy of ``needs_core`` uses an ``axi_clk``
+flip-flop, and the core set and the pairing's copy use ``core_clk`` flip-flops. These registers load through a
+``mux2_1`` and leave the spare clock gates unused (`Release 2.1`_). The hand-off list marks the spares in use. Beside
+the AXI registers and configuration copies, release 2.1 keeps a reserve of 15 spare flip-flops, 7 of them on
+``axi_clk``. A 7-bit field with its staging register and core-set copy needs 14, 7 of them on ``axi_clk``, so the
+reserve holds one such field. The spare check holds release 2.1 to this reserve, counts only the spares not in use,
+and lists the spares in use apart.
+
 Budgets
 -------
 
@@ -509,6 +545,29 @@ RTL of release 2.0 synthesizes to 295,260 um2 of standard cells, 52.7% of the fr
 every pin of the hand-off abstract of release 2.0 with a list of the pins of release 1.2, generated from its hand-off
 abstract.
 
+Release 2.1
+-----------
+
+Release 2.1 is ECO 2, the first fix made on release 2.0 after its base layers were frozen for the next mask set. It
+adds ``needs_core`` (`Core requirement of the flag`_), because release 2.0 gives the tie example of `Pairing`_ a
+trigger word with core count 0 and the flag set, which the trigger system counts as a ghost. It is a change of the
+RTL after the freeze. The RTL and scripts of release 2.0 stay as committed, so that make rebuilds release 2.0, and the
+RTL, model, testbench, cases and documents of release 2.1 are patches that make applies to a copy of them.
+
+The fix is made on the routed database of release 2.0 and changes wires and vias alone. Every cell of release 2.0
+keeps its master, place and orientation, fill included, and no cell is added. Only Metal1 to Metal4 and Via1 to Via3
+may change, and the clock tree, the pins and the outline stay those of release 2.0. The three registers of
+``needs_core`` are spare flip-flops that keep their clock leaves and their places in the scan chains. Each loads
+through a spare ``mux2_1`` selected by the enable of the clock gate that the RTL puts in front of its copy, so no
+clock gate and no clock sink is added, and the equivalence proof treats the gate as that enable. Spare gates form
+the new term of the flag and of the read data. The latency (14 cycles), the interval (3 cycles) and every limit are
+those of release 2.0.
+
+Bit 11 of MARGIN read 0 and ignored writes in release 2.0. Every case of release 2.0 gives the same trigger words and
+AXI read data on release 2.1, except ``axi_protocol``, which walks ones and zeros through every bit of the RW
+registers. In that case 48 MARGIN reads return bit 11 as written, and 3 valid words of core count 0 that follow a
+commit with bit 11 set lose the flag. No other record of it changes.
+
 Size
 ----
 
