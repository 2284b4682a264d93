Slew on the tie net and the scan enable
=======================================

The sign-off command checks slew, capacitance and fanout on the extracted wires in both modes and at three
corners, against the 1.0 ns slew limit of the constraints at the slow corner. The flow's own checks passed on
runs frozen_routed and final_routed, but the sign-off extraction gives the slow corner 12% more capacitance than the nominal
rules that the flow uses, and it judges the scan enable's nets, which the functional constraints hold at 0.

Cause
-----

Synthesis ties the unused resets of about 2,700 flops to one tie cell. The repair inside timing-driven global
placement buffered that net like any other, and the ``RESET_B`` pins at the ends of the buffered branches came
out slow after routing. The first whole sign-off run, on an earlier outline, and the second, on
the layout of run frozen_routed at the frozen outline, both failed the electrical check::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_link_capture.s1_data[186]$_DFF_P_/RESET_B 1.055 ns (at most 1)
    fail slew/func/slow_1p08V_125C: 18 pins over; worst u_peak_select.s4_y_top[46]$_DFF_P_/RESET_B 1.532 ns (at most 1)

The shift mode failed on the same pins. Once the tie net was fixed, the next run found three scan enable pins
of the clock gates just over the limit, at 1.001 to 1.003 ns::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_pairing.u_s8_gate.u_icg/SCE 1.003 ns (at most 1)

The repairs had never seen these nets, because ``scan_en`` is held constant in the functional constraints.

Fix
---

Global placement now keeps the tie nets untouched (``set_dont_touch`` around ``global_placement`` in
``flow/place.tcl``), and placement repair splits them among new tie cells wherever a net holds too many pins or
too much wire. It added 2,443 tie cells in run final_placed. A trial that gave every tied pin its own tie cell
(run tie_per_pin_trial) also cleared the ``RESET_B`` pins, but it added 4,800 cells and put the Y channel at
75.2%, over the floorplan check's 75% limit, so it was dropped.

The repair on global routes and the repair round on extracted wires now release ``scan_en`` for
``repair_design`` and keep margins on slew and capacitance, 10% after global routing for the detours of
detailed routing and 15% after the first detailed route for the sign-off extraction's 12% more capacitance.
They restore the case analysis before the timing repairs. The input and output ports have been buffered since the frozen outline (303 and 98
buffers), which also clears the sign-off check on ports that meet logic without a buffer.

Results
-------

The final layout (run final_routed) passed the electrical check with 19 of 19 items in run signoff_final,
which read a ``10_final.def`` identical to that of run final_routed::

    pass slew/func/slow_1p08V_125C 0 pins over; worst _21649_/B2 0.8151 ns (at most 1)
    pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_bank0.u_sram/B_DOUT[30] 23.03 fF (at most 64)
    pass port_buffers 0 ports meet logic with no buffer or pad between

.. list-table::
   :header-rows: 1

   * - Figure
     - Buffered tie net, frozen_routed
     - One tie cell per pin, tie_per_pin_trial
     - Split tie net and margins, final_routed
   * - Cells without fill, banks included
     - 25,920
     - 4,800 added
     - 25,719
   * - Tie cells
     - 2,084
     - one for each tied pin
     - 2,445
   * - X / Y channel utilization, placed
     - 70.9% / 70.8%
     - Y 75.2%
     - 71.5% / 71.9%
   * - Slew misses at sign-off, slow corner
     - 18 ``RESET_B`` pins, up to 1.532 ns
     - none on ``RESET_B``
     - 0 (worst pin 0.815 ns)
   * - Worst setup slack, flow's extraction, slow corner
     - +0.220 ns
     - not recorded
     - +0.299 ns
   * - Worst setup slack at sign-off, slow corner
     - +0.228 ns
     - not run
     - +0.248 ns

The final layout also passed all 30 slack items of run signoff_final. Its worst setup path is the functional
budget of ``scan_in[5]`` and its worst hold slack is +0.128 ns at the fast corner.

Not checked
-----------

Run signoff_final ran the electrical and slack checks alone, so the other checks of the sign-off command
were not repeated on the final layout in that run. The three ``SCE`` misses came from a run whose layout is not
kept, and the trial's cell count and channel figure are taken from its notes, since its database was
overwritten.
