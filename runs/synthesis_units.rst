Cell count by unit
==================

The specification's size table held only the plan. This run counts the synthesized cells of each unit at
``PEAK_SLOTS`` = 4 and sets them beside the flat netlist of ``make synth``, and it reconciles the cell counts that
the documents give for the layout.

Method
------

The flat netlist cannot be split by name. Of its 18,974 cells only 2,771 keep an instance path (the 2,742
registers, the 21 clock gates and the 8 banks), and the other 16,203 carry generated names such as ``_32921_``.

``make synth-units`` therefore runs a second synthesis into ``build/synth_units`` with the settings of the flow's
synthesis, except that every module is kept while the logic is still optimised across the module borders. Each
cell is then given to a module, and the script adds them up by top-level instance into the units of the
specification. With the hierarchy setting taken out, a scratch copy of the same script wrote a netlist
byte-identical to ``build/synth/pzr.v``, so the two runs differ in that setting alone. A trial with hard module
borders, across which nothing is optimised, gave 21,351 cells, 2,377 more than the flat netlist, and was not used.

The submodules (``pzr_strip_peak``, ``pzr_group_select``, ``pzr_list_merge``, ``pzr_best_second`` and
``pzr_clock_gate``) are counted in the unit that instantiates them. Run synthesis_units, ``units.txt``::

    unit               cells registers clock_gates srams  cell_area_um2  sram_area_um2
    link_capture        1071       558           1     8        31414.0      1205201.1
    peak_finder         4143       657           1     0        67310.3            0.0
    peak_select         3661       280           0     0        46730.7            0.0
    pairing             8524       913           6     0       118657.4            0.0
    classifier           914       100           1     0        12598.5            0.0
    axi_and_config       775       232          12     0        16402.9            0.0
    top                  222         2           0     0         1645.7            0.0
    total              19310      2742          21     8       294759.4      1205201.1

    cells in the banks besides the srams 328, 2380.5 um2
    cells of the flat netlist 18974 (build/synth/cells.txt)
    difference 336, by cell type (flat, by unit, difference):

Difference from the flat netlist
--------------------------------

The second run holds 336 cells more than the flat one. 328 of them are buffers that it places inside each bank,
41 per bank, to spread the constant inputs of the SRAM (write masks, BIST inputs and enables). The flat netlist
drives all those pins from one ``sg13g2_tiehi`` and one ``sg13g2_tielo``, and the layout later splits those nets
among its own tie cells. The buffers are therefore left out of the specification's table, and link capture
counts 743 cells and 29,034 um2 there.

The remaining 8 cells and 858 um2 come from a slightly different mapping near the borders. By type the two runs
differ by up to about 100 cells in either direction, for example::

    sg13g2_buf_1                          563    911   +348
    sg13g2_nor2_1                        1223   1109   -114
    sg13g2_xnor2_1                        688    790   +102
    sg13g2_a22oi_1                       1847   1939    +92
    sg13g2_a21oi_1                       1521   1432    -89

Without the bank buffers the changes by type add up to 854 cells either way while the totals differ by 8, so a
unit's count is close to what the flat netlist holds but not exact. The register counts are exact, because both
runs keep the registers by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat netlist, build/synth
     - By unit, build/synth_units
   * - Cells, banks included
     - 18,974
     - 19,310, or 18,982 without the bank buffers
   * - Registers
     - 2,742
     - 2,742
   * - Standard cell area (um2)
     - 291,521
     - 294,759, or 292,379 without the bank buffers

Counts of the layout
--------------------

The layout of commit f62940b (``build/pnr``, the same counts as run final_routed) was counted from the
``COMPONENTS`` sections of ``6_placed.def`` and ``10_final.def``, by cell type and by the name prefix that the
layout tool gives each cell that it adds. The totals without fill come from this command, and from the same on
``6_placed.def``::

    sed -n '/^COMPONENTS/,/^END COMPONENTS/p' build/pnr/10_final.def | grep '^ *- ' | grep -vc ' sg13g2_fill_'

.. list-table::
   :header-rows: 1

   * - Cells
     - Synthesized
     - Placed
     - Routed
   * - Banks
     - 8
     - 8
     - 8
   * - Registers (scan flip-flops from placement on)
     - 2,742
     - 2,742
     - 2,742
   * - Clock gates
     - 21
     - 21
     - 21
   * - Logic gates
     - 12,741
     - 12,741
     - 12,742
   * - Buffers and inverters of synthesis
     - 3,460
     - 2,199
     - 2,119
   * - Tie cells
     - 2
     - 2,445
     - 2,445
   * - Repair of slew, fanout and setup (``rebuffer``, ``fanout``, ``load_slew``)
     - 0
     - 3,778
     - 3,577
   * - Port buffers (``input``, ``output``)
     - 0
     - 401
     - 401
   * - Hold repair (``hold``)
     - 0
     - 0
     - 1,017
   * - Clock tree buffers and inverters (``clkbuf``)
     - 0
     - 0
     - 499
   * - Bank read-clock buffers (``read_clock``)
     - 0
     - 0
     - 148
   * - Total without fill
     - 18,974
     - 24,335
     - 25,719
   * - Fill cells
     - 0
     - 0
     - 20,741

The final layout (``make gds`` at commit 8c00102, run signoff_closure) was counted the same way. It differs in the
tie cells, which the repair stage now gives to clusters of up to eight pins (run record *Tie cells by
neighbourhood*), and in the repairs that follow from the changed placement.

.. list-table::
   :header-rows: 1

   * - Cells, final layout
     - Placed
     - Routed
   * - Banks, registers, clock gates
     - 2,771
     - 2,771
   * - Logic gates
     - 12,741
     - 12,747
   * - Buffers and inverters of synthesis
     - 2,199
     - 2,134
   * - Tie cells
     - 606
     - 606
   * - Repair of slew, fanout and setup
     - 3,778
     - 3,643
   * - Port buffers
     - 401
     - 401
   * - Hold repair
     - 0
     - 954
   * - Clock tree buffers and inverters
     - 0
     - 495
   * - Bank read-clock buffers
     - 0
     - 174
   * - Total without fill
     - 22,496
     - 23,925
   * - Fill cells
     - 0
     - 21,491

On the layout of commit f62940b the routed design held 657 delay cells: 379 from hold repair, 236 port buffers that later repairs replaced with
delay cells and 42 among the repair cells. It has no antenna diode, no tap cell and no decap cell, and the
antenna report of the final stage is empty.

The figures in the documents count the following:

* The requirements' 31,000 is an estimate of placed cells. The final layout holds 22,496 placed and 23,925 routed
  cells with the banks, or 23,917 routed standard cells, the figure that the sign-off command reports as placed
  cells.
* The README gave 25,719 routed without fill, the routed total of the layout of commit f62940b with its 2,445 tie
  cells, 657 delay cells and 647 clock buffers, and with the eight banks. Without the banks that layout held
  25,711 standard cells, the sign-off command's figure for run signoff_whole_final. The README now gives the final
  layout's 23,917.
* The integration notes gave "about 28,000 standard cells, fill cells aside", which matches no count of either
  layout, nor of the earlier run frozen_routed (25,920 with the banks). The nearest number in the hand-off logs
  is the 28,535 nets of the extraction. The notes now give about 23,900, the final layout's count.
* The 26,015 cells of the first layout trial (run record *First synthesis of the full RTL*) came from an earlier
  RTL and flow, and held 138 antenna diodes where the present layout has none.

Not checked
-----------

The per-unit split rests on the second run, not on the flat netlist, and the layout was not split by unit. The
delay cells of the final layout were not split by origin.
