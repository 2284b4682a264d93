Clock insertion and skew of the routed trees
============================================

Each clock has one tree from its south pin. The tree of ``core_clk`` clocks 2,610 flip-flops and the ``A_CLK`` and
``B_CLK`` pins of the eight banks, 1,084 of the flip-flops behind clock gates, and the tree of ``axi_clk`` clocks
132 flip-flops. The tree stage then holds the 256 read registers behind their banks with buffers ahead of their
clock pins (see *Read registers behind their banks*). The figures below were measured on the final layout (``make
gds`` at commit 8c00102, the layout of run signoff_closure) by ``make clock-report``. ``scripts/clock_report.tcl``
reads one corner a session with the functional constraints and the extracted wires, and takes the insertion of each
clock pin midway between its early and late arrival, which removes the 5% derates.

Results
-------

Port groups are found by tracing from the ports: the registers that the link inputs and ``link_start`` reach, the
registers that drive ``trig_word`` and ``trig_valid``, the registers at the AXI inputs and outputs, the registers
that the two reset inputs reach, and the chain heads and tails at ``scan_in`` and ``scan_out``. The read registers
are the registers behind ``B_DOUT`` of each bank, as the tree stage finds them. Figures are in ns, as least, mean
and most insertion, and skew.

.. list-table::
   :header-rows: 1

   * - Clock, group
     - Sinks
     - Slow (1.08 V, 125 C)
     - Slow skew
     - Fast (1.32 V, -40 C)
     - Fast skew
   * - ``core_clk``, every sink
     - 2,626
     - 1.086, 1.194, 1.591
     - 0.505
     - 0.463, 0.510, 0.659
     - 0.196
   * - ``core_clk``, link inputs
     - 257
     - 1.098, 1.144, 1.205
     - 0.107
     - 0.468, 0.509, 0.528
     - 0.059
   * - ``core_clk``, trigger outputs
     - 49
     - 1.128, 1.166, 1.201
     - 0.074
     - 0.469, 0.487, 0.505
     - 0.036
   * - ``core_clk``, reset synchronizer
     - 1
     - 1.174
     - 0
     - 0.485
     - 0
   * - ``core_clk``, chain ends
     - 14
     - 1.174, 1.187, 1.218
     - 0.044
     - 0.485, 0.492, 0.512
     - 0.027
   * - ``core_clk``, read registers
     - 256
     - 1.244, 1.363, 1.591
     - 0.347
     - 0.549, 0.584, 0.659
     - 0.110
   * - ``core_clk``, other core registers
     - 2,354
     - 1.086, 1.176, 1.283
     - 0.196
     - 0.463, 0.502, 0.531
     - 0.068
   * - ``core_clk``, bank clock pins
     - 16
     - 1.131, 1.152, 1.176
     - 0.044
     - 0.487, 0.496, 0.511
     - 0.024
   * - ``axi_clk``, every sink
     - 132
     - 0.628, 0.662, 0.685
     - 0.057
     - 0.259, 0.281, 0.291
     - 0.032
   * - ``axi_clk``, AXI ports
     - 67
     - 0.628, 0.655, 0.678
     - 0.051
     - 0.259, 0.279, 0.288
     - 0.029
   * - ``axi_clk``, reset synchronizers
     - 4
     - 0.628
     - 0
     - 0.260, 0.264, 0.266
     - 0.006
   * - ``axi_clk``, chain ends
     - 2
     - 0.628
     - 0.001
     - 0.264, 0.265, 0.266
     - 0.002

With the derates the ``core_clk`` pins see the clock from 1.022 to 1.688 ns at the slow corner and from 0.428 to
0.702 ns at the fast corner, and the ``axi_clk`` pins from 0.580 to 0.732 ns and from 0.237 to 0.313 ns. Every port
group lies inside the spread of the ordinary registers of its clock.

Cause of the spread
-------------------

The core clock's insertion runs from 1.086 to 1.591 ns at the slow corner. The upper 0.308 ns of it is deliberate:
it is the read registers, which the read-clock buffers hold behind their banks. Without those buffers the read
registers would be clocked from 1.086 to 1.218 ns, inside the range of the other registers, and the buffers add
0.138 to 0.451 ns (0.054 to 0.191 ns at the fast corner).

.. list-table::
   :header-rows: 1

   * - Read registers, slow corner
     - Count
     - Insertion (ns)
   * - Behind one buffer
     - 160
     - 1.244 to 1.413
   * - Behind two buffers in series
     - 58
     - 1.356 to 1.473
   * - Behind three
     - 32
     - 1.450 to 1.552
   * - Behind four
     - 6
     - 1.575 to 1.591

The buffers stack because the rule takes each register's lead over its bank at both corners and acts on the
smaller. An ``sg13g2_buf_2`` delays the clock by about 0.14 ns at the slow corner but only about 0.054 ns at the fast
one, so a read register that starts level with its bank at the fast corner needs two buffers to reach 0.1 ns, and
the hold repairs between the rounds move some leaves again. After routing every bank leads its read registers by
0.056 to 0.102 ns at the worse corner (``10_final.timing.rpt``). A single delay cell in place of a stack would give
the same lead with fewer cells, and was not tried.

The remaining 0.196 ns, among the other registers and the bank clock pins, is not deliberate, and it exceeds the
tree stage's 0.15 ns skew target. It does not come from the clock gates, the bank clock pins or the depth of the
tree:

.. list-table::
   :header-rows: 1

   * - Sinks, slow corner
     - Count
     - Insertion (ns)
   * - Ungated registers, five cells below the port
     - 1,270
     - 1.086 to 1.223
   * - Gated registers, six or seven cells below the port
     - 1,084
     - 1.107 to 1.283
   * - Bank clock pins
     - 16
     - 1.131 to 1.176
   * - Inputs of the leaf buffers of the ungated registers
     - 198
     - 0.924 to 1.017

On the layout of run final_routed (commit f62940b), whose other registers spread over 1.196 to 1.374 ns, a probe
of the leaf nets found the registers of each leaf within a few picoseconds of each other. The spread arises above
the leaves, whose inputs saw the clock over 0.159 ns, and the leaf buffers add a delay that follows their load. The
tree stage balances the tree on placement estimates of its wires. A copy of the script that reads that layout's tree
stage database (``7_cts.odb``) with those estimates instead of extracted wires gave:

.. list-table::
   :header-rows: 1

   * - Other core registers
     - Tree stage, estimated wires
     - Final, extracted wires
   * - Slow, range
     - 1.318 to 1.447 (0.129)
     - 1.196 to 1.374 (0.178)
   * - Slow, ungated registers
     - 1.318 to 1.414 (0.096)
     - 1.196 to 1.374 (0.178)
   * - Slow, inputs of their leaf buffers
     - 1.101 to 1.179 (0.078)
     - 0.973 to 1.132 (0.159)
   * - Fast, range
     - 0.560 to 0.705 (0.145)
     - 0.510 to 0.592 (0.081)

With extracted wires the insertion at the slow corner falls by about 0.11 ns on average and unevenly between the
branches, so the upper levels of the tree, balanced within 0.078 ns on the estimate, end 0.159 ns apart. At the fast
corner the extracted tree is the better balanced of the two. The flow does not balance the tree again after
routing. No fix was made, because every setup and hold check passes with the skew as it is and the port budgets are
taken from the mean register. A repair of the leaf and upper-level buffers on the extracted wires would be the
place to start, and it was not tried.

Not checked
-----------

The typical corner was not measured. The probe of the tree stage ran on the layout of run final_routed only, and
timed ``7_cts.odb`` outside the flow with placement estimates. The timing views quote the insertion at an ideal
clock edge with the derates kept and the port driven without a buffer, so their figures differ from the midway
figures above (*Warkworth-PZR integration notes*, Timing views).
