Layout of the commit-record mend
================================

Two runs of ``make signoff`` from clean checkouts (8 flow threads, sign-off at ``-j 12``) laid out main after the gated-row work. The
first, of 2593192, was a rehearsal of the flow on the netlist before the mend. The second, of 3b4e9ad, carries the commit-record
mend of the configuration transfer and the fill registers sized from ``ENGINES`` (at two engines the same logic as before), and is
the layout that the README reports.

The rehearsal stopped in the clock-tree stage
---------------------------------------------

The clock-tree stage of 2593192 stopped at the hold repair after the third round of delayed clocks:

.. code-block:: text

   Setup after delaying clocks, round 3: worst slack 0.2 ps
   Clock leaves after the delayed clocks, pass 1: worst clock leaf slew at the slow corner 65.0 ps (target 65.0), 0 drivers over, 0 resized
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 412 EST-0104

The hold repair followed ``global_connect``, which joins the supplies of the delaying buffers made in odb, with no estimate after it.
With the leaf drivers resized the branch estimated the wires again, and with none resized it did not, which is the case this run met.
The stage now estimates the wires after ``global_connect`` in every case (13272c4). Run again on the same placed database, the stage
ended at setup +0.1 ps and hold +9.8 ps, and its global route read -64.3 ps before repair and -36.4 ps after it (hold -0.6 ps). The
detailed route of that database was stopped unfinished, so that the second run had the cores and the memory to itself (each detailed
route takes about 30 GB).

Stages of the run of 3b4e9ad
----------------------------

The run started from an empty build folder at 02:59 and was stopped with the session in the routed repair's incremental route, so it
has no final database and no sign-off. Its stages, each with the flow's own figures (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 74,537 cells, 14,653.5 um2 (with the synthesis buffers)
   * - Floorplan
     - 10,322.8 um2 after the scan swap of 14,243 flops (+1,038.3 um2), 45.9% of the 22,477 um2 free area
   * - Clock trees
     - leaf slew 90.4 ps at SS before sizing (72 drivers resized), 64.9 ps after; setup -355.6 ps with the tree, -25.4 ps after two
       repair rounds, then three rounds of delayed clocks (11, 11 and 6 registers behind 5, 5 and 3 buffers) to +0.1 ps; hold +9.2 ps.
       Port skew at `clk` 22.6 ps at SS and 13.6 ps at FF over 780 port registers; `ring_clk` 49.0 ps
   * - Global route
     - -61.5 ps setup and +5.2 ps hold before repair, -24.5 ps (TNS -1,127.7 ps) and +4.2 ps after, on ``look_block[32]``; the
       flow-only scan-enable delay group at -8.1 ps
   * - Detailed route
     - 1 violation left after 60 stubborn-tile iterations (rerouted by the routed repair)
   * - Routed repair, on the extracted wires
     - before repair -44.6 ps setup (TNS -157.5 ps), +0.3 ps hold, 12 slew and 0 capacitance pins; port skew `clk` 22.6 ps at SS
       and 13.1 ps at FF. Leaf slew 75.3 ps at SS (under the 80 ps target). The repair's own estimate reached +0.8 ps setup (27
       cells resized) and inserted 31 hold buffers, with the changed nets on wire-load models until they are routed; three tag
       output wires were split. The incremental route of the 147 changed nets had 3 violations left in its stubborn-tile
       iterations when the run was stopped.

Against the first routed layout of the copied gates (4ee2d27; runs/area.rst), the delayed clocks and the leaf sizing took global
route after repair from -62.4 to -24.5 ps and the routed setup before repair from -51.0 to -44.6 ps, and the leaf slew on the routed
wires from over the limit to 75.3 ps at SS. Whether the routed repair closes setup is not known: the sign-off, the project's checks
on the final layout and the views were not reached, so none of their figures exist for this netlist.
