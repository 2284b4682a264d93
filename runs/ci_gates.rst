Gates of the flow through placement
===================================

CI runs the flow through the placement stage (``make place``), which must fail on an unconstrained endpoint,
a constraint that matches nothing, an illegal bank or an unconnected supply. Before this run only a bank
that overlapped cells or left the die stopped it (``check_placement``), and ``check_power_grid`` in the grid
stage checked the supply shapes, which does not see a pin left off its net. The other faults passed with a
warning in the log or without one.

Gates
-----

The checks are procedures of ``flow/setup.tcl``, called by the stages below. Every one stops its stage with
an error, and make then removes that stage's checkpoint, because the placement stage checks the functional
constraints after it has written its database.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Stages
   * - A constraint that matches nothing
     - The constraints must read without a single warning.
     - Every stage from floorplan to placement, and the functional constraints in the placement stage
   * - An unconstrained endpoint
     - ``check_setup -verbose`` must report nothing, which also covers ports without delays, unclocked
       registers, loops and clock pins reached by two clocks.
     - Placement, with the flow constraints before the checkpoint and the functional ones after it
   * - An illegal bank
     - Every bank must be fixed, on the 0.48 x 0.42 um track grid, inside the die and clear of the other
       banks and of every placement blockage. ``check_placement`` still checks the cells around it.
     - Floorplan once the banks are placed, and the start of the placement stage
   * - An unconnected supply
     - Every supply and ground pin of every instance must be on a net of its kind.
     - Grid, after ``check_power_grid``, and placement, after repair has added its cells

The endpoint check cannot run earlier, because the scan inputs of all 2,742 flops stay open until the chains
are stitched after global placement, and the check reports them as unconstrained. The gates change nothing in
the design. Run frozen_routed, made with them, wrote the same ``10_final.def`` as before them, and every stage
of runs final_placed and final_routed passed them.

Demonstration
-------------

``make place-fails`` breaks one input at a time, runs the stage that must stop and looks for the gate's
message. It takes 11 s on the checkpoints of run frozen_placed, and CI runs it after the floorplan check.
Run ci_gates gave these lines.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken input
     - Stage
     - Line seen
   * - ``unmatched``
     - ``set_false_path -from [get_ports link8_data*]`` added to the flow constraints
     - floorplan
     - ``pzr_flow.sdc names something that is not there: [WARNING STA-0366] port 'link8_data*' not found.``
   * - ``unconstrained``
     - the input delays of the link ports removed from the functional constraints
     - placement
     - ``There are 257 unconstrained endpoints.`` then ``flow constraints leave endpoints, ports or clock pins
       unconstrained``
   * - ``off_grid``
     - bank 3 moved 0.1 um east
     - placement
     - ``illegal banks: u_bank3.u_sram at (721.540 577.080) is off the 0.48 x 0.42 um grid``
   * - ``overlap``
     - bank 3 moved onto bank 1
     - placement
     - ``illegal banks: u_bank3.u_sram overlaps u_bank1.u_sram``
   * - ``open_supply``
     - ``VDD!`` of bank 3 and ``VDD`` of one flop disconnected
     - placement
     - ``2 supply pins off their supply net, such as u_bank3.u_sram/VDD! {axi_rst_q$_DFF_P_/VDD}``
   * - ``functional``
     - ``set_max_delay`` to a missing port added to the functional constraints only, through ``make place``
     - placement, after its checkpoint
     - ``pzr_func.sdc names something that is not there``, and no ``6_placed.odb`` left behind

While the bank check still came after ``check_placement`` in the placement stage, the overlapping bank was
stopped by ``check_placement`` instead, on the overlap of two fixed instances.

Not checked
-----------

The broken inputs other than the ``unmatched`` and ``functional`` cases start from the stitched checkpoint, so
they show the placement stage failing, not every stage that carries the same check. ``make place-fails`` was
not repeated on the checkpoints of run final_placed. A bank in the wrong
orientation passes these gates on purpose and is caught by the floorplan check.
