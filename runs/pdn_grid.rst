Power grid: rails under the M8 straps
=====================================

The first grid joined the M1 and M2 rails to M9 through via stacks, with M8 straps of 1.6 um at a 12 um pitch crossing M9.
It was built on the floorplan of an early netlist (83,232 cells, with stand-in units for the counter cache and the SRAM
wrappers), and pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 48.8610) - (192.2400, 57.2490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the rails, so every rail under an M8 strap of the other net lost its stack to M9 along its whole
length. The rails now climb through narrow M5 straps (0.12 um at a 5.4 um pitch) that cross every rail, and M5 climbs to M8,
which crosses M9. That run then left the two 6 um tag macros unconnected, because their M5 straps met no M8 strap at the
12 um pitch:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_counter_cache.u_tag0.u_ram/VDD at location (32.940um, 121.776um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The mesh went to 1.2 um straps at a 6 um pitch on both M8 and M9, which puts a strap of each net over every tag. The last
failure was the row under the notch edge, whose top rail lay on the edge and was trimmed by the notch obstruction
(PSM-0039 on six tap cells of row 427). The floorplan now cuts that row out of the notch too.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - M1/M2 rails, M2 to M9 stacks, M8 and M9 at 12 um
     - PDN-0179, rails under M8 unconnected
   * - M5 straps added, M8 and M9 at 12 um
     - PSM-0069, both tags unconnected
   * - M8 and M9 at 6 um
     - PSM-0069, six taps under the notch edge
   * - row under the notch edge cut
     - PSM-0040, all shapes connected on VDD and VSS

Static drop was not analysed in these runs, and the via stacks have not been through the DRC deck.
