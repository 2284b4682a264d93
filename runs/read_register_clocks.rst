Read registers behind their banks
=================================

The read registers take ``B_DOUT`` straight from the banks, with about 1.1 ns of the period left at the slow
corner, so each must be clocked no earlier than its bank, because a register that leads its bank takes that
time from the read. The tree builder puts the banks' ``A_CLK`` and ``B_CLK`` on the core clock's tree and
balances them with the registers, which leaves some read registers ahead of their bank. The trial used the
frozen design, and the results come from the final layout.

Cause
-----

Run tree_alone_trial built the trees of run frozen_placed with the flow's settings and measured, at both
corners, how far each read register's clock arrives after its bank's. Six of the eight banks had read
registers that led them::

    bank u_bank3.u_sram: 32 read registers, -0.033 ns or more after the bank
    bank u_bank5.u_sram: 32 read registers, -0.073 ns or more after the bank
    bank u_bank7.u_sram: 32 read registers, -0.070 ns or more after the bank

Fix
---

The banks stay where the tree put them. Read registers that lead their bank by less than 100 ps at either
corner get an ``sg13g2_buf_2`` ahead of their clock pins, one leaf net at a time, before setup repair. The rule
runs again with 50 ps after hold repair, and the stage stops if a register is still early. Routing moves the
leads again, so the repair round after detailed routing applies the 50 ps rule to the extracted leads, and the
final report measures every bank once more.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Least lead over the bank
     - Buffers ahead of read registers
   * - tree_alone_trial, tree alone, frozen design
     - -73 ps (bank 5)
     - 0
   * - final_routed, after the tree and its repairs
     - +48 ps (bank 0)
     - 138
   * - final_first_extract, first detailed route
     - -16 ps (bank 6), -8 ps (bank 4)
     - 138
   * - final_routed, final, on extracted wires
     - +53 ps (bank 5), 54 to 68 ps for the others
     - 148

On the final layout the first detailed route left read registers of banks 4 and 6 ahead of their bank, so the
round after routing is needed, and its 10 buffers restore the margin. On the frozen design (run
frozen_routed) no register had ended up early, and that round added 18 buffers for the margin alone. The read
path gains the delay of the buffer. Its worst setup slack on extracted wires is +0.768 ns, at
``u_link_capture.s1_data[199]``.

Not checked
-----------

The leads come from the flow's own timing, with one extraction model for both corners. Run
final_first_extract timed the global route's database of run final_routed with the parasitics of its first
detailed route, outside the flow. The typical corner was not measured.
