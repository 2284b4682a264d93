Release 3.0
===========

Release 3.0 is commit 18826ac, tagged ``v3.0``: the block of release 2.1 laid out anew at the speed grade and
signed off as ``pzr`` at 120.24 MHz and as ``pzr-grade`` at 132.26 MHz on one GDS (run record *Release 3.0, the
speed grade*). It replaces release 2.1 as the hand-off. It was built by one command, ``make signoff``, in a fresh
clone of that commit with no build folder and an empty home folder (run release_3.0). The command synthesized the RTL
at the grade, built the layout to GDS, ran the project's checks with their failing cases, built and read back the
hand-off views, timed the margin from them, and ran the sign-off command on ``pzr`` and then on ``pzr-grade``. It
ended with status 0 after 3,444 s (57 minutes), at the Makefile's thread counts (8 for the
layout, 4 for synthesis and the simulators' builds, 8 for the sign-off command). The clone's ``10_final.def`` equals,
byte for byte, that of the project's own tree, on which runs pzr_record and grade_record recorded the figures; the
merged GDS differs only in the date in its header.

Sign-off
--------

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1361 s
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of either configuration lies within 2% of ``runs/signoff.csv`` (record 20 of 20 on each). At 120.24 MHz release 3.0 has
setup slack +0.466 ns at the slow corner; at 132.26 MHz +0.058 ns. Hold slack is +0.101 ns at the fast corner and
+0.299 ns at the slow one at both clocks. It draws 96.0 mW on the workload run at 120.24 MHz and 105.6 mW at
132.26 MHz, with a static drop of 0.134% and 0.148% on the worse rail, and has 1.526 m of wire. The mutant check
caught 27 of 30 and 20 of 20 in control logic at both clocks.

The lock check has nothing to compare in a fresh clone, which stands apart from the locked files. In the project's
tree, at this commit::

    $ signoff lock
    pass files: 0 of 165 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Project checks
--------------

::

    routed check: passed
    check-routed rejects the broken design, as it must
    floorplan check: passed                                       (placed design, grade's and product's constraints)
    check-floorplan rejects the broken design, as it must
    spare check: passed                                           (37 clusters, 0 in use, 20 flip-flops by the
                                                                   AXI registers, 8 on axi_clk, reserve 16 and 8)
    check-spares rejects both layouts without a cluster and the one with a flip-flop more in use, as it must
    PASS no shape changed on Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2, and only touched nets changed
    the rehearsal rejects the count, the route stage both lists and the layer comparison both changes, as they must
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...   (routed netlist against synthesis)
    scan-sim PASS: 8 chains shift 1179 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    (the same two passes on the routed netlist)
    core tree skew slow: 2454 registers and bank clock pins from 1.385 to 1.509 ns, 0.124 ns
    core tree skew fast: 2454 registers and bank clock pins from 0.579 to 0.660 ns, 0.081 ns
    clock-report stops on both faults, as it must
    the finish stage stops on the skewed tree, as it must
    runs/stage_table_grade.rst runs/stage_table.rst match build/pnr/10_final.odb
    stage-table rejects the edited tables, as it must
    port_paths.tcl stops on the unconstrained reset, as it must
    10_final FAIL utilization: x_channel 79.7% ... above 75.0%   (reported, not judged: the bound is the placed one)
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must
    pin check: all 427 pins (470 shapes) of build/handoff/pzr.lef as in tests/release_1.2/pins.txt
    check-pins rejects the moved pin, as it must
    FAIL build/handoff/bad_views/missing/pzr_fast.lib: view missing        (compare-views-fails, as it must)
    grade_func scaled_1.12 core_clk slack 0.080 ns at u_link_capture.s1_data[47]$_DFF_P_/D from u_bank1.u_sram/B_DOUT[15]
    func scaled_1.12 core_clk slack 0.433 ns at u_core_config.cfg_thr_y[4]$_SDFF_PP0_/SCD from scan_in[1]

CI (``make check``) passed on a clean clone of commit 18826ac with an empty home folder in 7 minutes.

Not run
-------

``make compare-views`` needs the hand-off of release 2.1, which ``make handoff`` builds in a worktree of commit
661dd14, so ``make signoff`` runs only its failing cases; the table in *Warkworth-PZR integration notes* comes from
such a comparison on the project's tree. The mutant draws with other seeds are not part of ``make signoff``; their
figures on this RTL are in the run record *Mutant survivors*.
