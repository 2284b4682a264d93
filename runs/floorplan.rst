Floorplan on the frozen outline
===============================

The die is 1,716.48 x 1,144.08 um, fixed at RTL freeze so that the synthesized cells of run synthesis_slots4
fill 52% of the area that the banks, their halos and the keep-out leave free. This run placed the frozen
netlist on it and measured the regions, the congestion and the grid. The figures come from run final_placed,
the placed database of the final layout, built with ``make place PNR_THREADS=8`` and checked with ``make
check-floorplan``, unless a run is named. Its placement stages took 7 s, and the floorplan, scan and grid
checkpoints (1 s together) were kept from the run before, whose inputs were the same.

Macro stack
-----------

The floorplan script puts the outer banks one 12 um halo from the die edge and a 10 um spine between the
planes, and the two channels take the rest of the height, 115.50 um each. The columns end at 1,418.98 um,
which leaves the logic column 297.5 um wide. Every bank stands on the 0.48 x 0.42 um track grid, from bank 6
at (12.00, 12.18) um to bank 1 at (721.44, 912.24) um::

    floorplan: channels 115.50 um, SRAM columns end at 1418.98 um

The core is notched around the 200 x 200 um keep-out, which also carries a placement blockage and a routing
obstruction on every layer. After the halos and the notch are cut, 296,237 of the 1,034,428 row sites remain.

Utilization
-----------

The floorplan check recomputes the starting figure from the synthesis results and measures each region of
the placed design. The placed cells include the scan flip-flops, 401 port buffers, 2,445 tie cells and 566
repair buffers.

.. list-table::
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Free area (um2)
     - Utilization
   * - Start, synthesized cells over the free area
     - 291,521
     - 560,128
     - 52.0%
   * - X channel
     - 91,533
     - 128,029
     - 71.5%
   * - Y channel
     - 88,160
     - 122,694
     - 71.9%
   * - Logic column
     - 187,897
     - 286,770
     - 65.5%
   * - Overall, placed
     - 367,590
     - 537,492
     - 68.4%

Every region stays under the check's 75% limit, and the regions lie within 6.4 points of each other, against
the 10 points allowed. Run frozen_placed, with the tie net buffered, had 70.9%, 70.8% and 66.6%. The check
passed on the macros, the keep-out, the pin edges, the layers and the eight scan chains, whose ends lie 9 to
56 um from their pins::

    ok   utilization: y_channel 71.9% (88160 of 122694 um2)
    floorplan check: passed

Congestion
----------

The placement stage routes the design globally once, with the adjustments of the placement stage (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15), and keeps only the report, which the router writes only when an
edge stays over capacity. The stage's log no longer prints the layer usage, so the same global route was run
again on the database of run final_placed. The first routes were 11,076 tracks over on 6,158 gcell edges,
and the router cleared them all within 8 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2           65343         32133           49.18%             0 /  0 /  0
    Metal3          108167         56595           52.32%             0 /  0 /  0
    Metal4          152653         45919           30.08%             0 /  0 /  0
    Metal5          418680         61904           14.79%             0 /  0 /  0
    Total           744843        196551           26.39%             0 /  0 /  0

The tightest gcells, at 103% of what detailed routing can fill, lie at (1,425.6, 432.0) um on the west edge
of the logic column beside bank 5. They cover 0.1% of the die. The congestion report in the build folder,
with one edge over at (1,418.4, 784.8) um, is older than this database and was left by an earlier run of
the stage.

Power grid
----------

The grid has Metal1 rails and TopMetal1 straps (2.2 um every 75.6 um) over the cells and Metal5 straps
(2.2 um every 20 um) across the banks' Metal4 supply pins. Run grid_metal5_trial added the banks' Metal5
straps to the cell grid as well, and the grid generator could not connect the rails, because Metal5 runs
along them and blocks their via stacks to TopMetal1::

    [WARNING PDN-0178] Remaining channel (7.6800, 801.1400) - (1708.8000, 907.4200) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The grid therefore keeps Metal5 over the banks only. Both supply nets of the kept grid are connected in
every shape, and every supply pin of every instance is on its net.

Layout
------

.. image:: placed.png

The picture is made by ``make runs/placed.png`` from run final_placed. The banks are green, the channels
and the logic column grey, and the keep-out is the dark square at the northeast corner.

Not checked
-----------

Static IR drop was not computed here. The early sign-off run on the placed DEF was not made on run
final_placed.
