Counter banking
===============

The counter cache holds 128 lines of eight 56-bit counters, two ways of 64 sets. Each counter is stored as a 64-bit word
``{key_id[7:0], counter[55:0]}``, so the counter data is 1,024 words (64 Kibit). The baseline kept it in two 256x128 macros, one for
each way, with two counters in each 128-bit row. The 256x128 SRAM is not in the memory release, so the build removes it from the macro
list and the counter data now sits in four 256x64 banks.

SRAM timing in this note rests on the kit's typical-only SRAM views under a 10% derate, so every slack that involves an SRAM pin is an
estimate.

Banks and rows
--------------

For a sector address ``A`` the set is ``A[14:9]`` and the counter index is ``c = A[8:6]``. Counter ``c`` of way ``w`` is in bank
``{w, c[0]}`` at row ``{set, c[2:1]}``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Way
     - ``c[0]``
     - Place in the short arm (um)
     - Orientation
   * - 0
     - ``u_counter_cache.u_bank0``
     - 0
     - 0
     - 6.72, 118.66
     - MY
   * - 1
     - ``u_counter_cache.u_bank1``
     - 0
     - 1
     - 6.72, 164.64
     - MY
   * - 2
     - ``u_counter_cache.u_bank2``
     - 1
     - 0
     - 42.44, 118.66
     - R0
   * - 3
     - ``u_counter_cache.u_bank3``
     - 1
     - 1
     - 42.44, 164.64
     - R0

The way is a bank bit because a lookup must read both ways' candidate counters in the same cycle, and a single-port macro gives one
word a cycle. A way holds 512 counters and a 256x64 macro 256 words, so each way needs two banks and one more address bit chooses
between them. That bit is ``c[0]`` because a counter line moves over AXI as four beats of two words (``2b`` and ``2b+1``). A fill
beat is then written to both banks of its way in one cycle at row ``{set, b}``, and a victim is read out the same way, so a line
takes four cycles in either direction. A lookup reads two of the four banks (one in each way, both with the request's ``c[0]``), so a
write to the other pair never delays it.

Bank mux in the hit schedule
----------------------------

Edge 0 is the edge that accepts the sector.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 0
     - Sector captured in the ingress register
   * - 1
     - Both tag macros and the two candidate banks read
   * - 2
     - Bank mux, tag compare and way select registered (``s3_counter_q``), with both ways' group carries (``s3_carry_q``)
   * - 3
     - 56-bit increment registered as the result, and loaded into the bank's write register
   * - 4
     - Bank written from its write register, and the counter in the engine dispatch register

The bank mux sits in the cycle that ends at edge 2, right behind the SRAM outputs. ``c[0]`` picks bank 0 or 1 for way 0 and bank 2 or 3
for way 1, and the tag compare then picks the way. The increment is split into 8-bit groups whose carries are found for both ways in the
same cycle and registered, so the tag compare feeds no 56-bit carry chain. The result register of edge 3 and the write register load
the same value. The hit latency stays at five cycles.

Bank channel
------------

The four banks form a 2 x 2 block in the short arm. Way 0's column is mirrored so that its pins face east, way 1's stands as drawn with
its pins west, and both face a 19 um channel (x from 23.44 to 42.44 um). The channel holds the tag compare, the bank mux, the increment
and the write registers. Both tag macros stand at its north end (y from 190.66 to 206.64 um), so the channel's south mouth is open on
every layer for the wires to the south arm. A 256x64 macro is 16.72 x 42.0 um with every pin on one 42 um edge on M4.

Bank write data
---------------

In the clean run's sign-off (run record *Clock trees and routing*, section "Second full run", commit 117cef4), setup in ``func`` at SS missed by 197.4 ps
on 334 endpoints, with a TNS of -11.83 ns. 197 of those endpoints are the banks' write-data pins. The worst ones are ``wd_in`` of
banks 1 and 3, the north row, reached from the key ID register (``key_id[7]``) through the increment. Global routing takes these
nets round the crowded short arm, and each repair's reroute moves them again.

Two cures keep the five-cycle hit. The first increments both candidate counters before the way select, so that edge 2 registers the
new counter and the bank write at edge 3 comes straight from a register. The second puts a write register beside each bank and writes
the bank at edge 4. The second was chosen. In the same sign-off the edge-2 paths into the counter and carry registers already missed,
both from ``c[0]`` in the request register (``s2_request_q[6]``) through the bank mux, so the first cure would have added logic to
a cycle that had no room. The sign-off's path table (endpoint, then startpoint) reads:

.. code-block:: text

   slack  max  setup  0  -0.057869  u_counter_cache.s3_carry_q[1][5]$_DFFE_PP_/D  u_counter_cache.s2_request_q[6]$_DFF_P_/QN
   slack  max  setup  0  -0.010653  u_counter_cache.s3_counter_q[41]$_DFFE_PP_/D  u_counter_cache.s2_request_q[6]$_DFF_P_/QN
   slack  max  setup  0  -0.197361  u_counter_cache.u_bank3.u_macro/wd_in[39]  key_id[7]$_SDFFE_PN0P_/QN

Each bank now has a write register (enable, 8-bit row and 64-bit data) that stage 3 loads at edge 3, and fill beats go through the
same registers. The bank is written from it at edge 4, so every write-data pin is driven by a flop beside the macro. The write
landing one edge later changes these rules:

* A request whose block is at edge 2, 3 or 4 waits at the read until the write has landed. The read-after-write wait moves from
  edge 3 to edge 4.
* A read of a bank whose write register is full waits one cycle.
* A victim read-out waits until its banks' write registers are empty.
* The tag and valid bit of a fill are written at the edge where the last fill row lands.

The pipeline model lands the write at edge 4 as well, with the same-block wait over edges 2 to 4, and passes: 13,894,161 states in
322 s for safety (``make model``, doc/model.rst).

Alternatives
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Alternative
     - Why it lost
   * - Two 256x128 macros, as in the baseline
     - The 256x128 SRAM is not in the memory release.
   * - Increment both candidates before the way select
     - The edge-2 paths into ``s3_carry_q`` and ``s3_counter_q`` already missed by up to 57.9 ps at SS in the clean run's sign-off.
   * - Repair at global route
     - Two rounds in the clean run reached -9.9 ps and +0.1 ps at their own estimate, and each reroute took setup back to -165.4 ps and
       -212.8 ps (*Clock trees and routing*, "Second full run").
   * - Repair on the routed database alone (flow/eco.tcl)
     - On the clean run's routed database it repaired setup from -197.4 to -4.3 ps at its own estimate, with 401 cells resized and
       49 buffers (*Closure runs*, "Repair on the routed database"). It is now a stage of the flow, but as the only cure it would
       leave the write data one repair away from missing whenever the routes change. The write registers keep it in reserve.
   * - More room in the short arm
     - The outline is fixed at RTL freeze.

Results
-------

The figures with the write registers come from the bench at RTL 4e6a503 and from the sign-off of the closure run (*Closure runs*,
"Sign-off of the closure run", commit bb7cee5). The second release run met setup at SS with +5.2 ps after its threshold swap (*Closure
runs*, "The second release run, after its SRAM clock fix"), once the routed repair had moved ``u_bank3`` and ``u_tag1`` off the
clock leaf they shared. The third release run, whose clock-tree stage gives each SRAM a clock buffer of its own, met it with
+5.5 ps and passed sign-off once the routed repair split the long wires behind the tag's outputs (*Closure runs*, "The third
release run, with the wider wire split"). The release 1.0 run, one ``make signoff`` from a clean checkout, gave the same final
database and the same figures (*Closure runs*, "The release 1.0 run").

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run (commit 117cef4)
     - With the write registers
   * - Setup, ``func`` at SS, worst slack
     - -197.4 ps
     - -26.5 ps (``u_ingress.queue_q`` to ``u_counter_cache.wbq_block``)
   * - Setup, ``func`` at SS, endpoints missing and TNS
     - 334, -11.83 ns
     - 22, -0.17 ns
   * - Banks' ``wd_in`` endpoints missing
     - 197
     - 0
   * - Worst slack into ``s3_carry_q`` and ``s3_counter_q``
     - -57.9 ps, -10.7 ps
     - -3.0 ps into ``s3_counter_q`` (5 endpoints), from the lower tag's read data
   * - Slew, pins over the limit at SS
     - 91
     - 17 (10 of them on one tie net, since split)
   * - Hit latency (bench ``test=hit``)
     - 5 cycles
     - 5 cycles
   * - Workload, cycles per sector at 2 engines
     - 5.512
     - 5.513
