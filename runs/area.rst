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

Release 1.1 attempts
--------------------

The three attempts were made together this time, each in the RTL or the flow, and the netlist that combines them was taken through
placement, the clock trees and global route. None of it is routed or signed off yet, and release 1.0 (e2a44c4) stays the signed-off
design.

Clock gating by row. Every array entry and register group of eight bits or more under one enable got a ``pwe_clock_gate`` of its own,
its test enable on ``scan_en`` and its enable from registered controls. Groups whose enable comes straight from an input port (the
ingress's request register and skid buffers, 357 bits on ``cmp_sec_valid`` and ``cmp_meta_valid``), bits with an enable of their
own (valid, dirty and LRU flags) and groups under eight bits keep their hold select, and so do the configuration transfer's
snapshot words and synchronizers, which the sign-off's crossing rules name. ``make equiv-<unit>`` proves each unit equal to its
release 1.0 RTL, read with the current package, with every gate taken as a load enable (tb/formal/gate_as_enable.py, EQY with z3).
``make equiv-cases`` shows the method passing on a small gated row store and failing on a copy with one row on the wrong select.
Where EQY cut a net that the release reads back through a hold select, a unit's own job file (tb/formal/equiv_pwe_<unit>.eqy) keeps
that net from being a cut point or folds hold selects into load enables on both sides.

.. list-table::
   :header-rows: 1

   * - Unit
     - New gates
     - Equivalence
   * - Ingress
     - 71
     - proved (480 partitions)
   * - Counter cache
     - 28
     - proved with its job file (1,405 partitions)
   * - Metadata assembly
     - 74
     - proved with its job file
   * - Control, configuration transfer, ring node
     - 3, 2, 16
     - proved with their job files
   * - Keystream (5 gates in the engines already)
     - 3
     - proved with its job file
   * - Write-out
     - see below
     - see below

Fractional-drive cells by endpoint slack (design review A2). flow/relaxed_endpoints.tcl lists the registers whose D pin kept 150 ps
or more at SS on release 1.0's final database: 8,830 of 14,634. Synthesis maps the input cone of every other register, of every output
port and of every macro and clock-gate input on full-drive cells, and the rest a second time with the xp cells allowed. On release
1.0's RTL this alone gave 351 um2 less (16,844.5 to 16,493.0 um2 with the macros). The list comes from release 1.0's routed
database and is to be made again from release 1.1's.

Storage sized to its need. The specification (doc/plan.rst, "Storage sizes in release 1.1") keeps every structure but the resolved
queue, which holds four writebacks at two engines instead of eight, and the counter-writeback table (four lines instead of eight, not
yet in the RTL). One independent review of the change found three serious faults, all fixed in the plan or the package
(doc/design_review.rst, S1 to S3). The locked testbench passes at the new sizes (every run, 5.513 cycles per sector on the workload).

Synthesis buffers. The floorplan stage now removes the buffers that ABC added by its own load model (5,962 on this netlist) before it
measures the start, and placement's repair buffers the placed nets again.

Area by unit after the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make area-table`` on the gated RTL (the write-out as its gates stood in the working tree, the resolved queue at four), without the
second mapping, which is flat and has no units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Release 1.0 (um2)
     - Flop bits
     - Enabled bits
   * - u_keystream
     - 26,486
     - 3,169.5
     - 3,210.3
     - 2,669
     - 149
   * - u_ingress
     - 15,038
     - 2,072.0
     - 2,928.1
     - 3,391
     - 569
   * - u_counter_cache
     - 12,647
     - 1,773.0
     - 2,143.3
     - 2,848
     - 151
   * - u_writeout
     - 10,895
     - 1,595.0
     - 1,941.1
     - 2,626
     - 101
   * - u_meta_assembly
     - 6,045
     - 957.7
     - 1,152.0
     - 1,634
     - 113
   * - u_config_sync
     - 1,614
     - 240.7
     - 268.2
     - 454
     - 250
   * - u_control
     - 931
     - 143.5
     - 193.8
     - 336
     - 6
   * - u_ring_node
     - 849
     - 127.5
     - 186.4
     - 266
     - 0
   * - u_sector_buffer
     - 169
     - 21.1
     - 21.1
     - 25
     - 25
   * - top level and the four reset synchronizers
     - 36
     - 5.9
     - 5.9
     - 8
     - 0
   * - Total
     - 74,710
     - 10,105.8
     - 12,050.2
     - 14,257
     - 1,364

The gates take 1,944 um2 (16%) out of the hierarchical mapping, most of it in the ingress, the counter cache and the write-out.

The combined netlist through global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make global-route`` ran on a copy of the working tree at commit 865df6d with the write-out's gates as they then stood (not
committed at the time, so this run is not one of a commit). Synthesis gave 74,704 cells, 9,727 um2 without the macros, with 233
clock gates and 14,242 flops. The floorplan removed 5,962 synthesis buffers:

.. code-block:: text

   Scan swap: 14242 flops, 1038.2 um2 more, 10347.6 um2 at the start of placement
   Free area 22477 um2, starting utilization 46.0% after the scan swap (41.4% before it)
   Placement starts from 10347.6 um2 of cells, 46.0% of the 22476.8 um2 free area

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 run
     - Combined netlist
   * - Start of placement
     - 12,945 um2, 57.6%
     - 10,348 um2, 46.0%
   * - Placement repair
     - -9.6, then +0.4 ps
     - -25.3, -13.8, then +0.3 ps
   * - Clock trees, before repair
     - -235.2 ps
     - -347.1 ps
   * - Clock trees, after repair
     - setup 0.0, hold +9.0 ps
     - setup -15.7, hold -19.6 ps
   * - Port-register skew after the tree (flow estimate, SS / FF)
     - 24.5 / 27.2 ps
     - 28.1 / 19.9 ps (780 port registers)
   * - Clock buffers after the tree
     - 2,638, 466 um2
     - 3,194, 802 um2
   * - Hold buffers after the tree
     - 3,937, 287 um2
     - 12,405, 904 um2
   * - Cell area after the tree
     - 13,936 um2
     - 12,807 um2
   * - Global route, before its repair
     - setup -40.2, hold -5.2 ps
     - setup -56.3, hold -36.5 ps
   * - Global route, after its repair
     - setup -27.8, hold -6.1 ps
     - setup repair -49.0 ps (595 endpoints, 9 left), then the hold repair (1,037 endpoints) had not ended its first pass after 28 minutes and the run was stopped

The start meets the target, and the clock trees are the new problem. Global route's worst setup endpoints were the ingress's
look-ahead register (``look_block``) and the held-queue count, both behind the gated store, and its hold misses were scan shift
paths into the store rows, as after the tree. The tree builder gives every gated net a tree of its own with a
24x root buffer and up to four levels below a gate (``clkbuf_0_u_writeout.g_cwb_row[3].row_clock`` and its three levels for 36
flops), and it balances the gates against the free registers only coarsely. The fast corner's worst hold paths are scan shift paths
from a row clocked at 229 ps into a row clocked at 343 ps, 114 ps apart, and 1,135 endpoints missed hold after the tree's repair. So
the tree and its hold buffers give back 1,120 um2 of the 2,600 saved at the start. The tree builder's level balancing
(``-balance_levels``) gave the same tree. A trial that built trees only on the two clock ports and the 46 gated nets of more than 48
flops, so that 187 gates drove their rows straight (``-clk_nets``), was worse: the mean arrival at SS rose from 380.9 to 412.6 ps and
the write-out's ``fill_beat_data`` registers stood 63.1 ps early against the mean at SS, 165 port registers beyond 45.45 ps, so the
stage stopped on its room check. The tree builder's own log shows why the gates are balanced coarsely: it splits ``clk`` into a
macro tree for the 215 clock gates and a register tree for the 1,917 free registers (``CTS-0011``), where release 1.0 had 5 and
11,726, and builds and balances the two apart, as it does for SRAMs. With ``-no_insertion_delay`` the builder put gates and registers
on one tree (2,132 sinks) but then counted nothing below a gate, and port registers stood up to 126.0 ps early at SS (452 over
45.45 ps), so that trial was stopped after the tree. Both together (one tree, 187 gates driving their rows straight) were worse still: the
mean arrival at SS rose to 437.0 ps and the ungated port registers stood up to 163.1 ps early. The tree that took its place, with each gate copied by location, is in "Clock trees with the gates copied by
location" below.

The committed RTL (commit 3386d72), synthesized in the CI dry run from a fresh clone, starts at 10,324.0 um2 after the scan swap,
45.9% of the free area (74,727 cells synthesized, 5,942 synthesis buffers removed, 14,242 flops, 233 gates).

The first clock-tree run of this netlist stopped on the new port-skew room check at 54.1 ps: the flow counted every scan flop as a
port register, since ``scan_en`` reaches every SE pin once the chains are stitched. ``scan_en`` and ``scan_mode``, which func holds
low, no longer count, and 780 port registers are left (the sign-off counts 942 in release 1.0's layout, which included its
``scan_en`` loads in shift).

Clock trees with the gates copied by location
---------------------------------------------

A row's flops lie where their bits' data paths put them, so one gate's net spans much of the block: an ingress store row's 36
flops cover 70 by 165 um, and the tree builder's trees below such gates were what left the store rows late. The clock-tree stage
now copies every gate by location before the tree is built (flow/clock_gates.tcl): each gate's flops are halved at the median of
the longer side of their box until a part holds at most 24 flops within 40 um half-perimeter, and each part gets a copy of the gate
(same clock, enable and test enable, 2x to 4x by its load, in the clock buffers' LVT flavour) at its centre. Only the two clock
ports get a tree, so nothing is built below a gate, and with the builder's insertion delay off the gates and the free registers go
in one tree. After the tree, the free registers of each leaf get one 2x buffer of their own, so every register sits one cell below a
leaf: its gate or that buffer. Each SRAM's clock buffer is a 12x one beside the free buffer nearest its clock pin.

The copies are the gate itself, wired to the same enable and test enable (the rows that a gate drives are split, not changed), so
the function at the ports is the RTL's by construction; the sign-off's bench runs on the final netlist are the test of it.

Trials on the placed database of the combined run above (not a commit) and the run of commit 4ee2d27 (``make place`` from a clean
checkout of 8d34713, whose placement inputs are the same, then ``make cts`` and ``make global-route``):

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - First tree (865df6d copy)
     - Copies, first trial (865df6d copy)
     - Copies, 4ee2d27
   * - Gates after copying
     - 233
     - 1,191 (958 copies)
     - 1,147 (914 copies)
   * - Clock arrival at SS, gated registers
     - 372.1 to 502.1 ps (all registers)
     - 323.1 to 367.8 ps, mean 350.9
     - 315.3 to 362.4 ps, mean 345.6
   * - Clock arrival at SS, free registers
     - (as above)
     - 326.5 to 356.4 ps, mean 342.9
     - 297.4 to 347.3 ps, mean 336.6
   * - Port-register skew after the tree, SS / FF
     - 28.1 / 19.9 ps
     - 23.0 / 13.6 ps
     - 20.3 / 12.0 ps
   * - Setup before / after repair
     - -347.1 / -15.7 ps
     - -323.7 / -26.2 ps
     - -373.4 / -29.9 ps
   * - Hold after repair, hold buffers
     - -19.6 ps, 12,405
     - +5.5 ps, 8,025
     - +8.4 ps, 6,304
   * - Global route, before / after its repair
     - -56.3 / -49.0 ps
     - not run
     - -75.2 / -62.4 ps, hold +5.5 ps

In the first trial of the copies each SRAM's buffer was a copy of its 2x free buffer, which reached the 25 fF SRAM clock pin 110 ps
after the registers' mean (``u_bank0`` at 461.5 ps); the SRAMs now get a 12x buffer. A trial before it, stopped in its repair, found
a copy's test enable 842 ps late before repair, since each copy took its gate's scan enable net across the row, so the enables are
buffered again after copying. On 4ee2d27 the cell area after the tree is 12,119.6 um2 (release 1.0: 13,935.6), of which 1,147 gates 329.4 um2, 965
clock buffers 189.5 um2 and 6,304 hold buffers 459.6 um2 (release 1.0: 5 gates, 1,506 clock buffers 382.0 um2, 3,937 hold
buffers 287.0 um2), counted on the databases by one script in the same way for both.

Global route on 4ee2d27 left one family of paths: the ingress look-ahead register ``look_block``, -62.4 ps after repair and the
incremental route, behind a path of SLVT cells (an adder and the look-ahead select) whose capture leaf sat 47 ps before its launch
leaf in the tree; the next worst were scan enable paths in the flow's own constraint (-15.6 ps), which neither sign-off mode times.
So the stage now also delays the clock of a register that still misses setup after the repair, where its own outputs keep 60 ps
and it is no port register: its clock pin moves behind a 2x buffer on its clock net (useful skew), and the hold repair after it
covers the later edge. The copies now take their test enable from the scan enable net of one of their own flops, which is the same
signal, so that a copy loads the scan enable tree where its flops do.

Tried on the placed database of 4ee2d27's run with one round of it (commit 5b20261): 30 registers behind 11 buffers took setup from
-30.6 to -12.9 ps, and the stage ended at -12.8 ps setup and +8.4 ps hold (6,309 hold buffers), port skew unchanged (20.3 ps SS,
12.0 ps FF). Global route read -82.5 ps before its repair and the look-ahead register -32.5 ps after it; the same step in global
route's repair, which made its buffer and net directly in the database, then stopped the tool with a segmentation fault in the
global router's update of changed nets, so global route no longer delays clocks. The clock-tree stage now runs up to three rounds,
and a register still short after a round may move behind one more buffer while its outputs keep the margin.

The first routed layout of the copied gates
------------------------------------------

A clean ``make signoff`` of the placement of 8d34713 with the clock-tree code of 4ee2d27 (one build folder, the stages run in turn)
went through global route (-75.2 ps before its repair, -62.4 ps after it and the incremental route, hold +5.5 ps), detailed route
(0 markers), the routed repair (routed -51.0 ps with 8 slew pins, -42.4 ps after repair with none, -23.1 ps after 183 threshold
swaps, hold +5.7 ps) and fill, GDS and views. ``signoff run signoff/pwe.toml`` on its final layout, in an output folder of its own
(no lock to compare in that checkout), gave SIGNOFF FAIL with 24 checks passed and four failed:

* slack: setup at SS -23.1 ps, ``look_distance[1]`` to ``look_block[19]``, 10 of 30,219 endpoints, all ``look_block``; the path is on
  SLVT cells and its capture leaf stood 45 ps before its launch leaf. Hold +5.7 ps (the worst corner), setup +157.1 ps at TT,
  +226.1 ps at FF.
* clocks: slew at TT 74.2 ps against 60 on 315 of 14,250 clock pins, every one behind a gate copy (20 3x copies driving 16 flops and one
  4x copy driving 18). Port skew 23.2 ps at SS, 18.0 at TT and 16.5 at FF for ``clk`` (limit 45.45; 776 port registers), 64.5 ps for
  ``ring_clk`` (limit 200).
* rtl: the check reads the RTL with memory inference on, and stopped on the 23 arrays whose rows run on gates of their own
  ("write clock is incompatible with other clocks").
* record: run without ``--record``.

Everything else passed on that layout: the 16 bench runs, coverage and mutants, equivalence with the synthesized netlist, gate-level
simulation, crossings, placement, macros, grid, routing (0 violations, 716,244 um of wire), DRC (0 beyond the stock markers), LVS,
electrical (0 slew and 0 capacitance pins over), corners, parasitics, constraints and exceptions. Power at TT on the workload is
75.6 mW with 10.0 mW of clock, against release 1.0's 95.8 mW with 17.1 mW of clock (the same check, the same workload); IR drop
2.08% on VSS and 2.03% on VDD; cell area 12,180 um2; 74,718 cells synthesized.

What changed for each:

* rtl: the 23 gated arrays are packed arrays with row 0 at the bottom, and synthesis reads the other arrays as memories again, as
  the check does, so that both name a bit name[word][bit]. With the arrays packed but row 0 at the top the check read the RTL and
  found 1,639 next states different, all through names that ran against the RTL's row order; with row 0 at the bottom and
  synthesis still reading every array as registers it found 1,633, through unpaired state machine, fill and S-box registers. Both
  changes together pass it: 6 of 6 items on the synthesized netlist of commit f218d03 (``signoff run --only rtl`` on a database
  written from it, 171 s). The relaxed-register list was made again from the release 1.0 database with the packed arrays' flat
  names (8,830 registers, as before), and placement still starts at 45.9% (10,327.6 um2).
* clocks: every gate, free buffer and delaying buffer whose worst load reads over 65 ps at SS after the tree (about 45 ps at TT; SS
  read 1.46 times TT on that layout's clock pins) takes the size that its slew asks for, and the routed repair does the same at 80 ps.
  On that run's tree 74 drivers were resized and the worst leaf slew went from 92.8 to 64.9 ps at SS.
* slack: the clock-tree stage delays capture clocks in up to three rounds (flow/clock_gates.tcl). On the same placed database (commit 70b6019) two
  rounds (30 registers behind 11 buffers, then 11 behind 6) ended the stage at +0.1 ps setup and +8.4 ps hold (6,316 hold buffers),
  port skew unchanged, and its global route, routed again from the saved database, read -24.4 ps on ``look_block``. A register delayed
  before is now delayed again while it keeps under 15 ps.

Detailed route against global route on that run: global route's repair ended at -62.4 ps and the first detailed route read -51.0 ps,
so with the M3 and M7 capacitance of flow/setup.tcl the routed wires no longer read worse than the estimate.

Routed setup against global route
---------------------------------

Release 1.0 read -27.8 ps after the global-route repair and -82.8 ps on its first detailed route. The same paths were timed both ways
on release 1.0's databases. The worst routed endpoint, ``u_ingress.store_block_q[17][25]``, lost 73.6 ps, 60 of it on one net: an
OAI21x1 driving one load over 95 um, 67 um of it on M7, with the routed length equal to its guide. Its capacitance was 15.4 fF in the
estimate and 22.0 fF extracted, 15.6 fF of the wire's 21.4 fF being coupling to its neighbours in the bus, so its slew went from 255
to 370 ps. All 109 pins over the slew limit after the route were on this bus or its drivers, and at global route their median slew
(263 ps) was under the 288 ps that repair works to. A fit over 24,196 routed nets gave M7 1.41 times and M3 1.15 times the
platform's capacitance, and every other layer and every resistance within a few percent; detours and vias were not the cause.
flow/setup.tcl now gives M3 0.176 and M7 0.208 fF/um. On release 1.0's global route the estimate then read -57.8 ps (routed -82.8),
the mean gap on the routed worst 30 paths fell from 26.2 to 8.0 ps, and the global-route repair reached -5.7 ps with no slew
violation. The detailed route after this change has not been run.

Flow changes for the second machine
-----------------------------------

* The routed repair's route rereads its marker report, removes the wires of every net that a marker names and routes them again, up
  to three rounds, and stops the build with the nets' names if a marker is left (flow/eco_route.tcl). Not yet exercised on a
  route with a marker left.
* The notch strips stand at the spacing that the router asks of a wide shape on each signal layer, at least a pitch: 0.036 um on M1
  to M3, 0.072 um on M4 to M7 (was 0.048 and 0.064), 0.080 um on M8 and M9 (flow/kit.tcl, ``notch_keep_away``; the floorplan check
  reads the same distance).
* The clock-tree stage swaps the clock driver of a port register more than 30 ps off the mean to SLVT (late) or back to LVT (early),
  and stops when one is still more than 36 ps off at either corner. On release 1.0's placed database it swapped nothing (27.2 ps) and
  the stage ended as before (setup 0.0, hold +9.0 ps).

The cause of the cross-machine difference itself is still open.

Not yet run
-----------

Release 1.1 is not made: the clock trees of the gated netlist miss hold and setup (above), nothing of it is routed, and the
counter-writeback table is still eight lines in the RTL. The relaxed-register list is to be made again from release 1.1's routed
database, and A2's test (placed and global-route timing against release 1.0's with the area saved) is so far only the combined run
above.
