Area recovery
=============

Release 1.0 misses the starting utilization of 46% on the fixed outline. This record holds the area of the design by unit and the
runs made towards the recovery. Each attempt is to be measured in the same table and judged at placement and global route.

Starting utilization on the netlist that placement starts from
--------------------------------------------------------------

Release 1.0's floorplan stage recorded the start on the synthesized netlist, before the scan swap of global placement turns every
DFFHQN (0.292 um2) into its SDFH twin (0.365 um2). The floorplan stage now adds the swap's area to its record, and global placement
checks the record against its own netlist after the swap. ``make floorplan`` and ``make ci-flow`` on release 1.0's netlist gave:

.. code-block:: text

   Scan swap: 14638 flops, 1067.1 um2 more, 12945.4 um2 at the start of placement
   Free area 22477 um2, starting utilization 57.6% after the scan swap (52.8% before it)
   Placement starts from 12945.4 um2 of cells, 57.6% of the 22476.8 um2 free area

The global placement written by that run is byte-identical to the release 1.0 run's, since the stage only reads and prints more.
Reaching 46% therefore needs 10,340 um2 at the start, a cut of about 2,600 um2 (20%).

``make check-floorplan`` was run three times on release 1.0's global placement:

.. list-table::
   :header-rows: 1

   * - Record and pending list
     - Result
   * - New record, signoff/pending with its ``utilization`` row
     - passed, ``OPEN starting utilization is 57.6%, not 46%``
   * - New record, an empty pending list (``CHECK_PENDING``)
     - 1 failure, ``FAIL starting utilization is 57.6%, not 46%``
   * - Release 1.0's record, which has no scan swap area
     - 4 failures, starting with ``FAIL the floorplan record has no scan_swap_area_um2``

The last case is kept in ``make check-floorplan-negative``, which CI runs. The pending row now gives 57.6%.

Area by unit at synthesis
-------------------------

``make area-table`` maps the RTL with the hierarchy kept (scripts/area_by_unit.tcl), with the flow's slow corner, flop mapping,
ABC delay target and cell bars, and scripts/area_by_unit.py sums it per unit. The hierarchical mapping gives 12,050 um2 against the
flat flow's 11,878 um2, because each side of a cross-unit path gets the whole ABC target, so the table is for comparing units and
attempts, not for the utilization itself. Flop bits are counted on the generic netlist before the flops are mapped, and an enabled
bit is one with a load enable, which the kit maps to a flop with a hold select in front of it. Release 1.0's RTL (3732563) gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share
     - Flop bits
     - Enabled bits
   * - u_keystream
     - 26,884
     - 3,210.3
     - 26.6%
     - 2,669
     - 374
   * - u_ingress
     - 23,130
     - 2,928.1
     - 24.3%
     - 3,784
     - 3,613
   * - u_counter_cache
     - 16,954
     - 2,143.3
     - 17.8%
     - 2,852
     - 2,468
   * - u_writeout
     - 14,543
     - 1,941.1
     - 16.1%
     - 2,626
     - 2,065
   * - u_meta_assembly
     - 8,139
     - 1,152.0
     - 9.6%
     - 1,634
     - 1,622
   * - u_config_sync
     - 1,996
     - 268.2
     - 2.2%
     - 454
     - 442
   * - u_control
     - 1,486
     - 193.8
     - 1.6%
     - 336
     - 311
   * - u_ring_node
     - 1,509
     - 186.4
     - 1.5%
     - 266
     - 229
   * - u_sector_buffer
     - 169
     - 21.1
     - 0.2%
     - 25
     - 25
   * - top level and the four reset synchronizers
     - 36
     - 5.9
     - 0.0%
     - 8
     - 0
   * - Total
     - 94,846
     - 12,050.2
     - 100%
     - 14,654
     - 11,149

The macros are left out. The count of flop bits is 30 below the 14,684 that an elaboration of the RTL gives, and the count of enabled
bits 700 below its 11,849, because Yosys merges and simplifies some enables before this count. The ingress, the counter cache, the
write-out and the metadata assembly hold 9,768 of the 11,149 enabled bits, so clock gating by row would act there first.

Repeatability between machines
------------------------------

A clean run of release 1.0's design on a second machine differed from the release run from the clock-tree stage on (README, "What is
closed and what is open"). The clock-tree stage was run again on this machine from the release 1.0 run's placed database, each time in
a folder of its own, with the C library's routines for some processor features turned off through ``GLIBC_TUNABLES``, on fewer cores,
and from another checkout:

.. list-table::
   :header-rows: 1

   * - Run
     - After repair
     - Database
   * - ``glibc.cpu.hwcaps=-AVX512F,-AVX512VL,-AVX512BW,-AVX512DQ,-AVX512CD``
     - setup 0.0 ps, hold +9.0 ps
     - byte-identical to the release run's
   * - ``glibc.cpu.hwcaps=-AVX2,-FMA``
     - setup 0.0 ps, hold +9.0 ps
     - byte-identical
   * - ``taskset -c 0-3`` (four visible cores, eight threads)
     - setup 0.0 ps, hold +9.0 ps
     - byte-identical
   * - Another checkout path, ``env -i`` with an empty home folder and another user name, cores 4 to 14
     - setup 0.0 ps, hold +9.0 ps
     - byte-identical

So the math library's processor-specific code, the visible core count, the checkout path and the environment do not explain the
difference, and its cause is still open. The stage before it was not run on the second machine's files, so whether its placed
database matched the release run's byte for byte is not known.

Not yet run
-----------

No attempt has been made yet: clock gating by row, fractional-drive cells by endpoint slack and storage sized to its need are still
to come, and so are the flow changes for the second machine's miss (rerouting every net with a marker, the notch keep-away at a wide
obstruction's spacing, room under the port skew after the clock trees).
