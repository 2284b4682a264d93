Release 2.1
===========

Release 2.1 is commit 661dd14, tagged ``v2.1``: release 2.0 with ECO 2, ``needs_core`` at MARGIN bit 11, made from
23 spare cells on the metal and via layers below Via4 (run record *ECO 2, needs_core on the spare cells*). It replaces
release 2.0 as the hand-off. It was built by one command, ``make signoff``, in a fresh clone of that commit with no
build folder and an empty home folder (run release_2.1). The command synthesized the RTL of release 2.0, built its
layout to GDS, applied the patches of ECO 2, synthesized the patched RTL, made the cut on the routed database of
release 2.0, proved it, routed the touched nets, ran the project's checks on both layouts with their failing cases,
built and read back the hand-off views of release 2.1, and ran the sign-off command on ``pzr`` and then on
``pzr-eco2``. It ended with status 0 after 2,808 s (47 minutes), at the Makefile's thread counts (8 for the layout, 4 for
synthesis and the simulators' builds, 8 for the sign-off command). The clone's ``10_final.def`` of either layout
equals, byte for byte, that of the project's own tree, on which run eco2_record recorded the figures of
``pzr-eco2``.

An earlier build of commit 8715b64 in the same way (run release_2.1_first) also passed, in 2,920 s, with the same
figures and the same DEFs. The release moved to commit 661dd14 because a third mutant draw left two reachable
survivors in the AXI registers, and ECO 2's bench patch took a case that catches them (run record *Mutant
survivors*, Release 2.1). The RTL and the layouts are unchanged.

Sign-off
--------

::

    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed
    PASS  goals        12 of 12 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS pzr-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure of either configuration lies within the bars of ``runs/signoff.csv`` and equals it. Release 2.1 has
setup slack +0.193 ns at the slow corner and hold slack +0.121 ns at the fast corner and +0.375 ns at the slow one,
95.3 mW on the workload run, a static drop of 0.077% on VDD and 0.084% on VSS, and 1.489 m of wire. The frozen check
found no change to the base layers, the clock tree, the pins, the outline, or Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 against release 2.0, no cell added, removed, moved or resized, and 64 nets rerouted against the
goal of 72 at most. The mutant check caught 27 of 30 and 20 of 20 in control logic on the patched RTL. The lock check
had nothing to compare in this clone, which stands apart from the folder that holds the locked limits; it passed in
run eco2_record on the same limits file, which this commit holds unchanged.

Project checks
--------------

Release 2.0 passed the checks of its own release record again. On release 2.1::

    all 17 cases of release 2.0 agree with the patched model
    compare_eco2_cases.py rejects the three altered copies, as it must
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... clock_gates: as_enables ...
                                                                  (cut netlist against the patched synthesis)
    the cut script and its proof reject every faulty patch, as they must
    routed check: passed
    check-routed rejects the broken design, as it must
    PASS no shape changed on Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2, and only touched nets changed
    eco2-layers rejects both changes, as it must
    used spares: 23 of 962
    ok   registers: 18 unused spare flip-flops within 150 um of the configuration registers, 11 on core_clk and 7
         on axi_clk, 3 more in use there, reserve 15 with 7 on axi_clk
    check-spares rejects both layouts without a cluster and the one with a flip-flop more in use, as it must
    Verdict: EQUIVALENT (exit 0): ...                             (routed netlist against the patched synthesis)
    scan-sim PASS: 8 chains shift 1179 bits each after their own length
    every chain as in release 2.0: 2840 flip-flops
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    (the same two passes on the routed netlist)
    every group as in release 2.0, within 0.005 ns                (clock report, slow and fast)
    runs/stage_table_eco2.rst matches build/eco2/pnr/10_final.odb
    every group that the change does not reach is within 0.020 ns
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must
    pin check: all 427 pins (470 shapes) of build/handoff/pzr.lef as in tests/release_1.2/pins.txt
    check-pins rejects the moved pin, as it must

The reset simulation writes MARGIN with bit 11 set before the AXI reset and reads it back as 0x010 after it, on the
patched RTL and on the routed netlist of release 2.1. The hand-off read-back timed the netlist of release 2.1 in each
mode at each corner with the constraints of release 2.0 and its own parasitics: functional setup +0.160 ns and hold
+0.107 ns on ``core_clk`` at the flow's extraction, and ``spares.txt`` marks the 23 spares in use.

Not run
-------

The typical corner was timed by the sign-off command only. The hand-off views were not tried in a top. The
testbench of release 2.0 was not given the case ``axi_staging``, since release 2.0 stays as released.
