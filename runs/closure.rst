Closure runs
============

These runs took the design from the clean run's sign-off (SIGNOFF OPEN at commit 117cef4, runs/route_full_rtl.rst "Second full
run") toward the release. Each section gives what was run, what the tool said, the cause and what followed.

Bank channel at placement (frozen RTL)
--------------------------------------

The clean run's final database had 4,640 cells between the bank columns, below the lower tag macro. They covered 659 um2 of the
channel's 1,070 um2 of rows (62%), and 648 of them were writeback-queue registers of the ingress. In its picture the channel is
filled with ingress cells, and the counter banks' write data ran round it. The bank write data missed setup by 197.4 ps at SS.

The flow now caps the channel's density at 45% for the global placer, with a partial placement blockage that it removes before
legalization, and moves every register of another unit that the placer left there to the rows south of the channel's mouth. A first
try kept other units' registers out with a placement region, which the global placer took as a fence for everything else:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        43970.072 um^2
   [ERROR GPL-0301] Utilization 1875.030 % exceeds 100%.

A second try kept the partial blockage through legalization, and the legalizer took it as a hard one (``[ERROR DPL-0036] Detailed
placement failed``, 199 instances, most of them ``u_ingress.store_block_q``). The blockage now goes once the cells are spread.

Placed on the frozen RTL (commit 8846b2b's synthesis), the channel held 1,728 cells on 189 um2 (18%) and 48 ingress registers, which
one round of moving had not cleared, because the legalizer put some back. The move is therefore repeated until none is left (twice on
the closure RTL: 127 registers, then 1). Setup after placement repair was +0.1 ps, as before.

.. list-table:: Bank channel, rows below the lower tag
   :header-rows: 1

   * - Database
     - Cells
     - Area used
     - Other units' registers
   * - Clean run, final
     - 4,640
     - 62%
     - 648
   * - Frozen RTL, placed, one move
     - 1,728
     - 18%
     - 48

Notch edge
----------

The clean run's router left three spacing markers where signal wires ended against the notch obstruction at x = 64.80 um. Every
routing layer is now obstructed for one of its own pitches outside the notch. A placement blockage 0.54 um wide along the notch's
west edge made the placement check fail on the row-end tap cells that stood in it (``[WARNING DPL-0004] Placed in rows check
failed (429)``), so the rows of the short arm now stop 0.54 um short of the edge instead. The north-stub pin nearest the notch is
1.6 um from it.

Scan chain ends
---------------

scan_out[0] missed its output budget by 45.3 ps at SS, because chain 0 ended on a round-key register in the south arm. The stitcher
now takes, for each chain, the free register nearest its scan_in and the one nearest its scan_out as the chain's ends. On the frozen
RTL every chain started and ended within 13.5 um of its ports, against about 30 um asked for.

Repair on the routed database
-----------------------------

flow/eco.tcl was run on the clean run's routed database (its detailed route, before fill). On the extracted wires it read:

.. code-block:: text

   Routed: worst setup slack -197.4 ps, TNS -11851.0 ps, worst hold slack 1.9 ps, 91 slew and 0 capacitance violations

repair_design inserted 49 buffers on 45 nets, and repair_timing resized 401 cells (229 of them to a faster threshold), cloned 7 and
swapped pins on 35, which took setup to -4.3 ps at its own estimate. With every cell locked during legalization, the resized cells
could not move off their neighbours (``[WARNING DPL-0005] Overlap check failed (61)``), so only the cells that kept their master are
locked now. 809 nets changed.

Routing only those nets beside the kept wires failed. In a session of its own, the router counted 1,606,385 markers a third of the way
through its first pass, grew to 38 GB, and was stopped, once with every net's guides and once with the changed nets' guides alone.
The cause was not found. The stage now removes every signal wire and routes the design again from the guides, which incremental global
routing updated for the changed nets only, so that the first detailed route needs only two passes. The incremental route of the
changed nets alone, which the plan asks for, is therefore not met.

Closure RTL at global route
---------------------------

The counter prefetch (commit c014df8) took synthesis from 79,791 to 91,109 cells and the starting utilization on the fixed outline
to 52.2%. A first run of the flow on it (commit 8ffceeb) placed with +0.1 ps of setup, and at global route read -130.2 ps before
repair. repair_design then buffered the long nets, and setup read -605 ps into the fill buffers, which the repair took only to
-281 ps with 1,026 endpoints missing:

.. code-block:: text

   final |  5 |  386 |  48 |  3 |  18 |  +0.0% | -281.469 | -12928.4 | -103353.5 |  1026 | u_counter_cache.fill_data_q\[1\]\[342\]$_DFFE_PP_/D

The path ran from the write-out's read list (``read_out_q``) through the decode of the beat's fill register into the enables of
1,024 buffer flops spread south of the bank channel. A second run, with the fill buffers outside the channel, missed by 363 ps into
the bank write registers, through the install's row select from those buffers. Both runs were stopped. The counter cache now
registers each fill beat before the buffers and reads the install's next row into a register a cycle ahead (commit 4e6a503), which
left every bench run passing and the one-sector-per-block surface at 5.702 cycles per sector.

Routing demand of the closure RTL
---------------------------------

The flow on commit 4e6a503 stayed in global routing's congestion passes for more than half an hour, and was stopped. A global route of
five passes on its placement (4 threads, ``-verbose``) ended 5,149 gcells over capacity, against 179 for the same route on the clean
run's database after the clock trees:

.. code-block:: text

   Layer   Resource   Demand     Usage (%)   Max H / Max V / Total Overflow
   M3      839132     540667     64.43%      1 / 6 / 2724        (closure RTL)
   Total   3875195    1660747    42.86%      17 / 17 / 5656      (closure RTL, registers spread below the channel)
   Total   3887967    1345938    34.62%      3 / 4 / 179         (clean run)

The overflow lies at the junction of the short arm and the south arm, from x = 20 to 100 um and y = 100 to 160 um, where every wire
between the counter cache and the ingress and write-out passes, and some of it cuts through the notch corner where the capacity is 0.
Moving the registers that leave the channel into a band of rows under its mouth (5,149) or as far below it as they stood (5,656) made
no real difference, so the demand comes from the new wires: the look-ahead select over the 63 entries of the writeback queue, the
fill buffers and their install select, whose wires cross that junction. Routing demand rose by 23% over the clean run for 14% more
cells.

The closure run
---------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran from a clean checkout of commit b9df8d0 with an empty build folder. It built the
closure RTL to the clock trees:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 92,198 cells (79,791 at the freeze), 16,696 um2 with the macros
   * - Floorplan
     - 52.8% of the free area at the start, on the fixed outline
   * - Global placement
     - 390, 7 and 1 registers moved out of the bank channel in three rounds; chain ends at most 3.4 um from their ports
   * - Placement repair
     - setup 0.0 ps at the placement estimate
   * - Clock trees
     - setup -202.7 ps after the tree, 0.0 ps after repair; hold +6.6 ps
   * - After the clock trees
     - 100,573 instances, SLVT 11.8%; bank channel 1,732 cells on 199 of 1,070 um2 (19%), 76 counter-cache registers and none of
       another unit; the floorplan check passes except the listed utilization

Global routing then ran its congestion passes for 55 minutes without ending. It could not clear the congestion, and each time it took
the double spacing off one clock net and ran its 50 passes again (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net``,
seen in a probe). The run was stopped. The same clone, pulled to commit be0ecca, which takes the rules off the clock nets before
routing and allows 30 passes, went on from global routing with the earlier stages as built. It ended in 36 minutes:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Global route: worst setup slack -1770.6 ps, worst hold slack -58.1 ps

7,222 gcells stayed over capacity. Most of the overflow lies in the notch's south-west corner, x = 60 to 120 um and y = 116 to
180 um, where the capacity is 0, and at the junction of the arms below it. The nets that cross the notch join the east side of
the short arm to the east part of the south arm. For example, the install row register ``install_beat[104]`` stands at
(62.8, 161.7) um and one of its loads at (119.1, 115.0) um, and a ``ring_clk`` tree net runs from (63.2, 164.7) um to leaf buffers
at x = 102 to 109 um. Global routing takes the short way through the notch when the corner below it is full. With that overflow, and
setup 1.8 ns short at the estimate, detailed routing would not have converged in the time left, so the run was stopped here.

The cause is the placement of the closure RTL's cross-arm logic, not a setting: the counter cache's fill and install paths and the
write-out's counter paths were placed on both sides of the notch corner. A cure needs a floorplan for them, for example a region
for the fill buffers and the install select next to the write-out at the junction, or a placement blockage that keeps the east
strip of the short arm for wires, and a run judged at global route before detailed routing. Neither was tried.

Two probes of the placement were run at global placement on the closure RTL, with five global-route passes each, against the
5,656 gcells over capacity of the flow as it stands. Without the channel's density cap (moving other units' registers out as
before), 85,160 gcells stayed over capacity, so the cap stays. A hard placement blockage on the strip between the east bank column
and the notch left 11 cells that the legalizer could not place (``[ERROR DPL-0036] Detailed placement failed``), with and without the
cap, and was not routed.

Global route with more of the tracks
------------------------------------

Global routing holds back a share of each layer's tracks for the detailed router's losses. Five passes on the closure RTL's
placement left 5,656 gcells over capacity with 25% held back, 705 with 15% and 10 with 5%. With 15% the demand is 31% of the raw
tracks, against 26% on the clean run's database, which the detailed router cleared, so the flow now holds back 15% (commit 03b9064).
The closure run's clone, pulled to that commit, routed globally again from its clock-tree database (``make global-route``):

.. code-block:: text

   Global route: worst setup slack -857.2 ps, worst hold slack -165.4 ps

118 gcells stayed over capacity after 30 passes, none of them in the notch, most at the junction of the arms (x = 0 to 60 um,
y = 100 to 140 um). In the repair round that follows, repair_design found 647 slew violations and inserted 1,566 buffers, after
which setup read -421.2 ps on 1,973 endpoints, the worst into the counter cache's open-writeback register:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% | -421.162 | -31020.1 | -145659.5 |  1973 | u_counter_cache.open_counter_q\[47\]$_DFFE_PP_/D

repair_timing was still running when the session's time ran out, and its result is not recorded. That register loads the
incremented counter at the same edge as the bank write registers, and its path through the increment is the next to read.

Where the wiring crowds
-----------------------

To read the paths of that global route, the clone's clock-tree database was routed again with the same settings and its guides
written (30 passes; setup -857.2 ps and hold -165.4 ps at the estimate, as before). The worst paths run through nets of 80 fF and
more with wire delays of 400 to 500 ps, for example the open-writeback register's neighbour ``u_counter_cache.state_q[9]`` through
a buffer whose net carries 80.9 fF to an AND4 at a slew of 1,489 ps, and ``u_counter_cache.install`` (84.9 fF on its output). Comparing
each net's guides with its pins' half-perimeter: 292 nets were routed more than 100 um longer than their box, 966 more than 50 um,
and the longest had 110 um of box and 474 um of guides. ``install``'s net, whose pins lie between x = 59 and 63 um and y = 103 and
209 um, runs west along the north strip above the banks, down the west edge to y = 45 um, east under the junction and back north.

``scripts/guide_map.py`` turns the guides into a map of demand: the guide length of M2 to M7 in each 8 um tile as a share of the raw
tracks of the three layers of each direction. Rows y = 64 to 112 um, columns x = 0 to 72 um (the junction between the south macros
and the short arm, and the short arm's foot), against the east part of the south arm:

.. code-block:: text

   horizontal   112   64 73 81 99 99 99 74 92 45     36 32 29 27 23 20 18 13 ...
                104   69 96 98 99 99 99 91 87 70     59 50 41 41 34 31 26 23 ...
                 96   67 93 98 99 99 93 82 82 65     49 40 37 38 32 30 27 32 ...
                 80   55 87 92 95 91 75 50 58 34     35 42 43 37 35 32 33 35 ...
   vertical     112   79 70 76 99 99 86 65 80 24     12 13 13 13 12 11  8  8 ...
                104   87 91 90 99 97 92 79 75 46     33 30 29 29 25 23 17 22 ...
                 96   88 92 92 94 91 86 79 76 56     39 28 27 27 25 27 19 27 ...

The cut across the short arm's foot was not the limit: at y = 140 um the vertical layers over the bank columns carried about half of
their tracks. The placer had packed the counter cache's and the ingress's logic at its 60% target into the west part of the core,
between the south macros, the short arm and the ports of the compressor streams, while the east part of the south arm, at the same
cell density, holds less connected logic. The wiring of the west part then needed more tracks than there are, and the congestion
passes moved the overflow into detours.

Five-pass probes from the same netlist and floorplan (the closure run's database after the grid), each through the global placement
stage and a global route of five passes at 15% held back, judged by the congestion report's entries and the demand map:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Congestion entries
     - Peak demand, west part
   * - as the flow stood (the closure run's placement)
     - 454
     - 99% both directions
   * - routability-driven
     - 100
     - 93% horizontal, 86% vertical
   * - junction alone capped at 45%, routability-driven
     - 9,773
     - 94% vertical in the channel and along the west edge: the logic went north into the short arm
   * - west part capped at 50% (junction and short arm, round the channel's cap)
     - 711
     - 90% vertical at the channel's foot
   * - west part capped at 45%, routability-driven
     - 45
     - 79%, at the channel's foot

The flow now places with the last (commit a64866b): four partial blockages at 45% density cover the core west of the notch's edge
and north of the south macros' halo, round the channel's own, and the global placer is routability-driven with global routing's
layers and track share. The caps go before legalization, like the channel's.

The west cap at global route
----------------------------

``make signoff`` from a clean checkout of commit a64866b (west cap, routability-driven) gave the same global placement moves as the
probe (333, 2 and 0 registers out of the channel), 0.0 ps at placement less one endpoint (-26.2 ps), and -57.6 ps and +6.9 ps after
the clock trees. Global routing then finished with 3 congestion entries against 118, but timing did not follow:

.. code-block:: text

   Global route: worst setup slack -534.9 ps, worst hold slack -157.6 ps
   final |  122 |  1000 |  96 |  5 |  70 |  +0.0% | -269.544 |  -7548.2 |  -20497.0 |  1045 | u_counter_cache.s3_hit_q$_DFFE_PP_/D

After repair_design and repair_timing, 1,045 endpoints still missed, by up to 269.5 ps, and the hold repair of 775 endpoints from
-157.6 ps (scan and ``ring_clk`` paths) had printed no progress after 47 minutes. The run was stopped there.

A probe of the same placement at four threads (the global placement stage of the probe above, then the flow's placement and clock
tree stages and 30 global-route passes without repair) read -426.3 ps and -149.5 ps. Its worst paths belong to the counter cache:
the bank write row and write data registers, the victim line and the write-out's victim beats. One runs from ``state_q[10]`` at
(96, 102) um east of the notch to the short arm's north strip at (47, 210), back to (84, 107) and up again to the west edge at
(4, 197). The counter cache's registers stood mostly east of x = 72 um in this probe (2,139 of about 2,600, against 1,172 as the
flow stood), with the ingress's in the junction.

Three further probes, each from the same grid database through the flow's placement, clock tree and 30-pass global route stages at
four threads, without repair:

.. list-table::
   :header-rows: 1

   * - Global placement
     - After the clock trees
     - Global route (setup, hold)
     - Overflow
   * - routability-driven, no cap
     - -9.2 ps, +6.4 ps
     - -573.0 ps, -138.0 ps
     - none
   * - west cap, routability-driven
     - -55.5 ps, +5.3 ps
     - -426.3 ps, -149.5 ps
     - 1 entry
   * - west cap, routability- and timing-driven
     - -9.4 ps, +2.4 ps
     - -43.7 ps, -5.4 ps
     - none
   * - no cap, routability- and timing-driven
     - -12.5 ps, +7.1 ps
     - -58.2 ps, -1.7 ps
     - none

The timing-driven placer re-weights the nets of the worst paths and buffers long nets as it spreads (``[INFO GPL-0107]
Timing-driven: repair_design delta area``). With it, the demand map's peak in the west part fell to 70% (the channel's foot), and
the junction read 15 to 45%. The counter cache's registers stood where they had without it (2,163 east of x = 72 um), so what moved
is the logic between them. The flow now places with the west cap and both modes (commits 45416bd and bb7cee5); the placer's
buffers get their supply connections before the supply check. The first timing-driven probe failed that check (17,448 supply pins
on no net) before ``global_connect`` was added.

The closure run at bb7cee5
--------------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` from a clean checkout of commit bb7cee5 with an empty build folder. The placement
stages gave the same figures as the four-thread probe, and so did global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis and floorplan
     - 92,198 cells, starting utilization 52.8%
   * - Global placement
     - 249 and then 0 registers moved out of the bank channel
   * - Placement repair
     - setup 0.0 ps at the placement estimate
   * - Clock trees
     - setup +0.2 ps, hold +3.5 ps after repair; 99,851 instances, 62.0% utilization, SLVT 5.4%, chain ends within 8.0 um,
       no register of another unit in the channel (``make check-floorplan`` and ``make slvt-share`` on its database)
   * - Global route
     - no overflow; setup -43.7 ps, hold -5.4 ps before repair (842 and 404 endpoints)
   * - Global-route repair
     - 22 slew violations (44 buffers), setup +0.0 ps, 401 hold buffers; after the incremental reroute setup -23.0 ps and hold
       -3.2 ps at the estimate

.. code-block:: text

   Global route: worst setup slack -43.7 ps, worst hold slack -5.4 ps
   final |  4 |  418 |  48 |  4 |  9 |  +0.0% |  0.047 |  -4645.3 |  0.0 |  0 | u_keystream.g_engine\[0\].u_engine.state\[65\]$_DFF_P_/D
   After repair round 1: worst setup slack -23.0 ps, worst hold slack -3.2 ps

The global-route stage took 25 minutes, against more than an hour and a half for the run of a64866b, which was stopped in its hold
repair. Detailed routing took 70 minutes at 12 threads (peak 33.8 GB) and ended its 64 passes with 3 markers, the clean run's count:

.. code-block:: text

   violation type: Metal Spacing   srcs: obstruction ... net:net11746   bbox = (64.6910, 181.1040) - (64.7520, 181.1280) on Layer M4
   violation type: Metal Spacing   srcs: obstruction ... net:net11344   bbox = (64.7510, 155.3940) - (64.7640, 155.4120) on Layer M2
   violation type: Metal Spacing   srcs: obstruction ... net:net11344   bbox = (64.7510, 184.7160) - (64.7640, 184.7340) on Layer M2

All three lie between a wire and the obstruction that starts one pitch west of the notch edge (x = 64.752 um on M4, 64.764 um on M2).
The M4 wire's edge is 0.061 um from it, more than the layer's minimum spacing of 0.024 um, but the technology's M4 spacing table
asks 0.072 um next to any shape 0.025 um wide or wider, and the router takes the obstruction, as wide as the notch, for such a
shape. The wire itself keeps one pitch from the notch edge, as the floorplan asks. Giving
the obstruction boxes the layer's minimum width as their design-rule width, or keeping wires as far from the edge as the wide-shape
spacing, is the next change; neither has been tried.

The routed repair (flow/eco.tcl) extracted the routed database and read:

.. code-block:: text

   Routed: worst setup slack -52.6 ps, TNS -677.0 ps, worst hold slack -0.2 ps, 119 slew and 0 capacitance violations

It inserted 85 buffers on 56 nets for 55 slew violations and one fanout violation, resized 58 cells for 68 setup endpoints (to
+0.051 ps) and inserted 11 hold buffers (to +5.0 ps), all at its own estimate on the extracted wires, and changed 333 nets, which
the stage then routes again with the whole design. That reroute took 57 minutes at 12 threads and ended with no marker, the three
at the notch included. Extracted again:

.. code-block:: text

   Repaired: worst setup slack -26.5 ps, TNS -173.5 ps, worst hold slack 5.7 ps, 17 slew and 0 capacitance violations

Fill (301,805 filler instances), the final database, its netlist and SPEF, and the GDS followed.

Sign-off of the closure run
---------------------------

``make signoff`` in the same clone, restarted with every stage up to date, ran the sign-off on that final database and then the
project's own checks. Its ``../shared`` lock was not present there, so the lock check was not applicable.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 428 s
   OPEN  electrical   7 of 13 items passed, 825 s
   FAIL  slack        41 of 43 items passed, 829 s
           fail setup/func/SS: -0.026523 ns (at least 0), u_ingress.queue_q[24]$_DFF_P_/QN to u_counter_cache.wbq_block[21]$_DFF_P_/D;
                22 of 29870 endpoints miss, by 0.1735 ns in all
   FAIL  routing      6 of 7 items passed, 1711 s
           fail pending/rules/Metal_Spacing/*: nothing fails under the pending row pwe:routing:rules/Metal_Spacing/*: remove the row
   SIGNOFF FAIL pwe (not signed off): 23 passed; failed: gatesim, routing, slack; open: electrical

Every other check passed: size, structure, design, bench, placement, coverage, equiv, crossings, lvs, mutants, power, grid, drc,
rtl, parasitics, corners, ir, macros, exceptions, constrained, clocks, sdc and goals. Setup read +116.8 ps at TT and +177.9 ps at
FF, hold +6.7, +9.6 and +2.3 ps at SS, TT and FF, IR drop 2.10%, power 95.4 mW at TT on the workload, 100,441 placed cells, no
router or DRC marker. The scan_out[0] row and the notch spacing row
had nothing left under them, and went from signoff/pending. The own checks on the final database: ``make check-floorplan`` passed
with utilization open (52.8% at the start, 62.2% final), ``make slvt-share`` 5.7% of 100,441 instances, ``make scan-sim`` every
chain shifted clean, ``make reset-sim`` no control output unknown after reset.

The gate-level miss (test=resets seed 7, on both netlists) was the bench's. The RTL failed the same way from a random start
(``+verilator+rand+reset+2``), and passed from zeros or ones. The bench's memory model read a wide associative-array entry in a
``?:`` whose condition tests for it, and Verilator evaluates that read first, which adds the entry with the array's default value.
Random initialization fills that default, so memory that software zero-fills read as one random constant. On seed 7 its key ID
field was 40, the key committed just before, so the counter cache rightly took it as a stored counter. The model now tests for the
entry first. Seed 1 of the same test, not in the sign-off runs, failed from every start for another reason: the reset sweep
asserted ``rst_n`` exactly on a ``clk`` edge, where the port monitor starts its count while the outputs still show the edge before.
``core_reset`` now steps off the edges before asserting. With both fixes, test=resets seeds 1 to 16 pass from zeros, ones and three
random starts.

Ten of the 17 slew misses lay on one net. Synthesis maps every constant bit to a single tie cell, and its low net ran from the
tag macros to the constant output buffers (34 loads), which no repair touches. The placement repair now gives each load a tie
cell of its own (``repair_tie_fanout``): on this run's placed database that made 33 low and 14 high tie cells, every tie net
within 10 um and 3 loads, and setup after the placement repair stayed at 0.0 ps. The other seven are register inputs up to 2%
over the limit after the reroute, and the 22 setup endpoints lost up to 26.6 ps in it. The routed repair now keeps 30 ps of
setup margin and 15% of slew and capacitance margin for the reroute that follows.

The notch markers did not come back after the reroute. Giving the notch obstruction a design-rule width was not tried: the public
source of the router that was read passes a design-rule width only for a cell's obstructions, not for the block's.

Legalization reach after global placement
-----------------------------------------

The first clean run of the fixes above stopped in global placement's legalization:

.. code-block:: text

   Moved 251 registers of other units out of the bank channel
   [INFO DPL-0035]  u_counter_cache.install_beat\[11\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Its synthesis had the same 92,198 cells and area as the run of bb7cee5, but named some equal nets differently where synthesis
buffers one net for two names, so the placement differed (251 registers moved out of the channel, against 127). A probe of the same
stage printed 107 cells that the timing-driven global placer had left inside the notch, most of them its repair buffers, some 30 um
from the nearest row. With the legalizer's reach raised from its default of 500 sites and 100 rows (27 um) to 60 um, which covers
any spot in the notch, the stage passed, with a largest move of 50.8 um. Synthesis does not repeat its net names exactly from run
to run; that is not yet found at its cause.

Rerouting only the changed nets
-------------------------------

On the closure run's repaired database every net held global-route guides, the 99,717 routed ones as well as the 333 that the
repair changed, so the router took every net for one to route. With the guides of the routed nets cleared, it accessed only the
changed nets' 3,679 pins and reported no violation at 20% of its first pass, but at 6 threads it had grown to 28.9 GB by then and
kept growing, so a memory guard stopped the probe beside another run. The stage therefore still routes the whole design.

The release run
---------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a clean checkout with an empty build folder. It started at c201b96 and stopped
in global placement's legalization (above); the checkout was brought forward and ``make signoff`` started again in the same build
folder, which reused synthesis, the floorplan and the grid, whose inputs had not changed. The commits taken in before each later
stage read its inputs changed only the bench, the pending list, the legalization reach and the routed repair, so every stage ran
on the files of 5495a82.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Result
   * - Synthesis
     - 92,198 cells, 16,844.5 um2 (sign-off counts 92,189)
   * - Placement repair
     - 33 low and 14 high tie cells, setup +0.3 ps
   * - Clock trees
     - setup +0.2 ps, hold +8.3 ps after repair
   * - Global route
     - no overflow; setup -54.3 ps and hold -17.5 ps before repair, -21.8 ps and -2.0 ps after it and its reroute
   * - Detailed route
     - 55 minutes at 12 threads (34.0 GB); 3 spacing markers at the notch obstruction
   * - Routed repair
     - routed and extracted: setup -43.1 ps (TNS -1,860 ps), hold -1.1 ps, 117 slew violations; with the 30 ps setup margin and
       15% slew margin it inserted 180 buffers, resized 1,800 cells (1,550 of them to another threshold) and changed 4,321 nets
   * - Reroute
     - 70 minutes; 3 markers at the notch obstruction; extracted: setup -58.3 ps (TNS -1,333 ps), hold +4.4 ps, 4 slew violations
   * - Threshold swap
     - 372 cells to SLVT in three passes: setup +5.1 ps, TNS 0, hold +4.4 ps, 4 slew violations

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 454 s
   OPEN  electrical   11 of 13 items passed, 642 s
           fail slew/func/SS: 4 pins over; worst _148460_/A1 0.3382 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 650 s
           fail hold/func/FF: -0.003909 ns (at least 0), cmp_meta_data[2] to u_ingress.meta_data_q[1][2]$_DFFE_PP_/D; 3 of 29866 endpoints miss
   FAIL  drc          2 of 7 items passed, 837 s
           fail rule/V1.M2.EN.2: 30009 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   FAIL  routing      5 of 22 items passed, 1906 s
           fail rules/Min_Area/M2: 19101 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL pwe (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: electrical

Setup met at every corner (+5.1 ps at SS, +144.6 ps at TT, +217.9 ps at FF in ``func``), which the threshold swap made: the flow's
own figure after the swap was the sign-off's to 0.1 ps. IR drop was 2.10% and power 95.5 mW at TT on the workload. The routing,
DRC and LVS failures had one cause. The swap needs the extracted design, so the database was written after
``extract_parasitics``, which drops the router's patches: the short M2 pads between stacked V1 and V2 (31,824 stacks, against none
in the closure run's database, written before extraction) and the minimum-area patches. The routed database is now written before
extraction, and a session of its own applies the chosen swaps to it. Hold at FF missed by 3.9 ps on three port paths that the flow
estimated at +4.4 ps, so the routed repair's hold margin rises from 5 to 12 ps. The setup margin went: it made the repair change
4,321 nets and the reroute still read -58.3 ps. The own checks and views of this run did not run: the first of them started the routed repair again, because ``make`` had
hashed the stages' inputs when it started, before the repair's commits were taken in, and found them changed. The build was
stopped there. A commit taken into a running build therefore leaves its stage's stamp stale; the next run was started with every
flow file already in place.

The release run's routed repair, again
--------------------------------------

The release run's build folder was copied up to its detailed route, and ``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in a
clean checkout of f1a4060, whose only flow changes since 5495a82 are in the routed repair: the database written before
extraction, the threshold swaps applied to it in a session of their own, no setup margin and a 12 ps hold margin. Every stage from
the routed repair on ran anew.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Result
   * - Routed repair
     - routed and extracted as before: setup -43.1 ps, hold -1.1 ps, 117 slew violations; 79 buffers on 57 nets, 137 cells resized
       (98 to another threshold), 718 hold buffers on 692 endpoints; 1,942 nets changed
   * - Reroute
     - 54 minutes at 12 threads (33.9 GB); 3 markers at the notch obstruction; extracted: setup -61.1 ps (TNS -1,883 ps), hold
       +2.8 ps, 8 slew violations
   * - Threshold swap
     - 964 cells to SLVT in three passes (888, 68 and 8): setup +5.3 ps, TNS 0, hold +2.8 ps; applied to the routed database

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 377 s
   PASS  gatesim      24 of 24 items passed, 454 s
   PASS  drc          3 of 3 items passed, 724 s
   OPEN  electrical   11 of 13 items passed, 820 s
           fail slew/func/SS: 8 pins over; worst u_ingress.store_block_q[20][22]$_DFFE_PP_/D 0.357 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 827 s
           fail hold/func/FF: -0.004093 ns (at least 0), cmp_meta_data[2] to u_ingress.meta_data_q[1][2]$_DFFE_PP_/D; 3 of 29866 endpoints miss
   OPEN  routing      5 of 7 items passed, 1938 s
   SIGNOFF FAIL pwe (not signed off): 25 passed; failed: slack; open: routing, electrical

Keeping the patches cured routing beyond the notch markers, DRC and LVS. Setup in ``func`` read +5.9 ps at SS, +142.1 ps at TT
and +206.8 ps at FF, hold +13.6 ps at SS and +7.9 ps at TT. The 12 ps hold margin doubled the hold buffers without reaching the
three FF endpoints behind ``cmp_meta_data[2]``: their capture register's clock leaf (``clkbuf_leaf_216_clk_regs``, 56 ps at FF
against about 20 ps for its neighbours) arrives 67 ps after the register that the port budget starts from, which the flow's port
constraints do not model. That miss was then listed in signoff/pending with its cause, and ``signoff run`` was repeated on the same
layout with that list. The reroute again lost the repair's setup (-61.1 ps) and the threshold swap recovered it, now with 964
cells. The project's own checks on the final database passed: ``make check-floorplan`` (utilization open, 52.8% at the start and
62.1% final; chains within 5.4 um of their ports; no register of another unit in the bank channel), ``make slvt-share`` (6.8% of
100,106 instances), ``make scan-sim`` (every chain) and ``make reset-sim`` (no control output unknown after reset).

Port reference, incremental reroute and the notch strips
--------------------------------------------------------

Three causes were found on the release run's layout and cured in the flow (commits 91c948f to eee4cd7).

**Port hold at FF.** The port budgets name as reference the register nearest the mean clock arrival, chosen when the
constraints are read (``at_mean_arrival``). The routed repair read them before its parasitics, so it chose on unloaded clock
wires. Timed on the release run's final database with sign-off's SPEF, in one session each way:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Constraints read
     - reference register for ``clk``
     - hold
     - setup
   * - before the SPEF (the flow until then)
     - ``u_counter_cache.bank_wdata[102]``
     - +2.8 ps
     - +5.3 ps
   * - after the SPEF
     - ``u_writeout.cwb_beat_q[0][2]``
     - -3.4 ps
     - +5.9 ps
   * - sign-off at FF (one corner loaded)
     - ``fill_beat_data[73]``
     - -4.1 ps
     - 

The routed repair and the global-route stage now read the constraints after the parasitics. The 12 ps hold margin, set while
the reference was wrong, goes back to 6 ps.

**The reroute.** The repair's database had been written after extraction, which drops the router's patches. Routing only the
changed nets on such a database met 1.6 million markers against the kept wires, and the stage removed every wire and routed the
whole design again. With the patches kept, the router's first pass below ended with 3,282 markers. Extraction now runs in a
session of its own (flow/eco_extract.tcl); the repair reads
its SPEF into a fresh copy of the routed database, removes only the wires of the nets it changed (and of any net that the first
route left a marker on), and the router routes those beside the kept wires. Tested on the release run's routed database:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Result
   * - Routed repair
     - routed and extracted: setup -43.1 ps (TNS -1,068 ps), hold -3.4 ps, 117 slew violations; 79 buffers on 57 nets, 110
       cells resized (82 to another threshold), 2 cloned, 76 hold buffers; 604 nets changed
   * - Incremental route
     - the first attempt stopped after about ten minutes with DRT-1231 on ``u_meta_assembly.line_tag_q[1][275]/SI``, a kept
       net; the second, with that net routed anew, on ``commit_key[49]/SE``; the third finished in 21 minutes at 12 threads
       (33.5 GB peak), no marker left, the three notch markers included
   * - Extracted
     - setup -62.6 ps (TNS -1,588 ps), hold +2.4 ps, no slew or capacitance violation
   * - Threshold swap
     - 764 cells to SLVT in three passes (686, 74, 4): setup +5.4 ps, TNS 0, hold +2.4 ps

The router stops where every access point of a pin on a kept net lies outside its worker's box (the check in
``FlexDRWorker::initNet_term_helper``). A pin_access of its own before the route computed the same 3,659 pins and did not help.
flow/eco_route.sh therefore lists the pin, routes its net anew and tries again; after four stopped attempts it routes the whole
design from its guides. Setup fell by about 60 ps between the repair's estimate and the routed result here as well, so that
loss was never the full reroute's: the changed nets route longer than their estimate, and the threshold swap recovers it.

``signoff run signoff/pwe.toml --only slack,electrical,routing`` on that database, with fill, final database and GDS written
by the flow's scripts:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 615 s
           fail pending/slew/*: nothing fails under the pending row pwe:electrical:slew/*: remove the row
   FAIL  slack        42 of 43 items passed, 617 s
           fail pending/hold/*/FF: nothing fails under the pending row pwe:slack:hold/*/FF: remove the row
   FAIL  routing      6 of 7 items passed, 867 s
           fail pending/rules/Metal_Spacing/*: nothing fails under the pending row pwe:routing:rules/Metal_Spacing/*: remove the row
   figures: wire_length_um=7.8633e+05 period_ns=0.909 setup_slack_ns=0.005357 hold_slack_ns=0.002442

Nothing failed under the three rows, so they left signoff/pending (commit 4041720).

The whole sign-off then ran on the same layout (``signoff run signoff/pwe.toml -j 4`` with the pending list of 4041720, in a
clean checkout of that commit whose build folder held only the release run's synthesized netlist and this repaired database):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 651 s
   PASS  electrical   13 of 13 items passed, 641 s
   PASS  routing      6 of 6 items passed, 1782 s
   PASS  gatesim      24 of 24 items passed, 1983 s
   PASS  drc          3 of 3 items passed, 2546 s
   PASS  mutants      2 of 2 items passed, 2632 s
   SIGNOFF PASS pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup in ``func`` +5.4 ps at SS, +129.8 ps at TT, +197.0 ps at FF; hold +7.0, +8.8 and +2.4 ps; ``shift`` setup +7.71 ns at
SS; IR drop 2.10% (14.7 mV); 95.4 mW; 99,464 placed cells; no router marker and no DRC violation. That layout is not the
release: its floorplan predates the notch strips, and its stages up to detailed routing ran on the files of 5495a82.

**Notch markers.** The keep-out band one pitch wide joined the notch's obstruction and was itself wider than the minimum width,
and M4 to M7 give a shape wider than their minimum width 0.072 um of spacing: the release run's wires ended 0.061 um (M4) and
0.013 um (M2) from it. The floorplan now obstructs each routing layer with a strip of its minimum width one pitch outside the
notch, along the west and south edges, apart from the notch's own obstruction; a wire that keeps the minimum spacing from the
strip stands at least a pitch plus that spacing (0.072 um or more) from the notch, and the gap is too narrow for a wire.
``make check-floorplan`` checks the notch and both strips on every routing layer, and fails on tests/cases/missing_strip.tcl,
which removes M4's west strip. This needs a new floorplan, so only the release run below tests it.

The second release run
----------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a clean checkout of eee4cd7 with an empty build folder; the commit that took
the three rows out of signoff/pending (4041720, no flow input changed) was pulled into the checkout during global placement.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Result
   * - Synthesis, floorplan
     - 92,198 cells; starting utilization 52.8%; the notch strips in place
   * - Clock trees
     - setup -234.9 ps after the tree, -20.8 ps after repair; hold +8.3 ps
   * - Global route
     - setup -56.2 ps and hold -2.0 ps before repair, -19.3 ps and -3.5 ps after it and its reroute
   * - Detailed route
     - 47 minutes at 12 threads (34.5 GB); 3 markers, all on one M4 wire of net12866 that ends 0.013 um from the M4 strip
       (x = 64.739 um, y = 163.15 um): spacing to the strip and end-of-line spacing, and 0.061 um to the notch itself
   * - Routed repair
     - routed and extracted: setup -37.5 ps (TNS -2,125 ps), hold -2.6 ps, 146 slew violations; 118 buffers on 80 nets, 152 cells
       resized (115 to another threshold), 106 hold buffers; 807 nets changed, net12866 among them
   * - Incremental route
     - attempts 1 and 2 stopped with DRT-1231 on ``round_keys[712]/SE`` and ``axi_awaddr[7]/SE``; the third finished in 16
       minutes (33.4 GB), no marker left
   * - Extracted, swapped
     - setup -68.4 ps (TNS -2,228 ps), hold +1.8 ps, 5 slew violations; 696 cells to SLVT in two passes left setup at -31.5 ps
       (TNS -847 ps) and 2 pins 1.2% over the slew limit

The strips did not stop the router from ending a wire within spacing of them on M4; the routed repair reroutes that net, and
the markers went. All 49 endpoints that still missed were ``u_counter_cache.s3_counter_q`` and ``s3_hit_q``, from the tag
``u_tag1``, on paths whose cells were all SLVT already. The clock-tree stage had hung ``u_tag1`` and ``u_bank3`` on one leaf:
its driver was reached at 423 ps at SS, the leaves around it at 372 to 398 ps, and the tag's clock pin at 440.6 ps against
329.8 ps at the capture registers. The routed repair now moves each SRAM on a shared leaf to the free leaf reached first within
15 um of its clock pin (commit e2d92ea): timed on this run's routed database, ``u_tag1`` is then clocked at 381.2 ps and
``u_bank3`` at 378.5 ps. The repair's slew and capacitance margin rose from 5% to 10% for the two slew pins. That commit
changes only the routed repair, so the sign-off of this layout was stopped, the commit pulled into the same checkout, and
``make signoff`` run again there: it restarted from the routed repair.

The second release run, after its SRAM clock fix
------------------------------------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` again in the same checkout, now at e2d92ea: every stage from the routed repair on
ran anew (the build's stamps hold the content of each stage's inputs).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Result
   * - Routed repair
     - ``u_bank3`` moved to ``clknet_leaf_266_clk_regs`` (driver reached at 366.4 ps) and ``u_tag1`` to
       ``clknet_leaf_257_clk_regs`` (368.7 ps); 169 buffers on 112 nets, 118 cells resized (99 to another threshold), 99 hold
       buffers; 803 nets changed
   * - Incremental route
     - attempts 1 and 2 stopped with DRT-1231 on the same two scan-enable pins as before; the third finished in 15 minutes
       (33.7 GB), no marker left
   * - Extracted, swapped
     - setup -68.6 ps (TNS -1,110 ps), hold +3.0 ps, 1 slew violation; 680 cells to SLVT in two passes: setup +5.2 ps, TNS 0,
       hold +3.0 ps, no slew or capacitance violation

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 386 s
   PASS  slack        42 of 42 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  drc          3 of 3 items passed, 760 s
   PASS  ir           2 of 2 items passed, 872 s
   FAIL  clocks       13 of 16 items passed, 953 s
           fail port_skew/func/SS/clk: 0.051921 ns (at most 0.04545), u_counter_cache.bank_wdata[77]$_DFFE_PP_/CLK at 0.3782, mean 0.3263; 15 of 942 port registers over
           fail port_skew/func/TT/clk: 0.050234 ns (at most 0.04545), u_counter_cache.bank_wdata[77]$_DFFE_PP_/CLK at 0.3012, mean 0.251; 15 of 942 port registers over
           fail port_skew/func/FF/clk: 0.048644 ns (at most 0.04545), u_counter_cache.bank_wdata[77]$_DFFE_PP_/CLK at 0.2566, mean 0.208; 15 of 942 port registers over
   PASS  routing      6 of 6 items passed, 1077 s
   SIGNOFF FAIL pwe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup in ``func`` +5.2 ps at SS, +126.8 ps at TT, +183.7 ps at FF, ``shift`` +7.77 ns; hold +11.4, +10.7 and +3.0 ps; no slew or
capacitance violation (worst slew 317 ps at FF); no router marker, no DRC violation; IR drop VDD 2.05% (14.3 mV), VSS 2.09%
(14.7 mV); 95.7 mW at TT; 100,729 placed cells. The one failure is the skew of port registers: ``bank_wdata[77]`` is clocked from
``clknet_leaf_252_clk_regs``, not from either leaf that the SRAM move loaded, so the miss comes from this run's clock tree, whose
counter-cache leaves in the short arm are reached 40 to 100 ps after the mean (the previous release run's tree kept every port
register within 40.5 ps). It was listed in signoff/pending with its cause (commit 018164e) and ``signoff run`` repeated on the
same layout with that list (below). The project's own checks on this final database passed: ``make check-floorplan``
(utilization open, 52.8% at the start and 62.5% final; chains within 11.6 um of their ports; no register of another unit in the
bank channel; every routing layer's notch strips in place), ``make slvt-share`` (7.8% of 100,729 instances), ``make scan-sim``
(all 16 chains) and ``make reset-sim`` (four reset sequences from the unknown state, none failed).

``signoff run signoff/pwe.toml --record -j 8`` on the same layout with the pending list of 018164e:

.. code-block:: text

   OPEN  clocks       13 of 16 items passed, 1123 s
           fail port_skew/func/SS/clk: 0.051921 ns (at most 0.04545), u_counter_cache.bank_wdata[77]$_DFFE_PP_/CLK at 0.3782, mean 0.3263; 15 of 942 port registers over [open: ...]
   PASS  routing      6 of 6 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1270 s
   SIGNOFF OPEN pwe (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv.
