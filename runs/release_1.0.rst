Release 1.0
===========

Release 1.0 is commit c822893, tagged ``v1.0``. It was built by one command, ``make signoff``, in a fresh clone of
that commit with no build folder and an empty home folder. The command ran every stage from synthesis to GDS, the
project's own checks with their failing cases, the hand-off views with their read-back and the whole sign-off run,
and it ended with status 0 after 1,628 s (27 minutes). Thread counts were those of the Makefile: 8 for the layout
(``PNR_THREADS``), 4 for synthesis and the simulators' builds (``THREADS``) and 8 for the sign-off command
(``SIGNOFF_JOBS``). Synthesis, the layout stages (60 s of it), the project's checks and the hand-off took about 3.5
minutes together, and the sign-off command the other 24 minutes, most of it in DRC (1,415 s).

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 18 s
    PASS  slack        30 of 30 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  lvs          10 of 10 items passed, 623 s
    PASS  drc          3 of 3 items passed, 1415 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of the run equals the one recorded in ``runs/signoff.csv`` by run signoff_closure: setup slack
+0.224 ns at the slow corner, hold slack +0.102 ns at the fast corner, 94.6 mW, 23,917 cells and 373,153 um2 of cell
area. The lock check had nothing to compare in this clone, which stands apart from the folder that holds the locked
limits. It passed in run signoff_closure on the same limits file, which this commit holds unchanged.

Project checks
--------------

::

    check-routed rejects the broken design, as it must
    check-floorplan rejects the broken design, as it must
    scan-sim PASS: 8 chains shift 1143 bits each after their own length
    scan-sim rejects the crossed chains, as it must
    core_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    axi_first: reset-sim PASS: no unknown control output after any reset, registers read back at reset values
    reset-sim rejects both faults, as it must
    runs/stage_table.rst matches build/pnr/10_final.odb
    stage-table rejects the edited table, as it must
    gds read-back PASS
    the GDS read-back rejects every damaged copy, as it must

The floorplan check passed every line (start utilization 52.0%, overall 65.9%, banks, pins, layers and all eight
chains), the scan simulation ran on the routed netlist, and the clock report found every port group. The hand-off
read-back timed the routed netlist with each mode's SDC and SPEF at both corners, all slacks positive (``func`` slow
setup +0.221 ns, fast hold +0.120 ns with the flow's parasitics), and read back the GDS against the abstract.

Exit criteria
-------------

1. SIGNOFF PASS at 120.24 MHz, with no target relaxed::

       SIGNOFF PASS pzr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
       setup/func/slow_1p08V_125C | 0.22351 ns (at least 0), scan_in[4] to u_link_capture.exp_phase_q[0]$_SDFF_PP0_/SCD
       hold/func/fast_1p32V_m40C | 0.10188 ns (at least 0), u_link_capture.in_link_q[101]$_DFF_P_/Q to u_bank3.u_sram/A_DIN[5]

   The sdc check (21 of 21) holds the periods, uncertainties, derates and port budgets to the locked limits.

2. One crossing every three cycles on the sustained workload, and a constant latency within the bound across the
   ghost, saturation and empty-plane runs (testbench logs of the bench check)::

       workload:   FIGURE interval_cycles_min 3 FIGURE interval_cycles_max 3 FIGURE latency_cycles_min 14 FIGURE latency_cycles_max 14 FIGURE crossings 2062  BENCH PASS
       ghost:      FIGURE interval_cycles_min 3 FIGURE interval_cycles_max 3 FIGURE latency_cycles_min 14 FIGURE latency_cycles_max 14  BENCH PASS
       saturation: FIGURE interval_cycles_min 3 FIGURE interval_cycles_max 3 FIGURE latency_cycles_min 14 FIGURE latency_cycles_max 14  BENCH PASS
       empty:      FIGURE interval_cycles_min 3 FIGURE interval_cycles_max 3 FIGURE latency_cycles_min 14 FIGURE latency_cycles_max 14  BENCH PASS
       bench_max_latency_cycles_max | 14 (at most 18)
       latency_spread_cycles | 0 (at most 0)

3. The routed block honors the keep-out, pin edges and layers (``make check-routed`` and the GDS read-back)::

       ok   keepout: no cell, pin, wire or via in 1516.48 944.0799999999999 1716.48 1144.08
       ok   pins: 425 signal pins on their edges
       ok   layers: signals on Metal1 to Metal5
       ok   layers: supply wires on Metal1, Metal5 and TopMetal1, Metal4 only within the banks, pins on TopMetal1
       ok   layers: nothing on TopMetal2
       gds: keep-out (1516.480 944.080) to (1716.480 1144.080) from the abstract's TopMetal2 obstruction, 32 layers clear

4. The stage table in ``runs/`` matches the final database::

       runs/stage_table.rst matches build/pnr/10_final.odb

Hand-off
--------

``build/handoff`` of the clone holds ``pzr.gds``, ``pzr.lef``, ``pzr.v``, ``pzr_func.sdc``, ``pzr_shift.sdc``,
``pzr_slow.lib``, ``pzr_fast.lib``, ``pzr_slow.spef``, ``pzr_fast.spef``, ``specification.rst`` (latency 14 core
cycles, under Pipeline and latency) and ``stage_table.rst``. *Warkworth-PZR integration notes* list each view with
the command that builds it.

Not run or open
---------------

Nothing failed. Not run in this build: the CI's placement gates (``make place-fails``) and the equivalence proof of
the placed netlist, which ``make check`` runs on every landing, and the typical-corner clock report. The second
mutant draw (``--seed 2``) is not part of the sign-off run; it catches 25 of 30, and its survivors are explained in
the run record *Mutant survivors*. No item stands in ``signoff/pending``.
