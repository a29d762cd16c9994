# pwe: protected compressed-surface writeback engine

`pwe` encrypts the GPU's compressed display surfaces on their way to DRAM. Each 16-byte sector is XORed with AES-128 of its address and
its 64-byte block's 56-bit write counter, and written over a 128-bit AXI4 master. The counters live in memory behind a two-way counter
cache, per-block compressed sizes are gathered into encrypted 64-byte metadata lines, and keys arrive on a 16-bit register ring with its
own clock. The block is one flat level on ASAP7 at 1.1 GHz with nine SRAM macros (four 256x64 counter banks, two 64x28 tag macros, two
256x64 sector-buffer macros and one 256x64 metadata macro) in an L-shaped outline with full scan.

![Final layout](runs/pwe_final.png)

The picture is the final database of main's sign-off run (ba07196) below: macros in red, the notch for the L2 slice in blue, cells
coloured by unit (`make final-picture`, flow/picture.py gives the colours), fill left out. The counter banks and tags stand in the
short arm with the counter cache (gold) between the bank columns, the ingress (purple) runs along the west edge into the junction
of the arms, and the engines (green), the write-out (blue) and the metadata assembly (red-violet) lie along the south arm.
runs/pwe_place.png shows the placed database of the closure run, with the west part of the core held to 45% density.

## Release 1.0

Release 1.0 is commit e2a44c4. The commits after it change only the README, the run record and the notes.

`make signoff SIGNOFF_ARGS="-j 12 --record"` in a clean checkout of e2a44c4 with an empty build folder took the design from
synthesis through every stage, the sign-off, the project's own checks and the hand-off views in one run (2 h 54 min), and ended
with "make signoff: every step passed". The sign-off gave SIGNOFF PASS at `pwe`, 28 checks passed (runs/signoff.csv; runs/closure.rst,
"The release 1.0 run"). `signoff run signoff/pwe.toml --release` on that layout, in an output folder of its own, gave SIGNOFF PASS,
29 passed (the record check included).

Every check that the sign-off makes passes. One target of the statement of work is missed, and so the design is not signed off
against the statement of work in full: the starting utilization is 57.6% of the free area against 46% on the outline fixed at RTL
freeze, measured on the netlist that placement starts from (12,945 um2 of cells after the scan swap). Release 1.0's records gave
52.8%, a figure taken before the scan swap that left out 1,067 um2 of scan flops. The closure RTL (the counter prefetch and the bank write registers) added 12,407 cells after the freeze. The item is listed
in signoff/pending, and the project's floorplan check prints it as open. Synthesis with the kit's fractional-drive cells would
start at 44.0% before the scan swap (48.8% with it), but misses setup by 77.5 ps after the clock trees (runs/closure.rst, "Starting utilization with the kit's
fractional-drive cells"). Meeting the target needs a larger outline or a smaller design.

## Main after release 1.0

The main branch holds the area recovery and the mend of the commit record, signed off together on the layout of ba07196 (see
below). Release 1.0 (e2a44c4, tag v1.0) stays buildable from its own checkout, and still has the faults of the configuration
transfer that main mends: a commit cut short by a ring reset is recorded as committed whatever the core did, and a core reset right
after a refusal in the core can record the refused commit as the last committed one. On main:

* Every array entry and register group of eight bits or more under one enable has a clock gate of its own (233 gates), and each
  changed unit was proved equal to its release 1.0 RTL with every gate taken as a load enable (`make equiv-<unit>`, EQY on z3).
* Logic that feeds only registers which kept 150 ps at SS on release 1.0's routed database is mapped a second time with the kit's
  fractional-drive cells (flow/relaxed_registers.txt, `make relaxed-registers`).
* The resolved queue holds four writebacks at two engines (doc/plan.rst, "Storage sizes in release 1.1", and its review S1 to S3 in
  doc/design_review.rst).
* The floorplan removes the synthesis buffers before it measures the start.
* Each clock gate is copied by location before the clock trees are built, so that every gated register sits one gate below a
  leaf of one tree over the gates and the free registers. Each free register sits one 2x buffer below its leaf, the leaf drivers
  are sized for the clock slew limit, and the clock-tree stage delays the clock of registers that setup repair leaves short
  (flow/clock_gates.tcl; runs/area.rst, "Clock trees with the gates copied by location").
* The arrays whose rows run on gates of their own are packed, and synthesis reads the other arrays as memories, as the sign-off's
  RTL check reads them (runs/area.rst, "The first routed layout of the copied gates").
* The configuration transfer records a commit from the core's answer (doc/interface.rst, "Resets" and "Commit rules"). A commit
  that the ring node accepted completes across a ring reset, the core answers every request (in reset as a refusal) and neither its
  acknowledge nor its refusal flag is cleared by `rst_n`. The ring unit bench, `test=ring_reset_commit` and the register read-back
  at the end of `test=commit` check it (doc/verification.rst).
* The counter cache has `FILL_REGISTERS` fill registers, 2 at two engines and 4 at three or four, and at three and four engines
  the prefetcher also fetches the counter line of each new metadata line (design plan, "Counter prefetch"). At two engines the
  counter cache and the write-out were proved equal to their RTL before the registers were sized (EQY, 1,436 and 656 partitions),
  and the metadata prefetch is left out, so the netlist of `make synth` is the same, byte for byte, as without it. The bench is
  built at three and four engines as well (`make bench-engines3`, `make bench-engines4`) and meets the limit on both surfaces,
  with 3.729 cycles per sector at three engines and 2.848 at four on the one-sector-per-block surface (11.2 and 11.4 against 12).
  `test=meta_carry` repeats that surface under a metadata base whose line index carries between the hint adder's byte groups
  (3.731 and 2.855) and fails on any line read that no block of the run uses; `make bench-engines4-carry-negative` shows it
  failing on a copy whose hint drops those carries.

These start placement at 10,322.8 um2 of cells after the scan swap, 45.9% of the free area (74,537 cells synthesized), in the run
of 3b4e9ad below, so no `utilization` row is listed.

Main's layout is signed off: `make signoff SIGNOFF_ARGS="-j 12 --record"` of ba07196 gave SIGNOFF PASS at `pwe`, 27 checks passed,
and every project check on the final layout passed (runs/signoff.csv; runs/commit_record.rst, "Sign-off of ba07196"). That run took
the stages up to the routed repair from the run of 3b4e9ad in the same build folder, whose inputs had the same content, and added
the closing stage (`make eco-close`), which buffers the `scan_en` and `scan_mode` ports and sizes 14 slow buffers on the last
setup paths. The metadata prefetch at three and four engines came after it and leaves the two-engine netlist as it was, byte for
byte, so `signoff run signoff/pwe.toml --release` of 1005713 on the same layout, in an output folder of its own, signed off main's
RTL on it: SIGNOFF PASS, 29 passed (lock and record included), with the equivalence of that RTL and the layout's netlist among
them (runs/commit_record.rst, "Sign-off of 1005713"). A from-scratch run of main in an empty build folder has not yet finished.

| Stage | Run of 3b4e9ad, then the closing stage of ba07196 |
|---|---|
| Clock trees, after repair | setup +0.1, hold +9.2 ps; leaf slew 64.9 ps at SS |
| Global route, after repair | -24.5 ps, hold +4.2 ps |
| Routed, before repair | -44.6 ps, hold +0.3 ps, 12 slew pins |
| Routed repair and Vt swaps | -15.7 ps (TNS -29.1 ps), hold +3.7 ps, 6 slew pins |
| Closing stage, after its route | +6.5 ps, hold +3.7 ps, 0 slew pins |
| Final, sign-off | SIGNOFF PASS, 27 passed |

At three and four engines, which are not laid out, the bench meets the rate on both surfaces (`make bench-engines3`,
`make bench-engines4`), and signoff/pending lists nothing.

### Targets and results of main

Timing is on the extracted layout at SS, TT and FF with 5% derates, 10% on the SRAMs, 27 ps setup and 8 ps hold uncertainty and
propagated clocks. Figures that involve an SRAM pin rest on the kit's typical-only SRAM views and are estimates. Every figure comes
from the sign-off run of ba07196 and the project's checks that `make signoff` ran after it on the final layout; the bench figures
are the sign-off's own bench at two engines.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Counter-hit latency | at most 5 cycles | 5 | met |
| Sustained throughput | cycles per sector x engines at most 12 | 5.513 x 2 = 11.0 (`test=workload`) | met |
| Throughput, one sector per block | same limit | 5.832 x 2 = 11.7 (`test=compressed`) | met |
| Throughput at three and four engines | same limit | one sector per block 3.729 x 3 = 11.2 and 2.848 x 4 = 11.4, the same with the metadata base carrying 3.731 x 3 = 11.2 and 2.855 x 4 = 11.4, incompressible 3.680 x 3 = 11.0 and 2.764 x 4 = 11.1 (`make bench-engines3`, `make bench-engines4`, RTL only) | met |
| Bench | every run passes | 16 of 16 bench items in sign-off, and 24 of 24 on both netlists | met |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.3% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor 22) | met; survivor listed |
| Synthesized cells | about 50,000 planned | 74,528 (sign-off's count) | over plan, see Sizing |
| Placed cells | | 87,433 | |
| Die area | 45,349 to 45,350 um2 | 45,349.6 um2 | met |
| Utilization | 46% of the free area of the L at the start | 45.9% at the start of placement (10,323 um2 after the scan swap), 54.5% final (`make check-floorplan`) | met |
| SLVT share | at most 25% | 9.9% of 87,433 instances (`make slvt-share`) | met |
| Scan | chains end within about 30 um of their ports, every chain shifts | within 28.0 um; all 16 chains shift clean (`make scan-sim`) | met |
| Bank channel | counter cache only, density limited | no register of another unit | met |
| Reset | no control output unknown after reset | none (`make reset-sim` on the final netlist, four reset sequences) | met |
| Core clock, setup | 909 ps | `func` +6.5 ps at SS, +159.3 ps at TT, +220.8 ps at FF; `shift` +7.94 ns at SS | met |
| Hold | 8 ps uncertainty | +14.6 ps at SS, +8.4 ps at TT, +3.7 ps at FF | met |
| Slew and capacitance | Liberty's limits | no pin over at any corner (worst slew 285 ps at SS against 320) | met |
| Clock slew | at most 60 ps | 57.0 ps at TT | met |
| Clock skew at port registers | 5% of the period (45.45 ps) | `clk` 22.5 ps at SS, 13.1 ps at FF, 0 of 776 port registers over; `ring_clk` 48.6 ps against 200 | met |
| Static IR drop | at most 3% per rail | VDD 2.04% (14.3 mV), VSS 2.08% (14.6 mV) | met |
| Power | | 76.4 mW at TT on the workload (SRAMs 50.9 mW, clock 10.7 mW, leakage 1.3 mW) | reported |
| Router markers | none | none | met |
| DRC | no class beyond a stock block's | none; the deck ran on 96 of the die's 480 windows, and 46,912 markers in 17 rules that stock blocks also break are not judged | met |
| LVS | every pin on its net | passes (no LVS deck in the kit: metal and vias traced to the cells' pins) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (ba07196); with `--release` at 1005713, 29 | met |

## Targets and results of release 1.0

Timing is on the extracted layout at SS, TT and FF with 5% derates, 10% on the SRAMs, 27 ps setup and 8 ps hold uncertainty and
propagated clocks. Figures that involve an SRAM pin rest on the kit's typical-only SRAM views and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Counter-hit latency | at most 5 cycles | 5 | met |
| Sustained throughput | cycles per sector x engines at most 12 | 5.513 x 2 = 11.0 (`test=workload`) | met |
| Throughput, one sector per block | same limit | 5.702 x 2 = 11.4 (`test=compressed`) | met |
| Bench | every run passes | 16 of 16 bench items in sign-off, and 24 of 24 on both netlists from zeros, ones and three random starts | met |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.0% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors 20 and 96) | met; survivors listed |
| Synthesized cells | about 50,000 planned | 92,198 (sign-off counts 92,189) | over plan, see Sizing |
| Placed cells | | 100,394 | |
| Die area | 45,349 to 45,350 um2 | 45,349.6 um2, the 194.40 x 233.28 um box with the notch blocked | met |
| Utilization | 46% of the free area of the L at the start | 57.6% at the start of placement (52.8% before the scan swap, as release 1.0 recorded it), 62.4% final (`make check-floorplan`) | missed, in signoff/pending |
| SLVT share | at most 25% | 7.2% of 100,394 instances (`make slvt-share`) | met |
| Scan | chains end within about 30 um of their ports, every chain shifts | within 11.6 um; all 16 chains shift clean (`make scan-sim`) | met |
| Bank channel | counter cache only, density limited | no register of another unit | met |
| Reset | no control output unknown after reset | none (`make reset-sim` on the final netlist, four reset sequences) | met |
| Core clock, setup | 909 ps | `func` +5.5 ps at SS, +128.0 ps at TT, +182.5 ps at FF; `shift` +7.80 ns at SS | met |
| Hold | 8 ps uncertainty | +14.0 ps at SS, +11.5 ps at TT, +4.1 ps at FF | met |
| Slew and capacitance | Liberty's limits | no pin over at any corner (worst slew 317 ps at SS against 320) | met |
| Clock skew at port registers | 5% of the period (45.45 ps) | `clk` 34.4 ps at SS, 33.2 ps at FF, 0 of 942 port registers over; `ring_clk` 58.5 ps against 200 | met |
| Static IR drop | at most 3% per rail | VDD 2.06% (14.4 mV), VSS 2.10% (14.7 mV) | met |
| Power | | 95.8 mW at TT on the workload (SRAMs 50.9 mW, clock 17.1 mW, leakage 1.3 mW) | reported |
| Router markers | none | none | met |
| DRC | no class beyond a stock block's | none | met |
| LVS | every pin on its net | passes (no LVS deck in the kit: metal and vias traced to the cells' pins) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; with `--release`, 29 | met |

Every figure above comes from the release 1.0 run (commit e2a44c4, one `make signoff` from a clean checkout): the sign-off's own
figures, its bench, and the project's checks run by `make signoff` on the final layout.

## RTL freeze and later changes

The RTL was frozen at commit 8846b2b, and the outline with it: a 194.40 x 233.28 um bounding box with the notch from x = 64.80 um to
the east edge and from y = 116.64 um to the north edge, sized for 46% starting utilization. The outline is now one of the
specification's limits. The RTL changes for closure went into rtl/ and the flow rebuilds from synthesis: the counter prefetch (review
finding 15), the bank write registers (setup at SS on the banks' write data), the fill beat and install registers (setup at global
route into the fill buffers and the write registers), and the fix for review finding 16. Each commit names its reason. A change asked
for as an ECO would instead go in as a script on the frozen design's routed database, with its RTL as a patch in eco/.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) with the counter prefetch and the bank write registers, the review table
with the prefetch's cases (doc/design_review.rst), the two Murphi models with two fill registers (doc/model.rst), the RTL, the
self-checking testbench (doc/verification.rst), constraints for `func` and `shift`, the flow from RTL to GDS with scan, clock trees,
routing, the repair on the routed database and fill, the hand-off views (`make views`) and the integration notes (doc/integration.rst,
doc/banking.rst, doc/pin_order.rst). At two engines every bench run passes, the one-sector-per-block surface included (5.832 x 2 =
11.7 against 12), and coverage and mutants run on the whole bench in CI (98.8% of lines, 29 of 30 and 20 of 20 mutants caught in
the sign-off of ba07196). Review finding 16 is fixed (`test=resets` fails on the outcome again, and passes). In the sign-off of
ba07196, as in the release 1.0 run, setup and hold are met at every corner, port skew passes at every corner, no pin exceeds the
slew or capacitance limit, the router left no marker, every bench run passes on both netlists, the scan chains end within 30 um of
their ports (28.0 um on main, 11.6 um in release 1.0), and DRC, LVS, IR drop, power, constraints, crossings, equivalence and the
macros pass.

Closed since the previous release runs, each at its cause (runs/closure.rst, "Port reference, incremental reroute and the notch
strips", the sections on the second release run, and "Port-register skew at its cause"):

* Setup at SS behind the tag's outputs: the read paths from `u_tag1` into `u_counter_cache.s3_hit_q` cross from the short arm's
  north end to the junction with 76 to 103 ps of wire behind the tag's outputs, every cell SLVT. The routed repair now splits
  each SRAM output wire over 50 ps on a path within 25 ps of missing on the routed wires with an SLVT buffer halfway to its
  loads (nine of the tag's outputs): -24.1 ps, then -5.7 ps with only the missing ones split, now +5.5 ps.
* Clock skew at port registers (51.9 ps in the second release run, 34.4 ps now): branch buffers of the short arm's north end stood
  at the notch edge 45 to 100 um from their leaves, and SRAM clock pins loaded two leaves. The clock-tree stage gives each SRAM a
  clock buffer of its own, moves such branch buffers to their leaves and swaps late branches and leaves to SLVT.

* FF hold on port paths: the flow read its constraints before the parasitics, so the port budgets' reference register was chosen
  on unloaded clock wires; the routed repair and global route now read them after the parasitics, and the hold margin went back
  from 12 to 6 ps.
* The routed repair no longer routes the whole design: extraction runs in a session of its own, so the repaired database keeps the
  router's patches, and only the changed nets (and any net the first route left a marker on) are routed again. When the router
  stops on a kept pin without an access point (DRT-1231, twice in each run so far), flow/eco_route.sh routes that pin's net anew
  and tries again; after four stops it would route the whole design.
* Slew: drivers of pins over the limit after the route are swapped to SLVT, and the repair keeps a 10% margin.
* Router markers at the notch: the keep-out is now a minimum-width strip one pitch outside the notch, apart from the notch's own
  obstruction. The first route of the release run still left 3 markers on one M4 wire ending 0.013 um from the strip; the routed
  repair reroutes that net and none were left.
* SRAMs sharing a clock leaf: the routed repair moves each to the earliest free leaf within 15 um of its clock pin, which took the
  tag `u_tag1` from 440.6 to 381.2 ps and closed setup on its 49 paths into the counter select.

Open, in the order in which they should be taken:

* Main's layout: a from-scratch `make signoff` of main in an empty build folder. The first one, of 9e88167 (the same netlist as
  the head), was killed by the kernel for memory in detailed routing while a sign-off ran beside it; its stages up to global route
  gave the flow figures of the run of 3b4e9ad (-61.5 ps before repair, -24.5 ps after). Started again from detailed routing, it
  read -41.4 ps (TNS -92.8 ps), hold +0.2 ps and 8 slew pins on the routed wires, a different layout from that run's, and had not
  reached the closing stage or the sign-off when this was written. The sign-off of ba07196 reused the stages of the
  run of 3b4e9ad up to the routed repair, and the release run of 1005713 signed off that layout. `make pin-order` on it wrote
  doc/pin_order.rst unchanged. Setup at SS passes by 6.5 ps and FF hold by 3.7 ps, so a later ECO has little room.
* Placement's `buffer_ports` still leaves the `scan_en` and `scan_mode` ports unbuffered, since the flow's constraints hold them by
  case analysis. The closing stage buffers them after the route, which costs its own incremental route (36 minutes in the run of
  ba07196). Buffering them in flow/place.tcl with `insert_buffer` would move that work ahead of the route, and needs a new layout.
* The router's DRT-1231 stops cost about seven minutes each in the routed repair (once in the release 1.0 run).
* Release 1.0 does not repeat on a second machine. A clean `make signoff SIGNOFF_ARGS="-j 12 --record"` of 3732563 (release 1.0's
  design) on another machine of the same kind (15 cores, 47 GB) took 4 h 01 min and ended "make signoff: failed: signoff": SIGNOFF
  FAIL, 26 passed, routing failed on one spacing marker between an M2 wire and the notch obstruction (x = 64.757 um, y = 146.151 um).
  Every project check and the views passed. Its stages matched the release run up to placement and differed from the clock trees on:

  | Stage | Release 1.0 run | Second machine |
  |---|---|---|
  | Clock trees, after repair | setup 0.0, hold +9.0 ps | setup +0.2, hold +4.4 ps |
  | Global route, after one repair round | -27.8, hold -6.1 ps | -15.5, hold +2.7 ps |
  | Routed, before repair | -82.8 ps, 109 slew pins | -59.9 ps, 82 slew pins |
  | DRT-1231 stops in the routed repair | 1 | 2 |
  | Final: setup SS / hold FF | +5.5 / +4.1 ps | +5.3 / +5.3 ps |
  | Port-register skew `clk` at FF | 33.2 ps | 44.2 ps (limit 45.45) |
  | Router markers | 0 | 1 |

  On this machine the runs repeat: the third release run's first part and the release 1.0 run, from clean checkouts, wrote
  byte-identical netlists and placed, clock-tree and routed databases. The cause of the difference between machines has not been
  found. The clock-tree stage, run again from release 1.0's placed database, wrote a database byte-identical to the release run's
  with the C library's AVX-512 routines turned off, with its AVX2 and FMA routines turned off, on four visible cores, and from a
  checkout under another path with an empty environment (runs/area.rst, "Repeatability between machines"). So the processor's
  vector extensions, the visible core count, the path and the user do not explain it. The flow still has to hold wherever it runs:
  the routed repair now reroutes every net with a marker, up to three rounds, and stops the build if one is left; the notch strips
  stand at a wide shape's spacing on each signal layer; and the clock-tree stage swaps the drivers of port registers more than 30 ps
  off and stops over 36 ps (runs/area.rst, "Flow changes for the second machine"). The first of these has not yet met a route with a
  marker left.
* Synthesis has not always repeated its net names from run to run (same cells and area), which changes the global placement.
* Setup at SS passes by 5.5 ps and FF hold by 4.1 ps on the release 1.0 layout: little room for a later ECO. Flat timing of
  the block inside a top level has not been run; it can read hold inside a block a few picoseconds worse than the block alone.
* `make` hashes every stage's inputs when it starts, so a commit taken into a running build leaves that stage's stamp stale.
* The sign-off's mutant run catches 29 of 30, and 20 of 20 in control (limits 26 and 14), with 98.8% of lines and 98.3% of branches
  covered (the sign-off of ba07196, as on commit 0c00738 with `--only coverage,mutants`). Mutant 22 (`u_counter_cache.s4_valid_q` stuck at 0) survives
  the top-level bench: it lets a request behind a continuing sector of its own block read one cycle early, which changes no value at
  the ports and only a timing that the interface leaves free (doc/verification.rst). The counter cache unit bench catches it on
  timing. Mutant 16 (an address bit of a tag macro inverted for every read and write) is set aside by the sign-off's rule.
* The read-limit proof and the two Murphi models cover the two-engine build only. The three- and four-engine builds, with four fill
  registers and the metadata lines' counter lines fetched ahead, rest on `make bench-engines3` and `make bench-engines4`.
  The metadata hint shares the metadata assembly's request lines while `req_valid` is low, so any later use of those lines outside
  a request must leave them to it. The prefetcher's state machine is written once for each value of `META_PREFETCH`, so that the
  two-engine netlist stays as it was, and a change to it must be made in both.
* The equivalence jobs of the configuration transfer (`make equiv-pwe_config_sync`) compare it with release 1.0's RTL, which the
  commit-record mend changes on purpose, so that job no longer proves equal.
* `clk` and `rst_n` sit in the middle of the AXI pin span rather than the middle of the south edge, because the three south macros take
  its western 70 um.

## Sizing

The first synthesis at three engines gave 88,605 cells, against the planned 50,000. An engine with the table S-box is about 12,000
cells and the round-key store with its schedule about 5,700, so `ENGINES` is set to 2, the count nearest the plan. Two engines need one
sector per 6 cycles, and the table S-box is used because the composite-field form missed the round by 55 ps before wires at unit
synthesis, while the table form had 289 ps to spare. At the freeze the design synthesized to 79,791 cells. The counter prefetch, with
its two 64-byte fill buffers and the look-ahead select into the writeback queue, and the new registers took it to 92,198 (runs/closure.rst),
which raised the starting utilization on the fixed outline from 45.9% to 52.8%, both counted before the scan swap; on the netlist that
placement starts from, with its scan flops, the closure RTL starts at 57.6%. The queues, the metadata line table and the
write-out's staging registers are flops, and account for most of the difference from the plan.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. It also needs
OpenROAD, Yosys (with its built-in slang frontend), Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, SymbiYosys with yices for the read-limit proof, and rumur from Debian for `make model`. `scripts/install_tools.sh`
checks them.

## Running

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its fourteen runs, sign-off's twelve, `test=ring_reset_commit` and `test=meta_carry` (`+test=prefetch +seed=21` runs the prefetch review cases alone) |
| `make bench-extra` | the bench's runs outside sign-off's list of twelve (`test=ring_reset_commit`, `test=meta_carry`; in CI) |
| `make bench-engines3`, `make bench-engines4` | the bench at three or four engines: both surfaces, the one-sector-per-block surface under a carrying metadata base (`test=meta_carry`) and the hit latency under the same limits, a miss listed in signoff/pending printed as open (in CI) |
| `make bench-engines4-carry-negative` | `test=meta_carry` at four engines on a copy of the metadata assembly whose counter cache hint drops the carry between byte groups, which must fail (in CI) |
| `make unit-cc-halt-negative` | the counter cache unit bench's fill-error case on a copy whose halt leaves a waiting fill standing, which must fail on every seed (in CI) |
| `make unit` targets (`unit-cc`, `unit-ks`, `unit-ingress`, `unit-meta`, `unit-writeout`, `unit-ring`, `unit-control`) | unit benches |
| `python3 scripts/guide_map.py GUIDES [TILE_UM]` | maps the routing demand of a guide file (OpenROAD's `write_guides` after `global_route`) in tiles, as runs/closure.rst quotes it |
| `make model` | the two Murphi models, with the prefetch's fill registers (outside CI, about 10 minutes) |
| `make synth floorplan pdn global-place place cts global-route route eco eco-close fill final gds` | the flow by stage to GDS; each stage restarts only when its inputs' content changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/pwe.toml`, the project's own checks on the final layout and the hand-off views (hours) |
| `make cts` | builds the clock trees, gives each SRAM a clock buffer of its own at leaf level, moves each branch buffer standing over 40 um from its leaves to their centroid, swaps late branches and leaves to SLVT, prints the port registers' offsets from the mean clock arrival, and repairs setup and hold |
| `make eco` | extracts the routed database, gives SRAMs that share a clock leaf a leaf each, repairs slew, capacitance, setup and hold, splits with an SLVT buffer each SRAM output wire over 50 ps on a path within 25 ps of missing on the routed wires, routes only the changed nets beside the kept wires, and swaps the cells of paths still within 5 ps of missing setup, and the drivers of slew pins, to SLVT (in the chain to the final database) |
| `make eco-close` | on the repaired database, buffers each input port that reaches more than one buffer and sizes each buffer on a path within 5 ps of missing whose output slew at SS is over 50 ps, with the other cells locked, then routes the changed nets and swaps Vt as `make eco` does (in the chain to the final database) |
| `make views` | the hand-off views from the final database into `build/views` (doc/integration.rst, "Views") |
| `make pin-order` | writes doc/pin_order.rst from the final database |
| `make read-limit-proof` | SymbiYosys proof (k-induction, yices) that the write-out never has more than four reads in flight with its limit removed, every clock gate taken as a load enable (seconds; in CI) |
| `make read-limit-bound-two` | the same job with the bound lowered to two reads, which must end in a counterexample (about three minutes; in CI) |
| `make flow-picture`, `make final-picture` | draw the placed and the final layout into runs/ |
| `make check-floorplan`, `make slvt-share` | the floorplan, scan, utilization and SLVT targets on a database (`CHECK_DB=`) |
| `make area-table` | cells, area, flop bits and enabled flop bits per unit from a hierarchical mapping (runs/area.rst) |
| `make equiv-<unit>`, `make equiv` | EQY proof that a unit equals its release 1.0 RTL with every clock gate taken as a load enable (needs the git history; minutes to half an hour a unit) |
| `make equiv-cases` | the same method on a small row store that must prove equal and a copy with a row on the wrong select that must not, and the read-limit job's copies of the model (seconds; in CI) |
| `make relaxed-registers` | writes flow/relaxed_registers.txt, the registers that kept 150 ps at SS on a routed database (`RELAXED_DB=`, `RELAXED_SPEF=`), for synthesis's second mapping |
| `make lint` | Verilator lint of the whole RTL with the kit's clock-gate model |
| `make scan-sim`, `make reset-sim` | scan shift through every chain (`SCAN_DB=`), and the four-state reset simulation (`RESET_NETLIST=`) |
| `make grid-trial` | lays the grid of flow/pdn.tcl anew on a routed database (`GRID_DB=`, default the final one) and runs signoff's `ir` group on it |
| `make power-sources` | writes the grid's feed points for sign-off (signoff/pwe.power.toml) from the grid stage |
| `bash .ci/run` | what CI runs |

`build/` holds every generated file. The repository rebuilds every result from its own files and the installed tools.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the testbench, reference model, SRAM models, unit benches and the read-limit proof (tb/formal/) |
| model/ | Murphi models of the counter messages and the counter pipeline |
| constraints/ | SDC by mode, in ps and fF |
| flow/ | the Tcl flow by stage and its make fragment |
| signoff/ | the level's configuration, the specification's limits, the feed points and the list of open items (pending) |
| scripts/ | the project's own checks |
| doc/ | specification, interface, review table, verification plan, model notes, banking note, integration notes and pin order |
| runs/ | the table of runs, run records and the layout picture |
| tests/cases/ | inputs for the checks' negative cases |
