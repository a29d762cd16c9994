Placement: test controls and the global placer
==============================================

The first placement ran on an early netlist of 83,232 cells, with stand-in units for the counter cache and the SRAM
wrappers, and with ``scan_en`` and ``scan_mode`` timed as inputs of ``clk`` in the flow constraints. Repair stopped far from
the period:

.. code-block:: text

   Iter | ... |    WNS    |   StTNS    |   EnTNS     | Viol  | Worst
      0*| ... | -2732.649 |  -33978.6  | -13966986.0 | 14994 | fill_beat_data\[88\]$_DFFE_PP_/SE
   final| ... | -1186.676 |  -32000.2  |  -4557230.0 | 13870 | ring_out_valid

Two causes were found in the paths. ``scan_mode`` reaches ``ring_out_valid`` through the ring reset bypass, so a port of
``clk`` met an output of ``ring_clk`` under the crossing bound of 909 ps less the 1600 ps output delay, a requirement no
layout can meet. And repair had strung up to 25 BUFx16f in series on ``scan_en``, which fans out to 11,360 SE pins, taking
1.3 ns. The flow constraints now hold ``scan_mode`` at 0 (its bypass exists in shift alone, at 10 ns), time ``scan_en`` as a
``clk`` input without a hold check, and set a fanout limit of 24 so that large nets are split into trees.

The timing-driven global placer took 15 minutes of the 19 minute stage, most of it in its own rebuffering. A second trial was
stopped after 13 minutes in its first timing iteration, while the plain placer took 38 s on the same database. The flow now
places without timing weights and leaves timing to repair after legalization, which keeps the flow through global placement
within a few minutes.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Time
   * - timing-driven and routability-driven
     - about 15 min
   * - timing-driven
     - over 13 min, stopped
   * - plain
     - 38 s

The stand-in units make the slack figures of these runs meaningless for the design. They decided only the constraints and
the placer settings.
