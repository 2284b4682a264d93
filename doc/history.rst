Warkworth-PZR release history
=============================

Each release was built by one ``make signoff`` in a fresh clone of its commit, with no build folder and an empty
home folder, and rebuilds the same way. Its run record tells how it closed, and its release record names the run
that signed it off.

=======  =======  =====  ==========================================================================================
Release  Commit   Tag    Content, run record and release record
=======  =======  =====  ==========================================================================================
6.2      0fe95c7  v6.2   Release 6.1 with two mends at the reset edges of the AXI registers (a one-cycle core reset
                         disarms START and spy requests; both valids drop at the edge that samples an AXI reset),
                         laid out anew. Block for the chip's next floorplan. *Release 6.2, reset edges of the AXI
                         registers* (``runs/reset_edges.rst``); ``runs/release_6.2.rst``.
6.1      166438d  v6.1   Release 6.0 laid out anew: clock nets routed first on layers of their own, a buffer beside
                         each bank's clock pins, no balancing buffer added on routed wires, and views timed with the
                         library and via resistance that sign-off reads.
                         *Release 6.1, a closure that holds* (``runs/closure_6.1.rst``); ``runs/release_6.1.rst``.
6.0      8f00f5a  v6.0   The link spy: SPY_CONTROL, SPY_ADDRESS and SPY_DATA freeze the banks and read any word
                         over AXI4-Lite, in release 5.0's outline and pins. Rebuilds from its commit (run
                         rel60_rebuild). *Release 6.0, the link spy* (``runs/spy_6.rst``); ``runs/release_6.0.rst``.
5.0      b6d3870  v5.0   Release 4.0 in an outline sized for the memory test, with a designed ``scan_en`` tree.
                         *Release 5.0, an outline sized for the memory test* (``runs/outline_5.rst``);
                         ``runs/release_5.0.rst``.
4.0      152296f  v4.0   The memory test (March C- of all eight banks over AXI4-Lite), laid out at the grade in
                         release 3.0's outline and pins. Block for the chip's current floorplan, rebuilt in a clone
                         of its own, apart from the locked limits of later releases. *Release 4.0, the memory test*
                         (``runs/memory_test.rst``); ``runs/release_4.0.rst``.
3.0      18826ac  v3.0   Release 2.1 laid out anew at the speed grade and signed off at 120.24 and 132.26 MHz.
                         *Release 3.0, the speed grade* (``runs/grade.rst``); ``runs/release_3.0.rst``.
2.1      661dd14  v2.1   ECO 2, ``needs_core`` at MARGIN bit 11, made from the spare cells of release 2.0 on the
                         metal and via layers alone. *ECO 2, needs_core on the spare cells* (``runs/eco2.rst``);
                         ``runs/release_2.1.rst``.
2.0      a126816  v2.0   The design rebuilt from RTL that holds the link mask, with spare clusters for a fix on the
                         metal layers. *Release 2.0, the next base* (``runs/base2.rst``); ``runs/release_2.0.rst``.
1.2      b224103  v1.2   Release 1.0 with ECO 1, the link mask, as a netlist patch at its cut points. *ECO 1, link
                         mask* (``runs/eco1.rst``); ``runs/release_1.2.rst``.
1.1      d5e25b3  v1.1   Release 1.0 with ECO 1, the link mask, as copies of the patched logic cones. *ECO 1, link
                         mask* (``runs/eco1.rst``); ``runs/release_1.1.rst``.
1.0      c822893  v1.0   The first block signed off at 120.24 MHz. *Whole sign-off of the final layout*
                         (``runs/signoff_final.rst``); ``runs/release_1.0.rst``.
=======  =======  =====  ==========================================================================================
