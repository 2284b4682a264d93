Release 2.0
===========

Release 2.0 is commit a126816, tagged ``v2.0``: the design built from RTL that holds the link mask, with 37 spare
clusters and the core tree balanced on extracted wires (run record *Release 2.0, the next base*). It replaces release
1.2 as the hand-off. It was built by one command, ``make signoff``, in a fresh clone of that commit with no build
folder and an empty home folder (run release_2.0). The command synthesized the RTL, built the layout to GDS, ran the
project's checks with their failing cases, built and read back the hand-off views and ran the sign-off command. It
ended with status 0 after 1,786 s (30 minutes), at the Makefile's thread counts (8 for the layout, 4 for synthesis
and the simulators' builds, 8 for the sign-off command). The DRC step took 1,482 s of it. The clone's
``10_final.def`` equals, byte for byte, that of the project's own tree, on which run base2_record recorded the
figures.

An earlier build of commit 4478fe2 in the same way (run release_2.0_first) also passed, in 1,606 s, with the same
figures. The release moved to commit a126816 because the tree builder's own options had stood in the tree stage's
script. They now sit in the tools hook, which the stage calls with its settings, and the layout is unchanged: the
DEF of either build is byte for byte the other's.

Function
--------

The RTL, model, testbench, cases and interface took the text of ECO 1's patches as their own in commit eae72b3.
Every case's trigger words and AXI read data were compared once with those of release 1.2's patched model: a
worktree of b224103 built its patched sources (``make eco1-src``), and ``diff -r -q`` of its regenerated
``tests/cases`` against this project's ``tests/cases`` printed nothing and ended with status 0, over all 17 case
folders and every file in them (``trig.hex``, ``axi.hex``, ``words.hex``, ``reads.hex`` and the rest). The release
1.0 cases' trigger words, with the link mask at 0, stay compared in CI (``make release-1.0-cases``)::

    all 12 cases give the committed trigger words
    every committed case equals the model's
    FAIL workload/trig.hex: core edge 72 is 3400015400410, 3400015400418 in the release
    FAIL delay/words.hex: missing build/cases/bad_cases/missing/delay/words.hex
    compare_cases.py rejects both altered copies, as it must

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  slack        30 of 30 items passed, 175 s
    PASS  clocks       16 of 16 items passed, 268 s
    PASS  constrained  19 of 19 items passed, 268 s
    PASS  rtl          6 of 6 items passed, 337 s
    PASS  ir           2 of 2 items passed, 466 s
    PASS  mutants      2 of 2 items passed, 476 s
    PASS  lvs          10 of 10 items passed, 666 s
    PASS  drc          3 of 3 items passed, 1482 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure lies within the bars of ``runs/signoff.csv`` recorded by run base2_record and equals it. Release 2.0 has
setup slack +0.193 ns at the slow corner (``scan_in[6]`` into the scan input of
``u_core_config.cfg_thr_y[1]``) and +0.894 ns at the fast one, hold slack +0.121 ns at the fast corner
(``link7_data[24]`` into its input register) and +0.375 ns at the slow one, 95.3 mW on the workload run (75.7 mW in
the banks), a static drop of 0.077% on VDD and 0.084% on VSS, 1.485 m of wire and 396,626 um2 of cell area, spares
included. The mutant check caught 27 of 30 and 20 of 20 in control logic. The lock check had nothing to compare in
this clone, which stands apart from the folder that holds the locked limits; it passed in run base2_record on the
same limits file, which this commit holds unchanged. The sign-off command needed no entry for the spares.

Project checks
--------------

::

    routed check: passed
    check-routed rejects the broken design, as it must
    floorplan check: passed
    check-floorplan rejects the broken design, as it must
    spare check: passed
    FAIL clusters: 36 clusters, not 37
    FAIL registers: 19 spare flip-flops within 150 um of the configuration registers, 13 on core_clk and 6 on
        axi_clk, fewer than 16 in all or 8 on axi_clk
    check-spares rejects both layouts without a cluster, as it must
    Verdict: EQUIVALENT (exit 0): ... mode replace ...            (synthesized netlist against the RTL)
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants:
        scan_en=0 ...                                             (routed netlist against the synthesized one)
    scan-sim PASS: 8 chains shift 1179 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    (the same two passes on the routed netlist)
    core tree skew slow: 2452 registers and bank clock pins from 1.276 to 1.366 ns, 0.090 ns
    core tree skew fast: 2452 registers and bank clock pins from 0.578 to 0.652 ns, 0.074 ns
    clock-report stops on both faults, as it must
    delayed the clock of u_pairing.core_cut_copy\[0\]$_SDFF_PP0_ behind bad_skew_delay
    the core tree passes its skew limit of 0.15 ns: core tree skew slow: 2452 registers and bank clock pins from
        1.276 to 1.927 ns, 0.650 ns; ...
    the finish stage stops on the skewed tree, as it must
    runs/stage_table.rst matches build/pnr/10_final.odb
    stage-table rejects the edited table, as it must
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must
    pin check: all 427 pins (470 shapes) of build/handoff/pzr.lef as in tests/release_1.2/pins.txt
    FAIL pins: core_clk moved from (1465.820 0.000) to (1466.780 0.000)
    check-pins rejects the moved pin, as it must

The reset simulation reads every register back at its reset value after each reset, LINK_MASK at 0 among them.
The hand-off read-back timed the netlist in each mode at each corner with its constraints and parasitics: functional
setup +0.160 ns and hold +0.107 ns on ``core_clk`` at the flow's extraction, and the list of spares (1,221 cells of
37 clusters) went into ``build/handoff/spares.txt``.

Not run
-------

The typical corner was timed by the sign-off command only. The hand-off views were not tried in a top.
