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

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, a 10% derate on
the macro, 40 ps of setup uncertainty and ideal clocks, from the placed
database of run `place_pipelined` (RTL of commit 447d46d, flow of commit
aa13d67). Bench, coverage and mutant figures come from `signoff run --only
bench,coverage,mutants` on commit 34da4c5, whose RTL and bench are unchanged
since.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup | 1.25 ns at SS with OCV | WNS -7.1 ps, TNS -0.033 ns at placement |
| Hold, slow corner | no negative slack | +5.7 ps at placement; fast corner not yet analysed |
| Disjoint load bandwidth | at least 102.0 GB/s | 102.4 GB/s (`+test=disjoint`) |
| Fill bus toggle in the power virus | 48 to 52% | 50.04% (`+test=power_virus`) |
| Cells | about 50,000 (estimate) | 65,091 synthesised (flat, TABLE_DEPTH 24), 70,092 placed cells with repair buffers, plus 4,093 taps and 8 macros |
| TABLE_DEPTH | 24 to 48, nearest 50,000 cells | 24 |
| Outline | height 1.2 times width (1.19 to 1.21) | die 139.212 x 167.400 um, 1.2025 |
| Starting utilisation | 54% | 54.0%, 57.2% after placement |
| SLVT share | at most 25% of cells | 1.0% (769 cells) |
| Region density after placement | spread, no hot region | forward column 62.8%, compare array 55.6%, fill corridor 52.6%, drain column 57.8% |
| Lookup to forwarded data | at most 7 core cycles | 6 cycles (RTL assertion in `mdu_lookup`) |
| Store visibility | one cycle | RTL assertion in `mdu_lookup` |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 16 of 20 |
| Memory BIST | passes on the final netlist | passes on RTL, clean and with one faulty macro; no netlist run yet |
| Static IR drop | at most 2.4% of 0.7 V at virus power | not analysed yet |
| Routing | signals on M1 to M7 | global route only, zero overflow on M2 to M7; no detailed route |
| I/O budgets | west 440 ps, east 680 ps, fill 625 ps, AHB-Lite 1.1 ns | in the constraints; `signoff run --early` passes sdc, constrained and exceptions |

## Status

The design is not signed off. The RTL, the testbench, the reference model,
the Murphi models, the constraints and the flow through placement are in
place at full size, and `signoff run --only lock,design,bench,coverage,mutants`
and `signoff run --early` on the placed database pass.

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
- Every finding of both design reviews has its test or run in
  `doc/design_review.rst`.

Open:
- The cell count is 30% over the 50,000-cell estimate at the smallest table
  depth allowed. The overrun lies outside the table (`runs/synth_first.rst`).
- The power-virus run reaches about 0.63 inserts, drains and forwards a cycle
  and 1.7 parks a cycle, not one of each every cycle, because every partial
  hit costs three lookups in its kernel.
- Six mutants survive, each with its reason in `runs/mutants.rst`.
- The back end is under way but not through. Sixteen scan chains are
  stitched by location and our own shift simulation passes through all of
  them (`runs/scan_first.rst`). The clock tree now meets our own clock
  report at all three corners: the farthest port register sits 36.0 ps from
  the mean at the slow corner (bound 62.5 ps) and clock-pin slew at typical
  is 54.1 ps (limit 60), with placement parasitics (`runs/cts_second.rst`).
  Global route reaches zero overflow, but timing after it ends at -31.3 ps
  setup and -1.6 ps hold, so detailed routing has not started
  (`runs/route_second.rst`). The last edit of `flow/cts.tcl` (a procedure
  moved inline) has not been run as a full stage. The finishing and view
  scripts (`flow/finish.tcl`, `flow/views.tcl`) are written and have never
  run. There is no GDS, power or IR analysis yet, so no whole sign-off run
  has been made.
- CI took 26.6 minutes on a clean clone at commit 8b5bc74, over the 20 aimed
  at; placement alone is about 13 of them.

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
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, GNU make and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, which the flow reads where it lies. The Murphi
models need Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff` |
| `make synth` | synthesis to `build/flow/1_synth.v`, with a cell count by unit |
| `make place` | floorplan, scan flop swap, taps, power grid and placement |
| `make ci-flow` | the flow through placement, its own checks and `signoff run --early` |
| `make model` | the Murphi models of the ordering rules (outside CI) |

`.ci/run` runs `make test` and `make ci-flow` from a clean checkout.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking and the sizes
  and margins derived from them
- `doc/interface.rst`: ports, descriptor format, registers, resets and the
  outcome wherever requests meet, the reference for verification
- `doc/integration.rst`: what the tile must do for the unit
- `doc/design_review.rst`: the faults found in the plan and what covers them
- `doc/model.rst`: the Murphi models
- `runs/`: the runs table and the records of runs that decided something
