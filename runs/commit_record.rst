Layout of the commit-record mend
================================

Two runs of ``make signoff`` from clean checkouts (8 flow threads, sign-off at ``-j 12``) laid out main after the gated-row work. The
first, of 2593192, was a rehearsal of the flow on the netlist before the mend. The second, of 3b4e9ad, carries the commit-record
mend of the configuration transfer and the fill registers sized from ``ENGINES`` (at two engines the same logic as before). Its
final database missed setup by 15.7 ps and the slew limit on six pins, and a closing stage on its repaired database (ba07196) gave
the layout that the README reports, signed off with SIGNOFF PASS.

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

The run started from an empty build folder at 02:59 and wrote the GDS at 06:53. Its stages, each with the flow's own figures (setup
at SS, hold at FF):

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
       and 13.1 ps at FF. Leaf slew 75.3 ps at SS (under the 80 ps target). The repair resized 27 cells, inserted 31 hold buffers and
       split three tag output wires. After the incremental route of the 147 changed nets (no marker left, no DRT-1231 stop) it read
       -35.2 ps (TNS -371.4 ps), hold +6.0 ps and 6 slew pins, and after 282 threshold swaps -15.7 ps (TNS -29.1 ps), hold +3.7 ps
       and 6 slew pins

The sign-off of that final database was stopped with the session after 14 of its groups. Two had failed, with the same figures as
the flow's last estimate:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 632 s
           fail slew/func/SS: 6 pins over; worst _112349_/A1 0.3328 ns (at most 0.32), _067626_/B 0.3328 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 644 s
           fail setup/func/SS: -0.015721 ns (at least 0), u_ingress.queue_q[25]$_DFF_P_/QN to look_block[10]$_DFF_P_/D; 4 of 30360 endpoints miss, by 0.02913 ns in all

The remaining groups, run on the same database with ``--only`` in an output folder of their own, passed (power 76.4 mW, IR drop 2.08%,
gatesim 24 of 24, DRC 3 of 3).

Closing stage
-------------

The six slew pins are the loads of the ``scan_mode`` port, which drove them unbuffered 220 um away over 34 fF of wire.
Placement's ``buffer_ports`` skips an input that the flow's constraints hold by case analysis, and the slew repairs do not see such
a net. The four setup misses (``look_block[10]``, ``[14]``, ``[18]`` and ``[8]``) all run through one fanout buffer, a BUFx4f with
24 loads on 49 fF and 108 ps of output slew at SS, behind cells that were SLVT already, so a threshold swap could not mend them.

``make eco-close`` (flow/eco_close.tcl, ba07196) starts from the repaired and swapped database with its extracted wires. It puts an
SLVT buffer at each input port whose net reaches more than a single buffer (``scan_en`` and ``scan_mode``), and sizes each buffer
on a path within 5 ps of missing whose output slew at SS is over 50 ps to the drive that brings it to 50 ps (14 buffers, the fanout
buffer to a BUFx12f). The other cells are locked through legalization (16 cells moved, at most 1.8 um). The 25 changed nets were
routed again by the routed repair's script in 36 minutes of detailed routing, with no marker and no DRT-1231 stop, and its Vt swap
found nothing left to swap.

.. code-block:: text

   Swapped: worst setup slack -15.7 ps, TNS -29.1 ps, worst hold slack 3.7 ps, 6 slew and 0 capacitance violations
   Buffered 2 input ports
   Sized 14 buffers
   Closed: worst setup slack 6.1 ps, TNS 0.0 ps, worst hold slack 3.7 ps, 0 slew and 0 capacitance violations
   Rerouting 25 changed nets
   No router marker left
   Repaired: worst setup slack 6.5 ps, TNS 0.0 ps, worst hold slack 3.7 ps, 0 slew and 0 capacitance violations

Sign-off of ba07196
-------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` of ba07196 ran in the build folder of the run of 3b4e9ad, to which ``make eco-close``
had added the closing stage. Every stage's inputs up to the closing stage had the same content as in the run of 3b4e9ad, so make
took those stages from it and ran fill, the final database, the GDS, the sign-off, the project's checks and the views. It ended with
SIGNOFF PASS, 27 passed (the lock, frozen, antenna, rebuilt, levels, faults and record checks not applicable), and every project
check passed. The lock check needs the specification's lock, which the checkout that ran it did not have beside it, and was run
on its own in the main checkout (``--only lock``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Final database of 3b4e9ad
     - After the closing stage (ba07196)
   * - Setup, ``func`` at SS
     - -15.7 ps, TNS -29.1 ps (4 endpoints)
     - +6.5 ps
   * - Hold, ``func`` at FF
     - +3.7 ps
     - +3.7 ps
   * - Slew pins over the limit at SS
     - 6 (0.333 ns against 0.32)
     - 0 (worst 0.285 ns)
   * - Sign-off
     - FAIL: electrical, slack
     - SIGNOFF PASS, 27 passed

A from-scratch ``make signoff`` of main, from synthesis to the sign-off in one build folder, has not finished yet, so the claim that
the committed files rebuild this layout rests on the stage hashes and on the earlier runs' repeatability on this machine.

Counter prefetch of the metadata lines at four engines
------------------------------------------------------

``make bench-engines4`` on the RTL of ba07196 measured 3.158 cycles per sector on the one-sector-per-block surface, 12.6 against the
limit of 12, with three fill registers. A probe in a copy of the counter cache at four engines counted 17 counter misses of metadata
blocks in the 8,084 measured cycles, which held the pipeline in ``MISS`` and ``WAIT_FILL`` for 876 cycles. The prefetcher walks only
the writeback queue, and a metadata line's block never stands in it, so those misses were never fetched ahead. A fourth fill register
alone had given 3.163.

At three and four engines the metadata assembly now gives the counter cache the block of each new line on its request lines while no
request is offered, and the prefetcher takes it ahead of the queue. With the hint and three fill registers the surface ran at 3.049,
because the metadata line's fill held a register that the data lines needed, so the package adds one register at three and four
engines. At two engines ``META_PREFETCH`` is 0 and synthesis wrote a netlist byte-identical to the one before the change.

.. list-table::
   :header-rows: 1

   * - Build, one sector per block
     - Before
     - Hint, three registers
     - Hint, four registers
   * - two engines
     - 5.832 (11.7)
     -
     - 5.832 (11.7), unchanged
   * - three engines
     - 3.970 (11.9)
     -
     - 3.729 (11.2)
   * - four engines
     - 3.158 (12.6)
     - 3.049 (12.2)
     - 2.848 (11.4)

Figures are cycles per sector, times engines in parentheses. In the final four-engine run the 17 metadata misses spend 67 cycles
in ``MISS`` and ``WAIT_FILL`` and the 256 data misses 308, of 7,291 measured cycles. The incompressible surfaces stayed at 3.680 and
2.764, and the hit latency at 5. The hint comes about 48 cycles ahead on this surface, short of the 52-cycle fill, which is the
remaining wait. The Murphi models and the read-limit proof were not run on the three- and four-engine builds, which rest on the
bench.

Sign-off of 1005713
-------------------

The metadata prefetch changed the RTL after the sign-off of ba07196, but at two engines synthesis of 1005713 wrote the same netlist,
byte for byte, as a synthesis of ba07196's RTL. The sign-off was therefore run again on the final database of ba07196 with the RTL
of 1005713, first in the build checkout (``signoff run signoff/pwe.toml -j 7 --record``: SIGNOFF PASS, 27 passed, the recorded
figures unchanged) and then with ``--release`` in a checkout beside the specification's lock, each in an output folder of its own:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 2311 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pwe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The equivalence group compares the RTL with the layout's netlist, so it holds the layout to the new RTL. Coverage (98.8% of lines,
98.3% of branches) and mutants (29 of 30, 20 of 20 in control, survivor 22) gave the same figures as at ba07196. The project's own
checks on the layout were not run again, since the layout did not change.

From-scratch run of 9e88167
---------------------------

A ``make signoff`` of 9e88167 in an empty build folder, whose synthesis wrote the same netlist as that of 1005713, reached global route
with the figures of the run of 3b4e9ad (-61.5 ps before repair and -24.5 ps after, hold +4.2 ps). Its detailed route was killed by
the kernel at 90% of the first iteration, with 27.5 GB in use, while the release sign-off of 1005713 ran beside it:

.. code-block:: text

   Out of memory: Killed process (openroad.bin) total-vm:29317540kB, anon-rss:28457496kB

A detailed route must have the machine's memory to itself. The run was started again from detailed routing. Its detailed route left
1 violation, like that of 3b4e9ad, but the routed database differs from that run's, and the routed repair read:

.. code-block:: text

   Routed: worst setup slack -41.4 ps, TNS -92.8 ps, worst hold slack 0.2 ps, 8 slew and 0 capacitance violations
   Rerouting 128 changed nets

against -44.6 ps, TNS -157.5 ps, +0.3 ps and 12 slew pins in the run of 3b4e9ad. The run was still in the routed repair's incremental
route when this record was written, so whether the closing stage closes it, and its sign-off, are not known.
