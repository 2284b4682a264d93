Release 6.2
===========

Release 6.2 is commit 0fe95c7, tagged ``v6.2``: release 6.1 with two mends at the reset edges of the AXI registers (a
core reset of one cycle disarms START and spy requests whose address came before it, and both valids drop at the edge
that samples an AXI reset), laid out anew at the speed grade and signed off as ``pzr`` at 120.24 MHz and as
``pzr-grade`` at 132.26 MHz on one GDS (run record *Release 6.2, reset edges of the AXI registers*). It replaces
release 6.1 as the block for the next chip floorplan, and release 4.0 stays the block for the current one. It was built
by one command, ``make signoff``, in a fresh clone of that commit with no build folder and an empty home folder (run
release_6.2). The command synthesized the RTL at the grade, built the layout to GDS, ran the project's checks with
their failing cases, built and read back the hand-off views, timed the margin from them, estimated the power of a
memory test run, counted the spy's cells and ran the sign-off command on ``pzr`` and then on ``pzr-grade``. It ended
with status 0 after 2,501 s (42 minutes), at the Makefile's thread counts (8 for the layout, 4 for synthesis and the simulators'
builds, 8 for the sign-off command). The clone's ``10_final.def`` equals, byte for byte, that of the project's own
tree, on which runs r62_pzr_record and r62_grade_record recorded the figures.

``signoff/pending`` is empty at this commit.

Sign-off
--------

::

    PASS  slack        30 of 30 items passed, 66 s
    PASS  clocks       16 of 16 items passed, 126 s
    PASS  drc          3 of 3 items passed, 715 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed, 91 s
    PASS  clocks       16 of 16 items passed, 175 s
    PASS  drc          3 of 3 items passed, 776 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of either configuration lies within 2% of ``runs/signoff.csv`` (record 20 of 20 on each), and the die of
2,004,040 um2 meets the goal of 1,998,100 to 2,009,700 um2 (goals). At 120.24 MHz release 6.2 has setup slack
+0.448 ns at the slow corner, on the functional path to ``scan_out[0]``, and at 132.26 MHz +0.175 ns, on the read of
bank 0 into ``u_link_capture.s1_data[25]``. Hold slack is +0.092 ns at both clocks. It draws 96.6 mW on the workload
run at 120.24 MHz and 106.3 mW at 132.26 MHz, with a static drop of 0.098% and 0.108% on the worse rail, and has
1.772 m of wire. The mutant draws catch 28 of 30 and 20 of 20; the two survivors are discussed in the run record.

The lock check has nothing to compare in a fresh clone, which stands apart from the locked files. In the project's
tree, at this commit::

    $ signoff lock
    pass files: 0 of 282 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Project checks
--------------

::

    Ran 83 tests in 98.076s ... OK                                 (the model's own tests)
    every committed case equals the model's
    161 files of 23 cases compared, every other file equal to the release's      (release 3.0)
    237 files of 33 cases compared, every other file equal to the release's      (release 5.0)
    the testbench fails a fault case whose faults set no fail bit, as it must
    release_start: fact PASS in 1 s, state at reset release PASS
    fail_bank: fact PASS in 2 s, state at reset release PASS
    routed check: passed
    floorplan check: passed
    spare check: passed
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...           (routed netlist against RTL)
    scan-sim PASS: 8 chains shift 1227 bits each after their own length
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    core tree skew slow: 2564 registers and bank clock pins from 1.452 to 1.548 ns, 0.096 ns
    core tree skew fast: 2564 registers and bank clock pins from 0.649 to 0.762 ns, 0.112 ns
    PASS clock stages
    runs/stage_table_grade.rst runs/stage_table.rst match build/pnr/10_final.odb
    bank roots: 38 broadcast roots, 10 delay cells on trunks, 6 on branches
    scan enable: every arc at the slow corner within 1.5 ns
    gds read-back PASS
    pin check: all 427 pins of build/handoff/pzr.lef as in tests/release_4.0/pins.txt, the 425 edge pins in order
    and within the spans of tests/release_4.0/spans.txt
    grade_func scaled_1.12 core_clk slack 0.173 ns at u_link_capture.s1_data[25]$_DFF_P_/D from u_bank0.u_sram/B_DOUT[25]
    memory_test func power 60.60 mW (...), flow estimate
    memory_test grade_func power 66.60 mW (...), flow estimate

Each check's failing case ran in the same command and rejected its broken input. The clock stage report passes with
no listed miss: the largest latency difference from the global routes to the first extraction is 29.1 ps, within the
30 ps target. The channel report lists the routed channels at 77.8% and 77.7% as over the floorplan check's 75%, which
the check applies to the placed design alone. CI (``make check``) passed on a clean clone of commit 1946f11, whose
sources and scripts the release commit keeps (later commits changed documents only), with an empty home folder in
557 s.

Not run
-------

``make compare-views`` needs an earlier hand-off, so ``make signoff`` runs only its failing cases; it was run by hand
against release 6.1's hand-off rebuilt from 166438d (*Warkworth-PZR integration notes*, Changes from release 6.1).
``make clock-window``, ``make stage-slack``, the mutant draw with ``--seed 2``, ``make mutant-proofs``, ``make
survivor-proofs`` and ``make survivor-lemma`` are not part of ``make signoff``; the last passed in the project's tree.
No chip-level timing of the block's views was run.
