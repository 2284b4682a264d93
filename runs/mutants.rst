Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and the testbench must
catch 26 of the 30. The default draw caught 26 (run mut_before_s1) and a second draw, ``--seed 2``, caught 25 with
one more proved equivalent (run mut_before_s2). Both caught 20 of 20 in control logic. The record had put the second
draw's shortfall down to the best-assignment search, on the grounds that the identity is always the best assignment.
That holds for the sum, but another kept assignment can tie the identity with other cores (see *Warkworth-PZR
specification*, Pairing), so the search is not hidden from the outputs in general. This run looked at each survivor
in turn.

Survivors
---------

The loop indices of each mutant were read from the mutated netlist of its run (``mutants/mutated.v``), from the
comparisons that feed the mutated net. In the pairing, the 24 assignment sums are ranked in three groups of eight
(``g_group[g]`` holds assignments 8g to 8g+7), and ``u_best_final`` ranks the three group bests (entries 0 to 2) and
the three group seconds (entries 3 to 5). In ``pzr_best_second``, row ``a`` counts the entries that beat entry ``a``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Line and change
     - Reached by
   * - default
     - 1
     - ``pzr_best_second.v:38`` in ``u_best_final``, row 5 (group 2 second) after column 2: ``seen_one`` stuck at 0
     - no input (facts 1 and 2)
   * - default
     - 10
     - ``pzr_peak_finder.v:36``, reset value of ``peak_cut_copy`` 12 becomes 268
     - no input (reset value)
   * - default
     - 24
     - ``pzr_best_second.v:37`` in group 2, row 7 (assignment 23) from column 3 on: ``seen_two`` stuck at 1
     - no input (fact 3)
   * - default
     - 27
     - ``pzr_pairing.v:527``, X slot 3 after the step of Y slot 0: bit 4 of ``core_y_strip`` inverted
     - no input (fact 1)
   * - seed 2
     - 2
     - ``pzr_best_second.v:38`` in group 1, row 3 (assignment 11) after column 2: ``seen_one`` stuck at 0
     - no input (facts 2 and 3)
   * - seed 2
     - 15
     - ``pzr_best_second.v:40`` in group 1, row 7 (assignment 15): ``seen_one`` stuck at 0 in ``!seen_one``
     - no input (fact 2)
   * - seed 2
     - 17
     - ``pzr_classifier.v:32``, bit 1 of ``~s12_x_strip`` of slot 2 inverted in ``order_key``
     - no input (peak spacing)
   * - seed 2
     - 23
     - ``pzr_best_second.v:28`` in group 0, ``beaten[29]`` (assignment 3 beaten by assignment 5) stuck at 1
     - no input (fact 3)
   * - seed 2
     - 25
     - ``pzr_best_second.v:38`` in group 2, row 7 (assignment 23): ``beaten[62]`` (by assignment 22) stuck at 0
       in ``seen_one``
     - no input (fact 3)

Why no input reaches them
-------------------------

Three facts of the sorted lists decide the search mutants. Absent slots hold energy 0, so both lists stay sorted,
and the cost ``|Ex(i) - Ey(j)|`` cannot rise when two crossing pairs are swapped into order.

1. The identity has the least sum and wins every tie as entry 0, so the best index is always 0.
2. Among the kept assignments, the least sum of assignments 1 to 7 is at most every kept sum of assignments 8 to 23.
   The second best overall therefore always has the value of group 0's second.
3. Assignments 3, 11 and 23 never rank second in their group. Each has two earlier assignments of its own group one
   swap away (1 and 2, 9 and 10, 21 and 22), whose sums are no larger.

Facts 2 and 3 follow from the swap argument when all eight slots are present. For the other peak counts the kept set
takes assignments out, and both were checked over every pair of counts. The unit test ``Search.test_unreached_ranks``
sweeps every pair of sorted slot lists with energies 0 to 5, and an SMT query (z3 4.13.3, linear integer arithmetic,
energies 1 to 511, every pair of counts) returned unsat for fact 2 and for each assignment of fact 3. The query was
run once from a scratch script and is not kept, and the same query found the cases in which assignment 1 does rank
second.

With these facts each mutant either changes nothing or needs a case that cannot occur.

* Mutant 1. Row 5 is beaten by the identity and by group 2's best, so ``seen_two`` is complete at column 2 and only
  ``first[5]`` can change. It rises only when group 2's second lies below the seconds of groups 0 and 1, which fact 2
  rules out.
* Mutant 15. Group 1's best key is ORed with the key of assignment 15, which can only raise it. By fact 2 the value of
  the second best and the best index stay as they were.
* Mutant 2. With its count restarted after column 2, assignment 11 can be taken as a best of group 1 (which only
  raises that key, harmless by fact 2), or lose second place, which would leave group 1 with a second key of 0. Fact
  3 rules out the second case.
* Mutants 23, 24 and 25. Each changes group 0 or group 2 only when assignment 3 or 23 ranks second in its group,
  where the lost second key would read 0. Fact 3 rules this out.
* Mutant 27. The inverted value survives only when ``best_perm`` sends X slot 3 to Y slot 0. By fact 1 it sends it to
  Y slot 3, whose step overwrites the value.
* Mutant 17. The bit takes part only when slot 2 and another slot are cores of equal energy. With the identity and
  both lists sorted, equal core energies need equal X and equal Y energies, so the X strips are in slot order. Over
  all strip pairs, the inverted bit reverses the order only for neighboring strips within one block of four. Two
  peaks of one plane are never on neighboring strips, because a peak exceeds its left neighbor and is not below its
  right one.
* Mutant 10. ``cfg_track`` resets to 1 and stays 1 until the first ``link_start`` is taken, so the copy loads the
  core set at every edge from the first edge after the reset until the edge after synchronization. No crossing is
  read before that, and the crossing read at the synchronizing boundary is invalid. The reset value meets only the
  peak flags of invalid crossings, and the trigger word is 0 while ``trig_valid`` is low.

Changes
-------

The model now checks the search on every crossing. ``identity_first`` in the model asks whether a search returns
the identity, and ``gen_cases.py`` applies it to every valid trigger word of every run it writes, stopping on a
miss. All twelve runs pass it. ``Search.test_identity_first`` sweeps every pair of sorted slot lists with energies 0
to 7 and any number of present slots in each plane, at 3 and 4 slots, which covers every kept set. The same check
reports a miss on a search that gives ties to the last number and on one that skips the identity
(``Search.test_identity_check_fails_on_broken_search``).

The ghost run already held ties of the identity with later assignments of other cores among its near-equal cases. It
gained cases in which the first tying assignment of each group of eight ties the identity with other cores, binned
by group, position and peak counts (54 bins at three settings of tolerance, core cut and margin), and the
specification's example. It grew from 1,630 to 1,948 cycles and from 524 to 630 trigger words.
``Search.test_ghost_run_sees_every_group_tie`` keeps at least one crossing per group on which the tie, broken the
other way, changes the word. These cases catch a search that breaks such a tie the other way, but none of the nine
survivors, which no input reaches.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (run)
     - After (run)
     - Survivors after
   * - default, all modules
     - 26 of 30 (mut_before_s1)
     - 26 of 30 (a_s1)
     - 1, 10, 24, 27
   * - default, control logic
     - 20 of 20 (mut_before_s1)
     - 20 of 20 (a_s1)
     - none
   * - ``--seed 2``, all modules
     - 25 of 30, 1 equivalent (mut_before_s2)
     - 25 of 30, 1 equivalent (a_s2)
     - 2, 15, 17, 23, 25
   * - ``--seed 2``, control logic
     - 20 of 20 (mut_before_s2)
     - 20 of 20 (a_s2)
     - none

Run a_s2 still ends with::

    FAIL  mutants      1 of 2 items passed, 144 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The second draw stays one below its bar, because all five of its survivors are out of reach of any input. The RTL
and the draw were left as they are, and both runs drew the same mutants as before. The bench passed in both runs with
latency 14 and interval 3. Run a_cov (design, bench and coverage) passed with 461 of 461 lines and 159 of 159
branches, and the model's tests passed (``python3 -m unittest discover -s model -p 'test_*.py'``, 19 tests).

Release 2.0
-----------

Release 2.0 carries the link mask in its own RTL, so both draws were run again on it, each alone with
``signoff run signoff/pzr.toml --only mutants -j 4`` and once more with ``--seed 2``. They took 123 s and 133 s.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0
     - Release 2.0
     - Survivors in release 2.0
   * - default, all modules
     - 26 of 30
     - 27 of 30
     - 2, 24, 27
   * - default, control logic
     - 20 of 20
     - 20 of 20
     - none
   * - ``--seed 2``, all modules
     - 25 of 30, 1 equivalent
     - 25 of 30, 1 equivalent
     - 2, 15, 17, 23, 25
   * - ``--seed 2``, control logic
     - 20 of 20
     - 20 of 20
     - none

The second draw over all modules is that of release 1.0 with the line numbers moved. Its control draw takes one
mutant in the new logic (``we_link_mask`` stuck at 1), which the reset run catches. The default draw changed in one
place. The peak finder's text is new, so the mutant that fell on the reset value of ``peak_cut_copy`` (mutant 10
above) now falls on ``word_mask[128]``, bit 0 of the word mask of link 4, inverted. The empty-plane run catches it. The second draw
still ends one below its bar::

    FAIL  mutants      1 of 2 items passed, 131 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Survivors
~~~~~~~~~

Every survivor of release 2.0 is a survivor of release 1.0. The places were read again from the mutated netlists of
these runs and agree with the table above. One reading is finer. The netlist drops the comparison of an entry with
itself, so the stuck value of mutant 2 of the second draw reaches only the ``seen_one`` term of column 4, while
``seen_two`` at column 4 still takes the true ``seen_one``. Both readings were checked.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Line and change
     - Release 1.0
     - Reached by
   * - default
     - 2
     - ``pzr_best_second.v:38`` in ``u_best_final``, row 5 after column 2: ``seen_one`` stuck at 0
     - default 1
     - no input (facts 1 and 2)
   * - default
     - 24
     - ``pzr_best_second.v:37`` in group 2, row 7 from column 3 on: ``seen_two`` stuck at 1
     - default 24
     - no input (fact 3)
   * - default
     - 27
     - ``pzr_pairing.v:527``, X slot 3 after the step of Y slot 0: bit 4 of ``core_y_strip`` inverted
     - default 27
     - no input (fact 1)
   * - seed 2
     - 2
     - ``pzr_best_second.v:38`` in group 1, row 3 after column 3: ``seen_one`` stuck at 0 in the ``seen_one`` term
     - seed 2, 2
     - no input (facts 2 and 3)
   * - seed 2
     - 15
     - ``pzr_best_second.v:40`` in group 1, row 7: ``seen_one`` stuck at 0 in ``!seen_one``
     - seed 2, 15
     - no input (fact 2)
   * - seed 2
     - 17
     - ``pzr_classifier.v:32``, bit 1 of ``~s12_x_strip`` of slot 2 inverted in ``order_key``
     - seed 2, 17
     - no input (peak spacing)
   * - seed 2
     - 23
     - ``pzr_best_second.v:28`` in group 0, ``beaten[29]`` stuck at 1
     - seed 2, 23
     - no input (fact 3)
   * - seed 2
     - 25
     - ``pzr_best_second.v:38`` in group 2, row 7: ``beaten[62]`` stuck at 0 in ``seen_one``
     - seed 2, 25
     - no input (fact 3)

The link mask sets strips to 0 ahead of the peak test and changes neither the order of the lists nor the peak rule,
so the facts and the reasons above hold for release 2.0. They were checked once more, this time at the place of each
mutant rather than through the facts. For each of the 25 pairs of peak counts, a query in linear integer arithmetic
(z3 4.13.3) took sorted slot lists with energies 1 to 511 and absent slots at 0, the kept table of the RTL, and the
three group searches and the final pick written term for term as in ``pzr_best_second``, once as written and once
with the mutant. A bitwise OR of several flagged keys was replaced by any value from the largest of them to 2047,
which can only widen the search. No pair of counts lets any of the six search mutants, in either reading of mutant 2,
change the best index, the best sum or the second sum. The same query found that the search, as written, never
returns a best index other than 0, which leaves mutant 27 unreached. It also found the cases of two mutants that
inputs do reach (``seen_two`` of group 0, row 1, stuck at 1, and ``seen_one`` of row 3 of the final pick stuck at 0
after column 0), so it is not blind to them. A bit-exact evaluation of the same logic over 94,100 pairs of lists
(every sorted pair with energies 1 to 6 and 50,000 drawn at random up to 511) agreed with the queries. For mutant 17,
a sweep over every pair of X strips confirmed that the inverted bit reverses the order of two equal cores only for
strips one apart, which are never both peaks. The queries ran from a scratch script and are not kept.

No test was added, because no input reaches any survivor, and the RTL was left as it is. After the runs,
``signoff run signoff/pzr.toml --only lock,design,bench,coverage,mutants -j 4`` passed in 159 s. The bench passed
all 12 runs with latency 14, interval 3 and 2,062 crossings, and coverage reached 470 of 470 lines and 162 of 162
branches. ``make release-1.0-cases release-1.0-cases-fails`` passed, and so did the model's 31 tests.

Release 2.1
-----------

The patched RTL of ECO 2 was drawn on with ``signoff run signoff/pzr_eco2.toml --only lock,design,bench,coverage,mutants``
and once each with ``--seed 2`` and ``--seed 3``, each run alone at four jobs (143 s, 146 s and 146 s). The third
draw was also run on the RTL of release 2.0, and again on release 2.1 with the case that it led to.

================================  ==========================  ==========================  ===========================
Draw                              Release 2.0                 Release 2.1                 Survivors in release 2.1
================================  ==========================  ==========================  ===========================
default, all modules              27 of 30                    27 of 30                    2, 24, 27
default, control logic            20 of 20                    20 of 20                    none
``--seed 2``, all modules         25 of 30, 1 equivalent      25 of 30, 1 equivalent      2, 15, 17, 24, 26
``--seed 2``, control logic       20 of 20                    20 of 20                    none
``--seed 3``, all modules         26 of 30                    27 of 30, 1 equivalent      6, 22, 23
``--seed 3``, control logic       19 of 20                    20 of 20                    none
================================  ==========================  ==========================  ===========================

The default and second draws leave the survivors of release 2.0 and no other. The second draw put two mutants into the
new logic, ``needs_core_copy`` inverted and the ``write_high`` condition of the staging register inverted, and the
``needs_core`` cases caught both. The third draw, new with this release, first left the same survivors on both
releases, none of them in the logic of ECO 2: 6, 10, 22 and 23 over all modules and 108 in control logic. Two of them
are reachable and now have a test. The case ``axi_staging``, added by ECO 2's bench patch to the run
``axi_protocol+needs_core_strobe+axi_staging``, reads every RW register at the edge that takes its write, and sends the
data of a later write ahead of its address while the held address still names the register written before. The model
stops generating it unless every register gets a read at its write edge that tells the old value from the new.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Line and change
     - Outcome
   * - 10
     - ``pzr_clock_gate.v:8``, the clock of ``u_core_cut_gate`` inverted
     - reachable: CORE_CUT loads on the falling edge, so a read at the edge of its write returns the new value; ``axi_staging`` fails at axi edge 47 (``000001c3``, expected ``00000028``)
   * - 108
     - ``pzr_axi_regs.v:107``, ``do_write`` stuck at 1 in ``we_threshold``
     - reachable: THRESHOLD loads whenever the held write address is 1; ``axi_staging`` fails at axi edge 84 (``0000a5c2``, expected ``00005a3c``)
   * - 6
     - ``pzr_best_second.v:52``, group 1, ``second[2]`` stuck at 1 in the second-key term
     - no input: it can only raise group 1's second key, and group 0's second already holds the least of the other kept sums (as mutant 15)
   * - 22
     - ``pzr_best_second.v:27``, group 2, bit 1 of key 18 forced to 0 against key 21
     - no input: the compare flips only for key 21 < key 18 <= key 21 + 2, while two swaps that raise no cost lead from 21 to 18, and sums never pass 0x7fc
   * - 23
     - ``pzr_pairing.v:160``, ``s5_tag[0]`` stuck at 0 in ``s8_start``
     - no input: group 3 occurs only from a core reset to the first ``link_start``, with valid and marker low, and the extra loads have left s8 before the first valid crossing reaches it

The reasons for 6 and 22 were also checked by a model of the search, term for term as in ``pzr_best_second``, that
agreed with the model's sums on 3,000 random list pairs and found no difference under either mutant over every
sorted pair of lists with energies 1 to 12 (mutant 6) or 1 to 7 (mutant 22), and on 100,000 random pairs with energies
up to 511. No equivalence query was run, since without the sorted lists it would report both as different. With the
new case the default draw still catches 27 of 30 and 20 of 20. The testbench of release 2.0 stays as released and
lacks the new case.

Twelve mutants of the new logic were also made by hand and run through ``tb/run.sh`` on the patched sources: the
staging register's reset value and a lost AXI reset, strobe 0 in place of strobe 1, no read-back, a stuck core set, the
pairing copy bypassed by the core set, and the flag gate on slot 0 alone, on all slots, inverted and on slot 3. Ten
were caught. The two survivors are the reset values of ``cfg_needs_core`` and ``needs_core_copy``. After a core
reset the implied commit loads the core set from staging at every edge until the first ``link_start``, and the pairing
copy follows one edge behind, so both reset values are overwritten before the first crossing reaches ``r + 12``. No
input reaches them, for the reason of survivor 10 of the first draw on release 1.0.

Release 3.0
-----------

The RTL of release 3.0 is that of release 2.1 with the patch of ECO 2 taken into its text, and the speed grade changed
none of it. The sign-off draw caught 27 of 30 and 20 of 20 in control logic in runs pzr_record and grade_record, with
the survivors of release 2.1's default draw. The other draws were run again on the sources of release 3.0
(``signoff run signoff/pzr.toml --only mutants --seed N``):

======  ======================  ==========================================================================
Seed    Caught, all / control   Survivors
======  ======================  ==========================================================================
2       25 of 30 / passed       2, 15, 17, 24 and 26: the places of 2, 15, 17, 23 and 25 under Release 2.0
3       27 of 30 / passed       6, 22 and 23, shown unreachable under Release 2.1 above
======  ======================  ==========================================================================

The second draw stays one below its bar of 26, for the same five survivors out of reach of any input, as it was on
releases 1.0 and 2.0; the places were read from the runs' notes and agree line for line with the table under Release
2.0, where the new logic of release 2.1 shifted the last two numbers by one. The locked testbench of release 2.1, which release 3.0 runs unchanged, holds the case
``axi_staging`` that catches the two reachable survivors of the third draw.

Release 4.0
-----------

Release 4.0 adds the memory test unit and its two channels (``rtl/pzr_memory_test.v``, ``rtl/pzr_test_channel.v``),
so each draw falls partly on new logic. The draws were run on the sources of release 4.0, each configuration and seed
in a run of its own at four jobs (``signoff run signoff/pzr.toml --only mutants --seed N``, and the same for
``signoff/pzr_grade.toml``; runs mut_pzr_sN and mut_pzr_grade_sN). Both configurations drew the same mutants and
gave the same outcome at every seed.

======  =====================  ====================  ================================================================
Seed    All modules            Control logic         Survivors
======  =====================  ====================  ================================================================
1       28 of 30 (passed)      19 of 20 (passed)     1 and 26 (``pzr_best_second.v``, as in release 3.0); 110 in
                                                     control logic
2       25 of 30, 1            19 of 20 (passed)     2, 17, 19, 27 and 29, the five unreachable survivors of releases
        equivalent (failed)                          1.0 to 3.0 at the places given under Release 2.0; 109 in control
                                                     logic
3       27 of 30, 1            20 of 20 (passed)     8, 27 and 28: the places of 6, 22 and 23 under Release 2.1
        equivalent (passed)
======  =====================  ====================  ================================================================

The first default draw on the new sources (run check_function, before the fault cases were extended) caught 26 of
30, with two survivors in the test channels: ``u_test_x.g_bank[0].odd_wrong`` stuck at 0 (bank 0's odd-bit class
never failed, since its only planted faults sat on bit 0) and bit 11 of ``u_test_y.g_bank[2].even_bits`` stuck at
1 in the all-ones reduction (bank 6 never read 0 on bit 22 where 1 was expected). The three fault cases now put a
fault on an even and an odd bit, one read low and one read high, in every bank, with one bank left fault-free in each
case, and both mutants are caught: the default draw catches 28 of 30.

The two survivors of the control draws lie in the new unit, and no input reaches either:

* Mutant 110 (seed 1): ``rst`` stuck at 1 in ``busy | rst``, the enable of ``u_test_y``'s clock gate, so the Y
  channel's register stage is clocked at every edge. While no run is busy every input of that stage is constant
  (``test_keep``, both enables high, both force bits low, and ``test_address`` from the unit's position register,
  which holds), the stage has loaded those values at the last edges of the run, and its sticky fail bits have
  cleared by then (``bist_keep`` high and ``bist_compare`` low). A probe of ``bist_faults_1`` on the RTL showed both
  channels' fail bits at 0 from the first edge after ``busy`` falls, with the unit holding 7f. The mutant changes the
  clock power only.
* Mutant 109 (seed 2): ``bist_busy`` stuck at 1 as the condition of the branch that loads BIST_FAIL's bank field,
  so the field may load while no run is busy. It loads only on ``first_fail``, which needs a channel fail bit set,
  and the channels' fail bits are 0 whenever no run is busy: they clear before ``busy`` falls (as above), a core
  reset clears them, and a new run clears the unit's copy at the START.

The second draw stays one below its bar of 26 over all modules, as on every release since 1.0, with the same five
survivors out of reach of any input; the RTL and the draw were left as they are. The command's own equivalence step
proved neither control survivor equivalent, and no other proof was run; the reasons above come from the RTL and the
probe.

Release 6.2
-----------

The sign-off draw of release 6.2 caught 28 of 30 and 20 of 20 in runs r62_pzr_record and r62_grade_record. Its two
survivors are ``~release_start`` stuck at 0 in ``pzr_axi_regs.v``, proved equivalent from reset by ``make
survivor-invariants``, and ``seen_one`` of ``u_best_final`` cleared early, argued by ``make survivor-lemma`` (run record
*Release 6.2, reset edges of the AXI registers*). The other draws were run again on the sources of release 6.2, whose
RTL this section leaves unchanged (``signoff run signoff/pzr.toml --only mutants --seed N -j 6``; runs mut62_s2 and
mut62_s3):

======  ======================  =================================================================================
Seed    Caught, all / control   Survivors
======  ======================  =================================================================================
2       26 of 30 / 19 of 20     2, 19, 21 and 29: the places of 2, 15, 17 and 23 under Release 2.0; 109 in
                                control logic, ``bist_busy`` stuck at 1 in ``bist_fail_bank``
3       28 of 30 / 20 of 20     8, bit 2 of the mask of group 1's ``second[2]`` stuck at 1, and 30, bit 1 of
                                ``keys[2]`` of group 2 stuck at 0 in one comparison
======  ======================  =================================================================================

Both draws pass their bars. The second catches 26 of 30, exactly its bar, so one more survivor there would fail it.
Its control survivor 109 is the second fact of ``make survivor-invariants``.

The reasons under Release 2.0 for the four search and order survivors rested on queries from a scratch script. They
are now a check of the project, and the search has a case of its own:

* ``model/directed.py`` holds a copy of the three group searches, the final pick and the core order that takes one
  fault at a time: a ``beaten`` bit stuck where its row reads it, a ``first`` or ``second`` flag stuck, ``seen_one``
  cleared after a column, or an order key bit inverted. A fault bin is a fault that changes a crossing's trigger word.
  There are 842 bins, 216 in each group, 126 in the final pick and 68 in the order. The model's tests hold the copy
  to the model's word over 800 crossings at 3 and 4 slots.
* The case ``search_order`` (400 core cycles, in the ghost run of both design descriptions) reaches 385 bins with three
  named crossings and 21 picked ones, at four settings of tolerance, core cut and margin. The ghost case reaches 381
  of them, and all other cases together 382. Its generator stops when it reaches fewer than 385.
* ``make search-lemma`` shows for the other 457 bins, by an SMT solver in linear integer arithmetic at every pair of
  peak counts, that no sorted peak lists meet a condition that every change of the word by the fault needs. Any answer
  other than unsat fails it, and so does a count of unreachable bins other than 842 - 385. ``make search-lemma-fails``
  drops the sorted order of the lists and leaves 436 bins unexplained.

The four survivors of the second draw are among the 457. With each of them switched on, the ghost run with
``search_order`` still ends in BENCH PASS. The bench check took 9.4 s with the new case, against 8.2 s before.

Not covered:

* The bins take a flag fault on the whole key, while the mutation tool often hits one bit of a key mask (mutant 8
  of the third draw, mutant 30 of the second, which the ghost case catches at core edge 918 with ``a19b66d9a281``
  expected and ``819b66d9a281`` seen).
* The two survivors of the third draw are hidden by the fact that no sum of groups 1 and 2 lies below group 0's second.
  For mutant 30 this was shown by a scratch query over every comparison choice, which is not kept.
* The lemma works on the model's sums, kept table and sorted lists, with a relaxed description of peak strips. It is
  no proof on the RTL pipeline. It counts the unreachable bins against the reached ones and does not compare the two
  sets bin by bin.
