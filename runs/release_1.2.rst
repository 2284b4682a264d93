Release 1.2
===========

Release 1.2 is commit b224103: release 1.0 with ECO 1, the link mask, made as a netlist patch at its cut points (run
record *ECO 1, link mask*). It replaces release 1.1 as the hand-off. It was built by one command, ``make signoff``,
in a fresh clone of that commit with no build folder and an empty home folder. The command built the release 1.0
layout from synthesis to GDS, then the patched sources, their synthesis and the ECO layout on the release 1.0
database, ran the project's checks on both layouts with their failing cases, built and read back the hand-off views
of release 1.2, and ran the sign-off command on ``pzr`` (release 1.0) and on ``pzr-eco1`` (release 1.2). It ended
with status 0 after 2,921 s (49 minutes), at the Makefile's thread counts (8 for the layout, 4 for synthesis and the
simulators' builds, 8 for the sign-off command). The two sign-off runs took most of it, their DRC steps 1,221 s and
1,141 s. Both layouts equal, byte for byte in their DEF files, those of the project's own tree on which run
eco12_closure recorded the figures.

Sign-off
--------

Release 1.0::

    PASS  bench        16 of 16 items passed, 58 s
    PASS  slack        30 of 30 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 507 s
    PASS  lvs          10 of 10 items passed, 529 s
    PASS  drc          3 of 3 items passed, 1221 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.2::

    PASS  bench        16 of 16 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  slack        30 of 30 items passed, 121 s
    PASS  frozen       5 of 5 items passed, 166 s
    PASS  rtl          6 of 6 items passed, 287 s
    PASS  mutants      2 of 2 items passed, 382 s
    PASS  lvs          10 of 10 items passed, 522 s
    PASS  drc          3 of 3 items passed, 1141 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure of both runs lies within the bars of ``runs/signoff.csv``, recorded by run signoff_closure for ``pzr``
and by run eco12_closure for ``pzr-eco1``, and the figures of ``pzr-eco1`` equal those of run eco12_closure. The
mutant check caught 27 of 30 and 20 of 20 in control logic, as in release 1.1. Release 1.2 has setup slack +0.221 ns at the slow corner (``scan_in[4]``
into the head of chain 4, as in release 1.0), hold slack +0.118 ns at the fast corner (``link7_data[22]`` into its
input register) and +0.342 ns at the slow one, 94.7 mW on the workload run, 24,432 cells and 379,206 um2 of cell
area. The frozen check found no change of ports, pins, pin order, outline or placement, with no exception listed,
515 cells added, none removed, moved or resized and 1,346 nets rerouted, all within the goals. The lock check had
nothing to compare in this clone, which stands apart from the folder that holds the locked limits; it passed in run
eco12_closure on the same limits file, which this commit holds unchanged.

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

ECO 1 and release 1.2 layout::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one) ...
        (the synthesized netlist of the patched RTL against that RTL)
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0
        (the cut's netlist against the synthesized netlist, before placement)
    all 12 cases give the committed trigger words
    compare_cases.py rejects both altered copies, as it must
    check-routed rejects the broken design, as it must
    renamed: cut: u_peak_finder.s2_x_held matches 0 registers in the routed design, expected 8
    unreset: 8 registers differ, such as u_axi_regs.s_axi_rdata[0]$_DFF_P_:data
    unshared: 16 registers differ, such as u_peak_finder.s2_data[0]$_DFF_P_:data
    the cut script and its proof reject every faulty patch, as they must
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0
        (the routed netlist against the synthesized netlist)
    scan-sim PASS: 8 chains shift 1167 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    core_first: reset-sim PASS: ... (the routed netlist with the kit's cell models)
    axi_first: reset-sim PASS: ... (the routed netlist with the kit's cell models)
    runs/stage_table_eco1.rst matches build/eco1/pnr/10_final.odb
    stage-table rejects the edited table, as it must
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must

The clock report found every port group on both layouts. The hand-off read-back timed the release 1.2 netlist with
each mode's SDC and SPEF at both corners, all slacks positive (``func`` slow setup +0.192 ns, fast hold +0.108 ns with
the flow's parasitics), and read the GDS back against the abstract.

Hand-off
--------

``build/handoff_1.2`` of the clone holds ``pzr.gds``, ``pzr.lef``, ``pzr.v``, ``pzr_func.sdc``, ``pzr_shift.sdc``,
``pzr_slow.lib``, ``pzr_fast.lib``, ``pzr_slow.spef``, ``pzr_fast.spef``, ``specification.rst`` (with the link mask)
and ``stage_table.rst`` (that of the ECO layout). *Warkworth-PZR integration notes* list each view with the command
that builds it and give the figures measured on these views. ``make handoff-1.0`` still writes the views of release
1.0 into ``build/handoff_1.0``. It was not run in this build, but after it in the project's own tree, where it wrote
and read back every view of release 1.0 (``func`` slow setup +0.221 ns, fast hold +0.120 ns with the flow's
parasitics, as in run release_1.0) and the GDS read-back rejected every damaged copy. Release 1.1 rebuilds from its
commit d5e25b3.

Not run or open
---------------

Nothing failed. Not run in this build: the CI's placement gates and the equivalence proof of the placed netlist,
the patched model's unit tests and the ECO's function checks, which ``make check`` runs on every landing, the
release 1.0 hand-off (run afterwards, see above) and the typical-corner clock report. The commits after b224103 hold records and documents
only. No item stands in ``signoff/pending``.
