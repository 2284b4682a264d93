Warkworth-PZR specification
===========================

Warkworth-PZR separates neutral-pion pairs from single photons in one 48 x 48 strip sector of the preshower front
layer of the barrel calorimeter Level-1 trigger. Eight front-end links deliver the strip energies of one bunch
crossing in three core cycles, and the block emits one 48-bit trigger word per crossing at a fixed latency of 14 core
cycles after the first bank read of that crossing. It is hardened as one flat level, ``pzr``, in IHP SG13G2 with a
120.24 MHz core clock, eight two-port 512 x 32 SRAM banks and about 27,000 standard cells after layout, 1,023 of them
spare cells and their ties (see `Size`_). A memory test of the banks is started and read over the AXI port (`Memory
test`_), and a link spy freezes the banks and reads any of their words over it (`Link spy`_).

The ports and registers are specified in *Warkworth-PZR interface*. This document states the function, the pipeline,
the clocks and resets, the floorplan and the budgets. All arithmetic is unsigned integer and the reference model
(``model/pzr_model.py``) implements it bit for bit and cycle for cycle.

This document specifies release 6.1, which is release 6.0 laid out anew with a clock tree whose routes keep the
balance it was built with (`Clock trees`_) and with views timed as sign-off times the block; its function, ports,
registers, outline, pins, grid, spare clusters, clocks, constraints and limits are those of release 6.0, and it
replaces release 6.0 as the block for the chip's next floorplan. Release 6.0 adds the link spy to release 5.0 (`Link
spy`_) and rebuilds from commit 8f00f5a. While no freeze is in
force it is release 5.0 cycle for cycle and pin for pin, in release 5.0's outline, pins, grid, spare clusters, clocks,
constraints and limits. Release 5.0 is the RTL, function, clocks, constraints and pin list of release 4.0 in an
outline sized for the memory test (`Release 5.0`_), with a designed scan enable tree (`Scan enable tree`_); it
rebuilds from commit b6d3870. Release 4.0 adds the memory test to release 3.0 and is laid out anew at its speed grade (`Speed grade`_); while no run of the
test is going, its function is that of release 3.0, which has the function of release 2.1 (`Release 2.1`_) in its
RTL. Release 4.0 keeps the outline and pins of release 3.0 and stays the block for the chip's current floorplan.
Figures of size, timing and layout are those of release 2.0 unless another
release is named. Release 4.0 rebuilds from commit 152296f and release 3.0 from commit 18826ac. Release 2.1
rebuilds from commit 661dd14 and release 2.0 from commit a126816. The link mask (`Link mask`_) is part of the RTL of release 2.0. Release
1.0 had no link mask. Releases 1.1 and 1.2 added it as ECOs on the routed database of release 1.0, release 1.1 with
copies of the patched logic cones and release 1.2 as a netlist patch at the cut points that the RTL patch names.
Release 2.0 has the function, latency and limits of release 1.2, and adds spare cells for a fix on the metal layers
alone (`Spare cells`_). Releases 1.0, 1.1 and 1.2 rebuild from commits c822893, d5e25b3 and b224103.

Data flow
---------

Each crossing arrives as three words on each of the eight links, one word per core cycle, with ``link_start`` high
during word 0. Links 0 to 3 carry the X plane and links 4 to 7 the Y plane. Word ``w`` (0, 1, 2) of link ``l``
carries strips ``16w + 4(l mod 4) + b`` of its plane, with byte ``b`` in bits ``8b+7:8b``. Every strip energy is an
unsigned 8-bit number with an LSB of 0.25 MIP. Each core cycle therefore brings 16 consecutive strips of each plane,
called a group, and group ``g`` holds strips ``16g`` to ``16g+15``.

The block has five units:

=================  ===============================================================================================
Unit               Function
=================  ===============================================================================================
Link capture       Writes each link into its own bank and reads it back after the programmed alignment delay.
Peak finder        Marks the local maxima of each plane and forms their 3-strip energies, 16 strips per cycle.
                   Strips of masked links count as zero.
Peak selection     Keeps the ``PEAK_SLOTS`` highest peaks of each plane.
Pairing            Matches X peaks to Y peaks with the least summed energy mismatch and flags ghost ambiguity.
Classifier         Builds the trigger word from the cores of the best assignment.
=================  ===============================================================================================

An AXI4-Lite port on the 60.12 MHz ``axi_clk`` holds the configuration. ``PEAK_SLOTS`` is 4 (see `Size`_).

Link capture and alignment delay
--------------------------------

The input registers take every link word and ``link_start`` at every core edge, with no logic in front of them. Let
``e0`` be the core edge at which ``link_start`` and word 0 of a crossing are sampled. Port A of bank ``l`` writes word
``w`` of link ``l`` at edge ``e0 + 1 + w`` at the write pointer, which advances by one at every edge. Port A writes
address 0 at the first edge after a core reset. The edge ``e0 + 1`` is a boundary edge.

Port B of every bank reads word ``w`` of a crossing at edge ``r + w``, where ``r`` is a boundary edge, from the
address written at edge ``r - 3(d+1)``. The delay code ``d`` (0 to 127) thus delays the strips by ``d + 1`` crossings,
from 3 to 384 words, which lines them up with the crystal trigger primitives. Because ``3(d+1)`` is never 0 modulo 512,
the two ports never address the same word in one cycle. The read address register resets to 256 while the write pointer resets to 0, so
this also holds at every edge of a core reset and after it. The read registers take ``B_DOUT`` at ``r + 1`` to ``r + 3``
with no logic in between. The crossing whose word 0 was sampled at ``e0`` is therefore read from

   r = e0 + 1 + 3(d + 1).

Edge ``r`` is the reference of every later stage and of the latency.

Framing
~~~~~~~

The banks store strip energies only, so the block keeps the crossing phase itself. After a core reset the block is
unsynchronized, and every crossing read is invalid. The first ``link_start`` sampled after the reset synchronizes the
phase, and the next edge is a boundary edge. From then on the phase advances by one every cycle, modulo 3.

* A ``link_start`` out of phase realigns. The next edge becomes a boundary edge, the fill restarts there, the sticky
  ``STATUS.sync_error`` bit sets, and every crossing in the pipeline is invalidated: a valid bit that any stage
  register would load at that edge is loaded as 0. The trigger word emitted at an earlier edge stands. Commit markers
  in flight are kept (see `Configuration`_).
* A missing ``link_start`` (none sampled where the phase expects word 0) sets ``STATUS.sync_error`` and the phase runs
  on.

Fill
~~~~

The fill restarts at the first synchronization, at a realignment, and at the boundary edge at which a changed delay
code first applies. With the restart at edge ``b0``, the crossing read at boundary ``r`` is valid when every word it
reads was written at or after the restart, that is when ``r - 3(d+1) >= b0``, and no realignment has occurred since
``r``. After a restart, exactly ``d + 1`` crossings are invalid. A delay change lets every crossing read before it
leave with ``trig_valid`` high.

Peak finder
-----------

For each plane, with strip energies ``e[0]`` to ``e[47]`` of one crossing and ``e[-1] = e[48] = 0``:

============  ============================================================================
Quantity      Definition
============  ============================================================================
``E3u(s)``    ``e[s-1] + e[s] + e[s+1]``, from 0 to 765
``E3(s)``     ``min(E3u(s), 511)``, 9 bits
``clip(s)``   ``E3u(s) > 511``
``peak(s)``   ``e[s] > thr`` and ``e[s] > e[s-1]`` and ``e[s] >= e[s+1]`` and ``E3(s) >= peak_cut``
============  ============================================================================

``thr`` is the threshold of the strip's plane, and ``e[s]`` is 0 for every strip of a masked link. On a plateau the
lowest strip of the plateau is the peak, because a peak must exceed its left neighbor and needs only to equal its
right one. No strip of another crossing is ever a neighbor. The peak finder takes the right neighbor of a group's last
strip from the next group, one cycle later, so group ``g`` is finished at edge ``r + 3 + g``.

Link mask
~~~~~~~~~

The link mask takes a dead or noisy link out of the trigger. While bit ``l`` of LINK_MASK is set, the peak finder
takes every strip that link ``l`` carries (strips ``16w + 4(l mod 4) + b`` of its plane) as 0. Such a strip is never
a peak and adds nothing to the 3-strip energy of its neighbors, including a neighbor in the next or previous group
and one on the adjacent link. Its energy therefore reaches neither peak selection nor the saturation flag. Masking
links 0 to 3 (or 4 to 7) empties that plane. The banks still capture and delay a masked link, so clearing its bit
takes effect at the crossing marked by the commit, with no new fill.

LINK_MASK is a staging field like the others. A commit, or the implied commit after a core reset, copies it into the
core set, and it applies to exactly the crossings to which the other fields of that commit apply (see
`Configuration`_). The peak finder keeps its own copy beside the threshold copies, loads it on their gated clock at
``r + 2`` of the marked crossing, and applies it at the inputs of the peak test. These are the held group
``s2_data``, its left neighbors ``s2_x_left`` and ``s2_y_left``, and the right neighbor taken from ``s1_data``, on
paths that end on ``s3_``. The mask has no register stage of its own, so the latency is 14 cycles with or without
it. The mask is not applied in link capture, because the delay copy there loads while the crossing read at the
commit's boundary edge, which must keep the old mask, is still in the read registers.

Peak selection
--------------

Each plane keeps its ``PEAK_SLOTS`` peaks of highest ``E3``, and ties go to the lower strip index. Slot 0 holds the
first in this order. A slot holds a present bit, ``E3``, the clip bit and the 6-bit strip index. Slots fill in rank
order, and an empty slot holds zeros and is absent. The unit selects the top ``PEAK_SLOTS`` of each group at
``r + 4 + g`` and merges them into a running list at ``r + 5 + g``. The running list wins every tie against a new
group, because its strips are lower. The list is complete at ``r + 7``.

Pairing
-------

Let ``N = PEAK_SLOTS``, ``Ex(i)`` and ``Ey(j)`` the energies of X slot ``i`` and Y slot ``j`` (0 when absent), and
``nx`` and ``ny`` the numbers of present X and Y slots.

* The mismatch of a slot pair is ``m(i, j) = |Ex(i) - Ey(j)|`` (9 bits), formed at ``r + 8``.
* An assignment is a permutation ``p`` of ``0 .. N-1`` that pairs X slot ``i`` with Y slot ``p(i)``. Assignments are
  numbered in lexicographic order, 0 being the identity. Its sum is ``S(p) = sum of m(i, p(i))`` over all ``i``
  (11 bits), formed at ``r + 9`` for all ``N!`` assignments.
* The class of ``p`` is the set of its pairs ``(i, p(i))`` with ``i < nx`` and ``p(i) < ny``. An assignment is kept
  when its class holds exactly ``min(nx, ny)`` pairs, so that no present peak is left unpaired in both planes, and it
  is the first assignment of its class. The kept set depends only on ``nx`` and ``ny``, so a constant table of masks
  selects it.
* The best assignment is the kept one of least sum, with ties to the lower number. The second best is the least sum
  among the other kept assignments. Both are found at ``r + 10`` and ``r + 11``.
* The ghost ambiguity flag is set at ``r + 12`` when at least two assignments are kept, ``S(second) - S(best)`` is
  less than the margin, and either ``needs_core`` is clear or at least one pair of the best assignment is a core
  (`Core requirement of the flag`_).

Both lists are sorted by energy, and a sorted pairing minimizes a sum of absolute differences, so the identity always
has the least sum, and as number 0 it wins every tie. Another kept assignment can still reach the same sum with other
cores. With ``X = (100, 50, 10)``, ``Y = (50, 10)``, a tolerance of 32 and a core energy cut of 40, the identity sums
50 + 40 + 10 = 100 and gives no core. Pairing X slot 1 with Y slot 0 and X slot 2 with Y slot 1 also sums 100 and
would give one core of energy 100. The trigger word has core count 0 and, for any margin above 0, the flag set unless
``needs_core`` is set, in which case the flag is clear. A search that broke such a tie the other way would change the
cores. The RTL keeps the full search that this section states, and the testbench checks it through the trigger word.

With ``nx`` or ``ny`` equal to 0, or both equal to 1, a single assignment is kept and the flag is clear. With
``X = Y = (200, 10)`` the kept assignments are the identity (sum 0) and the swap (sum 380), so a margin of 32 leaves
the flag clear.

A pair ``(i, p(i))`` of the best assignment is a core when both slots are present, ``m(i, p(i))`` is at most the
tolerance, and its core energy ``Ex(i) + Ey(p(i))`` (10 bits) reaches the core energy cut.

Core requirement of the flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger system counts every flagged word as a ghost, so ``needs_core`` (MARGIN bit 11) lets a sector with no
core report no ghost. The bit does not change which pairs are cores, so the core count and every other field of the
trigger word are the same with the bit set or clear. Its reset value 0 gives the flag of release 2.0.

``needs_core`` is a staging field like the others, and it is committed exactly as the margin is. It has the same
three copies as the margin, each reset to 0 by the reset of its own domain:

====================  ============  ===============================================================  ==========
Register              Clock         Loaded                                                           Reset by
====================  ============  ===============================================================  ==========
``stage_needs_core``  ``axi_clk``   by a write of MARGIN with ``s_axi_wstrb[1]``, with bits 10:8     AXI reset
``cfg_needs_core``    ``core_clk``  with the core set, by a commit or the implied commit             core reset
``needs_core_copy``   ``core_clk``  in the pairing with ``margin_copy``, as the marked crossing      core reset
                                    passes ``r + 9``
====================  ============  ===============================================================  ==========

The flag register loads at ``r + 12`` of the same crossing, so the marked crossing and every later one see the new
value, and every earlier one the old. An AXI reset leaves the core copies as last committed. After a core reset the
implied commit copies the staging bit into ``cfg_needs_core`` at every edge up to and including the boundary edge that
the first ``link_start`` makes, and ``needs_core_copy`` follows one edge behind.

Classifier and trigger word
---------------------------

The core count saturates at 2. The leading core is the core of highest core energy, with ties to the lower X strip,
and the second core is the next in the same order. The trigger word is loaded at ``r + 14`` together with
``trig_valid``, and it is 0 in every cycle in which ``trig_valid`` is low.

=========  ==========================================================================================
Bits       Field
=========  ==========================================================================================
47:46      core count (0, 1 or 2)
45         ghost ambiguity
44         the unclipped 3-strip energy of a selected peak exceeded 511
43:38      X spacing ``|x(lead) - x(second)|`` of the two leading cores, 0 with fewer than two cores
37:32      Y spacing ``|y(lead) - y(second)|``, 0 with fewer than two cores
31:22      core energy of the leading core, 0 when absent
21:12      core energy of the second core, 0 when absent
11:6       X strip of the leading core, 0 when absent
5:0        Y strip of the leading core, 0 when absent
=========  ==========================================================================================

A selected peak is one held in a present slot of either plane's final list.

Pipeline and latency
--------------------

Each register of a stage carries the prefix of its stage, so that the stage table groups timing endpoints by name.

=======================  ========  ==========================================================
Edge                     Prefix    Work finished at this edge
=======================  ========  ==========================================================
``r - 3(d+1) - 1``       ``in_``   input registers take word 0 from the links
``r - 3(d+1)``                     port A writes word 0
``r``                              port B samples the address of word 0
``r + 1`` to ``r + 3``   ``s1_``   read registers take words 0, 1 and 2 from ``B_DOUT``
``r + 2`` to ``r + 4``   ``s2_``   previous group held for its right neighbor
``r + 3`` to ``r + 5``   ``s3_``   peak flags and 3-strip energies of groups 0, 1 and 2
``r + 4`` to ``r + 6``   ``s4_``   top ``PEAK_SLOTS`` of each group
``r + 5`` to ``r + 7``   ``s5_``   running list, complete at ``r + 7``
``r + 8``                ``s8_``   mismatch of every slot pair
``r + 9``                ``s9_``   summed mismatch of every assignment
``r + 10``               ``s10_``  partial best and second best
``r + 11``               ``s11_``  best and second-best assignment
``r + 12``               ``s12_``  ambiguity flag and the cores of the best assignment
``r + 13``               ``s13_``  two leading cores, spacings and energies
``r + 14``               ``s14_``  ``trig_word`` and ``trig_valid``
=======================  ========  ==========================================================

The latency is 14 core cycles from edge ``r`` for every crossing, which leaves 4 cycles of the 18-cycle bound in
reserve. From the links, the trigger word of the crossing sampled at ``e0`` is loaded at edge ``e0 + 3d + 18``. A new
crossing enters every three cycles, and every stage finishes one crossing every three cycles, so the throughput is one
crossing per three cycles with no back-pressure.

Configuration
-------------

The AXI registers are staging registers in the ``axi_clk`` domain. A write of the commit bit requests a copy of all of
them into one core-domain set. The core takes a request at the first boundary edge ``b`` at or after the core edge that
follows the ``axi_clk`` edge performing the write: it loads the core set and marks the crossing read at the following
boundary edge (normally ``b + 3``). That crossing and every later one are processed with the new configuration in full,
delay code included, and every earlier crossing with the old one in full. Each unit keeps its own copy of the fields it
uses next to its logic and loads it as the marked crossing passes: the link capture takes the delay code for the marked
read, the peak finder the thresholds, the peak energy cut and the link mask at ``r + 2``, and the pairing the tolerance,
the margin, ``needs_core`` and the core energy cut at ``r + 9``. No configuration net therefore crosses the die within a
cycle.

The write response of a commit is withheld, and no other write is accepted, until the marked crossing has reached the
classifier's output registers. The staging registers and the core set therefore never change under a marked crossing in
flight. A commit changes the core set only when the core is synchronized. While the core is in reset every core copy
holds its reset value. From the end of a core reset up to and including the boundary edge that the first ``link_start``
makes (the edge after the one that samples it), the core set follows the staging registers at every edge, and every unit
copy follows the core set one edge behind (an implied commit). A commit that the core sees in reset or by that edge is
answered at once.

If the committed delay code differs from the one in force, the fill restarts at the marked read. If a realignment cuts
short the read of the marked crossing, the marker moves to the crossing read at the realignment's boundary edge, so
that every commit reaches the classifier. The core answers a marker only if the request has stayed up since the core
took it. After an AXI reset the old marker therefore finishes without an answer, and a new commit is taken once it
has.

Clocks and resets
-----------------

==============  ============  ============  ===================================================================
Clock           Frequency     Speed grade   Use
==============  ============  ============  ===================================================================
``core_clk``    120.24 MHz    132.26 MHz    every unit, the banks (both ports), the trigger word; 4.8096 Gb/s
                                            over 40 bits
``axi_clk``     60.12 MHz     66.13 MHz     the AXI4-Lite port and its staging registers
==============  ============  ============  ===================================================================

The speed grade (`Speed grade`_) runs both clocks 10% faster, at 7.5606 and 15.1212 ns. The layout is built at the
grade and signed off at both.

Both clocks come from the chip's clock unit, and every rising edge of ``axi_clk`` coincides with a rising edge of
``core_clk``. Paths between the domains are timed as ordinary synchronous paths, so no synchronizer is needed. A core
register changed at a core edge is seen by the AXI logic at the next ``axi_clk`` edge, and an AXI register changed at
an ``axi_clk`` edge is seen by the core at the next core edge.

Both resets are synchronous and active low, and each is registered at its port before it fans out. The logic of a
domain is reset at every edge of its clock that follows an edge at which the reset input was sampled low.

Core reset alone
   The pipeline clears, ``trig_valid`` is held low, the phase becomes unsynchronized, the fill restarts at the next
   ``link_start``, ``TRIG_COUNT`` and ``STATUS`` clear, and every core copy of the configuration returns to its reset
   value. A pending commit is answered at the first edge of the reset (``k + 1``, with ``core_rst_n`` sampled low at
   ``k``), so ``s_axi_bvalid`` rises at the next ``axi_clk`` edge, and its marker is dropped. The AXI registers keep
   their values, except that START and SPY_CONTROL requests are disarmed (`Resets during a run`_), and the AXI port
   keeps working.

AXI reset alone
   The staging registers return to their reset values, and a pending commit request is dropped. Every ``s_axi_*ready``
   and ``s_axi_*valid`` output is loaded low at the edge that samples ``axi_rst_n`` low and held low through the reset,
   so a response not taken at that edge is dropped. The core keeps running on the configuration it last committed.

The sign-off constraints hold ``scan_en`` low in functional mode and time every port at the tester's 25 MHz in
shift mode, with no exception. The layout flow's own constraints free ``scan_en`` so that repairs see the shift
paths, and give paths from it four core periods (30.24 ns at the grade). No tree meets one period there, because the
scan ports' functional budget leaves about 1.2 ns after the core tree's mean arrival and the ``axi_clk`` sinks are
clocked about 1 ns before it. The four periods are safe because ``scan_en`` changes only while the tester runs both
clocks at 25 MHz: four periods less the functional budget (24.15 ns) are shorter than 40 ns less the shift budget of
6.7 ns, and the hold check stays on the launching edge with the flow's larger margin, so a tree that meets the flow's
paths meets the shift mode, which times every one of them in full at sign-off.

Every flip-flop is a scan flip-flop, the spare flip-flops included (`Spare cells`_). Eight chains are stitched by
placement: chains 0 to 6 on ``core_clk`` with 400 or 401 flip-flops each and chain 7 on ``axi_clk`` with 165, 2,968
in all (release 6.0), so no chain mixes clock domains and no lockup latch is needed. Each chain starts and ends at registers next to
its south pins. ``scan_en`` selects shift and is also the test enable of every clock gate. Clock gates are the kit's
``sg13g2_slgcp_1`` behind one wrapper. Registers that load once per crossing are gated by their crossing token, and
configuration registers by their load condition. Every gate's enable includes the registered reset of its domain,
because a synchronous reset reaches no register whose clock is stopped. Each staging field, LINK_MASK included, has
its own gate, enabled by its write strobe or the AXI reset, except ``needs_core``, which shares the gate of the
margin. The core set shares one gate, and the peak finder's copy of the link mask shares the gate of its threshold
copies. The layout of release 2.1 builds the three registers of ``needs_core`` from spare flip-flops on the free
clock, loaded through a multiplexer (`Release 2.1`_).

Clock trees
~~~~~~~~~~~

Each clock has one tree from its south pin. The tree of ``core_clk`` clocks 2,803 flip-flops, their clock gates and
the ``A_CLK`` and ``B_CLK`` pins of the eight banks, and the tree of ``axi_clk`` clocks 165 flip-flops and their
gates (release 6.0). Both count the spare flip-flops and clock gates among their sinks. A leaf drives at most eight clock pins, the
fanout limit of the kit's Liberty.

The core tree is balanced over one group: the registers and bank clock pins of ``core_clk``, the read registers
aside. The group's skew must stay within 0.15 ns at both corners on the extracted wires of the final layout, with
each insertion taken midway between early and late arrival, which removes the derates. The finish stage stops when
the skew passes this limit at either corner.

Each bank's ``A_CLK`` and ``B_CLK`` pins hang on one ``sg13g2_buf_8`` placed between them before the tree is built,
so that every bank has a short leaf of its own. Left to itself, the tree builder put the pins of three banks on one
leaf whose net ran 570 um along the bank column and reached the far bank 30 ps after the near one (release 6.0). The
tree builder counts these buffers' delay when it balances.

The tree builder balances for skew alone, without regard to the data paths, on wire estimates that follow the
platform's extraction rules. The platform's layer values put the resistance of a clock wire on Metal4 and Metal5 at
about three times the extracted figure (2.49 ohm/um and 0.145 fF/um, against 0.6 to 0.8 ohm/um and 0.12 to
0.13 fF/um extracted), so a tree balanced on those values is skewed once extracted. Every estimate and extraction of
the flow counts 20 ohm for each via cut on Via1 to Via4, the technology LEF's figure that sign-off extracts with
(the platform's wire file sets a tenth of it). Release 6.0's layout, extracted with that figure, has a core tree of
0.123 ns at the slow corner and 0.139 ns at the fast one, where the flow had measured 0.114 and 0.088 ns.

The placement estimates still leave some leaves 50 to 100 ps early or late once their wires are routed, so the
global-route stage balances the core tree again on its global routes. A leaf whose registers lie more than 30 ps
from the centre at the slow corner gets a larger driver when late, and a buffer ahead of its driver when early, in up
to five rounds, and up to three more after the stage's repairs. The centre is the group's median, or 60 ps below its
latest leaf where that lies further out, since the branches behind the clock gates are three or four levels deeper
than the rest and end up late with the largest drivers. Each size is tried and the one that brings the leaf nearest
the centre is kept, and a late leaf at the largest size may take a larger buffer above it, kept only if the leaf
gains. No leaf driver is made smaller, because a smaller driver gave 170 clock pins more than sign-off's 150 ps slew
limit at the typical corner.

The detailed routes must then keep the balance that the global routes gave. Every net of both trees, from the clock
pin to the leaf drivers' and the clock gates' outputs, is given its layers and a greatest length (the net's global
route plus 5%, or twice the half perimeter of its pins before the first global route), in every stage from the tree
on. The router takes such nets before the signals and moves them last. Metal2 to Metal5 have the same sheet
resistance, so the layers are chosen by their free tracks. On release 6.0's global route (run r60_final,
``make track-use``) the signals took these shares of each layer's tracks:

=========  ==========  ==========  ============
Layer      X channel   Y channel   logic column
=========  ==========  ==========  ============
Metal2     68%         64%         71%
Metal3     97%         96%         70%
Metal4     43%         39%         60%
Metal5     66%         65%         20%
=========  ==========  ==========  ============

A net whose pins span more than 150 um (the trunk from the root to the branches, and a few leaves of
configuration copies behind one clock gate) therefore runs on Metal4 and Metal5. Shorter nets, the leaves and the
short nets between buffers alike, stay on Metal2 and Metal3 beside their pins: at 20 ohm a cut, the climb to Metal4
and back costs a short net more than its wire, and it would take Metal2 and Metal3 tracks at every pin all the same.
With every trunk net on the upper layers, one of three placement draws kept four gcell edges over their capacity and
had the ECO stage change 18 leaves.

The clock report compares each balanced sink's latency on the global routes with that on the route stage's first
extraction, which share the netlist and the placement (``make clock-stages``). The two must lie within 30 ps, a target
that release 6.1 misses with 37.5 ps on whole leaves (run record *Release 6.1, a closure that holds*). The route
stage adds no balancing buffer, because a buffer added on routed wires
has bare nets until it is routed, and buffers sized on bare nets ended up to 90 ps late.

The ECO stage looks at the leaves once more on extracted wires, as a guard for later changes on the metal layers.
A late leaf more than 60 ps after the median that hangs behind one of the global-route stage's balancing buffers
gets that buffer resized towards the median, and a leaf more than 120 ps before the latest gets a buffer ahead of its
driver, sized to bring it 60 ps before the latest, unless its registers launch a path that the delay would take
below 50 ps of setup slack. Only the touched nets are routed again. In the release layout the guard must change no
leaf, so that the skew stop holds without setup slack being spent on it.

A read register must be clocked no earlier than its bank (see `Memories`_). Each takes its lead from one delay cell
ahead of its clock pin, an ``sg13g2_dlygate4sd1_1`` that is replaced in place by the ``sd2`` or ``sd3`` cell where
its registers are still early. Delay cells are never stacked. The tree stage places them for a lead of 0.1 ns and
restores 0.05 ns after its repairs, and stops if a read register leads its bank. The routing stage restores 0.05 ns
again on the extracted wires of the first detailed route, and the final timing report gives each bank's least lead
(0.057 ns or more on the final layout of release 2.0, 0.050 ns or more on that of release 3.0, and 0.080 ns or more on
that of release 6.1).

``make clock-report`` gives insertion and skew by group at both corners and sets them beside those of release 1.0,
where 96 read registers sat behind stacks of two to four buffers. On the final layouts:

=================================================  ============  ============  ============  ============  ============  ============
Core tree, extracted wires                         Release 1.0   Release 2.0   Release 3.0   Release 5.0   Release 6.0   Release 6.1
=================================================  ============  ============  ============  ============  ============  ============
registers and bank clock pins in the group         2,370         2,452         2,454         2,554         2,563         2,563
skew of the group, slow corner                     0.197 ns      0.090 ns      0.124 ns      0.122 ns      0.114 ns      0.097 ns
skew of the group, fast corner                     0.068 ns      0.074 ns      0.081 ns      0.107 ns      0.088 ns      0.104 ns
=================================================  ============  ============  ============  ============  ============  ============

Releases 1.0 to 6.0 were extracted with 2 ohm a via cut, release 6.1 with 20 ohm (run r61_final). With 20 ohm a cut
release 6.0's layout gives 0.123 and 0.139 ns.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` drives 3,026 pins in release 6.1: the scan enables of 2,968 flip-flops of both clocks, the spares'
included, and the test enables of 58 clock gates, 27 of the function and 31 of the spares. The repair stage builds its tree from the
placement before any repair, after taking out the buffers and inverter pairs that timing-driven placement put on the
net. A root buffer (``sg13g2_buf_16``) stands by the south pin and drives one buffer for each region: the X channel,
the Y channel and the logic column, split at the bank columns' east end and the spine, and the sinks on ``axi_clk``
wherever they stand. Below each region buffer the flip-flops are split into groups of at most eight neighbours by
halving along the wider spread, each group gets a leaf buffer at its centre, and the leaves are grouped again in the
same way until one level has at most eight buffers. A leaf takes ``sg13g2_buf_4`` where its loads span at most
120 um and ``sg13g2_buf_8`` beyond, and a branch ``sg13g2_buf_8`` up to 400 um and ``sg13g2_buf_16`` beyond. The
clock gates are clocked near the roots of their trees, up to 1 ns before the flip-flops, so they get leaves of their
own straight under their region buffer, two levels above the flip-flops' leaves. The tree's buffers and the nets they
drive stay out of the repairs, so that hold padding, if a repair needs any, can only go on the pin's net, ahead of
the root.

=============  =====  ===========  ============================================  ==================
Region         Sinks  Clock gates  Buffers by level, region buffer to leaves     Leaves of gates
=============  =====  ===========  ============================================  ==================
X channel      761    7            2, 12, 95                                     1
Y channel      715    7            2, 12, 89                                     1
logic column   1,368  27           3, 21, 168                                    4
AXI registers  182    17           3, 21                                         3
=============  =====  ===========  ============================================  ==================

A flip-flop of a channel or the column thus sees five buffers of the tree from the pin, one of the AXI registers
four, and a clock gate three (counts of release 6.1's final layout, run r61_final). There the route stage's hold
repair put one delay cell on the pin's net ahead of the root, so each sees one cell more.

Sign-off bounds the tree's delay below by shift-mode hold, which counts the input delay from the core tree's mean
arrival: each sink needs its clock's arrival less that mean, plus its hold time and the 0.05 ns hold uncertainty, at
both corners. The core sinks lie within the tree's skew of the mean and the ``axi_clk`` sinks before it, so a tree of
three buffers or more meets this with room. The shift period bounds it above at about 33 ns. The timing views give
``scan_en`` a setup and a hold arc to each clock. The setup arc is the latest delay to a sink plus its setup time less
its clock's earliest arrival, and the hold arc the latest arrival plus the hold time less the earliest delay, so for
each clock the two add up to at least the spread of the sinks' arrivals, the tree's own spread, and the setup and
hold times. A delay at the root only moves time from one arc to the other. Each arc must stay within 1.5 ns at the
slow corner, at both clocks, which leaves the chip room to time its own scan enable into the block.
``make scan-enable-report`` gives the tree's levels, delays and arcs on any layout stage.

==============================  ==============================  ==============================
Final layout                    ``core_clk``, 6.1 (6.0)         ``axi_clk``, 6.1 (6.0)
==============================  ==============================  ==============================
delay from the pin, slow        0.94 to 1.63 (0.78 to 1.43) ns  0.76 to 1.11 (0.61 to 0.94) ns
delay from the pin, fast        0.46 to 0.84 (0.37 to 0.70) ns  0.35 to 0.51 (0.26 to 0.41) ns
setup arc, slow                 1.141 (0.761) ns                1.014 (0.880) ns
hold arc, slow                  0.207 (0.362) ns                -0.279 (-0.194) ns
==============================  ==============================  ==============================

Release 6.1's figures are those of run r61_final, with the kit's later cell library that the layout is built against,
and release 6.0's of run r60_final. The tree's cells are those of release 6.0, and the route stage's hold repair put a
delay cell (``sg13g2_dlygate4sd1_1``) on the pin's net ahead of the root, where release 6.0 had an ``sg13g2_buf_1``.
With that cell and 20 ohm a via cut, the delay from the pin rose by about 0.2 ns.

In release 4.0 the placement's repair built ``scan_en`` into a deep tree of small buffers behind a hold delay cell at
the pin, with a setup arc of 9.39 ns at the slow corner in its views (3.0: 0.41 ns).

Memories
--------

Bank ``l`` is an ``RM_IHPSG13_2P_512x32_c2_bm_bist`` that stores link ``l``. Port A writes at every core edge and port
B reads at every core edge, except while the memory test drives the banks (`Memory test`_). ``A_DLY`` and ``B_DLY``
are tied high, the BIST inputs inactive and the bit masks all ones. At the slow corner ``B_DOUT`` is valid about 6.6 ns after the clock, or 6.9 ns with the 5% derate, which leaves
about 1.1 ns of the 8.32 ns period less 0.25 ns of uncertainty. The read registers therefore take ``B_DOUT`` with no
logic in between and stand next to the bank pins. The bank inputs need up to 1.2 ns of hold at the slow corner with
uncertainty and derate, which the flow meets with delay cells on the driven pins.

Memory test
-----------

The scan chains test every flip-flop, but the cells of the eight banks, 61% of the die, are reached by no chain. A
memory test unit therefore runs March C- on all eight banks at once, at the core clock and through the banks'
functional ports, started and read over AXI4-Lite (*Warkworth-PZR interface*, section *Memory test*). Port A writes and
port B reads, as in the function. Each bank has its own comparison and its own fail bit.

Algorithm
~~~~~~~~~

March C- runs six elements over all 512 words of every bank:

======  ===========  ==========  ================================================
Index   Element      Addresses   Operations at each address
======  ===========  ==========  ================================================
0       ⇕(w0)        0 to 511    write 0
1       ⇑(r0,w1)     0 to 511    read and expect 0, then write 1
2       ⇑(r1,w0)     0 to 511    read and expect 1, then write 0
3       ⇓(r0,w1)     511 to 0    read and expect 0, then write 1
4       ⇓(r1,w0)     511 to 0    read and expect 1, then write 0
5       ⇕(r0)        0 to 511    read and expect 0
======  ===========  ==========  ================================================

The test runs the six elements twice, over two data backgrounds. In background 0 (solid) the word 0 is 0x00000000,
and in background 1 (checkerboard) it is 0x55555555. The word 1 is the inverse of the word 0. Every even bit of a
written word thus takes one value and every odd bit the other, which the compact comparison below relies on.

Order of the bank edges
~~~~~~~~~~~~~~~~~~~~~~~

A run takes the banks for ``N`` = 10,253 consecutive core edges, its bank edges ``k`` = 0 to 10,252. At each bank
edge exactly one of three things happens in every bank: an idle edge, at which both ports rest (``A_MEN`` and
``B_MEN`` low), a write through port A with port B resting, or a read through port B with port A resting. The
addresses and data are the same in all eight banks.

Each element starts with one idle edge. Element 0 then writes one address per edge, element 5 reads one address
per edge, and elements 1 to 4 take two edges per address: port B reads address ``a`` at one edge and port A writes
``a`` at the next, then port B reads the next address. Background 0 takes bank edges 0 to 5,125, background 1 edges
5,126 to 10,251, and edge 10,252 is a last idle edge. Within a background starting at edge ``G``, the elements start
at ``G``, ``G`` + 513, ``G`` + 1,538, ``G`` + 2,563, ``G`` + 3,588 and ``G`` + 4,613. For an element starting at
``E``, step ``i`` (0 to 511) addresses ``a = i`` in elements 0, 1, 2 and 5, and ``a = 511 - i`` in elements 3 and 4.
It falls on edge ``E + 1 + i`` in elements 0 and 5, and on edges ``E + 1 + 2i`` (read) and ``E + 2 + 2i`` (write) in
elements 1 to 4.

Two edges per address are needed because the bank has no handling of a read and a write of one word at one edge
(its datasheet), and because an overlapped order would hide faults. Were port B to read ``a + 1`` at the edge that
writes ``a``, the read would return the word as it was before that write, and a decoder fault by which a write of
``a`` also reaches ``a + 1`` would be overwritten before any read saw it, in every element. In the order above every
read follows the last write of the words next to it.

A read of a word comes at least one edge after the last write of that word. The idle edges keep this where the
direction turns: element 2 ends by writing 511 and element 3 starts by reading it, and element 4 ends by writing 0
and element 5 starts by reading it. The idle edges at the other element changes, at the change of background and at
the end keep the sequence uniform and cost 9 edges. No edge of a run, and no edge of the function, addresses one
word through both ports.

Run, edge by edge
~~~~~~~~~~~~~~~~~

Let ``S`` be the core edge at which the core takes a START (*Warkworth-PZR interface*, section *Memory test*). Then:

=======================  ==============================================================================================
Edge                     Event
=======================  ==============================================================================================
``S``                    ``busy`` rises; ``done``, the fail bits and BIST_FAIL clear
``S + 2``                bank edge 0, the first at which the test drives the banks (``T0``)
``S + 2 + k``            bank edge ``k``
``S + 10,255``           the function drives the banks again (``H = T0 + N``)
``S + 10,256``           ``busy`` falls and ``done`` rises; the fail bits and BIST_FAIL hold their final values
=======================  ==============================================================================================

A read at bank edge ``x`` is taken by the read registers at ``x + 1`` and compared with the expected word at
``x + 2``, where the bank's sticky fail bit sets on a mismatch. The comparison takes a read only while a run is busy,
so the link spy's reads (`Link spy`_) never set a fail bit, and the channels' fail bits clear at ``S`` with the
unit's. The unit sees it at ``x + 3``: the bank's bit in
``BIST_STATUS`` sets there, and if it is the first failing read of the run, BIST_FAIL takes the lowest failing bank,
the background, the element and the address of that read. The last read falls on bank edge 10,251, so the result is
complete at ``S + 10,256``, the done edge, 10,256 core cycles after the START is taken: 85.30 us at 120.24 MHz and
77.54 us at 132.26 MHz.

Faults found
~~~~~~~~~~~~

The test finds every fault below in any bank, word and bit where it can be placed. The table gives the element and
background (bg) of the first failing read. It does not depend on the contents before the run, except that a failing
falling transition is seen in element 1 when the word's bit was 1 before the run.

=====================================================================  =================  ===========
Fault at word ``a``, bit ``i``                                         First found        Address
=====================================================================  =================  ===========
stuck at 0: the bit reads 0 whatever is written                        element 2, bg 0    ``a``
stuck at 1: the bit reads 1 whatever is written                        element 1, bg 0    ``a``
rising transition: a write does not change the bit from 0 to 1         element 2, bg 0    ``a``
falling transition: a write does not change the bit from 1 to 0        element 3, bg 0    ``a``
decoder, next: a write of ``a`` also writes its word into ``a + 1``    element 1, bg 0    ``a + 1``
decoder, previous: a write of ``a`` also writes it into ``a - 1``      element 3, bg 0    ``a - 1``
word coupling, up: a write that raises bit ``i`` of ``a`` inverts      element 1, bg 0    ``a + 1``
bit ``i`` of ``a + 1``
word coupling, down: as above, inverting bit ``i`` of ``a - 1``        element 2, bg 0    ``a - 1``
bit coupling, up: a write that raises bit ``i`` of ``a`` sets bit      element 1, bg 1    ``a``
``i + 1`` of ``a`` to 1, ``i`` even
bit coupling, up, ``i`` odd                                            element 2, bg 1    ``a``
bit coupling, down: as above, setting bit ``i - 1``, ``i`` even        element 1, bg 1    ``a``
bit coupling, down, ``i`` odd                                          element 2, bg 1    ``a``
=====================================================================  =================  ===========

The solid background writes the same value into neighbouring bits, so a bit coupling that sets its victim to the
value of a rising aggressor is masked there, and only the checkerboard finds it. A fault reaches the function's data
too, and a faulty bank can spoil trigger words after the run as it does before.

Function during a run
~~~~~~~~~~~~~~~~~~~~~

While the test drives the banks, from ``T0`` to ``H - 1``, no link word is written, and the function's write pointer
and read address advance at every edge as before, so the alignment is kept. The input registers, the framing, the
sticky ``STATUS.sync_error``, ``link_start`` checking and the commits run on, and a delay commit or a realignment
during a run takes effect as it would without the run.

Every crossing with a word read at or after ``T0`` is invalid: ``trig_valid`` stays low for it, ``trig_word`` is
zero and ``TRIG_COUNT`` does not count it. A crossing whose three words were read before ``T0`` is processed and
emitted as usual. The banks hold the test's words once the run has ended, so the fill restarts (`Fill`_) at the first
boundary edge at or after ``H``, and exactly ``d + 1`` crossings from that edge on are invalid, as after a
realignment. Crossings read between ``H`` and that boundary edge are invalid too. ``STATUS.filled`` is loaded at
``r + 1`` from the crossing read at ``r`` as before. It reads 1 for a crossing whose word 0 was read before ``T0``
with the fill complete, even if a later word was lost to the run, and 0 for every crossing read at or after ``T0``
until the fill is complete again.

A masked link's bank is tested like every other.

Resets during a run
~~~~~~~~~~~~~~~~~~~

Core reset
   With ``core_rst_n`` sampled low at edge ``k``, the core logic resets at ``k + 1`` as before. The run stops: the
   banks see at most one more test edge, at ``k + 1``, and the function drives them from ``k + 2``. ``busy``,
   ``done``, the fail bits and BIST_FAIL read 0 from ``k + 1``. The read address register resets to 256 and the write
   pointer to 0, so the two ports address different words at every edge of a reset and after it. The core reset also
   disarms START in the AXI registers, which take the registered core reset and a copy of it one core edge later. Every
   ``axi_clk`` edge at which either is active clears the arming, and a write address handshake arms only at an
   ``axi_clk`` edge at which the registered core reset is not active. The later copy is needed because the registered
   reset of a one-cycle core reset is active at one core edge alone, which need not be an ``axi_clk`` edge. A START
   whose address handshake came before or during the reset is thus answered SLVERR with no run, and one whose address
   handshake comes at the first ``axi_clk`` edge after the reset is taken (*Warkworth-PZR interface*, section *Memory
   test*, gives the edges). Without the arming, a core reset released before the first AXI reset could take a request
   from the AXI registers' unreset state and start a run.

AXI reset
   A run goes on, and its result stays readable once the AXI port is out of reset. A START waiting for its response
   is dropped by the AXI side, and a run that the core had already taken goes on.

Structure
~~~~~~~~~

The memory test unit, ``u_memory_test``, stands in the logic column beside the AXI registers and holds the START
handshake, the sequencer, the status and BIST_FAIL. Its controls reach each channel through a register stage,
``u_test_x`` for banks 0 to 3 and ``u_test_y`` for banks 4 to 7, which also holds the gates and the comparisons. The
gates sit between the function's registers (the write pointer, the read address register and the input registers)
and the bank pins, so no logic stands in front of those registers and none between ``B_DOUT`` and the read
registers. Every bank input that the test drives is shared by the function and the test, and the hold padding of a
bank input stays on the net that drives the pin. A net that the register stage broadcasts to the four banks of a
channel is padded at its root.

The macros' own test ports (``A_BIST_*`` and ``B_BIST_*``) stay tied off. The kit's Liberty times ``A_DOUT`` and
``B_DOUT`` only from ``A_CLK`` and ``B_CLK`` and has no arc on ``A_BIST_EN`` or ``B_BIST_EN``, so a test through them
would read untimed data and switch the macro's clock multiplexer unchecked. They would also add 16 clock pins to the
core tree and about 55 new nets on every bank, each needing the banks' 1.2 ns of hold padding. The functional ports
test at speed the read path that the function uses, and every path of the test is an ordinary single-cycle path of
``core_clk`` with no exception.

The written word needs one gate a bit, because every bit of a parity class takes one value: the bit is the input
register's bit while the function drives the bank and the class value during a run. The enables ``A_MEN`` and
``B_MEN``, tied high before, come from the register stage, high while no run is going. One address select serves the
four banks of a channel on each port. Each bank's comparison checks a read word with an all-zero and an all-one
reduction of each parity class, about 20 cells in place of the 43 of a bitwise comparison. It takes the read
registers' outputs one cycle after them, with the expected class values delayed to match, and sets the bank's sticky
fail bit, which the unit collects.

The unit and the register stages are clock gated while no run is busy, so the workload's power stays that of release
3.0. Each gate's enable holds the registered core reset, as every other. Every new flip-flop is a scan flip-flop on
a chain of ``core_clk``.

Share of the channels
~~~~~~~~~~~~~~~~~~~~~

The channels bound the design. Placed in release 3.0, the X channel holds 90,773 of its 128,029 um2 of rows (70.9%),
5,249 um2 under the floorplan check's 75%, and the Y channel 70.0%. One channel's share of the test, in the compact
forms above and with the cell areas of the slow-corner Liberty, is:

=========================================================  ======  ==========
Part, one channel of four banks                            Cells   Area (um2)
=========================================================  ======  ==========
write data gates, 128 ``a21o_1``                           128     1,626
address selects, 9 on each port, ``mux2_1``                18      327
comparisons, 4 banks of about 22 cells                     88      943
register stage and expected-value alignment, 20 flops      20      1,270
sticky fail bits, 4 flops and their gates                  8       290
clock gate                                                 1       31
buffers of the broadcast selects (estimate)                24      350
hold padding of the two enables at their roots (estimate)  8       131
total                                                      295     4,968
=========================================================  ======  ==========

Added to the placed figures of release 3.0, this gives 74.8% in the X channel and 73.9% in the Y channel, less than
one point under the bound. Three spare clusters of each channel are therefore removed, which frees 1,344 um2 a channel
and gives about 73.7% and 72.8%. Kept at their places, seven of the ten clusters left spares 147 to 153 um from the
cells they serve, over the spare check's 150 um, so the seven are re-spaced along the channel: four in its west two
thirds at a pitch of 235 um and three in its east third at 155 um (`Spare cells`_). The reserve beside the AXI
registers is untouched. The Y channel has 122,694 um2 of rows, the X channel 128,029 um2.

Placed in release 4.0, the X channel holds 72.8% and the Y channel 72.2% (run record *Release 4.0, the memory test*
gives the figures of every stage): the channels gained 3,793 um2 and 4,043 um2 of the function's cells against release
3.0 and lost 1,345 um2 of spares each, within the 4,968 um2 derived above.

Link spy
--------

The delay code ``d`` lines each link's strips up with the crystal trigger primitives. Each bank holds the last 512
words of its link, about 170 crossings, which is the data that settles the alignment. The link spy freezes the eight
banks and reads any word of any bank over the AXI port, through SPY_CONTROL, SPY_ADDRESS and SPY_DATA
(*Warkworth-PZR interface*, section *Link spy*). While no freeze is in force the block is release 5.0 cycle for cycle.

Bank edges
~~~~~~~~~~

A write of SPY_CONTROL is a request, like START. The core answers it at the first core edge at which it sees it,
except that a release waits while a read of SPY_DATA is in flight. The spy drives the banks through the memory test's
register stage, which leads the banks by two edges, so its bank edges are stated as ``T0`` and ``H`` are for a run.
Let ``f`` be the core edge at which the core takes a freeze and ``u`` the one at which it takes the release:

=======================  ==============================================================================================
Edge                     Event
=======================  ==============================================================================================
``f``                    the freeze is taken; the response is OKAY
``f + 1``                ``frozen`` reads 1; port A writes its last word, whose address and number are captured
``f + 2``                ``F0``, the first edge at which port A writes nothing and port B serves the spy
``x``, ``F0 <= x < U0``  port B of the bank named in SPY_ADDRESS reads the word named there, as SPY_ADDRESS stood after
                         core edge ``x - 2``; ``B_MEN`` of the other seven banks and ``A_MEN`` of all eight are low
``u``                    the release is taken; the response is OKAY
``u + 1``                ``frozen`` reads 0
``u + 2``                ``U0``, the first edge at which the function drives the banks again
=======================  ==============================================================================================

A read of SPY_DATA handshaken at ``axi_clk`` edge ``A`` while ``frozen`` reads 1 there reads port B at core edge ``A``;
the read registers take the word at ``A + 1``, and the AXI registers load it at ``A + 2``, the next ``axi_clk`` edge.
It is answered OKAY when ``frozen`` still reads 1 at ``A + 2``, so that every edge from ``A - 2`` to ``A + 1`` lies
between ``f + 1`` and ``u``; then port B reads the addressed word at ``A`` and the read registers still hold it at
``A + 2``. A read handshaken while ``frozen`` reads 0 is answered at once with SLVERR. The core
takes no release at ``A + 1`` and ``A + 2``, which keeps ``u + 1`` after ``A + 2``: a read answered OKAY always carries
the word it addressed, never one that the function read after ``U0``. A write of SPY_ADDRESS is not performed at the
edge of such a read's handshake, so the address and the bank selection stay as the read found them until it is
answered.

SPY_CONTROL reports the bank address that port A wrote at ``f + 1``, the write pointer of that edge, and the word's
number in its crossing, the phase of the input registers at that edge. It is 3 when no ``link_start`` has been
sampled since the core reset, and 0 when the word is the one sampled with the first ``link_start``. The
crossings before the freeze are then found whatever the phase at the freeze: word ``w`` of the crossing that the last
word belongs to lies at that address less its number plus ``w``, and each earlier crossing three words below, with
no realignment in between. The write pointer and the read address advance at every edge through the freeze, as
during a run, so the alignment is kept.

Function during and after a freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function treats ``F0`` and ``U0`` as it treats ``T0`` and ``H`` of a run (`Function during a run`_):

* Every crossing with a word read at or after ``F0`` is invalid: ``trig_valid`` stays low for it, ``trig_word`` is
  zero and ``TRIG_COUNT`` does not count it. ``STATUS.filled`` follows the rule of a run: it reads 1 for a crossing
  whose word 0 was read before ``F0`` with the fill complete, even if a later word was lost, and 0 for every crossing
  read at or after ``F0`` until the fill is complete again. A crossing whose three words were read
  before ``F0`` is processed and emitted as usual.
* The banks hold no link words of the freeze, so the fill restarts at the first boundary edge at or after ``U0``, and
  exactly ``d + 1`` crossings from that edge on are invalid. Crossings read between ``U0`` and that edge are invalid
  too, as after a run.
* The input registers, the phase, ``link_start`` checking, the sticky ``STATUS.sync_error`` and the commits run on. A
  delay commit or a realignment during a freeze takes effect as it would without one, and a commit's response comes
  as usual.
* A masked link's bank is frozen and read like every other.

The memory test and the spy both take the banks. A START while frozen is answered SLVERR and has no effect, and so is
a freeze while a run is busy (including at the done edge, as START is). A spy after a run reads the test's last
background. The spy's use of the register stage and port B selects does not arm the test's comparisons: the
comparison takes a read only while a run is busy, and the channels' fail bits clear at ``S``, so a run after a freeze
finds only the faults that it finds without one.

Requests and resets
~~~~~~~~~~~~~~~~~~~

=====================================================  ===============================================================
Case                                                   Outcome
=====================================================  ===============================================================
freeze, not frozen, no run busy, out of reset          taken at ``f``; OKAY
freeze while frozen, or release while not frozen       answered OKAY at the edge that sees it; no change
freeze while a run is busy                             SLVERR; the run goes on
release while frozen                                   taken at the first edge that sees it with no SPY_DATA read in
                                                       flight, at most two edges later; OKAY
START while frozen                                     SLVERR; no run; the freeze stays
any write of SPY_CONTROL during a core reset, or       SLVERR, with no effect, from the core or, for a request that a
whose address handshake came before or during one      core reset disarmed, from the AXI registers
core reset alone while frozen                          the freeze ends at the reset: from ``k + 1`` (``core_rst_n``
                                                       sampled low at ``k``) ``frozen``, the pointer and the word number
                                                       read 0, and the function drives the banks from ``k + 2``, with
                                                       the read address at 256 and the write pointer at 0; the fill
                                                       restarts at the next ``link_start``
core reset while a request waits for its answer        the request is answered SLVERR
SPY_DATA read handshaken at ``A``, ``core_rst_n``      SLVERR with read data 0, since ``frozen`` reads 0 at ``A + 2``;
sampled low at an edge up to ``A``                     sampled low first at ``A + 1``, the read is OKAY with its word,
                                                       which the read registers took at ``A + 1``
AXI reset alone                                        a freeze in force stays in force; a request waiting for its
                                                       response and a SPY_DATA read in flight are dropped;
                                                       SPY_ADDRESS returns to 0; a request that the core has taken
                                                       keeps its effect
access in the first cycle after a core reset           a freeze needs an address handshake after the reset, as START
                                                       does; a SPY_DATA read is SLVERR, since no freeze is in force
access in the first cycle after an AXI reset           handled once the port is ready; with a freeze in force a
                                                       SPY_DATA read returns word 0 of bank 0
=====================================================  ===============================================================

The requests share START's arming in the AXI registers (`Resets during a run`_), so that a core reset released before
the first AXI reset cannot take a request from the AXI registers' unreset state (review row B6). The slave takes one
write at a time and withholds a request's response, so a START cannot meet a waiting freeze, nor a commit a waiting
release, and no rule is written for them.

Structure
~~~~~~~~~

The spy's core state is part of the memory test unit ``u_memory_test`` in the logic column, whose request handshake
and arming it shares. The unit's answer registers answer a spy request as they answer START, and the unit refuses a
START while frozen. The freeze is one register of the unit, loaded when it takes a request that changes it.
``frozen`` as SPY_CONTROL reads it is high while the X stage holds the function off the banks and no run is busy,
from ``f + 1`` to ``u``. The unit's position register is idle while frozen, so it takes the write pointer and the
word number at ``f + 1``, and SPY_CONTROL shows them while ``frozen`` is high. The unit drives the banks through its
outputs to the register stages ``u_test_x`` and ``u_test_y``: while frozen the stage holds the function off the banks
(``test_keep`` low), port A's enable low, and the SPY_ADDRESS word on both address selects, and it raises the read
enable of the addressed bank alone. Each bank therefore has its own ``B_MEN`` register in the stage. SPY_ADDRESS is a
staging register in the AXI registers, with a clock gate a byte and no core copy. The address reaches the stage
through the memory test unit's address output.

The word goes from the read registers through a 4-to-1 selection of 32 bits in each channel and an OR of the two
channels' words at the AXI read data registers. The selection's enables are the stage's ``B_MEN`` registers of its
four banks, gated by a stage register that is high only while frozen and by the AXI registers' flag of a SPY_DATA
read being answered. They are one-hot over all eight banks, so the OR is the column's 2-to-1 selection, and they are
low while no freeze is in force, so the 64 wires from the channels to the column stay still on the workload and carry
zero but for one ``axi_clk`` period a spy read. Each channel pairs the banks of one bank column, 0 with 2 and 1 with
3, so that each half of the selection stays in its half of the channel.

Two rows of kit cells fix the structure that flat synthesis would otherwise mix. An AND row (``pzr_select_join``)
ends each channel's selection with the word inverted, so that no gate takes the words of both channels and no spy
wire runs between the channels through the gap between the bank columns. A NAND row (``pzr_read_join``) joins both
words to the read data at the read data registers, so that the rest of the read multiplexer and its sources stay in
the column. Without these rows the placer drew the memory test unit, the status and configuration registers and the
read data registers into the Y channel and overfilled the gap (run record *Release 6.0, the link spy*). The layout
holds the read data registers and their NAND row by their pins during global placement and routes the 64 words on
Metal4 and Metal5, where they can pass over the banks.

Nothing stands between ``B_DOUT`` and the read registers, or in front of the input registers. Every new path is an
ordinary single-cycle path, ``core_clk`` to ``core_clk``, ``core_clk`` to ``axi_clk`` as the AXI read path already is,
or ``axi_clk`` to ``axi_clk`` through the channels for the read flag, with no exception. Every new flip-flop is a scan
flip-flop. The freeze register is clocked with the unit, SPY_ADDRESS at its writes, and the stage's gate runs while
frozen and one edge after, so no new register is clocked on the workload.

Size of the spy
~~~~~~~~~~~~~~~

Sign-off's synthesis gives 21,271 cells, 2,906 registers and 1,522,993 um2 with the banks, against 20,608 cells,
2,883 registers and 1,517,302 um2 for release 5.0, so the spy adds 663 cells, 23 registers, two clock gates and
5,691 um2. The registers are the 12 of SPY_ADDRESS and the request and read flags in the AXI registers (14), the
freeze in the memory test unit, and four in each register stage (three more ``B_MEN`` registers and the freeze
register). By unit, in the second synthesis that keeps the modules (``make synth-units``), the stages grow by 1,482
and 1,471 um2 with their selections and the AND rows, the AXI registers by 1,826 um2 with the NAND row, the memory
test unit by 168 um2, and the rest moves by less than 420 um2 either way.

The starting utilization in release 5.0's outline is 317,792 of 600,378 um2 free, 52.93%, which leaves 408 um2 under
the floorplan check's 53.0%. The plan put the spy at 4,500 to 5,500 um2 and 52.7% to 52.9%. With less than 1,000 um2
of room the spy's cells are cut first and the outline stays. The cuts are the plan's: the selections are built from
one-hot enables, the column's selection is merged into the read data multiplexer, and SPY_ADDRESS has no core copy.
Further, a spy request is answered by the memory test unit's START answer registers, the pointer and word number are
held in the unit's idle position register, ``frozen`` as read comes from the stage that already holds the banks, the
requested FREEZE is the held write data, which no write can change while a request is held, a SPY_DATA read while
not frozen is answered at once and needs no flag, and the selections' own enables replace a gate of the words at the
read data. The first coding, with registers of its own for all of these, gave 1,523,861 um2 (53.08%).

Flat synthesis moves by several hundred um2 between equivalent codings. The place of SPY_CONTROL's fields alone gave
1,523,158 to 1,523,919 um2 in an earlier coding, and the rows of kit cells cost about 800 um2 in a like one. A change
to the RTL must therefore be checked against the room again.

Floorplan
---------

The die is 1,729.44 x 1,158.78 um (2,004,040 um2), about 3:2, sized for release 5.0 (see `Release 5.0`_). The two
SRAM columns take the west 1,419 um, and each plane's four banks face one horizontal channel.

=====================  ==========  ==========  ===========  ==================================
Rows, north to south   West        East        Orientation  Pins face
=====================  ==========  ==========  ===========  ==================================
X north                bank 0      bank 1      R0           south, into the X channel
X channel, 122.85 um
X south                bank 2      bank 3      MX           north, into the X channel
spine, 10 um
Y north                bank 4      bank 5      R0           south, into the Y channel
Y channel, 122.85 um
Y south                bank 6      bank 7      MX           north, into the Y channel
=====================  ==========  ==========  ===========  ==================================

The outer banks stand one 12 um halo from the die edge, and the channels take the rest of the height. Each channel
holds its plane's input and read registers, its peak finder and, in its east third, the per-group selection. East of
the columns a logic column 310.46 um wide holds the running-list merges, the pairing between
them, the classifier and the AXI registers. Up to release 4.0 the die was 1,716.48 x 1,144.08 um, with channels of
115.5 um and a column 297.5 um wide. A strip 21.6 um wide along the column's west edge, from the Y channel to the X
channel, is placed at half density, because the wires between the channels' east ends and the column run up and down
beside the banks there.

The links enter on the west edge level with their plane's channel. The trigger word leaves in the middle of the east
edge, below the keep-out. AXI, scan, clock and reset pins sit on the south edge under the logic column. Each group
is spread evenly over its span in the order of release 4.0, on the routing grid, so a larger outline stretches a
group rather than moving it. A span runs from 4 um inside the channel's edges for the links, 60 um either side of
the middle of the east edge for the trigger word, and from 10 um east of the bank columns' halo to 20 um short of the
east edge on the south edge.

============  =================================================  ===============  ====================  ====================
Group         Pins, in order from the south or west end          Edge, layer      Span, release 5.0     Span, release 4.0
============  =================================================  ===============  ====================  ====================
X links       ``link_start``, ``link0_data[0]`` to                west, Metal3     y 808.16 to 923.01    y 800.81 to 908.31
              ``link3_data[31]``
Y links       ``link4_data[0]`` to ``link7_data[31]``             west, Metal3     y 235.77 to 350.62    y 235.77 to 343.27
trigger word  ``trig_valid``, ``trig_word[0]`` to                 east, Metal3     y 519.39 to 639.39    y 512.04 to 632.04
              ``trig_word[47]``
south         scan, clocks, resets and AXI4-Lite                  south, Metal2    x 1,428.98 to         x 1,428.98 to
                                                                                   1,709.44              1,696.48
============  =================================================  ===============  ====================  ====================

``make check-pins`` holds every pin of the hand-off abstract to release 4.0's name, direction, edge, layer, size and
order, and its centre to its group's span. *Warkworth-PZR integration notes* give every pin's place in both
releases.

The 200 x 200 um square at the northeast corner is kept free of cells, signal wires and supply wires for the chip's
process and total-dose monitor. Signals use Metal1 to Metal5. The power grid uses Metal1 rails and Metal5 and
TopMetal1 straps, crosses the banks' Metal4 supply pins with Metal5, and offers its pins on TopMetal1. TopMetal2
belongs to the chip.

The TopMetal1 straps are 2.2 um wide at a pitch of 75.6 um, VSS from 21.28 um and VDD from 59.08 um, each joined to
every rail that it crosses by a via stack. Every end of a Metal1 rail must lie within half a pitch (37.8 um) of a strap
of its own net on the rail. The rails end at the core's west edge, at the bank columns' east end, at the keep-out's
west side and at the core's east edge, and the regular straps leave four of these ends out of reach: the VDD rails at
the west edge (51.4 um) and at the east edge (75.1 um), and the VSS rails at the bank columns (38.3 um) and at the
keep-out (63.9 um). The grid stage finds the ends by query and adds one strap of the rail's net just inside each,
clear of the other straps by 8 um, since the grid builder drops a strap that stands closer: VDD at 10.78 um and
1,718.66 um, VSS at 1,430.14 um and 1,518.50 um. The floorplan check holds all 606 rail ends to half a pitch.

Spare cells
-----------

The layout carries spare cells so that a late fix can be made on the metal and via layers alone. They take no part in
the function. The layout stage ``4_spares`` creates them after global placement in 31 clusters at planned places
(37 up to release 3.0),
and they are legalized with the function's cells. The cells of a cluster suit the fixes that this block can expect:
a configuration bit or field with its hold padding, a gate or a mask on a strip or a flag, a changed comparison and a
select.

======================================================  ==========  ============================================
Cells (``sg13g2_``)                                     Each        Use in a fix
======================================================  ==========  ============================================
``sdfrbpq_1``, the design's scan flip-flop              2           a new register or configuration bit
``slgcp_1``, the design's clock gate                    1           the gated clock of new registers
``nand2_1``, ``nor2_1``                                 3           gates and masks
``nor2b_1``, ``a21oi_1``, ``o21ai_1``, ``xnor2_1``      2           masks and changed comparisons
``mux2_1``                                              2           a select
``inv_1``, ``buf_2``                                    2           polarity and drive
``dlygate4sd3_1``                                       2           hold padding of a new register
``buf_4``                                               1           the leaf buffer of a new gated clock
``tielo``, ``tiehi``                                    6 and 1     constant inputs of the cluster's spares
======================================================  ==========  ============================================

A cluster thus holds 26 spare cells of 397 um2 and 7 tie cells of 51 um2.

=================================================  ======  ==========
Spares of the layout                               Cells   Area (um2)
=================================================  ======  ==========
spare cells, 31 clusters of 26                     806     12,307
tie cells of the spares, 7 a cluster               217     1,581
spares in all, 3.6% of the placed cell area        1,023   13,893
=================================================  ======  ==========

Seven clusters stand along the middle of each channel, four about 235 um apart in its west two thirds and three
155 um apart in its east third, where the per-group selection packs the logic closer (ten a channel, 155 and 117 um
apart, up to release 3.0, `Share of the channels`_). Eight stand in two rows of four across the
south end of the logic column, beside the AXI registers and the configuration copies. Nine more stand up the logic
column, two a row about 190 um apart, and the top row, level with the keep-out, holds one cluster west of it. Every
cluster keeps 20 um from the banks' pin strips, the port pins and the keep-out. With the spares the placed cells fill
the rows of each region as below, under the floorplan check's bound of 75%, placed in releases 2.0, 4.0 and 5.0.
Release 5.0 places the 31 clusters by the same rules in its taller channels and wider column, and they keep clear of
the keep-out but not of the half-density strip.

==============  ============  ==============  ============  ==============  ============  ==============
Region          2.0, spares   2.0, without    4.0, spares   4.0, without    5.0, spares   5.0, without
==============  ============  ==============  ============  ==============  ============  ==============
X channel       70.6%         67.1%           72.8%         70.3%           69.9%         67.7%
Y channel       70.1%         66.5%           72.2%         69.7%           69.6%         67.3%
logic column    69.8%         67.1%           72.8%         70.1%           66.7%         64.2%
overall         70.0%         67.0%           72.6%         70.1%           68.1%         65.7%
==============  ============  ==============  ============  ==============  ============  ==============

The spare check (``make check-spares``) counts the clusters and their cells, and measures for each type of spare the
largest distance from a logic cell to the nearest spare of that type. It fails above 150 um, and on the final layout
the largest distance is 122 to 131 um (123 to 149 um in release 4.0, 123 to 142 um in release 5.0). One new 8-bit field with its staging register and core-set copy needs 16 spare
flip-flops within 150 um of the AXI registers and configuration copies, 8 of them on ``axi_clk``, and on the layout
of release 2.0 the check counts 21 there, 8 on ``axi_clk``.

Every spare flip-flop and clock gate is clocked, by ``axi_clk`` in the four clusters nearest the AXI registers and by
``core_clk`` in the others, and the tree builder gives its clock pin a leaf like any register's. An unclocked register
would stop the flow's constraint check and sign-off's, and a fix that needs a clock would find no leaf with room.
Every spare flip-flop is a scan flip-flop in a chain of its own clock with its scan enable on ``scan_en``, so the scan
flush covers it and a register that a fix adds has full scan. The spare clock gate takes ``scan_en`` as its test
enable, as every clock gate does. Every other input is held inactive: ``D`` and ``GATE`` low, ``RESET_B`` high and
every input of the gates low. The cluster's own tie cells drive these constants under the rule of the design
(`Budgets`_, Tie cells). The outputs are left open, except that the output of a spare flip-flop drives the scan input
of the next one in its chain. The gates, tie cells and tie nets are set dont_touch, so that the repairs leave them as
built, and the flip-flops and the clock gate are left free, because the tree builder must connect their clock pins.

A spare is named ``spare_<NN>_<cell>_<k>``, with its cluster ``NN`` and ``k`` counting the cells of one type in the
cluster (``spare_07_nand2_1_2``). The tie nets are ``spare_<NN>_low_<k>`` and ``spare_<NN>_high_<k>``. The hand-off
lists every spare cell with its cell type, placement, orientation and clock port (``spares.txt``). The equivalence
proof of the layout holds ``scan_en`` at 0 and ties every scan data pin low, so the spare flip-flops have no
counterpart in the RTL and the proof reads none of them. The sign-off configuration has no entry for the spares.

A fix takes the cells it needs from the nearest clusters. It moves their inputs from the tie nets to the logic and
wires their outputs, on the metal and via layers alone. A spare flip-flop that becomes a register keeps its clock
leaf and its place in the chain, and only its ``D`` pin and the loads of its output change. New registers take their
gated clock from the spare clock gate, whose ``GATE`` takes the enable, and from the ``buf_4`` where they need a leaf
of their own. The delay cells pad the hold of a field copied from ``axi_clk`` to ``core_clk``, which a bare wire
misses at the fast corner.

Release 2.1 takes the cells of ECO 2 from these clusters, each the nearest of its type to its cut point. A flip-flop
is the nearest on the clock of the copy that it holds, so the staging copy of ``needs_core`` uses an ``axi_clk``
flip-flop, and the core set and the pairing's copy use ``core_clk`` flip-flops. These registers load through a
``mux2_1`` and leave the spare clock gates unused (`Release 2.1`_). The hand-off list marks the spares in use. Beside
the AXI registers and configuration copies, release 2.1 keeps a reserve of 15 spare flip-flops, 7 of them on
``axi_clk``. A 7-bit field with its staging register and core-set copy needs 14, 7 of them on ``axi_clk``, so the
reserve holds one such field. The spare check holds release 2.1 to this reserve, counts only the spares not in use,
and lists the spares in use apart.

Budgets
-------

Port budgets
   The links arrive 3.7 ns after the clock, which leaves 8.3167 - 3.7 - 0.25 = 4.37 ns inside the block. The trigger
   word must leave 4.2 ns before the next edge, which leaves 3.87 ns. The AXI and scan ports have 6.7 ns outside, which
   leaves 16.6334 - 6.7 - 0.5 = 9.43 ns on ``axi_clk`` and, for a scan port of a ``core_clk`` chain in functional mode,
   8.3167 - 6.7 - 0.25 = 1.37 ns. The last figure is why every chain starts and ends at the south edge.
   At the speed grade the same shares leave 7.5606 - 3.3636 - 0.25 = 3.95 ns for the links, 3.49 ns for the
   trigger word, 15.1212 - 6.0909 - 0.5 = 8.53 ns on ``axi_clk`` and 7.5606 - 6.0909 - 0.25 = 1.22 ns for a scan or
   reset port of ``core_clk`` (`Speed grade`_).

Macro stack
   Four bank rows of 219.77 um, the spine of 10 um and the two halos of 12 um at the die edges take 913.08 um of the
   1,158.78 um height, which leaves 122.85 um between the banks of each channel, 98.85 um of it outside the halos (in
   release 4.0, 115.5 and 91.5 um of a 1,144.08 um height). Two banks of 685.49 um with their halos take 1,418.98 um of
   the width.

Tie cells
   The kit's tie cells have no timing arcs, so their drive is taken from the cell with the same output transistor. The
   pull-up of ``sg13g2_tiehi`` is 1.155 um wide and that of ``sg13g2_inv_1`` 1.12 um, both 0.13 um long, and the
   inverter's rising edge at the slow corner reaches the 1.0 ns slew limit at 0.16 pF with a sharp input. The
   pull-down of ``sg13g2_tielo`` (0.88 um) is wider than the inverter's (0.74 um), so the same bound holds for it. A
   reset pin loads 4.8 fF and a wire 0.17 fF per um, so the Liberty fanout limit of eight pins binds first, and eight
   reset pins may spread over 700 um of wire. The flow gives each tie cell the eight nearest pins of its constant, or
   fewer where the pins and the star wire from the first of them would pass 0.16 pF. The tie cells of the spare
   clusters follow the same rule.

Static IR drop
   The block's share of the drop is 3% per rail. With about 100 mW in total the Metal5 and TopMetal1 straps keep the
   estimate well inside it; the sign-off run measures it.

Outline
-------

The RTL was first frozen as committed in 502aeb1, and the outline was fixed at that freeze so that the synthesized
cells fill 52% of the area that the banks, their 12 um halos and the keep-out leave free. The frozen RTL synthesizes
to 18,974 cells with 291,521 um2 of standard cells at the slow corner (``PEAK_SLOTS`` = 4, see `Size`_).

================================================================  ==============
Quantity                                                          um2
================================================================  ==============
free area needed, 291,521 / 0.52                                  560,617
banks with halos, 1,418.98 x 961.08 (halos merge in the spine)    1,363,753
keep-out, 200 x 200                                               40,000
die, sum of the above                                             1,964,370
================================================================  ==============

A 3:2 rectangle of that area is 1,716.6 x 1,144.4 um. On the placement grid (0.48 um across, 0.42 um up) the die is
1,716.48 x 1,144.08 um, or 1,963,790 um2, and the synthesized cells then fill 52.0% of the 560,128 um2 left free.
The floorplan check recomputes this figure on every placed design and allows one point either way. Placement adds scan
flip-flops, port buffers, tie cells and repairs, which bring the function's placed cells to about 67% of the row area,
and the spare cells raise that to 70% (see `Spare cells`_).

ECO 1, released as 1.2, added the link mask after this freeze as a patch to the RTL and a netlist patch to the layout.
The next mask set starts from RTL, so release 2.0 takes the mask into the RTL, model, testbench and cases as their own
text. This is a change of the RTL after the freeze, made for ECO 1, and the freeze moves to the commit that made it,
eae72b3. From there on a change to the RTL is an ECO. Nothing else in the RTL changed. The 17 cases of release 2.0
were compared once with those that release 1.2's patched model regenerates, and they are the same byte for byte,
trigger words and AXI read data included. CI compares the trigger words of every release 1.0 case, in which the link
mask is 0, with those of release 1.0 (``make release-1.0-cases``).

The outline stays that of the first freeze, and the bank places and orientations, the channels, the keep-out, the
grid and the pins are those of release 1.0, so the chip's floorplan takes release 2.0 in place of release 1.2. The
RTL of release 2.0 synthesizes to 295,260 um2 of standard cells, 52.7% of the free area. ``make check-pins`` compares
every pin of the hand-off abstract of release 2.0 with a list of the pins of release 1.2, generated from its hand-off
abstract.

Release 5.0
-----------

Release 5.0 is the RTL, function, clocks, constraints and pin list of release 4.0 in an outline sized at the starting
utilization of 52% again. Release 4.0 put the memory test into the outline of release 3.0, where its synthesized cells
fill 55.7% of the free area. The RTL, ``design.json``, the synthesis settings, the testbench and its cases are those
of release 4.0, and so are the clocks, modes, port budgets, uncertainties and limits, but for the die-area goal. The
bank stack, orientations, halos, spine, keep-out and layers are unchanged, the 31 spare clusters keep their contents
and are placed again by the same rules for the new channels and column, and the layout is built at the speed grade.

The outline is derived from the 312,101 um2 of standard cells that sign-off's synthesis of release 4.0 gives
(20,600 cells):

=====================================================================  ==============
Quantity                                                               um2
=====================================================================  ==============
free area at 52%, 312,101 / 0.52                                       600,194
banks with halos and keep-out (release 4.0: 1,963,790 less 560,128)    1,403,662
die, sum of the above                                                  2,003,856
=====================================================================  ==============

A 3:2 rectangle of that area is 1,733.7 x 1,155.8 um. The floorplan script derives the channel height from the die
height, (height - 913.08) / 2, snaps each bank row to the 0.42 um grid and clears the halos from the rows, and the rows
come in whole steps of 3.78 um. At exactly 3:2 each channel holds 25 rows, so the X channel, which carries more
logic, would place at about 70%. The least height on the grid at which the X channel holds 26 rows is 1,158.78 um,
with 25 rows in the Y channel. The width is the die area over that height, on the 0.48 um grid, 1,729.44 um. The die
is then 2,004,040 um2 and 1.4925 wide to high, inside the die-area goal of 1,998,100 to 2,009,700 um2, and the
floorplan check counts 600,378 um2 free and a starting utilization of 51.98%. The height adds 14.7 um to the
channels and the width 13 um to the column, so the added area falls on all three regions about evenly.

=============  ================  ================  ================  ================
Region         Rows, 4.0 (um2)   Placed, 4.0       Rows, 5.0 (um2)   Placed, 5.0
=============  ================  ================  ================  ================
X channel      24 rows, 128,029  93,173 (72.8%)    26 rows, 138,698  97,014 (69.9%)
Y channel      23 rows, 122,694  88,604 (72.2%)    25 rows, 133,363  92,832 (69.6%)
logic column   286,770           208,663 (72.8%)   305,947           203,975 (66.7%)
=============  ================  ================  ================  ================

The placed figures count the spares and are those of the final layouts (4.0: run mt_route6; 5.0: run r50_final).
Without the half-density strip at the column's west edge (`Floorplan`_) the regions placed at 68.4%, 68.0% and
68.2%, as the outline intends; the strip moves about 1.5 points of cells from the column into the channels' east
ends, and with it no gcell edge of the global route is over its adjusted capacity. Routed, the channels hold 75.9%
and 77.0% (release 4.0: 78.5% and 78.9%).
The run record *Release 5.0, an outline sized for the memory test* gives them at every stage. Release 4.0 stays the
block for the chip's current floorplan, since it keeps the outline and pins of release 3.0, and it rebuilds from
commit 152296f in a clone of its own, apart from the limits of release 5.0.

Release 2.1
-----------

Release 2.1 is ECO 2, the first fix made on release 2.0 after its base layers were frozen for the next mask set. It
adds ``needs_core`` (`Core requirement of the flag`_), because release 2.0 gives the tie example of `Pairing`_ a
trigger word with core count 0 and the flag set, which the trigger system counts as a ghost. It is a change of the
RTL after the freeze. In release 2.1 the RTL and scripts of release 2.0 stayed as committed, and the RTL, model,
testbench, cases and documents of release 2.1 were patches applied to a copy of them. From release 3.0 on they are
the text of the RTL, model, cases and documents.

The fix is made on the routed database of release 2.0 and changes wires and vias alone. Every cell of release 2.0
keeps its master, place and orientation, fill included, and no cell is added. Only Metal1 to Metal4 and Via1 to Via3
may change, and the clock tree, the pins and the outline stay those of release 2.0. The three registers of
``needs_core`` are spare flip-flops that keep their clock leaves and their places in the scan chains. Each loads
through a spare ``mux2_1`` selected by the enable of the clock gate that the RTL puts in front of its copy, so no
clock gate and no clock sink is added, and the equivalence proof treats the gate as that enable. Spare gates form
the new term of the flag and of the read data. The latency (14 cycles), the interval (3 cycles) and every limit are
those of release 2.0.

Bit 11 of MARGIN read 0 and ignored writes in release 2.0. Every case of release 2.0 gives the same trigger words and
AXI read data on release 2.1, except ``axi_protocol``, which walks ones and zeros through every bit of the RW
registers. In that case 48 MARGIN reads return bit 11 as written, and 3 valid words of core count 0 that follow a
commit with bit 11 set lose the flag. No other record of it changes.

Speed grade
-----------

Release 3.0 is the block of release 2.1, cycle for cycle and pin for pin, closed at a speed grade 10% above its
clocks, because a block that the trigger carries for years beside a process and dose monitor needs timing margin that
a sign-off at its own clock does not show. One GDS is signed off twice: as ``pzr`` at 120.24 MHz on the limits of this
specification, and as ``pzr-grade`` at 132.26 MHz.

=============================  =======================  =======================
Figure                         Product (``pzr``)        Grade (``pzr-grade``)
=============================  =======================  =======================
``core_clk``                   120.24 MHz, 8.3167 ns    132.26 MHz, 7.5606 ns
``axi_clk``                    60.12 MHz, 16.6334 ns    66.13 MHz, 15.1212 ns
links in                       3.7 ns                   3.3636 ns
trigger word out               4.2 ns                   3.8182 ns
AXI, resets, scan (function)   6.7 ns                   6.0909 ns
scan shift, both clocks        25 MHz, 6.7 ns           25 MHz, 6.7 ns
setup uncertainty              250 ps core, 500 ps AXI  the same
hold uncertainty               50 ps                    the same
=============================  =======================  =======================

The grade stands for a chip whose delays are all 10% longer. The units that drive and take the block's ports slow
down with it, so each functional port budget keeps its share of the period, the product's budget times
7.5606 / 8.3167. Scan shift stays at the tester's rate, and the uncertainties stay in picoseconds. The grade's
constraints are ``constraints/pzr_grade_func.sdc`` and, for the flow, ``constraints/pzr_grade_flow.sdc``;
synthesis and layout read them, and the product's sign-off reads ``constraints/pzr_func.sdc`` on the same GDS.

At the grade the reset and scan port paths keep a few tenths of a nanosecond: a scan flip-flop's setup takes
0.35 ns at the slow corner of what the 6.0909 ns budget leaves. Their nets are therefore kept out of the layout's
repairs and padded with the smallest cells that keep 0.05 ns of hold at both corners, against the 0.1 ns that the
repairs keep elsewhere. Every port register stays within sign-off's spread from its clock's mean arrival.

The RTL changes only where a placed report at the grade names a path, and keeps every word on its cycle. Synthesized
and placed at the grade, every pipeline stage met 132.26 MHz with the RTL as it was, so the RTL of release 3.0 is
that of commit d0e1500, which took the change of release 2.1 into its text (`Release 2.1`_), and the freeze of
release 3.0 is declared there after the first full pass at the grade. The outline, bank places and orientations,
channels, keep-out, grid and pins are those of release 2.0, and the 37 spare clusters stand at their places, all free.

Size
----

The requirements estimate about 31,000 placed cells and name the number of peak slots per plane as the parameter
that moves the size most, with 3 or 4 slots accepted and the throughput the same at either. ``PEAK_SLOTS`` is 4, the
top of that range, so the count cannot be raised by the parameter, and no logic is added to reach a size. At 3 slots
the synthesized netlist has 12,380 cells, further from the estimate.

The table gives the plan beside the synthesized netlist of release 1.0, which has no link mask, at the slow corner.
The units are counted in a second synthesis that keeps the modules, optimises across their borders all the same and
then gives every cell to a module. A unit holds the top-level instances below and everything inside them, its own
clock gates included:

* link capture: ``u_link_capture`` and the banks ``u_bank0`` to ``u_bank7``
* peak finder: ``u_peak_finder``
* peak selection: ``u_peak_select``
* pairing: ``u_pairing``
* classifier: ``u_classifier``
* AXI4-Lite registers and configuration copies: ``u_axi_regs``, ``u_core_config`` and ``u_core_status``

The top level keeps the two reset registers, the buffers of the reset trees, the two tie cells and the gates on nets
between units that the grouping gives to no unit. Cell area leaves out the eight banks (150,650 um2 each).

=================================================  ===========  ==================  =========  ===============
Unit                                               Cells, plan  Cells, synthesized  Registers  Cell area (um2)
=================================================  ===========  ==================  =========  ===============
Link capture, 8 banks, pointers and fill tracking  2,500        743                 558        29,034
Peak finder, 2 planes of 16 strips                 5,000        4,143               657        67,310
Peak selection, 2 planes                           9,000        3,661               280        46,731
Pairing                                            9,000        8,524               913        118,657
Classifier                                         2,500        914                 100        12,599
AXI4-Lite registers and configuration copies       2,500        775                 232        16,403
Top level                                                       222                 2          1,646
Total                                              30,500       18,982              2,742      292,379
=================================================  ===========  ==================  =========  ===============

The link capture count holds the eight banks as one cell each. The 21 clock gates sit in the AXI registers and
configuration copies (12), the pairing (6) and one each in link capture, peak finder and classifier.

The units add up to 8 cells and 858 um2 more than the flat netlist of the flow (18,974 cells and 291,521 um2),
because the two runs map the logic near the borders a little differently. The second run also places 328 buffers
inside the banks to spread the constant inputs of the SRAMs, where the flat netlist drives all of them from one pair
of tie cells. These buffers exist in no netlist of the flow and are left out of the table.

The link mask adds 24 flip-flops and one clock gate. The LINK_MASK staging register and its core-set field hold 16
of them, with the new gate, in the AXI registers and configuration copies, and the peak finder's copy holds the other
8. The mask also gates the 288 strip bits at the inputs of the peak test (256 of the held group and 32 of the
neighbors). ``make synth-units`` writes the unit counts, and the run record *Cell count by unit* gives each figure of
release 1.0 by cell type.

Layout adds tie cells, one for up to eight tied pins, buffers and delay cells of timing repair, port buffers and the
clock trees, but no register of the function. It also adds the spare cells, which the table below keeps apart from
the function's cells. Cell counts hold the eight banks and leave out fill cells. The figures of release 1.0 are those
of its final layout (commit 8c00102, run signoff_closure), and those of release 2.0 of its layout of run base2_final.

==============================================  ==============  ==========================
Figure                                          Release 1.0     Release 2.0
==============================================  ==============  ==========================
synthesized cells                               18,974          19,573
synthesized registers                           2,742           2,766
clock gates                                     21              22
synthesized cell area at slow (um2)             291,521         295,260
placed cells of the function                    22,496          22,837
routed cells of the function                    23,925          24,639
spare cells and their ties                      none            1,221, of 16,582 um2
==============================================  ==============  ==========================

The size of release 2.0 is thus about 19,600 synthesized and 25,000 routed cells of the function at 4 slots, below
the requirements' estimate of 31,000.

Release 4.0 adds the memory test unit and its two channels: 664 cells, 111 flip-flops and 3 clock gates in synthesis
(``make synth-units``, units ``memory_test``, ``test_x`` and ``test_y``; 10,805 um2), and three flip-flops elsewhere,
the link capture's refill flag and the START request and its arming in the AXI registers, 114 in all. Its flat netlist has 20,600 cells after synthesis (sign-off's count) and 2,883 registers, and its
final layout 27,096 standard cells besides fill, 1,023 of them spare cells and their ties in 31 clusters (run record
*Release 4.0, the memory test*).

Release 5.0 synthesizes to the same netlist as release 4.0. Its final layout has 27,058 standard cells besides fill,
1,023 of them spare cells and their ties and 437 the buffers of the scan enable tree, which replace the 564 buffers
and inverters of release 4.0's (run record *Release 5.0, an outline sized for the memory test*).

Release 6.0 adds the link spy (`Size of the spy`_): 21,271 cells and 2,906 registers after synthesis (sign-off's count
21,263), and 28,035 standard cells besides fill in its final layout, 1,023 of them spare cells and their ties (run
record *Release 6.0, the link spy*).
