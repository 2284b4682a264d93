Release 6.1
===========

Release 6.1 is commit 166438d, tagged ``v6.1``: release 6.0 laid out anew, with clock nets routed first on layers of
their own, a buffer beside each bank's clock pins and views timed as sign-off times the block, in release 6.0's
function, outline and pins, laid out at the speed grade and signed off as ``pzr`` at 120.24 MHz and as ``pzr-grade``
at 132.26 MHz on one GDS (run record *Release 6.1, a closure that holds*). It replaces release 6.0 as the block for
the next chip floorplan, and release 4.0 stays the block for the current one. It was built by one command, ``make
signoff``, in a fresh clone of that commit with no build folder and an empty home folder (run release_6.1). The
command synthesized the RTL at the grade, built the layout to GDS, ran the project's checks with their failing cases,
built and read back the hand-off views, timed the margin from them, estimated the power of a memory test run, counted
the spy's cells and ran the sign-off command on ``pzr`` and then on ``pzr-grade``. It ended with status 0 after
2,383 s (40 minutes), at the Makefile's thread counts (8 for the layout, 4 for synthesis and the simulators' builds, 8 for the
sign-off command). The clone's ``10_final.def`` equals, byte for byte, that of the project's own tree, on which runs
r61_pzr_record and r61_grade_record recorded the figures.

``signoff/pending`` is empty at this commit.

Sign-off
--------

::

    PASS  slack        30 of 30 items passed, 68 s
    PASS  clocks       16 of 16 items passed, 127 s
    PASS  drc          3 of 3 items passed, 698 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed, 96 s
    PASS  clocks       16 of 16 items passed, 158 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of either configuration lies within 2% of ``runs/signoff.csv`` (record 20 of 20 on each), and the die of
2,004,040 um2 meets the goal of 1,998,100 to 2,009,700 um2 (goals). At 120.24 MHz release 6.1 has setup slack
+0.522 ns at the slow corner, and at 132.26 MHz +0.123 ns, on the read of bank 4 into ``u_link_capture.s1_data[145]``.
Hold slack is +0.079 ns at both clocks. It draws 96.9 mW on the workload run at 120.24 MHz and 106.6 mW at
132.26 MHz, with a static drop of 0.090% and 0.099% on the worse rail, and has 1.758 m of wire.

The lock check has nothing to compare in a fresh clone, which stands apart from the locked files. In the project's
tree, at this commit::

    $ signoff lock
    pass files: 0 of 284 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Clock and margin targets
------------------------

=============================================================  ============  ==============================
Target                                                         Bar           Release layout
=============================================================  ============  ==============================
largest latency difference, global routes to first extraction  30 ps         37.5 ps, missed and listed
core tree at the end of the route stage, slow / fast           0.15 ns       0.097 / 0.104 ns
leaves of the core tree changed by the ECO stage               none          none
core tree after the finish stage, slow / fast                  0.15 ns       0.097 / 0.104 ns
``make margin`` against sign-off, worst path at the grade      20 ps         7 ps (+0.116 and +0.123 ns)
grade from the hand-off views at 1.12 times capacitance        at least 0    +0.116 ns (aim +0.05 ns)
setup at 120.24 MHz                                            0.416 ns      +0.522 ns
wire length                                                    1.815e6 um    1.758e6 um
=============================================================  ============  ==============================

Project checks
--------------

::

    Ran 78 tests in 77.315s ... OK                                 (the model's own tests)
    every committed case equals the model's
    161 files of 23 cases compared, every other file equal to the release's      (release 3.0)
    237 files of 33 cases compared, every other file equal to the release's      (release 5.0)
    compare_release_cases.py rejects the three altered copies, as it must
    compare_release_cases.py rejects the four altered copies, as it must
    the testbench fails a fault case whose faults set no fail bit, as it must
    both assertions stop a run that breaks their rule, as they must
    release_start: fact PASS in 1 s, state at reset release PASS
    fail_bank: fact PASS in 2 s, state at reset release PASS
    the fact of a START held for good fails, as it must
    routed check: passed
    check-routed rejects the broken design, as it must
    floorplan check: passed
    check-floorplan rejects the turned bank, the grid without its west VDD strap and a stale pending row, as it must
    spare check: passed
    check-spares rejects both layouts without a cluster and the one with a flip-flop more in use, as it must
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...           (routed netlist against RTL)
    scan-sim PASS: 8 chains shift 1227 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    (the same two passes on the routed netlist)
    core tree skew slow: 2563 registers and bank clock pins from 1.252 to 1.349 ns, 0.097 ns
    core tree skew fast: 2563 registers and bank clock pins from 0.547 to 0.651 ns, 0.104 ns
    the finish stage stops on the skewed tree, as it must
    MISS latency moves up to 0.0375 ns, over the target of 0.030 ns and within the listed miss of 0.0375 ns
    PASS clock stages, with the latency target missed as listed
    clock-stages fails on the changed extractions and on the delayed leaf, as it must
    runs/stage_table_grade.rst runs/stage_table.rst match build/pnr/10_final.odb
    stage-table rejects the edited tables, as it must
    bank roots: 38 broadcast roots, 13 delay cells on trunks, 1 on branches
    scan enable: every arc at the slow corner within 1.5 ns
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must
    pin check: all 427 pins of build/handoff/pzr.lef as in tests/release_4.0/pins.txt, the 425 edge pins in order
    and within the spans of tests/release_4.0/spans.txt
    check-pins rejects the pin outside its span and the swapped pins, as it must
    grade_func scaled_1.12 core_clk slack 0.116 ns at u_link_capture.s1_data[145]$_DFF_P_/D from u_bank4.u_sram/B_DOUT[17]
    memory_test func power 61.00 mW (...), flow estimate
    memory_test grade_func power 67.10 mW (...), flow estimate
    spy-cells stops on a layout without the kit rows, as it must

The make log lists the listed miss of the clock report as ``MISS``, and its failing cases and the failing case of the
survivors' facts print the make errors of the runs they expect to fail. The channel report lists the routed channels
at 77.4% and 77.8% as over the floorplan check's 75%, which the check applies to the placed design alone. CI (``make
check``) passed on a clean clone of the release commit with an empty home folder in 470 s.

Release 6.0
-----------

Release 6.0 rebuilds from commit 8f00f5a: ``make signoff`` in a fresh clone of it, outside the project tree, with an
empty home folder, ended with status 0 after 2,177 s and SIGNOFF PASS for both configurations, and its
``10_final.def`` equals that of run release_6.0 byte for byte (run rel60_rebuild). Its hand-off is the reference of
``make compare-views``, run once in full on the project's tree (*Warkworth-PZR integration notes*, Changes from
release 6.0), and its layout the baseline of the clock report.

Not run
-------

``make compare-views`` needs the hand-off of release 6.0 from a clone of 8f00f5a, so ``make signoff`` runs only its
failing cases. ``make clock-window``, ``make stage-slack``, the seeds' layouts and the mutant draw with ``--seed 2``
are not part of ``make signoff``; the figures of the first three are in the run record of release 6.1 and the
integration notes, and the draw with ``--seed 2`` was not run on release 6.1. ``make mutant-proofs`` and ``make
survivor-proofs`` end undecided and are not run; ``make survivor-invariants`` proves both survivors. No chip-level
timing of the block's views was run.
