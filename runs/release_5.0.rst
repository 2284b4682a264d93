Release 5.0
===========

Release 5.0 is commit b6d3870, tagged ``v5.0``: the RTL, function, clocks, constraints and pin list of release 4.0 in
an outline of 1,729.44 x 1,158.78 um sized at 52% starting utilization, with a designed ``scan_en`` tree, laid out at
the speed grade and signed off as ``pzr`` at 120.24 MHz and as ``pzr-grade`` at 132.26 MHz on one GDS (run record
*Release 5.0, an outline sized for the memory test*). It is the block for the next chip floorplan, and release 4.0
stays the block for the current one. It was built by one command, ``make signoff``, in a fresh clone of that commit
with no build folder and an empty home folder (run release_5.0). The command synthesized the RTL at the grade, built
the layout to GDS, ran the project's checks with their failing cases, built and read back the hand-off views, timed
the margin from them, estimated the power of a memory test run and ran the sign-off command on ``pzr`` and then on
``pzr-grade``. It ended with status 0 after 1,885 s (31 minutes), at the Makefile's thread counts (8 for the layout, 4
for synthesis and the simulators' builds, 8 for the sign-off command). The clone's ``10_final.def`` equals, byte for
byte, that of the project's own tree, on which runs r50_pzr_record and r50_grade_record recorded the figures.

``git diff v4.0 -- rtl design.json`` is empty at this commit, and ``signoff/pending`` is empty.

Sign-off
--------

::

    PASS  slack        30 of 30 items passed, 58 s
    PASS  clocks       16 of 16 items passed, 120 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed, 52 s
    PASS  clocks       16 of 16 items passed, 108 s
    PASS  drc          3 of 3 items passed, 622 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of either configuration lies within 2% of ``runs/signoff.csv`` (record 20 of 20 on each), and the die of
2,004,040 um2 meets the goal of 1,998,100 to 2,009,700 um2 (goals). At 120.24 MHz release 5.0 has setup slack +0.518 ns
at the slow corner; at 132.26 MHz +0.072 ns, on the read of bank 6 into ``u_link_capture.s1_data[196]``. Hold slack is
+0.105 ns at the fast corner and +0.283 ns at the slow one at both clocks. It draws 96.2 mW on the workload run at
120.24 MHz and 105.9 mW at 132.26 MHz, with a static drop of 0.074% and 0.081% on the worse rail, and has 1.645 m of
wire.

The lock check has nothing to compare in a fresh clone, which stands apart from the locked files. In the project's
tree, at this commit::

    $ signoff lock
    pass files: 0 of 249 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Project checks
--------------

::

    Ran 60 tests ... OK                                            (the model's own tests)
    every committed case equals the model's
    161 files of 23 cases compared, every other file equal to the release's
    the testbench fails a fault case whose faults set no fail bit, as it must
    routed check: passed
    check-routed rejects the broken design, as it must
    ok   utilization: start 52.0% (synthesized cells 312101 of 600378 um2 free, die 1729.44 x 1158.78 um)
    ok   utilization: x_channel 69.9% (97014 of 138698 um2), 67.7% without the 3137 um2 of spares
    ok   utilization: y_channel 69.6% (92832 of 133363 um2), 67.3% without the 3137 um2 of spares
    ok   utilization: logic_column 66.7% (203975 of 305947 um2), 64.2% without the 7619 um2 of spares
    ok   grid: every one of 606 rail ends within half a strap pitch (VDD 75.60 VSS 75.60) of a strap of its net
    floorplan check: passed
    check-floorplan rejects the turned bank, the grid without its west VDD strap and a stale pending row, as it must
    spare check: passed
    check-spares rejects both layouts without a cluster and the one with a flip-flop more in use, as it must
    the rehearsal rejects the count, the route stage both lists and the layer comparison both changes, as they must
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... scan_en=0   (routed netlist against RTL)
    scan-sim PASS: 8 chains shift 1224 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    (the same two passes on the routed netlist)
    core tree skew slow: 2554 registers and bank clock pins from 1.216 to 1.338 ns, 0.122 ns
    core tree skew fast: 2554 registers and bank clock pins from 0.493 to 0.600 ns, 0.107 ns
    clock-report stops on both faults, as it must
    the finish stage stops on the skewed tree, as it must
    runs/stage_table_grade.rst runs/stage_table.rst match build/pnr/10_final.odb
    stage-table rejects the edited tables, as it must
    port_paths.tcl stops on the unconstrained reset, as it must
    bank roots: 40 broadcast roots, 18 delay cells on trunks, 20 on branches
    scan enable: every arc at the slow corner within 1.5 ns
    scan-enable-report rejects arcs over its limit, as it must
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must
    pin check: all 427 pins of build/handoff/pzr.lef as in tests/release_4.0/pins.txt, the 425 edge pins in order
    and within the spans of tests/release_4.0/spans.txt
    check-pins rejects the pin outside its span and the swapped pins, as it must
    FAIL build/handoff/bad_views/missing/pzr_fast.lib: view missing        (compare-views-fails, as it must)
    func scaled_1.12 core_clk slack 0.459 ns at scan_out[6] from u_memory_test.bist_bank_fail[2]$_SDFFE_PP0P_/Q
    grade_func scaled_1.12 core_clk slack 0.104 ns at u_link_capture.s1_data[196]$_DFF_P_/D from u_bank6.u_sram/B_DOUT[4]
    memory_test func power 60.00 mW (...), flow estimate
    memory_test grade_func power 66.00 mW (...), flow estimate

CI (``make check``) passed on a clean clone of the release commit with an empty home folder in 351 s.

Release 4.0
-----------

Release 4.0 rebuilds from commit 152296f: ``make signoff`` in a fresh clone of it, outside the project tree and so
apart from the locked limits of release 5.0, ended with status 0 and SIGNOFF PASS for both configurations, record 20
of 20 on each, and its ``10_final.def`` equals that of run release_4.0 byte for byte (run rel40_rebuild). Its
hand-off is the reference of ``make compare-views VIEW_NEW_OUTLINE=1``, run once in full on the project's tree
(*Warkworth-PZR integration notes*, Changes from release 4.0).

Not run
-------

``make compare-views`` needs the hand-off of release 4.0 from a clone of 152296f, so ``make signoff`` runs only its
failing cases. ``make clock-window``, ``make stage-slack``, ``make pin-table`` and the mutant draws with other seeds
are not part of ``make signoff``; their figures are in the run record of release 5.0 and the integration notes. No
chip-level timing of the block's views was run.
