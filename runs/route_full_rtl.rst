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

Detailed routing and fill
-------------------------

Detailed routing on 12 threads took 57 minutes and peaked at about 30 GB. The first pass left 35,224 markers, the next two 6,329 and
4,844, and the stubborn-tile passes 5 and then 3. One M4 spacing marker was left at the notch edge:

.. code-block:: text

   violation type: Metal Spacing
       srcs: obstruction: ... net:net1723
       bbox = (64.7390, 157.3920) - (64.8000, 157.4160) on Layer M4

Fill first stopped with DPL-0050, since gaps between RVT cells want RVT fillers, and now offers every flavour's fillers (362,694 placed).

Sign-off
--------

``make signoff`` ran the command on the final database (signoff 1.6d, ``-j 12``, 23 minutes) and the project's checks after it.

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.17888 ns, _143380_/QN to u_counter_cache.u_bank3.u_macro/wd_in[39]; 546 of 26219 endpoints miss
                      hold/func/FF: -0.011411 ns, ring_in_data[4] to u_ring_node.in_data[4]$_SDFF_PN0_/D; 7 of 26214 endpoints miss
   FAIL  electrical   slew/func/SS: 358 pins over; worst _122366_/A1 1.038 ns (at most 0.32)
   FAIL  drc          rule/M6.W.2: 547 of 'Max. vertical width of M6 : 640nm'
   FAIL  ir           drop/VDD: 5.7294 % (at most 3), 40.1 mV at clkbuf_6_62__f_clk_regs (39.636, 208.71)
                      drop/VSS: 3.225 % (at most 3), 22.6 mV at u_counter_cache.u_tag0.u_macro (32.94, 193.392)
   FAIL  routing      rules/Metal_Spacing/M4: 1
   SIGNOFF FAIL pwe (not signed off): 19 passed; failed: coverage, mutants, gatesim, routing, ir, drc, slack, electrical

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - -178.9 ps
     - +66.6 ps
     - +209.6 ps
     - +9.1 ps
     - +8.7 ps
     - -11.4 ps
   * - ``shift``
     - +7.65 ns
     - +7.85 ns
     - +7.96 ns
     - +9.1 ps
     - +8.7 ps
     - -11.4 ps

The three largest classes of violation, and their causes:

* M6.W.2 (547 markers). Each M5-to-M8 via stack of the grid leaves an M6 pad 1.146 um tall, against a maximum of 0.64 um. The stock
  grid never stacks M5 to M8, so stock blocks have none. The connection needs a limit on its cut rows, and the flow a rerun from the
  grid stage.
* Slew (358 pins at SS) and setup at SS (546 endpoints). The worst paths run between the counter cache's logic and the banks, on nets
  that global routing took around the crowded short arm. Repair at global route saw only its own estimate.
* Static drop (5.73% on VDD). The worst point is in the row just above the bank block, whose rail lost its M2-to-M5 vias under the SRAM
  grid's halo (PDN-0195 in the grid stage's log), so it is fed along M1 and M2 alone.

LVS, equivalence with the synthesized netlist, the RTL comparison, crossings, structure, the clock trees, the constraints and the grid's
connectivity passed. Power on the workload is 90.6 mW at TT, of which 50.8 mW is the SRAMs and 13.9 mW the clock network.

A second run on the same database, with every failing item listed in signoff/pending, ended with the same failures, each now open:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pwe (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, routing, ir, drc, slack, electrical

The project's checks on the same database: ``make check-floorplan`` passes (utilization 54.4% of the free area without fill and taps,
16 chains, pins by edge) once it leaves fillers out of the utilization and signal wires to the routing check (in the ``make signoff``
run it first crashed reading the wires), ``make slvt-share`` gives 12.5%, ``make scan-sim`` flushes all 16 chains of the final netlist,
and ``make reset-sim`` finds no control output unknown after each reset alone and both.

Repair on the routed design
---------------------------

flow/eco.tcl (``make eco``) reads the filled database, extracts it as sign-off does and repairs against the extracted wires. Its
extracted timing matched sign-off's: setup -178.9 ps and hold -17.6 ps at the flow's fast corner. In the run on the same database it then
fixed 88 slew and 1 capacitance violations with 86 buffers, took setup to +0.3 ps (422 cells resized, 9 cloned) and hold to +5.0 ps
with 18 buffers, at an estimate that mixes the extracted wires with placement estimates for the changed nets, and destroyed the wires of
the 897 nets whose pins changed or moved.

Its detailed route has not run to the end. The first run was stopped by the memory limit while the sign-off run used 11 GB beside it,
and the second was still in its first pass at 38.6 GB on 8 threads when this record was written. The stage is therefore not yet in the
chain to the final database, and none of its results has been through sign-off.

Grid for the second full run
----------------------------

Three grid faults from the first sign-off were taken back to the grid stage (flow/pdn.tcl):

* M6.W.2. Each M5-to-M8 climb had 15 cut rows across a 1.2 um M8 strap and left an M6 pad 1.146 um tall; the deck allows 0.64 um.
  ``add_pdn_connect -max_rows 8`` gives 0.60 um, which is no even multiple of the minimum width either (M6.W.3).
* PDN-0195. Each SRAM grid reached 2.0 um beyond its macro, which put the grid's edge 0.09 um under the rail of the first row above
  the bank block (the rows are cut at 2.0 um, then snap to the 0.27 um row pitch). pdngen then removed that rail's M2-to-M5 vias over
  the whole block, 11 warnings at y = 208.715 um. At 1.5 um the grid stage removes no via.
* Drop at the tags. The two 64x28 tag SRAMs drew 4.1 mW each and showed the worst drop once the row above was mended. They now have a
  grid of their own with 0.312 um M5 straps at 2.4 um.

Each candidate was judged by signoff's own ir check on the first sign-off's routed database with the grid laid anew on it
(flow/grid_trial.tcl, ``make grid-trial``; the same stage commands, the signal wires left in place, only the ir group run). Laid the
same way, the old grid read what the full sign-off had read, so the trial stands in for a rerun of the flow:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - PDN-0195
   * - first sign-off's grid, laid anew
     - 5.73% (40.1 mV, row above the bank block)
     - 3.28% (22.9 mV, tag 1)
     - 11
   * - 8 cut rows, 1.5 um reach, tag straps 0.12 um at 2.4 um
     - 2.77% (19.4 mV, tag 1)
     - 2.82% (19.7 mV, tag 0)
     - 0
   * - 8 cut rows, 1.5 um reach, tag straps 0.312 um at 2.4 um (committed)
     - 2.08% (14.6 mV, tag 1)
     - 2.13% (14.9 mV, tag 0)
     - 0

A reach of 2.2 um instead of 1.5 stopped the grid stage with PDN-0179 (an M2 channel between the tags that pdngen could not repair).
The drop is still worst at the tags; elsewhere it stays under 10 mV.

Second full run: ``make signoff`` from a clean checkout
-------------------------------------------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a fresh clone of commit 117cef4 (the grid above and the two repair rounds at
global route) with an empty build folder, and ran to the end in 169 minutes: synthesis to placement 9, clock trees 5, global route
with repair 64, detailed route 64 (peak 33.2 GB on 12 threads), fill, final database and GDS 1, sign-off 22, the project's checks 8.

Global route finished without a congestion warning in every pass, where the first run had left an overflow of 2: the 8-row climbs
block less of M6 and M7. The repair at global route went as follows (flow estimate, slow corner for setup, fast for hold):

.. code-block:: text

   Global route: worst setup slack -268.1 ps, worst hold slack -99.3 ps
   round 1: 516 buffers on 249 slew nets; setup repair to -9.9 ps (677 resized, 54 buffers); 5 hold buffers
   After repair round 1: worst setup slack -165.4 ps, worst hold slack 2.6 ps
   round 2: 68 buffers on 40 slew nets; setup repair to +0.1 ps (130 resized, 19 buffers); 102 hold buffers
   After repair round 2: worst setup slack -212.8 ps, worst hold slack 10.1 ps    (TNS -9.76 ns)

Each round's reroute again undid most of its setup repair on the counter cache's write data to the banks, so the second round fixed
hold and cut TNS to a third (-30.4 ns in the first run) but not the worst slack. Detailed routing ended with 3 markers, all where
signal wires end within spacing of the notch obstruction at x = 64.80 um.

Sign-off on that database (signoff 1.6d):

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed          VDD 2.09% (14.6 mV, tag 1), VSS 2.14% (14.9 mV, tag 0)
   FAIL  electrical   7 of 14 items passed         slew: 91 pins at SS, 25 at TT, 23 at FF (worst 0.50 ns); capacitance row stale
   FAIL  slack        40 of 42 items passed        setup/func/SS -197.4 ps (334 endpoints, TNS -11.83 ns);
                                                   output_setup/func/SS -45.3 ps on scan_out[0]
   FAIL  routing      5 of 7 items passed          Metal_Spacing: 2 on M2, 1 on M4, at the notch edge
   SIGNOFF FAIL pwe (not signed off): 21 passed; failed: routing, slack, electrical; open: bench, coverage, mutants, gatesim

It failed rather than stood open because the open-items list had been written for the first database: the capacitance row no longer
had a failure under it, and the M2 markers and the scan_out[0] budget were new. Hold passed at every corner (+6.7 ps at SS and TT,
+1.9 ps at FF), M6.W.2 and the drop are gone, and 46,644 markers of the rules that stock blocks break too were not judged.

The project's checks in the same run: ``make slvt-share`` 12.3% of 88,388 instances, ``make scan-sim`` all 16 chains flushed (809
flops on ``clk``, 808 in chain 14, 678 on ``ring_clk``), ``make reset-sim`` no control output unknown. ``make check-floorplan`` failed:
its chain step followed the first branch through buffers, and on chain 0 a repair buffer on the link's functional fanout led to the
port axi_wdata[70]. The step now searches every branch and goes on at the one scan input (commit 442b76e); on the same database it
passes, with utilization 54.9% of the free area at the end (45.9% at the start, counted before the scan swap), and a forked chain is a new negative case.

With the open-items list brought up to date and the check mended, ``signoff run signoff/pwe.toml -j 12 --record`` and
``make check-floorplan`` ran again in the same clone on the same database (below).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        40 of 42 items passed
   OPEN  routing      5 of 7 items passed
   SIGNOFF OPEN pwe (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, routing, slack, electrical

   make check-floorplan CHECK_DB=build/flow/6_final.odb
   free area 22539 um2, starting utilization 45.9%, now 54.9%
   chain 0 .. 13: 809 flops on clk; chain 14: 808 flops on clk; chain 15: 678 flops on ring_clk
   check_floorplan: passed

The figures of this run are recorded in runs/signoff.csv (``--record``), and runs/pwe_final.png is drawn from this database
(``make final-picture``).

Last, ``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran once more in the same clone at commit 67e775a. No flow input had changed since
117cef4, so every stage was up to date by its content stamps and none was rebuilt; the target ran the sign-off and the project's checks
on the same database in 24 minutes:

.. code-block:: text

   SIGNOFF OPEN pwe (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, routing, slack, electrical
   check_floorplan: passed
   SLVT 10839 of 88388 instances, 12.3% against a limit of 25%
   scan_shift: every chain of build/checks/6_final.v passed
   reset_x: no control output of build/flow/6_final.v was unknown after reset
   make signoff: every step passed

runs/signoff.csv was written again with the same 17 figures.
