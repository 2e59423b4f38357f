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

The routed layout of release 1.2 (`make routed-picture`, from the GDS),
drawn from M2 up, with the eight macros outlined.

## Targets and results

Release 1.2 is a new layout of RTL that holds release 1.1's `STATUS` clear
and a bound that keeps a load stream short of 2^15 sequence numbers past the
oldest undrained vector of each store stream that may overlap it
(specification, rule 2). Its figures come from run release_1_2
(`runs/release_1_2.rst`). `make signoff NUM_THREADS=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record` in a fresh clone of commit effd454 built every stage
from an empty build folder to the views (attempt B), and its sign-off
failed one scan shift hold path by 0.054 ps. In the same clone, brought to
commit 01fe65f, the new shift stage repaired that path by one threshold
voltage swap, and `make signoff` gave SIGNOFF PASS at level `mdu` with 28
checks passed, then the IR maps and our own checks. The same command in a
fresh clone of 01fe65f with an empty build folder then built the same
databases byte for byte from the global route on, the same views, IR maps,
picture and `runs/signoff.csv`, and again gave SIGNOFF PASS at level `mdu`
with 28 checks passed. Commit 5f8737f adds kernels to the bench's disjoint
run, and the same command in a fresh clone of it with an empty build folder
gave SIGNOFF PASS at level `mdu` with 28 checks passed, the same figures,
views, IR maps, picture and `runs/signoff.csv`.
Timing is on parasitics extracted from the routed layout, with setup at the
slow corner (SS, 0.63 V, 100 C) and hold at the fast one, 5% OCV, a 10%
derate on the macro and 40 ps of setup uncertainty. The
run's main figures are in `runs/signoff.csv`.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup | 1.25 ns at SS with OCV, every mode | met, +3.3 ps at SS in the functional and MBIST modes, +333 ps in shift (sign-off `slack`) |
| Hold | no negative slack at FF | met, +2.9 ps at FF in the functional and MBIST modes and +2.8 ps in shift, +11.0 ps at TT and +14.6 ps at SS (sign-off `slack`) |
| Disjoint load bandwidth | at least 102.0 GB/s | 102.4 GB/s (`+test=disjoint`) |
| Fill bus toggle in the power virus | 48 to 52% | 49.99% (`+test=power_virus`) |
| Power virus rates | lookups at least 3.8 a cycle; inserts, drains, forwards at least 0.95 | lookups 4.0 (1.0 on each port); inserts, drains and forwards 1.0; table full, no park |
| Cells | about 65,000, the estimate corrected after trial synthesis (first planned at 50,000) | 66,511 synthesised (flat, TABLE_DEPTH 24); 80,209 logic cells on the final database |
| TABLE_DEPTH | 24 to 48 | 24 |
| Outline | height 1.2 times width (1.19 to 1.21), fixed at RTL freeze | die 139.212 x 167.400 um, 1.2025 |
| Starting utilisation | 54% at RTL freeze | 54.0% at freeze; this netlist starts at 54.8% in the same outline, 62.2% on the final database |
| SLVT share | at most 25% of cells | 3.9% (3,155 of 80,209 logic cells) (`make cell-report`) |
| Lookup to forwarded data | at most 7 core cycles | 6 cycles (RTL assertion in `mdu_lookup`) |
| Store visibility | one cycle | RTL assertion in `mdu_lookup` |
| Coverage | 90% of lines and branches | 100% of lines, 99.47% of branches (sign-off `coverage`) |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 and 18 of 20 (sign-off `mutants`), four survivors (`runs/mutants.rst`) |
| Memory BIST | passes on the final netlist | both MBIST runs pass in sign-off's gate simulation of the final netlist (`gatesim`, 24 of 24 runs) |
| Power on the virus workload | | 35.8 mW at TT, 800 MHz, macros 14.2 mW (sign-off `power`; estimate, on the specification's SRAM power) |
| Static IR drop | at most 2.4% of 0.7 V at virus power | VDD 1.09%, VSS 1.24% (sign-off `ir`; estimate, on the specification's SRAM power) |
| Routing | signals on M1 to M7, clean | M2 to M7, no marker after the second route's iteration 7; no short and no open net (sign-off `routing` and `lvs`) |
| DRC | no class of error beyond a stock block's | passes (sign-off `drc`, on 48 windows of the die) |
| Slew | at most 320 ps at SS | met (sign-off `electrical`) |
| Port buffers | every input meets a buffer first | passes (sign-off `electrical`) |
| Clock-pin slew at typical | at most 60 ps | 50.7 ps (sign-off `clocks`) |
| Port registers | within 62.5 ps of the mean clock arrival at every corner | 58.7 ps at SS (sign-off `clocks`) |
| Clock tree, final, extracted | | mean insertion 421.1 / 301.0 / 233.5 ps and flop skew 193.6 / 136.7 / 103.2 ps at SS / TT / FF, port registers within 58.7 / 41.5 / 31.1 ps of the mean (passes at every corner) (`make clock-report-final`) |
| Timing abstract | equal to the flat block | 2,546 ports within 1.0 ps at each corner (`make check-abstract`) |
| I/O budgets | west 440 ps, east 680 ps, fill 625 ps, AHB-Lite 1.1 ns | in the constraints; sign-off `sdc`, `constrained` and `exceptions` pass |

## Status

Release 1.2 is built and checked by `make signoff` with one sign-off
configuration, `signoff/mdu.toml`. From an empty build folder at commit
01fe65f it ran in 3 h 2 min on 12 threads: the flow to the views in 2 h
33 min, of which the ECO and second route took 1 h 35 min, the whole
`signoff run` in 20 minutes, and the IR maps and our own checks in 9 minutes.
At commit 5f8737f, beside CI for its first 17 minutes, it ran in 4 h 17 min,
of which the ECO and second route took 2 h 14 min (stage times in
`runs/release_1_2.rst`). The first attempt (commit 8d0d538)
sized the core from the new netlist at 54% and grew the die, so the
floorplan stage now keeps the core that RTL freeze fixed (commit effd454).

Earlier releases are kept as commits. Release 1.0 is commit 9000361, signed
off at level `mdu` in the release run (`runs/release.rst`). Release 1.1 is
an ECO on release 1.0's final database, signed off at level `mdu_eco` in
run clean_both (`runs/eco_release_1_1.rst`). Its patches, netlist ECO and
route scripts stay in `eco/` with its configuration `eco/mdu_eco.toml`,
outside the build and CI, and run at commit 2cd5386, where `make signoff`
builds release 1.0 and then the ECO. Release 1.2 takes release 1.1's RTL,
reference model and bench into the tree.

Closed:
- The RTL at TABLE_DEPTH 24 with the hold share, the `STATUS` clear and the
  bound of rule 2, the twelve bench runs written from the interface
  specification with coverage and both mutant bars met, and two Murphi
  models of the ordering rules with the share (`make model`). The bound was
  reviewed like the plan (design review, W1 to W5).
- The disjoint run also checks load streams that end right below or start
  right above a store stream's extent. It fails on a copy of the RTL whose
  extents reach one byte too high (`runs/mutants.rst`, Last byte of an
  extent).
- The power virus at its rates: 4.0 lookups, 1.0 inserts, drains and
  forwards a cycle against a full table, with no park.
- The constraints by mode, the flow with its own stage and floorplan checks,
  sixteen scan chains ordered by clock leaf, the clock tree with port
  register latencies, global route with no overflow and setup met on its
  parasitics, fill, GDS and the views.
- Detailed routing: the second route ends with no marker, and sign-off's
  routing, lvs (no short, no open net), drc and parasitics pass.
- Post-route ECO with buffers (`flow/eco.tcl`) on the first route's
  extraction with a placement estimate under it, read in sign-off's order:
  port buffers, clock leaf nets over the slew bound split or given a
  buffer, slew, setup and hold repair, then the block routed again. The
  swap stage (`flow/eco_swap.tcl`, `flow/vt_fix.tcl`, `flow/eco_apply.tcl`)
  then repairs what is left by threshold voltage swaps alone; the trial
  hold patch stage (`make patch`, `runs/hold_patch.rst`) is not used.
- Hold in scan shift: the shift stage (`flow/shift_hold.tcl`) times the
  swapped database in shift mode at the fast corner alone, as sign-off
  does, and repairs hold by the same swaps; `flow/shift_check.tcl` stops
  the stage if either mode lost slack, and was shown failing on a database
  of each kind.
- Setup and hold in every mode at SS, TT and FF.
- Static IR drop, on a top-layer grid of 2 um straps every 3.125 um
  (`runs/grid_top_layers.rst`), and the current through each bump
  (`make bump-currents`; table in `doc/integration.rst`).
- Hand-off views from `make views`: LEF, Liberty at SS, TT and FF (each in a
  run of its own), netlists, SPEF and the SDC of each mode; the LEF and
  Liberty are committed under `views/` and held to the build by sign-off
  `rebuilt`. The integration notes give this run's bump currents,
  reference register latencies and abstract limits.
- Our own checks on the final database, each shown failing on a spoiled
  input: scan shift through all sixteen chains, the four-state run on RTL
  and on the final netlist, the cell report (80,209 logic cells, SLVT 3.9%,
  utilisation 62.2%), the clock report at SS, TT and FF, the abstract check
  (2,546 ports within 1.0 ps at each corner), the LEF pin check (2,550 pins,
  66 of 66 supply sources) and the bump currents (51.13 mA on each rail
  against 51.14 mA).
- CI (`.ci/run`) passed on a clean clone of commit 5f8737f with an empty
  HOME in 16 min 58 s, beside a flow run. The commits after it change
  documents only.

Open:
- The pin placer puts the pins of a new layout at new places within their
  regions: 2,499 of release 1.0's 2,552 pins moved, so the tile must take
  release 1.2's LEF. Keeping release 1.0's pin places was not tried.
- The Liberty writer can order the two timing groups of `core_rst_n`
  differently from build to build (seen in run clean_both), so sign-off
  `rebuilt` can fail on a clean build although the figures agree. A fixed
  order in the views stage was not tried.
- The bench checks a snapshot against a clear only by the 64-cycle rule,
  not at the pins.
- Global route skips repair_timing's last-gasp pass, which crashed on this
  machine, and the clock tree stage's database is not the same byte for
  byte from run to run (`runs/release.rst`).
- Hold buffers on input paths, whose capture registers are clocked after
  the mean arrival from which the zero minimum input delays count
  (`runs/early_capture.rst`). A tree of their own was not tried.
- Four mutants survive, each with its reason in `runs/mutants.rst`.

## RTL freeze

The RTL was frozen at commit 447d46d with `TABLE_DEPTH` 24, and synthesis
gave 65,091 cells flat (13,006 flops, 8,970 um2) and eight macros. The
starting utilisation of 54% then gave a die of 139.212 x 167.400 um (core
134.892 x 162.000 um), and that outline is held as goals in
`signoff/mdu.toml`.

The RTL first changed after freeze at commit f2f15ae, because the power
virus could not reach its lookup goal (2.6 a cycle against 3.8). A load is
now admitted within its port's hold share (four loads between admission and
the memory or forward port, parked ones included) and a load window of
eight, with eight forward credits, so one stream can send a vector a cycle
on either path. The change was reviewed like the plan (rows 16 to 22 of
`doc/design_review.rst`) and checked in both Murphi models. Synthesis then
gave 65,232 cells flat (13,030 flops, 8,971.2 um2), so the outline stood.

Release 1.2's RTL adds the `STATUS` clear and the bound of rule 2, and gives
66,511 cells flat (13,071 flops, 9,153.3 um2). The floorplan stage keeps the
core fixed at freeze (134.892 x 162.000 um), so this netlist starts at 54.8%.
CI runs coverage with the rest of `make test`.

## Verification plan

The testbench (`tb/mdu_tb.sv`, top `mdu_tb`) is written from the interface
specification and checks every load byte against the reference model
(`model/mdu_ref_pkg.sv`), forwarded or from memory, and that every vector
arrives exactly once. Its twelve runs:

| Run | What it covers |
|---|---|
| `+test=disjoint` | four disjoint load streams at full rate, `FIGURE disjoint_load_gbps`; bypass off and on; load streams that end right below or start right above a store stream's extent, which must bypass |
| `+test=power_virus` | four lookups a cycle against a full table, one insert, drain and forward a cycle, fill bus at 50%; the power workload |
| `+test=forward` | full-cover forwards on every port, partial overlaps through the hold queue, the forward latency bound |
| `+test=packing` | prefix sum, widening and compacting copies, strides 4 and 36, two stores that pack differently, `store_single` |
| `+test=random +seed=1`, `+seed=2` | random kernels with back-pressure on every port and late credits |
| `+test=drain_stall` | `mem_store_ready` held low 5 to 200 cycles under loads of the same line; store kernel then load kernel; four load streams 2^15 + 64 vectors past held stores of both store streams, with the drain held and with late beats; a store and a load stream of 98,400 elements across the sequence-number wrap |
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
| `make eco`, `make swap`, `make shift`, `make patch`, `make final` | the buffered ECO on the first route's extraction and the second route, the threshold voltage swaps for setup, slew and hold on its own extraction, the swaps for hold in scan shift, hold buffers on the swapped database with the router run again on it (a trial that finishing does not read), then fill, GDS and the final netlist |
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
