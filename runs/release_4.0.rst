Release 4.0
===========

Release 4.0 is commit 152296f, tagged ``v4.0``: release 3.0 with the memory test of the eight banks, laid out at the
speed grade and signed off as ``pzr`` at 120.24 MHz and as ``pzr-grade`` at 132.26 MHz on one GDS (run record
*Release 4.0, the memory test*). It replaces release 3.0 as the hand-off. It was built by one command, ``make
signoff``, in a fresh clone of that commit with no build folder and an empty home folder (run release_4.0). The
command synthesized the RTL at the grade, built the layout to GDS, ran the project's checks with their failing cases,
built and read back the hand-off views, timed the margin from them, estimated the power of a memory test run, and ran
the sign-off command on ``pzr`` and then on ``pzr-grade``. It ended with status 0 after 1,962 s (33 minutes), at the
Makefile's thread counts (8 for the layout, 4 for synthesis and the simulators' builds, 8 for the sign-off command).
The clone's ``10_final.def`` equals, byte for byte, that of the project's own tree, on which runs mt_pzr_record and
mt_grade_record recorded the figures; the merged GDS differs only in the date in its header.

Sign-off
--------

::

    PASS  slack        30 of 30 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 130 s
    PASS  drc          3 of 3 items passed, 686 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  slack        30 of 30 items passed, 50 s
    PASS  clocks       16 of 16 items passed, 103 s
    PASS  drc          3 of 3 items passed, 671 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr-grade: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of either configuration lies within 2% of ``runs/signoff.csv`` (record 20 of 20 on each). At 120.24 MHz
release 4.0 has setup slack +0.524 ns at the slow corner; at 132.26 MHz +0.100 ns. Hold slack is +0.070 ns at the fast
corner and +0.236 ns at the slow one at both clocks. It draws 96.1 mW on the workload run at 120.24 MHz and 105.7 mW at
132.26 MHz, 0.1 mW more than release 3.0 at each, with a static drop of 0.098% and 0.108% on the worse rail, and has
1.590 m of wire. The bench, run by the command on the RTL and, in its gatesim check, on the synthesized and the final
netlist, plants every fault type of the memory test and passes. The mutant check caught 28 of 30 and 19 of 20 in
control logic at both clocks.

The lock check has nothing to compare in a fresh clone, which stands apart from the locked files. In the project's
tree, at this commit::

    $ signoff lock
    pass files: 0 of 158 locked files are missing or changed
    LOCK PASS

Project checks
--------------

::

    Ran 60 tests ... OK                                            (the model's own tests)
    every committed case equals the model's
    compare_cases.py rejects both altered copies, as it must
    161 files of 23 cases compared, every other file equal to the release's
    compare_release_cases.py rejects the three altered copies, as it must
    check_grade_design.py rejects both altered copies, as it must
    the testbench fails a fault case whose faults set no fail bit, as it must
    the testbench fails a run with both bank ports on one word, as it must
    the testbench fails a fault case with no finished run, as it must
    routed check: passed
    check-routed rejects the broken design, as it must
    PENDING utilization: start 55.7% ... not 52.0% (signoff/pending: floorplan-start-utilization)
    floorplan check: passed, with 1 listed miss
    check-floorplan rejects the broken design, an unlisted miss and a stale pending row, as it must
    spare check: passed                                           (31 clusters, 0 in use, 20 flip-flops by the
                                                                   AXI registers, 8 on axi_clk, reserve 16 and 8)
    check-spares rejects both layouts without a cluster and the one with a flip-flop more in use, as it must
    the rehearsal rejects the count, the route stage both lists and the layer comparison both changes, as they must
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...   (routed netlist against synthesis)
    scan-sim PASS: 8 chains shift 1224 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    (the same two passes on the routed netlist)
    core tree skew slow: 2554 registers and bank clock pins from 1.254 to 1.397 ns, 0.143 ns
    core tree skew fast: 2554 registers and bank clock pins from 0.518 to 0.636 ns, 0.118 ns
    clock-report stops on both faults, as it must
    the finish stage stops on the skewed tree, as it must
    runs/stage_table_grade.rst runs/stage_table.rst match build/pnr/10_final.odb
    stage-table rejects the edited tables, as it must
    port_paths.tcl stops on the unconstrained reset, as it must
    bank roots: 40 broadcast roots, 15 delay cells on trunks, 17 on branches
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must
    pin check: all 427 pins (470 shapes) of build/handoff/pzr.lef as in tests/release_1.2/pins.txt
    check-pins rejects the moved pin, as it must
    FAIL build/handoff/bad_views/missing/pzr_fast.lib: view missing        (compare-views-fails, as it must)
    func scaled_1.12 core_clk slack 0.495 ns at scan_out[5] from u_memory_test.bist_bank_fail[1]$_SDFFE_PP0P_/Q
    grade_func scaled_1.12 core_clk slack 0.089 ns at u_link_capture.s1_data[133]$_DFF_P_/D from u_bank4.u_sram/B_DOUT[5]
    memory_test func power 59.70 mW (...), flow estimate
    memory_test grade_func power 65.60 mW (...), flow estimate

CI (``make check``) passed on a clean clone with an empty home folder in 301 s, on commit ca5ba34 of the same sources;
the commits after it up to the release change documents, the picture and the pending row's text alone.

Release 3.0
-----------

Release 3.0 rebuilds from commit 18826ac: built in a worktree of its own with ``make handoff``, its layout gives both
of its committed stage tables (``make stage-table``: "runs/stage_table_grade.rst runs/stage_table.rst match
build/pnr/10_final.odb"), and its hand-off served as the reference of ``make compare-views`` (run rel30_rebuild).

Not run
-------

``make compare-views`` needs the hand-off of release 3.0, which ``make handoff`` builds in a worktree of commit
18826ac, so ``make signoff`` runs only its failing cases; the table in *Warkworth-PZR integration notes* comes from the
comparison run once in full on the project's tree against that worktree's hand-off. The mutant draws with other seeds
and ``make stage-slack`` are not part of ``make signoff``; their figures are in the run records *Mutant survivors* and
*Release 4.0, the memory test*.
