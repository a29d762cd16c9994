# pwe: protected compressed-surface writeback engine

`pwe` encrypts the GPU's compressed display surfaces on their way to DRAM. Each 16-byte sector is XORed with AES-128 of its address and
its 64-byte block's 56-bit write counter, and written over a 128-bit AXI4 master. The counters live in memory behind a two-way counter
cache, per-block compressed sizes are gathered into encrypted 64-byte metadata lines, and keys arrive on a 16-bit register ring with its
own clock. The block is one flat level on ASAP7 at 1.1 GHz with nine SRAM macros (four 256x64 counter banks, two 64x28 tag macros, two
256x64 sector-buffer macros and one 256x64 metadata macro) in an L-shaped outline with full scan.

![Final layout](runs/pwe_final.png)

The picture is the routed database that `make signoff` built from a clean checkout of commit 117cef4: macros in red, the notch for
the L2 slice in blue, cells coloured by unit, fill left out. runs/pwe_place.png shows the placed database of run 6.

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit 117cef4 (signoff 1.6d; runs/signoff.csv,
runs/route_full_rtl.rst "Second full run"), unless stated. Timing is on the extracted layout at SS, TT and FF with 5% derates, 10% on the SRAMs, 27 ps setup and 8 ps hold uncertainty and
propagated clocks.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup | 909 ps | `func` worst slack -197.4 ps at SS (334 endpoints, TNS -11.83 ns), +59.2 ps at TT, +163.0 ps at FF; scan_out[0] misses its output budget by 45.3 ps at SS | sign-off | missed at SS, in signoff/pending |
| Hold | 8 ps uncertainty | `func` and `shift` +6.7 ps at SS and TT, +1.9 ps at FF | sign-off | met |
| Scan shift | 100 MHz | `shift` setup slack 7.63 ns at SS | sign-off | met |
| Clock trees | clock-pin slew at most 60 ps at TT, port registers near the mean | slew 41.9 ps, skew 89 ps, port registers at most 75 ps from the mean (within each clock's bar) | sign-off `clocks` | met |
| Slew and capacitance | Liberty's limits | 91 pins over 320 ps at SS (worst 0.50 ns), 25 at TT, 23 at FF; no capacitance violation | sign-off `electrical` | slew missed, in signoff/pending |
| Counter-hit latency | at most 5 cycles | 5 | bench `test=hit` | met |
| Sustained throughput | cycles per sector x engines at most 12 | 5.512 x 2 = 11.0 | bench `test=workload` | met |
| Throughput, one sector per block | same limit | 7.069 x 2 = 14.1 | bench `test=compressed` | missed, in signoff/pending |
| SLVT share | at most 25% | 12.3% of 88,388 instances | `make slvt-share` on the final database | met |
| Utilization | 46% of the free area of the L at the start | 45.9% at the start, 54.9% at the end (fill and taps left out) | `make check-floorplan` on the final database | met |
| Placed instances | about 50,000 planned | 88,388 (79,782 synthesized) at 2 engines | sign-off `placement`, `size` | over plan, see Sizing |
| Scan | full scan, 16 chains | 16 chains, 808 to 809 `clk` flops each, 678 `ring_clk` flops in chain 15, every chain flushed | `make check-floorplan`, `make scan-sim` on the final database | met |
| Reset | no control output unknown | none unknown after each reset alone and both | `make reset-sim` on the final netlist | met |
| Power | | 90.5 mW at TT on the workload (clock 13.8 mW, SRAMs 50.8 mW, leakage 1.3 mW) | sign-off `power` | reported |
| Static IR drop | at most 3% per rail | VDD 2.09% (14.6 mV), VSS 2.14% (14.9 mV), both at the tag SRAMs | sign-off `ir` | met |
| Routing | no router marker | 3 spacing markers at the notch edge (2 on M2, 1 on M4); 804,606 um of signal wire | sign-off `routing` | missed, in signoff/pending |
| DRC | no class beyond a stock block's | none (46,644 markers in rules that stock blocks break too, not judged) | sign-off `drc` | met |
| LVS | every pin on its net | passes | sign-off `lvs` | met |
| Equivalence, RTL, crossings, structure | proved | pass | sign-off | met |
| Gate simulation | every run on both netlists | 22 of 24 items; `test=compressed` fails on both, as on the RTL | sign-off `gatesim` | open with the throughput miss |
| Coverage | 90% of lines and branches | passes on the eleven passing runs | CI | met in CI, open in the full run |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 on the eleven passing runs | CI | met in CI, open in the full run |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; bench, coverage, mutants, gatesim, routing, slack and electrical are open, each item in signoff/pending | `signoff run signoff/pwe.toml` on the clean run's database, with the open items brought up to date | not signed off |

The design is not signed off. One `make signoff` from a clean checkout of commit 117cef4, with an empty build folder, rebuilt every
stage from synthesis to GDS, ran the sign-off and the project's checks, and ran to the end in 169 minutes. Its sign-off verdict was
SIGNOFF FAIL, because the open-items list still described the first database (a capacitance row with nothing under it, and no row for
the M2 markers or the scan_out[0] budget), and its floorplan check failed on a fault of the check's own chain tracing (mended in commit
442b76e). With both brought up to date, `signoff run signoff/pwe.toml --record` and `make check-floorplan` ran again in the same clone
on the same database: SIGNOFF OPEN, and the floorplan check passes. Then `make signoff SIGNOFF_ARGS="-j 12 --record"` ran once more in
that clone at commit 67e775a: every stage was up to date by its content stamps (no stage was rebuilt, since no flow input had changed
since 117cef4), the sign-off ended SIGNOFF OPEN with 21 checks passed, the floorplan, SLVT, scan-flush and reset checks passed, and the
target ended "every step passed" (24 minutes). runs/route_full_rtl.rst has the three runs. The SDC sets no slew
limit of its own on clock paths, so the project has no clock-slew script; sign-off's `clocks` check holds clock-pin slew to 60 ps at TT.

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

Open:

* The starting utilization is 52.8% on the outline fixed at RTL freeze, against 46%: the closure RTL added 12,407 cells. The outline
  limit and the utilization target cannot both hold for this RTL; the miss is listed in signoff/pending (key `utilization`), and the
  floorplan check prints it as open.
* The closure RTL's wires raised global routing demand by 23% over the clean run, at the junction of the short arm and the south arm
  (runs/closure.rst, "Routing demand of the closure RTL").
* The repair on the routed database routes the whole design again from its guides, because routing the changed nets alone beside the
  kept wires made the router count 1.6 million markers and grow past 38 GB. The incremental route that the plan asks for is not met.
* Mutant 96 (the transfer acknowledge) survives: its effects are timings that the interface does not fix. Mutant 20 (the stage-4
  read wait) survives the top-level bench; the counter cache unit bench catches it on timing. The proof that the write-out's read limit
  cannot be reached is undecided (`make read-limit-proof` fails).
* The counter cache unit bench's fill-error case misses its stimulus on six of sixteen seeds (doc/verification.rst).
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
under `$FLOW_HOME`, and rumur from Debian for `make model`. `scripts/install_tools.sh` checks them.

## Running

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs (`+test=prefetch +seed=21` runs the prefetch review cases alone) |
| `make unit` targets (`unit-cc`, `unit-ks`, `unit-ingress`, `unit-meta`, `unit-writeout`, `unit-ring`, `unit-control`) | unit benches |
| `make model` | the two Murphi models, with the prefetch's fill registers (outside CI, about 10 minutes) |
| `make synth floorplan pdn global-place place cts global-route route eco fill final gds` | the flow by stage to GDS; each stage restarts only when its inputs' content changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/pwe.toml`, the project's own checks on the final layout and the hand-off views (hours) |
| `make eco` | repairs slew, capacitance, setup and hold on the extracted routed database and routes the design again (in the chain to the final database) |
| `make views` | the hand-off views from the final database into `build/views` (doc/integration.rst, "Views") |
| `make pin-order` | writes doc/pin_order.rst from the final database |
| `make read-limit-proof` | SymbiYosys proof that the write-out never has more than four reads in flight (undecided so far, so it fails) |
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
