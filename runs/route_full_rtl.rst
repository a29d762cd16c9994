Clock trees and routing
=======================

These runs take the placed design of run 6 through the clock trees, global and detailed routing, fill and GDS. Timing in the flow is at
the slow corner for setup and the fast corner for hold, with the flow's own parasitic estimates. The sign-off figures are in the last
section.

Clock trees
-----------

The first tree, with clusters of 20 sinks, a 40 um cluster diameter and level balancing, arrived at the `clk` registers from 175 to 385
ps. The builder's default clustering gave 320 to 453 ps at the slow corner (133 ps of spread) on the same placement, so the stage keeps
the defaults with a BUFx12 tree and a BUFx24 root. The spread follows the L: leaves in the short arm are about 50 ps late, and the east
end of the south arm about 50 ps early.

The SRAM clock pins are taken off the net before the tree is built, since the builder would put them on a tree of their own, and each
is then hung on the nearest leaf of the free `clk` tree (4 to 13 um away). The register tree has 986 buffers in 7 levels. Setup was
-226.4 ps once the tree was built and the port budgets were read against it, and the repairs then gave setup +0.2 ps and hold +7.9 ps at
the flow's estimate, with 2,433 hold buffers.

Congestion at the bank channel
------------------------------

Global routing on the tree stage's database (5 congestion iterations, 25% layer adjustment) overflowed in a band from y = 110 to 130 um
across the short arm:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              839895        498586           59.36%             0 /  4 / 483
   M5              684963        206355           30.13%             1 /  3 / 391
   M6              528228         64155           12.15%             4 /  1 / 328
   M7              551982         76772           13.91%             0 /  3 / 363
   Total          3863418       1339061           34.66%             8 / 11 / 1599

The south tag macro stood across the bank channel's mouth, so M1 to M4 were closed there and every wire between the channel and the south
arm had to climb over the tag or pass through a 2 um gap beside it. Both tags now stand at the channel's north end. The overflow fell to
357, almost all of it horizontal on M6 over the bank columns.

The grid's M5 straps climb to M8 through via stacks, and each stack closes M6 and M7 under the M8 strap. Over the SRAMs the M5 pitch was
2.4 um, so the stacks closed M6 across the bank columns. The pitch over the SRAMs is now 4.8 um, which still crosses each SRAM supply bar
at least three times. The stacks' V6 and V7 cuts also stood 34 nm apart, against the deck's 45 nm (V6.S.1-2-3, V7.S.1-2-3), so the
M5-to-M8 connections now have a cut pitch of 78 nm. With both changes the 5-iteration overflow was 206, and the stage's own 50 iterations
left 2.

.. list-table::
   :header-rows: 1

   * - Floorplan and grid
     - Overflow after 5 iterations
   * - tags at both channel ends, M5 over the SRAMs at 2.4 um
     - 1,599
   * - tags together at the north end
     - 357
   * - M5 over the SRAMs at 4.8 um, climb vias at 78 nm
     - 206 (2 after 50 iterations)

Repair at global route
----------------------

The routed estimate was far from the placed one. After the 50 congestion iterations, setup was -496.4 ps and hold -39.9 ps. Repair then
fixed 143 slew and 2 capacitance violations with 308 buffers, setup from -168.4 ps to +0.07 ps, and 100 hold endpoints with 138
buffers. The incremental reroute of the moved cells, with 5 congestion iterations, undid much of it:

.. code-block:: text

   After repair: worst setup slack -267.4 ps, worst hold slack -8.1 ps
   tns max -30400.05
   u_counter_cache.u_bank3.u_macro/wd_in[46] (fakeram_256x64) 1211.74 1479.14 -267.40 (VIOLATED)
   u_counter_cache.replay_q[0][13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1207.64 1398.35 -190.72 (VIOLATED)

The worst paths run between the counter cache's logic and the bank column's pins, and each holds one net that the router took around
the crowded short arm: 60 fF behind a 16x repeater (375 ps for one stage) on the way to the banks' write data, and 65 fF behind a 4x
buffer on the miss handler's request. Each repair round that reroutes moves these nets again. The first incremental pass, with the full
50 iterations, had not ended after 25 minutes, so the repair pass now gets 5.
