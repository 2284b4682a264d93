Whole sign-off under the corrected limits
=========================================

The locked limits changed after run signoff_whole_final. The link entry now reaches the eight link data ports as
well as ``link_start``, the scan budget of 6.7 ns holds in functional mode too, and the frozen outline stands as a
goal on the die area. The configuration's own port entries for ``link*_data`` and ``scan_*``, which had stood in for
both, were taken out. A first run of the affected checks on the old layout (run limits: ``--only
lock,sdc,slack,goals,constrained,exceptions``) passed lock, slack, sdc, constrained and exceptions. Its goals check
failed only because that subset measures neither the bench nor the die.

The sign-off command then ran every check on the final layout (``make gds`` at commit 8c00102 and its successors,
whose flow gives the same layout; the last change of the testbench is commit 1bbc679). The layout differs from run
signoff_whole_final in its tie cells (run record *Tie cells by neighbourhood*) and the rounds of read-clock buffers
that follow from them. The run took 21 minutes on ten cores and wrote ``runs/signoff.csv``
(``signoff run signoff/pzr.toml -j 10 --record``)::

    PASS  slack        30 of 30 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 355 s
    PASS  ir           2 of 2 items passed, 416 s
    PASS  lvs          10 of 10 items passed, 601 s
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pzr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow 1.08 V 125 C
     - +0.224 (``scan_in[4]`` budget into the head of chain 4)
     - +0.341
   * - func, typical 1.20 V 25 C
     - +0.634
     - +0.203
   * - func, fast 1.32 V -40 C
     - +0.876
     - +0.102 (a link register into ``A_DIN`` of bank 3)
   * - shift, slow
     - +26.471
     - +0.341
   * - shift, typical
     - +29.007
     - +0.203
   * - shift, fast
     - +30.483
     - +0.102

The goals check holds the die at 1,963,790 um2, the interval at 3 cycles, the latency at 14 cycles with no spread
and the workload at 2,062 crossings. Power on the workload run is 94.6 mW at the typical corner, 75.7 mW of it in
the banks, and the static drop is 0.089% on VDD and 0.091% on VSS with ideal supplies at the block's TopMetal1 pins.
The design holds 23,917 standard cells with 373,153 um2 of cell area, against 25,711 and 385,823 um2 in run
signoff_whole_final. The mutant check caught 26 of 30 and 20 of 20 in control logic (run record *Mutant survivors*).

Compared with run signoff_whole_final, setup slack fell from +0.248 to +0.224 ns and fast hold from +0.128 to
+0.102 ns. Both worst paths are of the same kind as before, a chain head behind its ``scan_in`` budget and a bank
input behind its hold delay cells. The stage table of the routed database (``runs/stage_table.rst``) gives the
functional margin of each stage apart from the scan paths.

The project's own checks passed on the same build: ``make check-routed check-routed-fails check-floorplan
check-floorplan-fails``, ``make scan-sim scan-sim-fails SCAN_STAGE=10_final``, ``make reset-sim reset-sim-fails``,
``make stage-table stage-table-fails clock-report`` and ``make handoff handoff-fails``. The record check did not
compare, since this run wrote the figures it compares against.
