Tie cells by neighbourhood
==========================

Run final_placed held 2,445 tie cells for the unused resets of 2,742 flip-flops and the constant pins of the
eight banks, about one cell in ten of the placed design. Synthesis leaves two tie cells, one ``sg13g2_tiehi``
with 3,302 pins (2,742 ``RESET_B`` pins and the banks' high pins) and one ``sg13g2_tielo`` with 1,529.

Cause
-----

The split came from the layout tool's design repair. It treats a tie net that holds too many pins or too much
wire as a fault, gives each load pin a tie cell of its own, and merges only pins that lie next to each other.
Its own report in run final_placed::

    Tie cells held too many pins or too much wire: added 2443, moved 1, removed 0 buffers behind them.

The bank pins sit side by side on the bank edges and were merged eight to a cell, the fanout limit of the
Liberty. The reset pins lie one flip-flop apart or more, so 2,086 of them got a tie cell each. No limit of the
kit asks for that. A tie cell has no timing arc, so the bound that applies is the slew its output would reach
through the load it drives.

Fix
---

The repair stage (``flow/repair.tcl``) now splits each constant itself before the repairs run. It seeds a
cluster at the westmost unassigned pin and adds the nearest pins until the cluster holds eight, or until the pins
and the star wire from the seed would load the tie cell with more than 0.16 pF. That is the load at which the
slow corner's ``sg13g2_inv_1``, which has the same pull-up as ``sg13g2_tiehi``, reaches the 1.0 ns slew limit
(derived in *Warkworth-PZR specification*, Budgets). The tie cell is placed at the cluster's median and
legalised with the rest, and its net is kept whole through the later repairs. With eight reset pins at 4.8 fF the
fanout limit binds long before the load.

The repairs still report the clusters they would have split, which is expected::

    [WARNING RSZ-9918] 324 constant output(s), such as _32921__0/L_LO, hold too many pins or too much wire and were left so.

With fewer cells in the channels the read registers moved, and one of them ended 1 ps ahead of its bank after
the second round of clock-tree repairs, which stops the tree stage. The stage now repeats the round of buffers
ahead of the read registers up to three times while any lead is under 0.05 ns (``flow/cts.tcl``).

Results
-------

Both layouts were judged with ``signoff run --only electrical,slack,placement``, the first on the layout of
commit f62940b (run tie_before) and the second on the layout with the change (run tie_after). Utilization comes
from the floorplan check on each placed design, and the tie-net load from the sign-off command's slow-corner
extraction.

=====================================  ===============  ===============
Figure                                 tie_before       tie_after
=====================================  ===============  ===============
tie cells                              2,445            606
placed cells without fill              25,711           23,917
cell area, um2                         385,823          373,153
X channel utilization                  71.5%            66.3%
Y channel utilization                  71.9%            66.4%
logic column utilization               65.5%            65.5%
overall utilization                    68.4%            65.9%
largest tie-net load, pF               0.036            0.039
worst slew, slow corner, ns            0.815            0.816
setup slack, slow corner, ns           +0.248           +0.224
hold slack, fast corner, ns            +0.128           +0.102
=====================================  ===============  ===============

Electrical passed 19 of 19 items and slack 30 of 30 on both. The worst slew is on a logic pin in both runs, not on
a tie net, since the tie nets have no timing arc and the sign-off command gives them no slew. Their largest
load, 0.039 pF, would give an inverter of the same size an edge of about 0.25 ns. The worst setup path of both
runs goes from ``scan_in`` to the first flip-flop of a chain, whose 6.7 ns port budget leaves 1.37 ns inside the
block. The two placements differ in that path and in the fast-corner hold of a bank input, not through the tie
nets. Neither a whole sign-off run nor the scan and reset simulations ran on layout tie_after alone; they ran
on the final layout.
