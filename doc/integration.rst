Integrating the protected writeback engine
==========================================

``pwe`` encrypts the GPU's compressed display surfaces on their way to DRAM. It takes 16-byte sectors and per-block sizes from the
compressor on its west edge, keeps the blocks' write counters in memory behind a counter cache, and writes ciphertext over a 128-bit AXI4
master on its south edge. Keys and configuration reach it over the register ring on the north stub. The block is one flat level on ASAP7
with nine SRAM macros in an L-shaped outline, so you place it as one hard macro with the GPU's L2 slice in its notch. What the block
does at its ports is specified in the interface specification. This guide gives what you need to place, feed, time and test it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Logic on it
   * - ``clk``
     - south edge, in the AXI span
     - 909 ps (1.1 GHz)
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - north stub
     - 4.0 ns (250 MHz)
     - 10 ns
     - ring node, commit snapshot and handshakes, scan chain 15

The two clocks are asynchronous, and you may drive them from unrelated sources. Every signal that crosses between them goes through a
two-flop synchronizer or is held stable under a synchronized handshake, so the constraints bound each crossing to one core period
without the clock trees and drop its hold check. Both trees are built inside the block, and each SRAM clock pin hangs on a buffer of
its own at the leaf level of the register tree. The uncertainty is 27 ps for setup and 8 ps for hold on both clocks.

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The timing models carry the
insertion delay of each tree in their arcs, and the written constraints name the register whose arrival is nearest the mean at SS
(``-reference_pin``).

Resets
------

Each clock has its own active-low reset pin. Both are asserted asynchronously and released through two-flop synchronizers, so you may
drive them from any source. While a reset is low, every ready and valid output of its domain is low, and a transfer completes only if
its handshake was sampled before the reset fell.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles and 4 ``ring_clk`` cycles
     - Every core port goes idle. The key, the counter cache and every queue are lost, and no sector is accepted until the next
       commit. You must reset the AXI interconnect together with the core.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring registers and ``ring_out_valid`` are cleared. The core keeps running on its key.
   * - both
     - the longer of the two
     - As both, and the last committed key and key ID are forgotten.

The logic behind a port leaves reset at the second rising edge of its clock after the pin rises, so ready and valid outputs can rise
from the third edge on. In ``scan_mode`` the synchronizers pass the pins straight through. The constraints bound each reset pin to one
core period from the pin to its flops, without the clock tree, and drop its hold check.

Port budgets
------------

The external delays below are the specification's. The time left inside is the period less the external delay and the setup
uncertainty. Every input is registered inside the block. Every output comes from a register, and each ready and valid output is
gated with its domain's synchronized reset.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - External delay, max (min)
     - Time left inside
   * - Compressor streams
     - ``cmp_*``
     - west
     - ``clk``
     - 364 ps (0)
     - 518 ps
   * - AXI4 master
     - ``axi_*``
     - south
     - ``clk``
     - 455 ps (0)
     - 427 ps
   * - Fence
     - ``fence_req``, ``fence_ack``
     - north
     - ``clk``
     - 409 ps (0)
     - 473 ps
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - north
     - ``ring_clk``
     - 1.6 ns (0)
     - 2,373 ps
   * - Scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - north
     - ``clk``
     - 364 ps (0)
     - 518 ps
   * - Scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - north
     - ``ring_clk``
     - 1.6 ns (0)
     - 2,373 ps
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - south, north
     - none
     - at most 909 ps from the pin to the flops
     -
   * - Test controls
     - ``scan_en``, ``scan_mode``
     - north
     - none
     - held by case analysis in each mode
     -

The block was closed with every input driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF, which is about 20 um of wire
into a neighbour's input buffer. If your drivers are weaker or your wires longer, time the ports again with your own values. In
``shift`` every port keeps its functional external delay from the table above, at the 10 ns period.

Outline
-------

The bounding box is 194.40 x 233.28 um with its origin at the lower-left corner. The notch covers x from 64.80 um to the east edge and
y from 116.64 um to the north edge, so the L is 30,233 um2 of the 45,350 um2 box. The short arm, 64.80 um wide, holds the counter cache
and the ring node, and its top edge is the north stub. The south arm holds the ingress, the sector buffer, the metadata macro, the
write-out and the AES engines.

The block's die is the bounding box. Rows are cut out of the notch, and the notch is blocked for placement and on every routing layer, so
nothing of the block enters it, grid straps included. The abstract shows the same (see Views). Your tools see the whole bounding box as
taken, so you place the L2 slice in the notch by hand and accept the overlap of the two boundaries there.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
   * - M5
     - straps joining the rails to M8
     - 0.12 um at 5.4 um
   * - M5 over the 256x64 SRAMs
     - straps across the SRAMs' M4 supply bars, up to M8
     - 0.12 um at 4.8 um
   * - M5 over the tag SRAMs
     - straps across the tags' M4 supply bars, up to M8
     - 0.312 um at 2.4 um
   * - M8
     - horizontal mesh, supply pins
     - 1.2 um at 6.0 um, one strap of each net in each pitch
   * - M9
     - vertical mesh, supply pins
     - 1.2 um at 6.0 um, one strap of each net in each pitch

Signals use M1 to M7. The M8 and M9 straps are the supply pins ``VDD`` and ``VSS``, and you join your grid to them from above. The
block was judged with its feed points at both ends of every M8 and M9 strap on the outline, 0.3 um inside each end, 140 points on
``VDD`` and 142 on ``VSS``. They are listed in ``signoff/pwe.power.toml``, which ``make power-sources`` writes from the grid stage.
Feed the straps at least as densely, or take the drop of your own feed into account.

The static drop limit is 3% of the supply on each rail. In a hierarchy that limit is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block
     - Left for the levels above
   * - ``VDD``
     - 2.06% (14.4 mV), at tag 1
     - 0.94%
   * - ``VSS``
     - 2.10% (14.7 mV), at tag 0
     - 0.90%

These figures come from the sign-off of the release 1.0 run (the README names it) with the SRAMs at their estimated 3 mW
(256x64) and 1 mW (64x28). On the workload the block draws 95.8 mW at TT, of which 50.9 mW is the SRAMs and 17.1 mW the clock
network.

Scan and test modes
-------------------

The block has full scan in 16 chains. Chains 0 to 14 hold ``clk`` flops (930 or 931 each with the closure RTL), and chain 15 holds
the 678 ``ring_clk`` flops, so no chain crosses domains. Each chain starts and ends on a register within 30 um of its scan ports on
the north stub, so the ports' budgets in ``func`` hold for the scan outputs too. The reset synchronizers' flops are not scanned. Clock gates take ``scan_en`` as
their test enable, so every gated register shifts. The flow writes the chain list at stitching (``build/flow/scan_chains.json``),
in scan order from ``scan_in`` to ``scan_out``. ASAP7's scan flop has only an inverting output, so read each chain's polarity from
the netlist with the chain list.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 909 ps, ``ring_clk`` at 4.0 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

Both modes are signed off. In ``scan_mode`` the reset synchronizers pass ``rst_n`` and ``ring_rst_n`` straight through, so the tester
drives every synchronous reset from the pins while both clocks are stopped. Capture cycles (``scan_en`` at 0 between shifts) are neither
timed nor simulated by the project, and no test patterns or fault coverage come with the block.

Software rules
--------------

The engine protects data only if the software that configures it keeps these rules.

* Key ID 0 is reserved. A commit with key ID 0 is refused.
* Fill the counter region and the metadata region with zeros before first use, and again whenever a key ID is reused with a new key
  value.
* Commit a key value again only with its own key ID and counter base, and only if no other key ID has used that counter region or
  that metadata region since. Otherwise commit a key value that has never been committed before, in this context or any other.
* After a core reset or an error halt, commit under a new key ID. The engine refuses the last ID, because memory may hold stale
  counters under it.
* Start every writeback of a block at sector 0, since a reader decrypts the whole block with its one stored counter.

The engine refuses the commits that it can detect and shows the refusal in ``STATUS``. The commit rules and the registers are in the
interface specification.

Fence
-----

A fence makes every write that the engine has accepted visible in memory. ``fence_req`` is a level, and the handshake has four phases.

#. You raise ``fence_req``. Sectors and entries accepted at the first two edges that sample it high belong to the fence, and from
   then on both compressor streams are held (ready low).
#. The engine finishes every accepted sector, writes every open metadata line and every dirty counter line, and waits for every
   write response.
#. The engine raises ``fence_ack``.
#. You lower ``fence_req``. ``fence_ack`` is low from the second edge after the first edge that samples it low, and the streams
   resume.

You must not raise ``fence_req`` again before ``fence_ack`` has fallen. The current writeback stays open across a fence. A fence during
a key commit is acknowledged after the commit, and a fence during an error halt completes with the error shown in ``STATUS``. After a
core reset, a fence writes nothing and is acknowledged within 150 cycles.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final database and its files, which ``make gds`` or
``make signoff`` builds. It never rebuilds them, and it stops with a message if one is missing. Give ``BUILD=`` to take them from
another build folder. The target runs seven OpenROAD sessions at two threads and took about five and a half minutes on the clean
run's database. Its logs are in ``build/views/log``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``pwe.gds``
     - The final layout streamed with the platform's layer map. Standard cells are instances of the kit's layouts. The SRAMs are
       instances of empty cells, because the kit ships them without a layout, and you fill them from your memory release.
   * - ``pwe.lef``
     - The abstract from ``write_abstract_lef -bloat_occupied_layers``. Signal pins are on M4 (west) and M5 (south and north), and
       ``VDD`` and ``VSS`` are the M8 and M9 straps. The tool blocks the whole bounding box on every layer it finds in use. The
       views script redraws that as the two arms of the L on each layer up to M9 and the notch as a rectangle of its own on every
       routing layer, since the technology LEF has no OVERLAP layer to draw the L with. Pad stays open over the arms.
   * - ``pwe_ss.lib``, ``pwe_tt.lib``, ``pwe_ff.lib``
     - Timing models from ``write_timing_model`` on the extracted design in ``func``, each written in a session with its corner alone
       loaded and from constraints without driving cells.
   * - ``pwe.v``
     - The netlist without the physical-only cells (taps, fill and decap).
   * - ``pwe_physical.v``
     - The netlist with the physical-only cells, and with the supply pins on every cell, since those are the only pins that taps,
       fill and decap have.
   * - ``pwe.spef``
     - The parasitics of the final database. The kit's extraction rules hold one corner, which the flow and sign-off use at SS, TT
       and FF alike, so this one file serves every corner.
   * - ``pwe_func.sdc``, ``pwe_shift.sdc``
     - Each mode's constraints read against the final database at SS and written out by ``write_sdc``, with every port delay and
       exception resolved and nothing sourced. The reasons for the exceptions are in ``constraints/``.

Before the target ends, a fresh OpenROAD session reads the abstract with the technology LEF and each timing model back. It stops the
build if a file does not parse, if the abstract lacks a size, a signal pin, ``VDD`` or ``VSS``, or leaves a routing layer
unobstructed, if a model lacks a pin of the abstract or has no arc, or if the three models differ in their number of arcs.
``make views-check-negative`` shows the check failing on an abstract cut short and on a model with a syntax error.

Note the following limits of the views.

* ``write_timing_model`` sets the constraints' derates aside while it builds the arcs, so the models hold neither the 5% on-chip
  variation nor the 10% on the typical-only SRAM views. Models written with and without the derates came out identical. Derate the
  block's cell as any other at your level. No port path passes through an SRAM, which the views script counts at each corner.
* The SRAM views are typical only, so the block's own timing wherever an SRAM is involved is an estimate.
* The models are for ``func``. Their inputs had no driving cell, since ``write_timing_model`` would count the clock port's driver
  into every arc.
* The written constraints name the reference register found at SS. Sign-off reads the project's constraint files at each corner and
  may take another register at TT and FF.

.. include:: pin_order.rst

What is signed off and what is not
----------------------------------

Release 1.0 is the layout of one ``make signoff`` from a clean checkout with an empty build folder (the README names the commit).
Sign-off gave SIGNOFF PASS, with setup, hold, slew and capacitance met at every corner, every ``clk`` port register within 34.4 ps
of the mean (limit 45.45 ps), no router marker, and DRC, LVS and IR drop passing; ``signoff run --release`` on the same layout
passed too. The starting utilization exceeds its target on the fixed outline (57.6% against 46% on the netlist that placement starts from, with its scan flops), which stays listed as open, so
the design is not signed off against the statement of work in full. The README gives the figure and its cause under "What is
closed and what is open". The views were built and read back from that run's final database.
