Release 6.0
===========

Release 6.0 is commit 8f00f5a, tagged ``v6.0``: release 5.0 with the link spy, which freezes the eight banks and
reads any of their words over AXI4-Lite, in release 5.0's outline and pins, laid out at the speed grade and signed
off as ``pzr`` at 120.24 MHz and as ``pzr-grade`` at 132.26 MHz on one GDS (run record *Release 6.0, the link spy*).
It replaces release 5.0 as the block for the next chip floorplan, and release 4.0 stays the block for the current
one. It was built by one command, ``make signoff``, in a fresh clone of that commit with no build folder and an empty
home folder (run release_6.0). The command synthesized the RTL at the grade, built the layout to GDS, ran the
project's checks with their failing cases, built and read back the hand-off views, timed the margin from them,
estimated the power of a memory test run, counted the spy's cells and ran the sign-off command on ``pzr`` and then on
``pzr-grade``. It ended with status 0 after 1,836 s (31 minutes), at the Makefile's thread counts (8 for the layout, 4
for synthesis and the simulators' builds, 8 for the sign-off command). The clone's ``10_final.def`` equals, byte for
byte, that of the project's own tree, on which runs r60_pzr_record and r60_grade_record recorded the figures.

``signoff/pending`` is empty at this commit.

Sign-off
--------

::

    PASS  slack        30 of 30 items passed, 59 s
    PASS  clocks       16 of 16 items passed, 104 s
    PASS  drc          3 of 3 items passed, 601 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed, 55 s
    PASS  clocks       16 of 16 items passed, 109 s
    PASS  drc          3 of 3 items passed, 598 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of either configuration lies within 2% of ``runs/signoff.csv`` (record 20 of 20 on each), and the die of
2,004,040 um2 meets the goal of 1,998,100 to 2,009,700 um2 (goals). At 120.24 MHz release 6.0 has setup slack +0.528 ns
at the slow corner; at 132.26 MHz +0.099 ns, on the read of bank 7 into ``u_link_capture.s1_data[247]``. Hold slack is
+0.078 ns at both clocks. It draws 96.5 mW on the workload run at 120.24 MHz and 106.2 mW at 132.26 MHz, with a static
drop of 0.087% and 0.095% on the worse rail, and has 1.779 m of wire.

The lock check has nothing to compare in a fresh clone, which stands apart from the locked files. In the project's
tree, at this commit::

    $ signoff lock
    pass files: 0 of 244 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Project checks
--------------

::

    Ran 78 tests in 70.732s ... OK                                 (the model's own tests)
    every committed case equals the model's
    161 files of 23 cases compared, every other file equal to the release's      (release 3.0)
    237 files of 33 cases compared, every other file equal to the release's      (release 5.0)
    compare_release_cases.py rejects the three altered copies, as it must
    compare_release_cases.py rejects the four altered copies, as it must
    the testbench fails a fault case whose faults set no fail bit, as it must
    routed check: passed
    check-routed rejects the broken design, as it must
    ok   utilization: start 52.9% (synthesized cells 317792 of 600378 um2 free, die 1729.44 x 1158.78 um)
    ok   utilization: x_channel 71.6% (99240 of 138698 um2), 69.3% without the 3137 um2 of spares
    ok   utilization: y_channel 70.4% (93846 of 133363 um2), 68.0% without the 3137 um2 of spares
    ok   utilization: logic_column 68.4% (209148 of 305947 um2), 65.9% without the 7619 um2 of spares
    floorplan check: passed
    check-floorplan rejects the turned bank, the grid without its west VDD strap and a stale pending row, as it must
    spare check: passed
    check-spares rejects both layouts without a cluster and the one with a flip-flop more in use, as it must
    the rehearsal rejects the count, the route stage both lists and the layer comparison both changes, as they must
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... scan_en=0   (routed netlist against RTL)
    scan-sim PASS: 8 chains shift 1227 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    (the same two passes on the routed netlist)
    core tree skew slow: 2563 registers and bank clock pins from 1.285 to 1.399 ns, 0.114 ns
    core tree skew fast: 2563 registers and bank clock pins from 0.549 to 0.638 ns, 0.088 ns
    the finish stage stops on the skewed tree, as it must
    runs/stage_table_grade.rst runs/stage_table.rst match build/pnr/10_final.odb
    stage-table rejects the edited tables, as it must
    bank roots: 38 broadcast roots, 32 delay cells on trunks, 8 on branches
    scan enable: every arc at the slow corner within 1.5 ns
    scan-enable-report rejects arcs over its limit, as it must
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must
    pin check: all 427 pins of build/handoff/pzr.lef as in tests/release_4.0/pins.txt, the 425 edge pins in order
    and within the spans of tests/release_4.0/spans.txt
    check-pins rejects the pin outside its span and the swapped pins, as it must
    grade_func scaled_1.12 core_clk slack -0.012 ns at u_classifier.s13_x_spacing[3]$_DFF_P_/D from u_pairing.s12_x_strip[7]$_DFF_P_/Q
    memory_test func power 60.50 mW (...), flow estimate
    memory_test grade_func power 66.60 mW (...), flow estimate
    spy-cells stops on a layout without the kit rows, as it must

The channel report lists the routed channels at 77.6% and 77.4% as over the floorplan check's 75%, which the check
applies to the placed design alone. CI (``make check``) passed on a clean clone of the release documents' commit
before the release commit (34aae83) with an empty home folder in 412 s.

Release 5.0
-----------

Release 5.0 rebuilds from commit b6d3870: ``make signoff`` in a fresh clone of it, outside the project tree, with an
empty home folder, ended with status 0 after 1,691 s and SIGNOFF PASS for both configurations, record 20 of 20 on
each, and its ``10_final.def`` equals that of run release_5.0 byte for byte (run rel50_rebuild). The hand-off of the release 5.0 run is the reference of ``make
compare-views``, run once in full on the project's tree (*Warkworth-PZR integration notes*, Changes from release 5.0).

Not run
-------

``make compare-views`` needs the hand-off of release 5.0 from a clone of b6d3870, so ``make signoff`` runs only its
failing cases. ``make clock-window``, ``make stage-slack`` and the mutant draw with ``--seed 2`` are not part of
``make signoff``; their figures are in the run record of release 6.0 and the integration notes. No chip-level timing
of the block's views was run.
