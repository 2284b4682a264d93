First synthesis of the full RTL
===============================

This run synthesized the first RTL that held every unit, at both sizes that the architects accept, to choose
``PEAK_SLOTS`` and to find the long paths. Synthesis used the slow Liberty of the cells and of the SRAM (1.08 V,
125 C), wires from the technology LEF and ``constraints/pzr_flow.sdc``, with registers kept by name and polarity.
The same RTL was then taken through the layout flow in a scratch folder, so that the equivalence check could be
tried on a routed netlist with its scan chains stitched.

Size
----

``make synth`` builds the kept size, and ``make synth PEAK_SLOTS=3 SYNTH_DIR=...`` the other. Both are below the
planned 31,000 cells, and four slots is the nearer, so ``PEAK_SLOTS`` stays at 4. The layout adds cells but no
registers: the routed trial below held 26,015 cells, among them 2,082 tie cells, 762 delay cells and 138 antenna
diodes.

.. list-table::
   :header-rows: 1

   * - PEAK_SLOTS
     - Cells (SRAMs included)
     - Registers
     - Cell area (um2)
     - Area with the eight SRAMs (um2)
   * - 4 (kept)
     - 18,974
     - 2,742
     - 291,521
     - 1,496,722
   * - 3
     - 12,380
     - 2,271
     - 209,279
     - 1,414,480

The pairing accounts for most of the difference (24 assignments against 6). The cell count of the plan
(30,500) was an estimate, and the real figure rests on this table.

Timing at synthesis
-------------------

Two figures are given. The estimate of the layout, which allows for repair, buffers and the clock tree, meets
the core clock with 0.06 ns to spare at both sizes. The timer on the netlist as written, with ideal clocks and
wire loads by fan-out and before any sizing, gives the worst slack per capturing clock below. The second is the
one to compare paths by.

.. list-table::
   :header-rows: 1

   * - PEAK_SLOTS
     - core_clk WNS / TNS (ns)
     - axi_clk WNS (ns)
     - Estimated worst slack after repair (ns)
   * - 4
     - -0.904 / -46.4 (whole design)
     - -0.887
     - +0.060
   * - 3
     - -1.085 / -48.0 (whole design)
     - -0.231
     - +0.056

Every endpoint under zero at four slots falls in one of five groups:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack (ns)
     - Endpoints
   * - ``u_core_status.count_q``
     - ``u_core_status.count_q``
     - -0.904
     - 8
   * - ``u_pairing.s12_x_strip``
     - ``u_classifier.s13_y_spacing``, ``s13_x_spacing``
     - -0.893
     - 12
   * - ``u_core_status.count_q`` (core_clk)
     - ``u_axi_regs.s_axi_rdata`` (axi_clk)
     - -0.887
     - 9
   * - ``u_peak_finder.s3_x``, ``s3_y``
     - ``u_peak_select.s4_x_top``, ``s4_y_top``
     - -0.711
     - 102
   * - ``u_pairing.s11_best_index``
     - ``u_pairing.s12_energy``
     - +0.787
     - 4

The trigger count is a 32-bit increment in one cycle, and ``trig_count`` adds ``trig_valid`` to it again on
its way to the AXI read data, which captures it at the axi edge one core period after the core edge. Counting at
the edge that loads ``trig_valid`` (from the s13 token) would remove the second adder from the read path. The
classifier forms both strip spacings behind the choice of the two leading cores in the same cycle, and the
group selection ranks 16 strips in one cycle. The read registers take ``B_DOUT`` with 0.95 ns to spare. These
are for the RTL to shorten. The pairing's assignment sums and minimum, which the plan names as the critical
section, are not among them.

Layout trial
------------

The same RTL went through floorplan, scan swap and stitching, clock trees, routing and fill with the team's
flow in 47 s on 4 threads. A sign-off timing run on the routed database (functional and shift modes, three
corners, extracted parasitics) gave a worst setup slack of +0.177 ns (func, slow) and a worst hold slack of
+0.095 ns (fast). The tightest setup paths are the port budgets at the south edge:

::

    Startpoint: scan_in[0] (input port clocked by core_clk)  Endpoint: core_rst_q$_DFF_P_     0.1770 slack (MET)
    Startpoint: core_rst_n (input port clocked by core_clk)  Endpoint: core_rst_q$_DFF_P_     0.1803 slack (MET)
    Startpoint: u_core_status.count_q[1]$_SDFF_PP0_  Endpoint: u_axi_regs.s_axi_rdata[31]$_DFF_P_  1.5476 slack (MET)

That run needed the technology LEF of the kit in its configuration, because the grid uses the via rule
``viaTop1Array``, which the sign-off command's default LEF lacks. Its electrical check failed on 9
``RESET_B`` pins of the constant tree at 1.05 ns against the 1.0 ns limit of the constraints, and on 34
inputs without a buffer. Both are for the layout flow.

Equivalence
-----------

``make equiv`` proves the synthesized netlist equal to the RTL in about 5 s. A direct proof of the routed
netlist against the RTL, with ``scan_en`` held at 0 and ``scan_out`` removed, ended after eight minutes without
an answer: the timing repair had rebuilt the cones of ``s13_x_spacing`` and ``s4_x_top`` (about 4,500 gates
each), and no relation between the registers was found. The check therefore goes through the synthesized
netlist, which the routed one matches register by register, and the chain of the two proofs took 9 s.

The check was seen to fail twice. A netlist with one NAND2 turned into a NOR2 was reported not equivalent, and
so was a routed netlist that had been built just before an edit of the classifier, at the registers
``u_classifier.s13_lead_y_strip``.

Constraints
-----------

The early sign-off check of the constraints passes on the synthesized netlist and on the routed one, in both
modes, with no unconstrained endpoint, no unmatched name and one case analysis. It needs two port entries in
the sign-off configuration: the locked ``link_*`` names only ``link_start``, so the link data ports have no
budget in functional mode, and once the chains are stitched the scan ports need their functional budget of
6.7 ns too.

Not checked
-----------

Synthesis times no hold. The sign-off figures above come from a scratch configuration and a routed database
that is not kept. The equivalence of a placed netlist at the end of global placement was not tried, since the
flow writes no netlist there yet.
