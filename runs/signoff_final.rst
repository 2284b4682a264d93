Whole sign-off of the final layout
==================================

The sign-off command ran every check on the layout of run final_routed (``make gds`` at the frozen outline, with the
tie and slew fixes of the electrical record) and on the testbench with the mutant tests. It took 20 minutes on ten
cores and wrote the figures of ``runs/signoff.csv`` (``signoff run signoff/pzr.toml --record``).

::

    PASS  electrical   19 of 19 items passed, 114 s
    PASS  slack        30 of 30 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 345 s
    PASS  ir           2 of 2 items passed, 362 s
    PASS  lvs          10 of 10 items passed, 537 s
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pzr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow 1.08 V 125 C
     - +0.248 (``scan_in[5]`` budget into a configuration copy)
     - +0.325
   * - func, typical 1.20 V 25 C
     - +0.675
     - +0.216
   * - func, fast 1.32 V -40 C
     - +0.924
     - +0.128
   * - shift, slow
     - +26.419
     - +0.325
   * - shift, typical
     - +28.964
     - +0.216
   * - shift, fast
     - +30.425
     - +0.128

Power on the workload run is 94.2 mW at the typical corner, 75.7 mW of it in the banks. The static drop is 0.077%
on VDD and 0.071% on VSS with the supplies ideal at the block's TopMetal1 pins, so the block uses a small part of
its 3% share. The mutant check ran the default draw, which catches 26 of 30 over all modules and 20 of 20 in control
logic; a second draw (``--seed 2``) caught 25 of 30. This record first said that its five survivors sit in the
best-assignment search, which cannot change an output. That was wrong on both counts: one survivor is in the
classifier, and another assignment can tie the search's best with other cores. The run record *Mutant survivors*
gives the reason that no input reaches each of them.

A second whole run, ``make signoff`` from a fresh checkout with no build folder (run signoff_clean_build, 22
minutes), rebuilt every stage to GDS, passed the project's own checks and gave ``SIGNOFF PASS pzr: 30 passed``, its
record check included: every figure matched ``runs/signoff.csv``. The stage table it regenerated was identical to
the committed one.

Not run in the first run: the project's own checks, which passed on the same build (``make check-routed``,
``make scan-sim SCAN_STAGE=10_final``, ``make reset-sim``, ``make check-floorplan``).
