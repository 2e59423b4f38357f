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

![Placed layout: forward copy on the west, drain copy on the east, fill register band outlined](runs/placed.png)

The placed layout at commit aa13d67 (`make picture`): cell density in
2.16 um bins, the eight macros in grey, the fill register band outlined.

## Targets and results

Timing is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
one, with 5% OCV, a 10% derate on the macro and 40 ps of setup uncertainty.
The layout figures come from run `route_third` (`make signoff` in a fresh
clone with an empty build folder, brought to commit c04d69b), at the end of global route with propagated
clocks and global-route parasitics; placement figures are from the same
run's placed database where stated. Bench, coverage and mutant figures come
from `make test` in the CI check of commit c384686 (the RTL and bench are
those of 34da4c5).
Sign-off checks marked "early" were run on global-route databases
(`runs/signoff_layout_early.rst`).

| Target | Specification | Result |
|---|---|---|
| Core clock, setup | 1.25 ns at SS with OCV | +1.2 ps at global route; not yet on extracted parasitics |
| Hold | no negative slack | +4.6 ps at the fast corner at global route |
| Disjoint load bandwidth | at least 102.0 GB/s | 102.4 GB/s (`+test=disjoint`) |
| Fill bus toggle in the power virus | 48 to 52% | 50.04% (`+test=power_virus`) |
| Cells | about 50,000 (estimate) | 65,091 synthesised (flat, TABLE_DEPTH 24), 81,572 at global route with scan, clock tree, hold and repair buffers, plus taps and 8 macros |
| TABLE_DEPTH | 24 to 48, nearest 50,000 cells | 24 |
| Outline | height 1.2 times width (1.19 to 1.21) | die 139.212 x 167.400 um, 1.2025 |
| Starting utilisation | 54% | 54.0%, 62.0% at global route (`make cell-report`) |
| SLVT share | at most 25% of cells | 4.6% at global route (3,747 of 81,572 cells) |
| Region density after placement | spread, no hot region | forward column 62.8%, compare array 55.6%, fill corridor 52.6%, drain column 57.8% (run `place_pipelined`) |
| Lookup to forwarded data | at most 7 core cycles | 6 cycles (RTL assertion in `mdu_lookup`) |
| Store visibility | one cycle | RTL assertion in `mdu_lookup` |
| Coverage | 90% of lines and branches | 100% of lines (903), 99.4% of branches (360 of 362) |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 16 of 20 |
| Memory BIST | passes on the final netlist | both MBIST runs pass in sign-off's gate simulation on the synthesised and a global-route netlist (early); no final netlist yet |
| Static IR drop | at most 2.4% of 0.7 V at virus power | not analysed yet |
| Routing | signals on M1 to M7 | global route with zero overflow on M2 to M7; detailed route not finished |
| I/O budgets | west 440 ps, east 680 ps, fill 625 ps, AHB-Lite 1.1 ns | in the constraints; `signoff run --early` passes sdc, constrained and exceptions |

## Status

The design is not signed off, and no whole `signoff run` has been made,
because detailed routing has not finished. The RTL is frozen, and the flow
runs from a clean checkout through synthesis, scan, the clock tree and
global route with timing met on global-route parasitics.

Closed:
- The full RTL at TABLE_DEPTH 24, with every unit of the plan, the macro
  wrappers with their clock gates and MBIST multiplexers, and our own macro
  model with the Liberty's pins.
- The twelve bench runs, written from the interface specification, passing on
  the RTL in about 3 s together, with coverage and both mutant bars met.
- Two Murphi models (`make model`), which found two rules of the interface
  that needed correcting (the consumer's buffer and the slot-reuse argument).
- The constraints by mode, the flow through placement with its own stage and
  floorplan checks, each shown failing on a spoiled copy, and CI.
- Sixteen scan chains stitched by location, with our own shift simulation
  through every chain (`runs/scan_first.rst`), and a clock tree that meets
  our own clock report at all three corners (`runs/cts_second.rst`).
- Global route in two repair rounds, ending at +1.2 ps setup and +4.6 ps
  hold with no overflow (`runs/route_third.rst`).
- The sign-off checks that need no routing pass on global-route databases:
  structure, crossings, equiv, rtl, size, gatesim (MBIST runs included),
  placement, macros and grid, and DRC on 48 windows of the placed GDS
  (`runs/signoff_layout_early.rst`).
- Our own checks for the rest, each shown failing on a spoiled input: scan
  shift, the Icarus four-state run after reset (RTL in CI, gate netlists in
  `make signoff`) and the cell report (SLVT share, utilisation, densest bin).
  The clock report gives insertion delay and skew at each corner (at
  typical on the tree of `route_third`: 317.7 ps mean, 80.5 ps from the
  earliest to the latest flop, 54.1 ps clock-pin slew, placement
  parasitics), and fails on a tree whose buffers are swapped to BUFx2 in
  memory (`make clock-report-bad`).
- The power copy of the macro Liberty with the specification's SRAM power,
  and the bump sources of the 50 um checkerboard for sign-off's IR check.
- Every finding of both design reviews has its test or run in
  `doc/design_review.rst`.

Open:
- Detailed routing. The first attempt took 81 minutes for its first pass
  and left 39,936 markers, mostly on M2 and M3, and was stopped. The global
  route now keeps more of M2 and M3 for pin access, and the first pass of
  its detailed route took 74 minutes and left 32,408 markers. That route had
  not finished when these figures were taken. Full rows along the west
  edge, the forward macros' pin edges and a band down the middle of the die
  are the likely cause (`runs/route_third.rst`). The ECO,
  finishing, GDS, views, power and IR stages are written and their
  finishing and view scripts were tried on a global-route database, but none
  has run on a routed one.
- Therefore the whole sign-off run, the power and IR figures and pictures,
  the routed layout picture, MBIST on the final netlist and the pending list
  of its misses are all still to come.
- The cell count is 30% over the 50,000-cell estimate at the smallest table
  depth allowed. The overrun lies outside the table (`runs/synth_first.rst`).
- The power-virus run reaches about 0.63 inserts, drains and forwards a cycle
  and 1.7 parks a cycle, not one of each every cycle, because every partial
  hit costs three lookups in its kernel.
- Six mutants survive, each with its reason in `runs/mutants.rst`.
- About 7,800 hold buffers are added at the clock tree, mostly on scan
  inputs, and the densest 10 um bin at global route is 85.6%, at the west
  edge.
- CI took 29.3 minutes on a clean clone at commit c384686 while a detailed
  route shared the machine (26.6 minutes alone at 8b5bc74), over the 20
  aimed at.

## RTL freeze

The RTL is frozen at commit 447d46d, the last commit that changed `rtl/`,
the macro model or `design.json`. At freeze `TABLE_DEPTH` is 24 and
synthesis gives 65,091 cells flat (13,006 flops, 8,970 um2) and eight
macros. The starting utilisation of 54% then gives a die of
139.212 x 167.400 um (core 134.892 x 162.000 um), and that outline is held
as goals in `signoff/mdu.toml`. A later RTL change needs its reason from a
report, a review or a failing test. CI runs coverage with the rest of
`make test`.

## Verification plan

The testbench (`tb/mdu_tb.sv`, top `mdu_tb`) is written from the interface
specification and checks every load byte against the reference model
(`model/mdu_ref_pkg.sv`), forwarded or from memory, and that every vector
arrives exactly once. Its twelve runs:

| Run | What it covers |
|---|---|
| `+test=disjoint` | four disjoint load streams at full rate, `FIGURE disjoint_load_gbps`; bypass off and on |
| `+test=power_virus` | a full table, hits on every port, inserts, drains and forwards, fill bus at 50%; the power workload |
| `+test=forward` | full-cover forwards on every port, partial overlaps through the hold queue, the forward latency bound |
| `+test=packing` | prefix sum, widening and compacting copies, strides 4 and 36, two stores that pack differently, `store_single` |
| `+test=random +seed=1`, `+seed=2` | random kernels with back-pressure on every port and late credits |
| `+test=drain_stall` | `mem_store_ready` held low 5 to 200 cycles under loads of the same line; store kernel then load kernel |
| `+test=desc_errors` | every malformed-descriptor case, cut descriptors and stray beats, then a good kernel |
| `+test=resets` | registers, each reset alone in mid-traffic, both release orders, an access in the first cycle after each reset |
| `+test=mbist` | March C- on all eight macros, clean |
| `+test=mbist +ram_fault=g_drain[2]` | the same with one faulty macro, which alone must be flagged |
| `+test=window` | the forward-window deadlock case and a full merge buffer on the memory path |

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
| `make route` | scan, clock tree, global route with repair and detailed route |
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
