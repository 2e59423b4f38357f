# mdu: stream memory-disambiguation unit

`mdu` sits between a CGRA tile's fabric and its streaming engine. It takes
affine stream descriptors, generates the address of every load and store
vector, and lets loads go to memory ahead of older stores unless they may
touch the same bytes. A load that needs an older store's data gets it
forwarded from an on-block copy of the store data, or waits in a hold queue
until that store has drained. The block also carries the neighbour tile's
512-bit L2 fill bus through one register stage.

It is one flat level in ASAP7 at 800 MHz, with eight `fakeregfile_64x64`
macros (two copies of a 64-slot, 32-byte store data buffer), four load
ports, two store streams and a 24-entry disambiguation table.

![Routed layout: M2 to M7 signal routing, the M8 and M9 power grid, macro outlines](runs/routed.png)

The routed layout of release 1.0 (`make routed-picture`, from the GDS),
drawn from M2 up, with the eight macros outlined. Its wires are those of the
ECO's route, which ran the router's own schedule to no marker.

## Targets and results

Release 1.0 is commit 9000361. Its figures come from the release run
(`runs/release.rst`, attempt B): `make signoff NUM_THREADS=14
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` in a fresh clone of commit d5f2391
built every stage from an empty build folder to the views. The LEF and
Liberty abstracts that it wrote were committed as 9000361, and `make
signoff` at 9000361 in the same clone ran the whole sign-off run, the IR
maps and our own checks; no flow stage ran again, because no stage's input
had changed. Commits d5f2391 and 9000361 hold the same RTL, constraints and
flow. Timing is on parasitics extracted from the routed layout, with setup
at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one, 5% OCV, a
10% derate on the macro and 40 ps of setup uncertainty. The verdict is
SIGNOFF PASS at level `mdu`, with 28 checks passed and `signoff/pending`
empty; `lock` had nothing to compare in the clone, and `signoff lock` in the
working copy gives LOCK PASS. The run's main figures are in
`runs/signoff.csv`.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup | 1.25 ns at SS with OCV, every mode | met, +3.4 ps at SS in every mode (sign-off `slack`) |
| Hold | no negative slack at FF | met, +3.1 ps at FF in every mode; +10.0 ps at TT and +14.0 ps at SS (sign-off `slack`) |
| Disjoint load bandwidth | at least 102.0 GB/s | 102.4 GB/s (`+test=disjoint`) |
| Fill bus toggle in the power virus | 48 to 52% | 49.99% (`+test=power_virus`) |
| Power virus rates | lookups at least 3.8 a cycle; inserts, drains, forwards at least 0.95 | lookups 4.0 (1.0 on each port); inserts, drains and forwards 1.0; table full, no park |
| Cells | about 65,000, the estimate corrected after trial synthesis (first planned at 50,000) | 65,232 synthesised (flat, TABLE_DEPTH 24); 79,144 logic cells on the final database |
| TABLE_DEPTH | 24 to 48 | 24 |
| Outline | height 1.2 times width (1.19 to 1.21) | die 139.212 x 167.400 um, 1.2025 |
| Starting utilisation | 54% | 54.0%, 61.3% on the final database |
| SLVT share | at most 25% of cells | 7.0% (5,540 of 79,144 logic cells) (`make cell-report`) |
| Lookup to forwarded data | at most 7 core cycles | 6 cycles (RTL assertion in `mdu_lookup`) |
| Store visibility | one cycle | RTL assertion in `mdu_lookup` |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches (sign-off `coverage`) |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 and 17 of 20 (sign-off `mutants`), five survivors (`runs/mutants.rst`) |
| Memory BIST | passes on the final netlist | both MBIST runs pass in sign-off's gate simulation of the final netlist (`gatesim`, 24 of 24 runs) |
| Power on the virus workload | | 35.3 mW at TT, 800 MHz, macros 14.2 mW (sign-off `power`; estimate, on the specification's SRAM power) |
| Static IR drop | at most 2.4% of 0.7 V at virus power | VDD 1.35%, VSS 1.18% (sign-off `ir`; estimate, on the specification's SRAM power) |
| Routing | signals on M1 to M7, clean | M2 to M7, no marker after the ECO route's iteration 7; no short and no open net (sign-off `routing` and `lvs`) |
| DRC | no class of error beyond a stock block's | passes (sign-off `drc`, on 48 windows of the die) |
| Slew | at most 320 ps at SS | met (sign-off `electrical`) |
| Port buffers | every input meets a buffer first | passes (sign-off `electrical`) |
| Clock-pin slew at typical | at most 60 ps | 49.2 ps (sign-off `clocks`, `make clock-report-final`) |
| Port registers | within 62.5 ps of the mean clock arrival at every corner | 41.3 ps at SS (`make clock-report-final`) |
| Clock tree, final, extracted | | mean insertion 420.1 / 299.0 / 230.8 ps and flop skew 161.6 / 107.0 / 75.7 ps at SS / TT / FF (`make clock-report-final`, passes at every corner) |
| Timing abstract | equal to the flat block | 2,546 ports within 1.0 ps at each corner (`make check-abstract`) |
| I/O budgets | west 440 ps, east 680 ps, fill 625 ps, AHB-Lite 1.1 ns | in the constraints; sign-off `sdc`, `constrained` and `exceptions` pass |

## Status

Release 1.1 is an ECO on release 1.0: a write of one to `STATUS` bits 2:0
clears those error bits without a core reset, and `CONFIG` reads version 3
(interface specification, Registers). Its patches, netlist ECO, route,
timing and finishing stages are in `eco/` and `eco/eco.mk`, with its own
sign-off configuration `signoff/mdu_eco.toml`, and `make signoff` runs them
after release 1.0's sign-off. Release 1.0 is still built and signed off by
the same `make signoff`, whose release 1.0 stages and scripts the ECO does
not change.

The run of both releases (`runs/eco_release_1_1.rst`, run clean_both) was
`make signoff NUM_THREADS=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` in a
fresh clone of commit 16606b0 with an empty build folder. Before its ECO
stages began, the clone was brought to commit 9d430af, which changes only
the ECO route's thread count, release 1.1's Liberty views and documents.
It gave SIGNOFF PASS at `mdu` and built the ECO, whose sign-off run then
failed one check, `rebuilt`: the pin `core_rst_n` has one timing group for
each clock, and the Liberty writer put them in the other order than in the
committed views, with the same figures. Commit bfcaa52 holds that build's
views, and the whole `signoff run signoff/mdu_eco.toml --record` repeated on
the same build then gave SIGNOFF PASS at `mdu_eco` with 29 checks passed. Release 1.1 is signed off by that run. Our own checks pass on both final
databases (`make eco-own-checks` for release 1.1): scan shift through all
sixteen chains, the four-state run on RTL and netlist, cell report, clock
report at SS, TT and FF, abstract and LEF pin checks and bump currents, with
the IR maps in `runs/eco_ir_VDD.png` and `runs/eco_ir_VSS.png`. The whole
make took 4 h 34 min on 15 cores, within the six hours aimed at; its stage times are in the record. The order of those two timing groups is not
fixed from one build to the next, so a later clean run can fail `rebuilt`
in the same way; that is open.

| Release 1.1 target | Figure | Run |
|---|---|---|
| Cells added, removed, moved | 32, 0, 0 (at most 40, 0, 0) | sign-off `frozen`, run clean_both |
| Nets routed again | 92 of 93 touched (at most 800) | same |
| Pins, pin order, outline, placement kept | no change | same |
| Equivalence with the patched RTL | 13,055 registers proved | sign-off `equiv`, same |
| Bench, gatesim with both MBIST runs | pass | same |
| Coverage | 100% lines, 99.46% branches | sign-off `coverage`, same |
| Mutants | 28 of 30, 18 of 20 in control | sign-off `mutants`, same |
| Setup at SS, hold at FF, every mode | +3.4 ps, +2.4 ps | sign-off `slack`, same |
| Virus power, IR drop VDD and VSS | 35.31 mW, 1.35%, 1.18% (estimates) | sign-off `power`, `ir`, same |
| Routing and DRC | no marker; pass | sign-off `routing`, `drc`, same |
| Liberty views equal to the build | pass on bfcaa52's views; failed on 9d430af's (order of two timing groups) | sign-off `rebuilt`, same |
| LEF | same as release 1.0 | `views/release-1.1` |

Release 1.0 is commit 9000361, signed off at level `mdu`: SIGNOFF PASS with
28 checks passed and none pending, and every one of our own checks passes on
the same final database and fails on its spoiled input. The release run is
recorded in `runs/release.rst`. Its flow stages ran from an empty build
folder at commit d5f2391, whose flow, RTL and constraints 9000361 holds
unchanged; 9000361 adds the abstracts that this build wrote. A second
clone of d5f2391 wrote the same databases through global route, byte for
byte. Run clean_both then rebuilt release 1.0 from an empty build folder at
commit 16606b0, whose release 1.0 sources differ from 9000361's only in the
make rules that stamp the route's extraction by content. It gave SIGNOFF
PASS at `mdu` with 28 checks passed, the same second route markers by
iteration (31,982 down to 0 in eight iterations) and the same swap stage
figures, and it wrote `runs/signoff.csv`, the IR maps and the routed
picture byte for byte as committed.

The first release attempt, at commit 227e53a, stopped at the global route
stage's gate with -40.9 ps of setup, where run eco_estimate had read
-36.7 ps on the same inputs. The placement had changed: `flow/fill_band.tcl`
sorted database handles, which sort by memory address, so the fill band's
order changed from run to run. The fill band, scan stitch and scan reorder
now order their lists by name (commit d5f2391), and the global route
stage's setup repair now works on every violating endpoint instead of the
worst alone, which ended at -2.5 ps instead of -40.9 ps on attempt A's clock
tree database and at +0.1 ps in the release run.

The flow ran from an empty build folder to the views in 2 h 37 min on 14
threads, of which the ECO's route took 1 h 32 min; the whole `signoff run`
took 25 minutes, and the IR maps and our own checks 11 minutes more
(stage times in `runs/release.rst`).

Closed:
- The RTL at TABLE_DEPTH 24 with the hold share (frozen at 447d46d, changed
  once at f2f15ae), the twelve bench runs written from the interface
  specification with coverage and both mutant bars met, and two Murphi
  models of the ordering rules with the share (`make model`).
- The power virus at its rates: 4.0 lookups, 1.0 inserts, drains and
  forwards a cycle against a full table, with no park.
- The constraints by mode, the flow with its own stage and floorplan checks,
  sixteen scan chains ordered by clock leaf, the clock tree with port
  register latencies, global route with no overflow and setup met on its
  parasitics, fill, GDS and the views.
- Detailed routing: the ECO's route ends with no marker, and sign-off's
  routing, lvs (no short, no open net), drc and parasitics pass.
- Post-route ECO with buffers (`flow/eco.tcl`) on the first route's
  extraction with a placement estimate under it, read in sign-off's order:
  port buffers, clock leaf nets over the slew bound split or given a
  buffer, slew, setup and hold repair, then the block routed again. The
  swap stage (`flow/eco_swap.tcl`, `flow/vt_fix.tcl`, `flow/eco_apply.tcl`)
  then repairs what is left by threshold voltage swaps alone. Run
  eco_estimate traced the last hold miss of run share_first to the ECO's
  missing parasitic estimate (`runs/eco_estimate.rst`); the trial hold
  patch stage (`make patch`, `runs/hold_patch.rst`) is not used.
- Setup and hold in every mode at SS, TT and FF.
- Static IR drop, on a top-layer grid of 2 um straps every 3.125 um
  (`runs/grid_top_layers.rst`), and the current through each bump
  (`make bump-currents`; table in `doc/integration.rst`, from the release
  run).
- Hand-off views from `make views`: LEF, Liberty at SS, TT and FF (each in a
  run of its own), netlists, SPEF and the SDC of each mode; the LEF and
  Liberty are committed under `views/` and held to the build by sign-off
  `rebuilt`. The integration notes give the release run's bump currents,
  reference register latencies and abstract limits.
- Our own checks on the final database: scan shift through all sixteen
  chains, the four-state run on RTL and on the final netlist, the cell
  report (79,144 logic cells, SLVT 7.0%, utilisation 61.3%), the clock
  report at SS, TT and FF, the abstract check (2,546 ports within 1.0 ps at each corner), the LEF pin
  check (2,550 pins, 66 of 66 supply sources) and the bump currents (50.42 mA on each rail against 50.43 mA), each shown failing
  on a spoiled input. The cell report's densest 10 um bin is 100.0% at
  (122, 163) um.
- The flow repeats through global route on this machine (`runs/release.rst`).
- CI (`.ci/run`) passed on a clean clone of commit 9000361 with an empty
  HOME in 15 min 33 s on this machine, within the 20 minutes aimed at; its
  first minutes ran beside the release run's own checks. CI now also runs
  lock, design and bench of release 1.1 (`make eco-test`); it passed on a
  clean clone of commit 473d699 in 17 min 17 s. Later commits change the
  ECO route's scripts and make rule, which CI does not run, the release 1.1
  views, documents, run records and `signoff/pending`. CI then passed on a clean clone of commit 7f53ca6 with an empty HOME in 17 min 12 s.

Open:
- 2,823 hold buffers on input paths at the release run's global route
  (`make input-hold-report`; 2,795 in run eco_estimate). The registers that
  capture the data inputs are clocked after the mean arrival from which the
  zero minimum input delays count (store_data 8.5 to 65.6 ps, fill_in_data
  9.4 to 52.8 ps, desc_data 14.0 to 18.1 ps at SS). Two trials that moved
  their clock leaves to earlier tree nets were not adopted
  (`runs/early_capture.rst`): the first cut these buffers to 1,722 but lost
  20 ps of setup at global route, and the second saved few. A tree of their
  own, balanced to an earlier target, was not tried.
- Global route skips repair_timing's last-gasp pass, which crashed on this
  machine.
- The clock tree stage's database is not the same byte for byte from run to
  run, and `optimize_mirroring` printed a wire length 0.2 um apart in two
  runs; global route read both into the same database. Not traced further.
- Five mutants survive, each with its reason in `runs/mutants.rst`.
- Release 1.1: the Liberty writer orders the two timing groups of
  `core_rst_n` differently from build to build, so sign-off `rebuilt` can
  fail on a clean build although the figures agree. A fixed order in the
  views stage was not tried. The bench checks a snapshot against a clear
  only by the 64-cycle rule, not at the pins (`runs/eco_release_1_1.rst`).

## RTL freeze

The RTL was frozen at commit 447d46d with `TABLE_DEPTH` 24, and synthesis
gave 65,091 cells flat (13,006 flops, 8,970 um2) and eight macros. The
starting utilisation of 54% then gave a die of 139.212 x 167.400 um (core
134.892 x 162.000 um), and that outline is held as goals in
`signoff/mdu.toml`.

The RTL changed once after freeze, at commit f2f15ae, because the power
virus could not reach its lookup goal (2.6 a cycle against 3.8). A load is
now admitted within its port's hold share (four loads between admission and
the memory or forward port, parked ones included) and a load window of
eight, with eight forward credits, so one stream can send a vector a cycle
on either path. The change was reviewed like the plan (rows 16 to 22 of
`doc/design_review.rst`) and checked in both Murphi models. Synthesis now
gives 65,232 cells flat (13,030 flops, 8,971.2 um2), so the outline stands.
CI runs coverage with the rest of `make test`.

## Verification plan

The testbench (`tb/mdu_tb.sv`, top `mdu_tb`) is written from the interface
specification and checks every load byte against the reference model
(`model/mdu_ref_pkg.sv`), forwarded or from memory, and that every vector
arrives exactly once. Its twelve runs:

| Run | What it covers |
|---|---|
| `+test=disjoint` | four disjoint load streams at full rate, `FIGURE disjoint_load_gbps`; bypass off and on |
| `+test=power_virus` | four lookups a cycle against a full table, one insert, drain and forward a cycle, fill bus at 50%; the power workload |
| `+test=forward` | full-cover forwards on every port, partial overlaps through the hold queue, the forward latency bound |
| `+test=packing` | prefix sum, widening and compacting copies, strides 4 and 36, two stores that pack differently, `store_single` |
| `+test=random +seed=1`, `+seed=2` | random kernels with back-pressure on every port and late credits |
| `+test=drain_stall` | `mem_store_ready` held low 5 to 200 cycles under loads of the same line; store kernel then load kernel |
| `+test=desc_errors` | every malformed-descriptor case, cut descriptors and stray beats, then a good kernel |
| `+test=resets` | registers, each reset alone in mid-traffic, both release orders, an access in the first cycle after each reset |
| `+test=mbist` | March C- on all eight macros, clean |
| `+test=mbist +ram_fault=g_drain[2]` | the same with one faulty macro, which alone must be flagged |
| `+test=window` | the forward-window deadlock case, a load outside the window of eight never sent or presented, and a full merge buffer on the memory path |

## Using the repository

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13 (version 12 cannot compile the kit's cell models), GNU make and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, which the flow reads where it lies. The Murphi
models need Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff` |
| `make synth` | synthesis to `build/flow/1_synth.v`, with a cell count by unit |
| `make place` | floorplan, scan flop swap, taps, power grid and placement |
| `make ci-flow` | the flow through placement, its own checks and `signoff run --early` |
| `make route` | scan, clock tree, global route with repair and the first detailed route (iteration 0 only, for the ECO's extraction) |
| `make eco`, `make swap`, `make patch`, `make final` | the buffered ECO on the first route's extraction and the second route, the threshold voltage swaps for setup, slew and hold on its own extraction, hold buffers on the swapped database with the router run again on it, then fill, GDS and the final netlist |
| `make views` | from the final database: `mdu.lef`, `mdu_{slow,typical,fast}.lib` (one run a corner), `mdu.v`, `mdu_physical.v`, SPEF at each corner and `mdu_{func,shift,mbist}.sdc` in `build/flow/views` (release run) |
| `make update-views` | copies the LEF and Liberty abstracts into `views/` (generated files) |
| `make check-abstract`, `make check-lef-pins` | the Liberty abstract against flat timing at each corner, the LEF pins against the floorplan |
| `make ir-maps`, `make bump-currents` | the IR map of each rail and the current through each bump, from the sign-off run (`make bump-currents-bad` shows the balance check failing) |
| `make signoff` | the flow to GDS and the views, the whole `signoff run`, the IR maps and our own checks |
| `make four-state-rtl` | the Icarus four-state run on the RTL and on a copy with one reset removed |
| `make model` | the Murphi models of the ordering rules (outside CI) |

`.ci/run` runs `make test`, `make four-state-rtl` and `make ci-flow` from a clean checkout.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and the sizes
  and margins derived from them
- `doc/interface.rst`: ports, descriptor format, registers, resets and the
  outcome wherever requests meet, the reference for verification
- `doc/integration.rst`: what the tile must do for the unit
- `doc/design_review.rst`: the faults found in the plan and what covers them
- `doc/model.rst`: the Murphi models
- `runs/`: the runs table and the records of runs that decided something
