# pwe: protected compressed-surface writeback engine

`pwe` encrypts the GPU's compressed display surfaces on their way to DRAM. Each 16-byte sector is XORed with AES-128 of its address and
its 64-byte block's 56-bit write counter, and written over a 128-bit AXI4 master. The counters live in memory behind a two-way counter
cache, per-block compressed sizes are gathered into encrypted 64-byte metadata lines, and keys arrive on a 16-bit register ring with its
own clock. The block is one flat level on ASAP7 at 1.1 GHz with nine SRAM macros (four 256x64 counter banks, two 64x28 tag macros, two
256x64 sector-buffer macros and one 256x64 metadata macro) in an L-shaped outline with full scan.

![Placed layout, run 6](runs/pwe_place.png)

The picture is the placed database of run 6 (commit 8846b2b): macros in red, the notch for the L2 slice in blue, cells coloured by unit.

## Targets and results

Figures come from the runs named, on commit 8846b2b unless stated. Placed timing is at the slow corner (SS, 0.63 V, 100 C) in `func`,
with scan flops, clock gates, 5% derates, 10% on the SRAMs, 27 ps setup uncertainty, ideal clocks and placement parasitics.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps | setup worst slack +0.3 ps, TNS 0 | `make place`, run 6 (runs/place_full_rtl.rst) | met at placement |
| Hold | 8 ps uncertainty, also at FF | -3.7 ps before the clock tree and hold repair | run 6 | open (no tree yet) |
| Scan shift | 100 MHz | setup slack 7.7 ns in `shift` | run 6 | met at placement |
| Counter-hit latency | at most 5 cycles | 5 | bench `test=hit` | met |
| Sustained throughput | cycles per sector x engines at most 12 | 5.512 x 2 = 11.0 | bench `test=workload` | met |
| Throughput, one sector per block | same limit | 7.073 x 2 = 14.1 | bench `test=compressed` | missed, in tb/pending |
| SLVT share | at most 25% | 12.1% | `make slvt-share`, run 6 | met |
| Starting utilization | 46% of the free area of the L | 45.9% (51.6% after placement) | `make check-floorplan`, run 6 | met |
| Placed instances | about 50,000 planned | 82,402 cells (79,791 synthesized) at 2 engines | run 6 | over plan, see Sizing |
| Scan | full scan, 16 chains | 16 chains, 808 to 809 `clk` flops each, 678 `ring_clk` flops in chain 15; every chain flushed | `make scan-sim`, run 6 | met |
| Reset | no control output unknown | none unknown after each reset alone and both | `make reset-sim`, run 6 netlist | met |
| Static IR drop | at most 3% per rail | not run | | open |
| Routing, DRC, LVS, GDS | signed-off GDS | not run | | open |
| Coverage | 90% of lines and branches | passes | CI, `--only coverage,mutants` on the passing runs | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | CI, same run | met |
| Sign-off | SIGNOFF PASS | `--only lock,design,bench`: OPEN (the pending compressed run) | CI | open |

The outline is a 194.40 x 233.28 um bounding box with the notch from x = 64.80 um to the east edge and from y = 116.64 um to the north
edge (run 6). It follows from the synthesized area and is not frozen yet.

## What is closed and what is open

Closed at this stage: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the two Murphi
models (doc/model.rst), the full RTL, the self-checking testbench with its reference model (doc/verification.rst), constraints for
`func` and `shift`, and the flow through placement with scan insertion and stitching, which meets setup at the slow corner.

Open:

* A surface compressed to one sector per block misses the throughput limit (14.1 against 12), because the blocking counter miss cannot
  be hidden when every eighth writeback misses. Counter prefetch is needed. The run stays in the bench and is listed in tb/pending.
* Coverage and mutants run in CI on the eleven passing runs, since both checks need every run to pass with no mutant on. The last
  mutant run caught 29 of 30 mutants over all modules and 16 of 20 in control logic. Five survivors have no test yet: the metadata
  victim select (1), the status handshake's acknowledge (92, 96), the ingress total behind the dropped count (103) and the write-out's
  read limit (109), which may be unreachable.
* Clock trees, routing, GDS, power, IR drop and the full `signoff run` have not been run. Hold is therefore unrepaired.
* The bank channel of the short arm also holds part of the ingress queue, so the hit path does not have the channel to itself.
* `clk` and `rst_n` sit in the middle of the AXI pin span rather than the middle of the south edge, because the three south macros take
  its western 70 um.

## Sizing

The first synthesis at three engines gave 88,605 cells, against the planned 50,000. An engine with the table S-box is about 12,000
cells and the round-key store with its schedule about 5,700, so `ENGINES` is set to 2, the count nearest the plan. Two engines give one
sector per 5.5 cycles, inside the limit of 12 cycles times engines. The table S-box is used because the composite-field form missed the
round by 55 ps before wires at unit synthesis, while the table form had 289 ps to spare. At two engines the placed design is 82,402
cells, so the specification's planned size is corrected to about 80,000 cells. The queues, the metadata line table and the write-out's
staging registers are flops, and account for most of the difference.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. It also needs
OpenROAD, Yosys (with its built-in slang frontend), Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and rumur from Debian for `make model`. `scripts/install_tools.sh` checks them.

## Running

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make unit` targets (`unit-cc`, `unit-ks`, `unit-ingress`, `unit-meta`, `unit-writeout`, `unit-ring`, `unit-control`) | unit benches |
| `make model` | the two Murphi models (outside CI, a few minutes) |
| `make synth floorplan pdn global-place place cts global-route route final gds` | the flow by stage to GDS; each stage restarts only when its inputs' content changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/pwe.toml` and the project's own checks on the final layout (hours) |
| `make check-floorplan`, `make slvt-share` | the floorplan, scan, utilization and SLVT targets on a database (`CHECK_DB=`) |
| `make scan-sim`, `make reset-sim` | scan shift through every chain (`SCAN_DB=`), and the four-state reset simulation (`RESET_NETLIST=`) |
| `make power-sources` | writes the grid's feed points for sign-off (signoff/pwe.power.toml) from the grid stage |
| `bash .ci/run` | what CI runs |

`build/` holds every generated file. The repository rebuilds every result from its own files and the installed tools.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the testbench, reference model, SRAM models, unit benches and tb/pending |
| model/ | Murphi models of the counter messages and the counter pipeline |
| constraints/ | SDC by mode, in ps and fF |
| flow/ | the Tcl flow by stage and its make fragment |
| signoff/ | the level's configuration and the specification's limits |
| scripts/ | the project's own checks |
| doc/ | specification, interface, review table, verification plan, model notes |
| runs/ | the table of runs, run records and the layout picture |
| tests/cases/ | inputs for the checks' negative cases |
