Scan data paths in functional mode
==================================

The functional constraints hold ``scan_en`` low, but the ``SCD`` pins of the scan flip-flops stay timed. In the
stage table of run final_routed a scan data pin was the worst endpoint of five groups (``s2_``, ``s3_``, ``s4_``,
the configuration copies and the other core registers), at 0.30 to 0.43 ns, which hid the functional margin of
those groups. The sign-off run signoff_final found its worst setup slack (+0.248 ns) on the same kind of path. The
figures below come from a probe of the database of run final_routed (``10_final.odb`` and ``10_final.spef`` of
``make gds`` at commit f62940b), outside the flow, at the slow corner unless a fast figure is named.

Cause
-----

The worst scan data paths are not hops between chain neighbours. Each is the head of a chain, fed from its
``scan_in`` port, which carries 6.7 ns of input delay in functional mode and so leaves 1.37 ns inside the block
(*Warkworth-PZR specification*, Budgets). Of the 8.67 ns of arrival at the worst pin, 8.00 ns lie outside the block
(the 6.7 ns input delay after the 1.30 ns late arrival of the reference register) and 0.65 ns in the port's cell::

    Startpoint: scan_in[5] (input port clocked by core_clk)
    Endpoint: u_core_config.cfg_thr_y[7]$_SDFF_PP0_
                                1.303    1.303   clock network delay (propagated)
                                6.700    8.003 v input external delay
         1    0.013    0.039    0.015    8.018 v scan_in[5] (in)
         1    0.008    0.083    0.652    8.670 v input4248/X (sg13g2_dlygate4sd3_1)
                       0.083    0.000    8.670 v u_core_config.cfg_thr_y[7]$_SDFF_PP0_/SCD (sg13g2_sdfrbpq_2)
                               -0.353    8.969   library setup time
                                         0.299   slack (MET)

The minimum input delay of 0 ns is taken from the same reference register, so the head flop also needs hold time
against it. The placement stage puts an ``sg13g2_buf_1`` on every ``scan_in`` port. Hold repair in the tree stage,
with its 0.1 ns margin, resized those buffers to ``sg13g2_dlygate4sd2_1`` on chains 0 to 4 and 7 and to
``sg13g2_dlygate4sd3_1`` on chains 5 and 6 (``7_cts.def``), and the repair after the first detailed route added an
``sg13g2_buf_1`` behind them on chains 0 to 4 (``9_route.def``). The resulting hold slack on the seven core-clock
heads is 0.42 to 0.51 ns at the slow corner and 0.26 to 0.29 ns at the fast corner, well above the 0.1 ns that the
repairs aim at. The step from the buffer to a delay cell costs 0.23 ns (``dlygate4sd2_1``) and 0.54 ns
(``dlygate4sd3_1``) of setup slack at the slow corner, more than the hold margin needed.

The hops between neighbours were counted as well. They are short, they have at least 5.8 ns of slack, and few
of them carry delay cells. The skew between neighbours is large mostly where a chain enters or leaves the read
registers, which are held behind their banks (see *Read registers behind their banks*). Those hops need the hold
buffers that they have and are not long paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan data pins, all with a timed path
     - 2,742
   * - Chain heads fed from ``scan_in``, worst setup slack
     - 8, +0.299 ns (chain 5), +0.415 to +0.429 ns (chains 0 to 4)
   * - Hops from a flop to the next, worst setup slack
     - 2,734, +5.824 ns
   * - Hop length, median, 90th percentile, largest
     - 16 um, 35 um, 1,288 um
   * - Hops over 100 um and over 500 um
     - 37 and 9
   * - Clock skew over a hop, capture less launch
     - -0.357 to +0.281 ns, median 0.000 ns
   * - Hops with more than 0.1 ns of skew, either sign
     - 312, of which 281 enter or leave a read register
   * - Delay cells on scan-only nets, of 657 in the design
     - 20 (8 on ``scan_in``, 7 on ``scan_out``, 5 on hops)
   * - Buffers on hops
     - 204, on 173 hops, 59 of which end at a read register

Fix
---

No change was made to the flow. In functional mode the scan data pin is never selected, so these paths set the
worst slack that the tools report but no margin of the function, and they meet timing. In shift mode at 25 MHz the
worst setup slack of the design is +26.419 ns (run signoff_final). The cells come from hold repair in the tree stage
and the two routing stages, which other work is changing at the same time.

The stage table now lists the scan data pins and the ``scan_out`` ports apart from the functional endpoints. Its
functional figures for the five groups are +4.806 ns (``s2_``), +1.357 ns (``s3_``), +0.702 ns (``s4_``),
+4.440 ns (configuration copies) and +0.420 ns (other core registers, at ``core_rst_q``, the reset input's own
port budget).

If the reported slack is to reflect the function, the proposed fix is to shrink the delay cells on the
``scan_in`` nets after the last hold repair of ``flow/detail_route.tcl``: each is resized to the smallest delay cell
or buffer that keeps 0.1 ns of hold at both corners, and its net is routed again with the others that changed. The
probe resized the seven core-clock port cells in place and timed them with the same parasitics:

.. list-table::
   :header-rows: 1

   * - Cell on the seven core ``scan_in`` nets
     - Worst setup slack, slow
     - Least hold slack, slow
     - Least hold slack, fast
   * - as built, ``dlygate4sd2_1`` and ``dlygate4sd3_1``
     - +0.299
     - +0.420
     - +0.261
   * - ``sg13g2_dlygate4sd1_1``
     - +0.507
     - +0.148
     - +0.134
   * - ``sg13g2_buf_1``
     - +0.643
     - +0.024
     - +0.084

``sg13g2_dlygate4sd1_1`` keeps both margins and raises the worst scan data slack by 0.21 ns. The worst
reported slack would then move to the ``scan_out`` ports (+0.352 ns at ``scan_out[0]``), whose delay cells are
needed, because their hold slack at the fast corner is only 0.05 to 0.09 ns.

Not checked
-----------

The probe resized cells without placing or routing them again, so the figures are estimates. The typical corner and
the sign-off command's shift-mode constraints were not read. The chain on ``axi_clk`` was left out of the probe,
because its head has 8.6 ns of setup slack. The cause of the extra hold buffers that the routing stage added on
chains 0 to 4 was not traced.

The port budgets are taken from the register nearest the mean clock arrival over the corners that a session has
loaded, so the flow's final report, which loads both corners, can pick another reference register than the stage
table, which loads the slow corner alone. On run final_routed both give +0.299 ns for the worst scan path. On a
build of commit 8c00102 the final report gave +0.198 ns on ``scan_in[4]`` where the stage table gives +0.268 ns.
Which of the two the sign-off command matches was not checked.
