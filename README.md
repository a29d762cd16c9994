# pwe: protected compressed-surface writeback engine

`pwe` encrypts the GPU's compressed display surfaces on their way to DRAM. Each 16-byte sector is XORed with AES-128 of its address and
its 64-byte block's 56-bit write counter, and written over a 128-bit AXI4 master. The counters live in memory behind a two-way counter
cache, per-block compressed sizes are gathered into encrypted 64-byte metadata lines, and keys arrive on a 16-bit register ring with its
own clock. The block is one flat level on ASAP7 at 1.1 GHz with nine SRAM macros (four 256x64 counter banks, two 64x28 tag macros, two
256x64 sector-buffer macros and one 256x64 metadata macro) in an L-shaped outline with full scan.

![Final layout](runs/pwe_final.png)

The picture is the routed database of the clean run (commit 117cef4, the RTL before closure): macros in red, the notch for the L2 slice
in blue, cells coloured by unit, fill left out. The bank channel between the two bank columns is full of writeback-queue cells there,
which the closure flow keeps out. runs/pwe_place.png shows the placed database of the closure run below, with the ingress (purple) in
the junction of the arms, the counter cache (gold) beside it and in the short arm's north strip, and the west part of the core held to
45% density.

## Targets and results

The design is not signed off, and release 1.0 has not been made: no `make signoff` of the closure RTL has run to the end. Two runs
give the figures below.

* The closure run: `make signoff SIGNOFF_ARGS="-j 12 --record"` from a clean checkout of commit bb7cee5 with an empty build folder.
  Its placement is timing- and routability-driven, with the core west of the notch capped at 45% density. Global routing ended
  without overflow, with setup -43.7 ps and hold -5.4 ps at the estimate before repair, and -23.0 ps and -3.2 ps after the repair
  round and its incremental reroute, against -857.2 ps on the closure RTL's first global route (runs/closure.rst, "Where the
  wiring crowds", "The west cap at global route"). Detailed routing ended with 3 spacing markers against the notch obstruction.
  Extracted, the routed design read setup -52.6 ps (TNS -677.0 ps), hold -0.2 ps and 119 slew violations at the flow's estimate,
  which the routed repair took to +0.1 ps and +5.0 ps by changing 333 nets ("The closure run at bb7cee5"). The reroute of the
  whole design ended with no router marker, and extracted read setup -26.5 ps (TNS -173.5 ps), hold +5.7 ps and 17 slew
  violations at the flow's estimate. Fill, the final database and the GDS were built; sign-off and the views had not run to the
  end when this record was written.
* The clean run: `make signoff` from a clean checkout of commit 117cef4, the RTL before closure, which ran to the end with SIGNOFF OPEN
  (runs/route_full_rtl.rst, "Second full run"; runs/signoff.csv). Its figures describe the frozen RTL, not the design as it stands.

Timing is on the extracted layout at SS, TT and FF with 5% derates, 10% on the SRAMs, 27 ps setup and 8 ps hold uncertainty and
propagated clocks.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Counter-hit latency | at most 5 cycles | 5 | bench `test=hit`, RTL 4e6a503 | met |
| Sustained throughput | cycles per sector x engines at most 12 | 5.513 x 2 = 11.0 | bench `test=workload`, RTL 4e6a503 | met |
| Throughput, one sector per block | same limit | 5.702 x 2 = 11.4 (7.069 x 2 = 14.1 before the prefetch) | bench `test=compressed`, RTL 4e6a503 | met |
| Bench | every run passes | 12 of 12 | `signoff run --only lock,design,bench` in CI | met |
| Coverage | 90% of lines and branches | 98.7% of lines, 98.0% of branches | CI dry run (`.ci/run` in a fresh clone with no HOME, commit cf3de3f: 6 steps passed) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (survivors 20 and 96) | same CI dry run | met; survivors listed |
| Synthesized cells | about 50,000 planned | 92,198 (79,791 at the freeze) | closure run, synthesis | over plan, see Sizing |
| Utilization | 46% of the free area of the L at the start | 52.8% at the start on the fixed outline, 62.0% after the clock trees | closure run, `make check-floorplan` on the clock-tree database | missed, in signoff/pending |
| SLVT share | at most 25% | 5.4% of 99,851 instances | closure run, `make slvt-share` on the clock-tree database | met |
| Scan chain ends | within about 30 um of the scan ports | at most 8.0 um | closure run, `make check-floorplan` on the clock-tree database | met |
| Bank channel | counter cache only, density limited | no register of another unit, against 648 registers and 62% of its rows in the clean run | closure run, `make check-floorplan` on the clock-tree database | met |
| Notch edge | each layer's pitch clear | every layer obstructed one pitch outside the notch, no cell within 0.54 um, nearest stub pin 2.38 um away | closure run, `make check-floorplan` | met in the floorplan |
| Setup and hold after the clock trees | | setup +0.2 ps, hold +3.5 ps at the flow's estimate | closure run, clock-tree stage | |
| Setup and hold at global route | | setup -43.7 ps and hold -5.4 ps before repair, -23.0 ps and -3.2 ps after the repair round and its reroute, no overflow | closure run, global-route stage | |
| Routed, extracted, before the routed repair | | setup -52.6 ps (TNS -677.0 ps), hold -0.2 ps, 119 slew violations at the flow's estimate; 3 router markers at the notch obstruction | closure run, detailed route and flow/eco.tcl | |
| Routed, extracted, after the routed repair and its reroute | | setup -26.5 ps (TNS -173.5 ps), hold +5.7 ps, 17 slew violations at the flow's estimate; no router marker | closure run, flow/eco_route.tcl | sign-off not yet run |
| Core clock, setup | 909 ps | `func` -197.4 ps at SS (334 endpoints), +59.2 ps at TT, +163.0 ps at FF | clean run (frozen RTL) | missed, in signoff/pending |
| Hold | 8 ps uncertainty | +6.7 ps at SS and TT, +1.9 ps at FF | clean run (frozen RTL) | met there |
| Slew and capacitance | Liberty's limits | 91 pins over 320 ps at SS, no capacitance violation | clean run (frozen RTL) | missed, in signoff/pending |
| Static IR drop | at most 3% per rail | VDD 2.09%, VSS 2.14% | clean run (frozen RTL) | met there |
| Power | | 90.5 mW at TT on the workload | clean run (frozen RTL) | reported |
| Routing, DRC, LVS | no router marker, no class beyond a stock block's, every pin on its net | 3 router markers at the notch edge; DRC and LVS pass | clean run (frozen RTL) | router markers in signoff/pending |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 21 checks passed | clean run (frozen RTL) | not signed off |

No sign-off has judged a layout of the closure RTL, so signoff/pending still lists the clean run's setup, slew, scan_out[0] and router
items, each with the clean run's figure. The hand-off views, the pin order and the integration notes were built and checked on the
clean run's final database (`make views`, about six minutes); the pin order does not depend on the RTL.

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
doc/banking.rst, doc/pin_order.rst). Every bench run passes, the one-sector-per-block surface included (5.702 x 2 = 11.4 against 12), and
coverage and mutants run on the whole bench in CI (98.7% of lines, 29 of 30 and 19 of 20 mutants caught). Review finding 16 is fixed
(`test=resets` fails on the outcome again, and passes).

Open, in the order in which they should be taken:

* Sign-off of the closure RTL. The closure run's final database and GDS exist; `signoff run`, the project's own checks on the final
  layout and the views are the next steps (about 40 minutes). Until then there is no
  sign-off or release of the closure RTL, and signoff/pending still lists the clean run's setup, slew, scan_out[0] and router items.
* Router markers at the notch edge: the closure run's first detailed route left 3 spacing markers between wires and the notch
  obstruction (M2 and M4 at x = 64.75 um), which the router judges with a wide shape's spacing; its reroute after the routed repair
  left none. Whether a run ends with them depends on the route, so the obstruction boxes should get the layer's minimum width as their
  design-rule width, or wires should keep that far from the edge (runs/closure.rst, "The closure run at bb7cee5").
* Gate simulation: in the closure run's sign-off, `test=resets` with seed 7 failed on the synthesized and on the final netlist
  ("sector written wrongly, expected counter 1 of a new writeback"); the RTL passes it. Its cause is not yet found. The same
  sign-off read setup -26.5 ps at SS in `func` and 17 slew pins over 320 ps at SS; its other checks had not all ended.
* The starting utilization is 52.8% on the outline fixed at RTL freeze, against 46%: the closure RTL added 12,407 cells. The outline
  limit and the utilization target cannot both hold for this RTL; the miss is listed in signoff/pending (key `utilization`), and the
  floorplan check prints it as open.
* The repair on the routed database routes the whole design again from its guides, because routing the changed nets alone beside the
  kept wires made the router count 1.6 million markers and grow past 38 GB. The incremental route that the plan asks for is not met.
* Mutant 96 (the transfer acknowledge) survives: its effects are timings that the interface does not fix. Mutant 20 (the stage-4
  read wait) survives the top-level bench: it changes no value at the ports, only a request's timing that the interface leaves
  free (doc/verification.rst); the counter cache unit bench catches it on timing.
* `clk` and `rst_n` sit in the middle of the AXI pin span rather than the middle of the south edge, because the three south macros take
  its western 70 um.

## Sizing

The first synthesis at three engines gave 88,605 cells, against the planned 50,000. An engine with the table S-box is about 12,000
cells and the round-key store with its schedule about 5,700, so `ENGINES` is set to 2, the count nearest the plan. Two engines need one
sector per 6 cycles, and the table S-box is used because the composite-field form missed the round by 55 ps before wires at unit
synthesis, while the table form had 289 ps to spare. At the freeze the design synthesized to 79,791 cells. The counter prefetch, with
its two 64-byte fill buffers and the look-ahead select into the writeback queue, and the new registers took it to 92,198 (runs/closure.rst),
which raised the starting utilization on the fixed outline from 45.9% to 52.8%. The queues, the metadata line table and the
write-out's staging registers are flops, and account for most of the difference from the plan.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. It also needs
OpenROAD, Yosys (with its built-in slang frontend), Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, SymbiYosys with yices for the read-limit proof, and rumur from Debian for `make model`. `scripts/install_tools.sh`
checks them.

## Running

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs (`+test=prefetch +seed=21` runs the prefetch review cases alone) |
| `make unit-cc-halt-negative` | the counter cache unit bench's fill-error case on a copy whose halt leaves a waiting fill standing, which must fail on every seed (in CI) |
| `make unit` targets (`unit-cc`, `unit-ks`, `unit-ingress`, `unit-meta`, `unit-writeout`, `unit-ring`, `unit-control`) | unit benches |
| `python3 scripts/guide_map.py GUIDES [TILE_UM]` | maps the routing demand of a guide file (OpenROAD's `write_guides` after `global_route`) in tiles, as runs/closure.rst quotes it |
| `make model` | the two Murphi models, with the prefetch's fill registers (outside CI, about 10 minutes) |
| `make synth floorplan pdn global-place place cts global-route route eco fill final gds` | the flow by stage to GDS; each stage restarts only when its inputs' content changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/pwe.toml`, the project's own checks on the final layout and the hand-off views (hours) |
| `make eco` | repairs slew, capacitance, setup and hold on the extracted routed database, and routes the design again when it changed a net (in the chain to the final database) |
| `make views` | the hand-off views from the final database into `build/views` (doc/integration.rst, "Views") |
| `make pin-order` | writes doc/pin_order.rst from the final database |
| `make read-limit-proof` | SymbiYosys proof (k-induction, yices) that the write-out never has more than four reads in flight with its limit removed (seconds; in CI) |
| `make read-limit-bound-two` | the same job with the bound lowered to two reads, which must end in a counterexample (about three minutes; in CI) |
| `make flow-picture`, `make final-picture` | draw the placed and the final layout into runs/ |
| `make check-floorplan`, `make slvt-share` | the floorplan, scan, utilization and SLVT targets on a database (`CHECK_DB=`) |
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
