Scan shift and reset simulations
================================

Two simulations of the project's own cover what the sign-off command does not. The scan shift simulation flushes a pattern through every
scan chain of the placed netlist, and the four-state reset simulation checks that no control output of the synthesized netlist is
unknown after a reset. Both run in Icarus on the gate-level netlist with the kit's cell models and the SRAM models in ``tb/models``.

By default both read the placed stage's files. ``make signoff`` runs them on the final database and netlist instead
(``SCAN_DB=build/flow/6_final.odb``, ``RESET_NETLIST=build/flow/6_final.v``), where the chains run through the clock trees and the hold
buffers, and fill and tap cells take the kit's empty models.

The kit has Verilog models for its RVT cells only. The LVT and SLVT cells are functionally identical, so ``make`` writes renamed copies of
the RVT models into ``build/checks/cells.v`` before each run. No kit file or copy of one is kept in the repository.

Scan shift simulation
---------------------

``make scan-sim`` writes the netlist of the placed database with OpenROAD (``scripts/scan_shift.tcl``), reads the chain list that the flow
wrote at stitching, and runs ``scripts/scan_shift_tb.sv`` through ``scripts/scan_shift.py``. The testbench holds ``scan_en`` and
``scan_mode`` at 1 and both resets high, and runs ``clk`` and ``ring_clk`` at 10 ns. ``ring_clk`` lags ``clk`` by a quarter period, so a
flop of the wrong clock in a chain moves its bits one shift early and the chain fails. Each chain gets its own pseudo-random pattern, so
bits that cross into another chain are seen.

The run checks the following for each of the 16 chains.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Pass condition
   * - Length
     - ``scan_out[i]`` stays unknown until exactly the chain's length in shifts, since every flop starts unknown
   * - Arrival and polarity
     - Every pattern bit arrives at ``scan_out[i]`` after exactly the chain's length in shifts, 64 bits or more per chain
   * - Position
     - After the last shift every flop of the chain holds its expected bit, read through a hierarchical reference to its output pin

The expected polarity comes from the netlist. Every flop in the chain list that drives the chain from ``QN`` inverts once, and one that
drives it from ``Q`` does not. ASAP7's ``SDFH`` has only ``QN``, so a chain of odd length inverts. A failing chain is reported with its
index, the first wrong bit at its output and the first flop, by position and instance name, that holds a wrong value. The run stops
before simulating when a listed flop is missing from the netlist or has no scan input.

To run it on another database, give its path, for example ``make scan-sim SCAN_DB=build/flow/5_route.odb``. The netlist is written to
``build/checks/`` under the database's name. ``SCAN_CHAINS`` selects the chain list and must come from the same flow run as the database.

Before the netlist is written, a net that carries a port's name without being connected to that port is renamed, and the script prints
the rename. ``write_verilog`` would otherwise join that net to the port in the written netlist. This was seen once, on the tie net that
stitching had taken ``scan_out[0]`` off. That net still drove several constant AXI address and length bits, which the written netlist then
shorted to the chain output.

The flow writes the chain list with the database's escaped brackets (``\[``), which JSON does not accept. The script doubles every
backslash before it parses the file.

Four-state reset simulation
---------------------------

``make reset-sim`` runs ``scripts/reset_x_tb.sv`` through ``scripts/reset_x.sh`` on ``build/flow/1_synth.v`` in Icarus, which starts every
flop and SRAM word unknown. ``RESET_NETLIST`` selects another netlist. The design runs in func mode with ``scan_en`` and ``scan_mode`` at 0,
``clk`` at 0.909 ns and ``ring_clk`` at 4.0 ns with a phase offset of 1.3 ns. Every valid input is low, every AXI ready input is high and
the data inputs are 0.

The run has four checks in sequence.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Stimulus
   * - Both resets from the unknown start
     - ``rst_n`` and ``ring_rst_n`` low from time 0 for 16 ns, their minimum length from the Resets section of the interface document
   * - ``rst_n`` alone
     - ``rst_n`` low for 16 ns
   * - ``ring_rst_n`` alone
     - ``ring_rst_n`` low for 16 ns
   * - Both resets together
     - Both low for 16 ns

Each reset pin falls and rises between clock edges. After each release the design idles for 400 ``clk`` cycles, a fence is raised and
must be acknowledged within 1,000 cycles, and one STATUS read frame is sent over the ring and must come back as two words. From the first
release to the end, every core output below is sampled at each falling edge of ``clk`` and every ring output at each falling edge of
``ring_clk``, and an unknown value (X or Z) fails the check.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Always known
     - Known while its valid is high
   * - ``cmp_sec_ready``, ``cmp_meta_ready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``, ``axi_arvalid``,
       ``axi_rready``, ``fence_ack``, ``ring_out_valid``, ``ring_out_first``
     - ``axi_awaddr`` and ``axi_awlen`` with ``axi_awvalid``, ``axi_wdata`` with ``axi_wvalid``, ``axi_araddr`` and ``axi_arlen`` with
       ``axi_arvalid``, ``ring_out_data`` with ``ring_out_valid``

Each check prints its sample counts, the number of failed samples and the outputs that were unknown. The last line is ``RESET PASS`` or
``RESET FAIL``.

Negative cases
--------------

Each check has a target that edits a copy of its netlist with a committed case from ``tests/cases/`` and succeeds only when the check
fails in the expected way.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Target
     - Case
     - Expected failure
   * - ``make scan-sim-negative``
     - ``scan_swap.txt`` swaps the scan inputs of flops 300 and 301 of chain 9
     - Chain 9 alone fails, and its first wrong flop is at position 300
   * - ``make reset-sim-negative``
     - ``reset_no_core_reset.sed`` ties the asynchronous reset of the core reset synchronizer inactive
     - The first failure is an unknown core output in the first check
   * - ``make check-floorplan-negative`` (CI)
     - ``moved_macro.tcl`` moves a counter bank 12 um east; ``forked_chain.tcl`` hangs the scan input of chain 4's first flop on
       the output of chain 3's first flop (both on the globally placed database)
     - The moved bank lies in the notch, off the short arm and off its channel (5 failures); chain 3 forks to two scan inputs, chain 4
       is open, and 11,195 of 12,812 scan flops are in a chain (3 failures)

A scan case names chain positions rather than nets, so it applies to any run of the flow. Each line is ``swap CHAIN POSITION CHAIN
POSITION`` or ``expect CHAIN POSITION``.

What these simulations do not check
-----------------------------------

* Scan capture, stuck-at coverage and the test patterns of a tester are not simulated. Only shifting is.
* The scan simulation has no timing. Hold on the scan paths is left to static timing in the shift mode.
* The reset simulation uses idle inputs, one fence and one ring read. It does not check the function after reset, which the testbench
  covers in its ``test=resets`` run.
* The reset simulation reads the synthesized netlist only, so buffers added in placement are not in it.
* Icarus evaluates the cell models with their own X rules. An X that a real circuit would resolve can still show as unknown, and the
  check then fails on the safe side.

Results
-------

The table gives the last run of each target. The placed database had 85,917 instances in its written netlist and chains of 767 and 768
flops on ``clk`` and 678 on ``ring_clk``. The synthesized netlist had 78,834 cells.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Target
     - Netlist
     - Result
     - Figures
   * - ``scan-sim``
     - ``build/flow/4_place.odb``
     - pass
     - 16 of 16 chains, 832 shifts, 200 s
   * - ``scan-sim-negative``
     - ``build/flow/4_place.odb``
     - pass
     - chain 9 failed at position 300
   * - ``reset-sim``
     - ``build/flow/1_synth.v``
     - fail
     - ``axi_wlast`` unknown in every check, no other output unknown, 67 s
   * - ``reset-sim-negative``
     - ``build/flow/1_synth.v``
     - pass
     - first failure ``cmp_sec_ready`` unknown in the first check

``axi_wlast`` comes from the write-out register ``w_last_q``, which has no reset and is loaded only with a W beat. With idle inputs no beat
is sent, so the output stays unknown. AXI samples ``WLAST`` only while ``WVALID`` is high, so the interconnect never uses the unknown value. The check
stays in and the miss stands until the register gets a reset or the output is gated with its valid.
