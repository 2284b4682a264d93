Release 1.1
===========

Release 1.1 is commit d5e25b3: release 1.0 with ECO 1, the link mask (run record *ECO 1, link mask*). It was built
by one command, ``make signoff``, in a fresh clone of that commit with no build folder and an empty home folder. The
command built the release 1.0 layout from synthesis to GDS, then the patched sources, their synthesis and the ECO
layout on the release 1.0 database, ran the project's checks on both layouts with their failing cases, built and
read back the hand-off views of release 1.1, and ran the sign-off command on ``pzr`` (release 1.0) and on
``pzr-eco1`` (release 1.1). It ended with status 0 after 3,215 s (54 minutes), at the Makefile's thread counts (8 for
the layout, 4 for synthesis and the simulators' builds, 8 for the sign-off command). The two sign-off runs took most
of it, their DRC steps 1,299 s and 1,455 s.

Sign-off
--------

Release 1.0, on a layout that the clean build made equal to that of release 1.0::

    PASS  bench        16 of 16 items passed, 22 s
    PASS  slack        30 of 30 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 446 s
    PASS  lvs          10 of 10 items passed, 600 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.1::

    PASS  bench        16 of 16 items passed, 18 s
    PASS  slack        30 of 30 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 325 s
    PASS  rtl          6 of 6 items passed, 433 s
    PASS  frozen       6 of 6 items passed, 506 s
    PASS  lvs          10 of 10 items passed, 744 s
    PASS  drc          3 of 3 items passed, 1455 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure of both runs equals the one recorded in ``runs/signoff.csv``, by run signoff_closure for ``pzr`` and by
run eco1_closure for ``pzr-eco1``. Release 1.1 has setup slack +0.222 ns at the slow corner (``scan_in[4]`` into the
head of chain 4, as in release 1.0), hold slack +0.116 ns at the fast corner (``link7_data[0]`` into its input
register) and +0.329 ns at the slow one, 94.9 mW on the workload run, 24,371 cells and 377,190 um2 of cell area. The
frozen check found no change of ports, pins, pin order, outline or placement beyond the 3,727 listed cells, with
4,181 cells added, none moved or resized and 8,923 nets rerouted, all within the goals. The lock check had nothing
to compare in this clone, which stands apart from the folder that holds the locked limits; it passed in runs
signoff_closure and eco1_closure on the same limits file, which this commit holds unchanged.

Project checks
--------------

Release 1.0 layout::

    check-routed rejects the broken design, as it must
    check-floorplan rejects the broken design, as it must
    scan-sim PASS: 8 chains shift 1143 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    runs/stage_table.rst matches build/pnr/10_final.odb
    stage-table rejects the edited table, as it must

ECO 1 and release 1.1 layout::

    all 12 cases give the committed trigger words
    compare_cases.py rejects both altered copies, as it must
    signoff/pzr_eco1_removed.toml lists the 3727 cells that the ECO removes
    eco1-removed rejects the shortened list, as it must
    check-routed rejects the broken design, as it must
    the import stops on a removed live cell, as it must
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0
    scan-sim PASS: 8 chains shift 1167 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    runs/stage_table_eco1.rst matches build/eco1/pnr/10_final.odb
    stage-table rejects the edited table, as it must
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must

The clock report found every port group on both layouts. The hand-off read-back timed the release 1.1 netlist with
each mode's SDC and SPEF at both corners, all slacks positive (``func`` slow setup +0.218 ns, fast hold +0.124 ns with
the flow's parasitics), and read the GDS back against the abstract.

Hand-off
--------

``build/handoff_1.1`` of the clone holds ``pzr.gds``, ``pzr.lef``, ``pzr.v``, ``pzr_func.sdc``, ``pzr_shift.sdc``,
``pzr_slow.lib``, ``pzr_fast.lib``, ``pzr_slow.spef``, ``pzr_fast.spef``, ``specification.rst`` (with the link mask)
and ``stage_table.rst`` (that of the ECO layout). *Warkworth-PZR integration notes* list each view with the command
that builds it. ``make handoff-1.0`` still writes the views of release 1.0 into ``build/handoff_1.0``. It was not run in this build,
but after it in the project's own tree, where it wrote and read back every view of release 1.0 (``func`` slow setup
+0.221 ns, fast hold +0.120 ns with the flow's parasitics, as in run release_1.0).

Not run or open
---------------

Nothing failed. Not run in this build: the CI's placement gates and the equivalence proof of the placed netlist,
the patched model's unit tests and the ECO's function checks, which ``make check`` runs on every landing, the
release 1.0 hand-off (run afterwards, see above) and the typical-corner clock report. A second mutant draw on release 1.1, run after this build
(run record *ECO 1, link mask*), catches 25 of 30 with the five survivors of release 1.0's second draw. After this
commit, one comment of ``flow/eco_place.tcl`` was corrected; the ECO layout rebuilt after it equals the one of this
build. No item stands in ``signoff/pending``.
