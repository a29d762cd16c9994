Placement of the full RTL
=========================

These runs placed the full RTL with three engines, scan flops and clock gates, and were timed in ``func`` at the slow
corner with the 5% derates, the 10% SRAM derate and 27 ps of uncertainty, on placement parasitics and ideal clocks. The
hold figure is therefore before the clock tree and before any hold repair. The RTL moved between the runs, because the
units were still landing.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - Utilization
     - WNS
     - TNS
     - SLVT
   * - 1, ABC at 909 ps
     - 88,779
     - 91,608
     - 51.5%
     - -157 ps
     - -525 ns
     - 12.8%
   * - 2, ABC buffers removed before placement
     - 88,779
     - 86,259
     - 49.8%
     - -342 ps
     - -1,850 ns
     - 6.1%
   * - 3, ABC at 744 ps, newer RTL
     - 88,572
     - 91,370
     - 51.4%
     - -380 ps
     - -1,469 ns
     - 10.4%
   * - 4, repair repeated while it gains, newer RTL
     - 78,843
     - 81,895
     - 50.5%
     - -178 ps
     - -112 ns
     - 15.4%
   * - 5, RTL with the deep paths cut
     - 79,232
     - 81,790
     - 51.6%
     - 0 ps (+0.2 ps)
     - 0
     - 11.9%
   * - 6, every unit's timing rework committed
     - 79,791
     - 82,402
     - 51.6%
     - 0 ps (+0.3 ps)
     - 0
     - 12.1%

The outline of runs 1 to 3 came out at 198.72 x 238.68 um with the notch from x = 65.88 um and y = 119.88 um, and the
starting utilization at 46.1% of 23,935 um2 of free area. Run 5 came out at 193.32 x 232.20 um, notch from x = 64.80 um and
y = 116.64 um, at 45.9% of 22,342 um2 before the scan swap.

Run 1 repaired setup from -964 ps to -157 ps:

.. code-block:: text

   Iter | ... |    WNS    |   StTNS   |    EnTNS    | Viol | Worst
      0*| ... |  -963.834 | -355478.1 | -3116683.2 | 7595 | u_ingress.store_count_q\[48\]\[0\]$_SDFFCE_PN1P_/D
   final| ... |  -156.971 |  -65664.9 |  -531955.4 | 5154 | u_ingress.store_block_q\[55\]\[11\]$_DFFE_PP_/D

Its worst paths run from ``u_counter_cache.missing`` through about 30 levels into the writeback queue entries
``u_ingress.store_block_q``. Close behind come the resolved-queue read pointer ``u_ingress.resolved_read_q`` into
``u_keystream.current_block``, on which ABC had strung 20 buffers in series, the write-out queue pointers into the AXI
address registers, and the synchronized core reset into ``fence_ack``, which crosses the whole reset tree before its
output gate. Unit pairs with endpoints below -100 ps after repair were counter cache to ingress (2,485 endpoints), ingress
to write-out, keystream internal, metadata internal and write-out to the ports.

Run 2 removed the synthesis buffers before placement, so that repair would build trees in place of the series strings.
The repaired result was 185 ps worse, because repair then buffers every large net for fanout alone, critical ones
included, so the flow keeps the synthesis buffers. Run 3 gave ABC the logic budget of the period (909 ps less clock to
output, setup and uncertainty, under the derate) in place of the full period. The netlist barely changed, and its worst path
is now ``meta_req_valid`` through the open-line compare into ``meta_dropped``, from the newer RTL.

Run 3 also showed that one repair_timing call stops early. A second call on the same database took the worst slack from
-380 ps to -285 ps and TNS from -1,469 ns to -893 ns, so the flow now calls it again while setup fails and the last call
gained 10 ps or more. Run 4, on newer RTL, went -192, -183, -177 ps over three calls. Its worst path ran from
``u_counter_cache.work_set_q`` into the address of a tag macro, and the outline of that netlist was set by the bank block,
which left only 44.6% utilization. The floorplan now fits the height alone to 46% when the bank block sets the width.

Run 5 placed the RTL after the units had cut the deep paths above (the working tree at commit 0ed0522, with unit edits that
were not yet committed). Repair took setup from -294 ps at 1,808 endpoints to a worst slack of +0.2 ps in one call:

.. code-block:: text

   [INFO RSZ-0094] Found 1808 endpoints with setup violations.
   Repair round 1: worst setup slack 0.1 ps
   REPORT func setup_worst_slack_ps 0.2
   REPORT func hold_worst_slack_ps -2.2
   REPORT func cells 81790
   REPORT func utilization_pct 51.6
   REPORT func slvt_pct 11.9

Its worst setup path runs from ``u_ingress.queue_q`` into ``u_counter_cache.wbq_block``, and its worst hold path, before
any tree or hold repair, from ``u_meta_assembly.merge_slot_q`` into the metadata SRAM. check_floorplan and slvt_share
pass on it. The picture ``pwe_place.png`` is this run, written by ``make flow-picture`` (flow/picture.tcl and
flow/picture.py), with cells coloured by unit, macros in red and the notch in blue. It shows the ingress queue in the bank
channel and the counter cache's own flops above and below the bank block, so the channel does not yet hold the hit logic
alone. An inclusive region for the ingress flops south of the arm stopped the global placer (GPL-0301), and no other
placement guide has been tried.

Routing overflow and DRC were not measured at this stage, and the figures are from ideal clocks with placement
parasitics.

Run 6 is the first placement of committed RTL with every unit's rework in it (commit 8846b2b, ``make place`` from the
synthesis stage, 10 minutes at 8 threads). Repair took setup from -455 ps at 1,325 endpoints to a worst slack of +0.16 ps in
one call:

.. code-block:: text

   [INFO RSZ-0094] Found 1325 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -455.478 |   -23383.8 |  -115179.6 |   1325 | u_counter_cache.wbq_block\[30\]
    final |      14 |    1804 |       96 |      0 |    44 |    +0.1% |    0.160 |    -2366.0 |        0.0 |      0 | u_keystream.g_engine\[1\].u_engine.state\[105\]
   REPORT func setup_worst_slack_ps 0.3
   REPORT func hold_worst_slack_ps -3.7
   REPORT func cells 82402

The die is 194.40 x 233.28 um with the notch from x = 64.80 um and y = 116.64 um, at 45.9% starting utilization, counted before the scan swap, of
22,535 um2 of free area. ``make check-floorplan`` passes on the placed database, and the picture ``pwe_place.png`` is now
this run. The bank channel still holds part of the ingress queue, as in run 5.

