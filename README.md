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

The routed layout of run `eco_estimate` (`make routed-picture`, from the
GDS), drawn from M2 up, with the eight macros outlined. Its wires are those
of the ECO's route, which ran the router's own schedule to no marker.

## Targets and results

The figures come from run `eco_estimate` (`runs/eco_estimate.rst`): the
block rebuilt by make from an empty build folder, to the first route at
commit c987edc and from the ECO on with the change of commit ac8b773, and
the whole `signoff run --record` at commit 44ee2cd. Timing is from that run,
on parasitics extracted from the routed layout, with setup at the slow
corner (SS, 0.63 V, 100 C) and hold at the fast one, 5% OCV, a 10% derate on
the macro and 40 ps of setup uncertainty. Bench, coverage and mutant figures
come from the same run, and its main figures are in `runs/signoff.csv`. The
verdict is SIGNOFF PASS at level `mdu`, with 29 checks passed and
`signoff/pending` empty, and our own checks passed on the same database.
Release 1.0 has not been declared, because this run was not a `make
signoff` from a clean checkout (see Status).

| Target | Specification | Result |
|---|---|---|
| Core clock, setup | 1.25 ns at SS with OCV, every mode | met, +3.2 ps at SS (sign-off `slack`) |
| Hold | no negative slack at FF | met, +2.5 ps at FF in every mode; +9.3 ps at TT and +18.1 ps at SS (sign-off `slack`) |
| Disjoint load bandwidth | at least 102.0 GB/s | 102.4 GB/s (`+test=disjoint`) |
| Fill bus toggle in the power virus | 48 to 52% | 49.99% (`+test=power_virus`) |
| Power virus rates | lookups at least 3.8 a cycle; inserts, drains, forwards at least 0.95 | lookups 4.0 (1.0 on each port); inserts, drains and forwards 1.0; table full, no park |
| Cells | about 65,000, the estimate corrected after trial synthesis (first planned at 50,000) | 65,232 synthesised (flat, TABLE_DEPTH 24); 79,103 logic cells on the final database |
| TABLE_DEPTH | 24 to 48 | 24 |
| Outline | height 1.2 times width (1.19 to 1.21) | die 139.212 x 167.400 um, 1.2025 |
| Starting utilisation | 54% | 54.0%, 61.3% on the final database |
| SLVT share | at most 25% of cells | 8.4% (6,654 of 79,103 logic cells) (`make cell-report`) |
| Lookup to forwarded data | at most 7 core cycles | 6 cycles (RTL assertion in `mdu_lookup`) |
| Store visibility | one cycle | RTL assertion in `mdu_lookup` |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches (sign-off `coverage`) |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 and 17 of 20 (sign-off `mutants`), five survivors (`runs/mutants.rst`) |
| Memory BIST | passes on the final netlist | both MBIST runs pass in sign-off's gate simulation of the final netlist (`gatesim`, 24 of 24 runs) |
| Power on the virus workload | | 35.3 mW at TT, 800 MHz, macros 14.2 mW (sign-off `power`; estimate, on the specification's SRAM power) |
| Static IR drop | at most 2.4% of 0.7 V at virus power | VDD 1.35%, VSS 1.18% (sign-off `ir`; estimate, on the specification's SRAM power) |
| Routing | signals on M1 to M7, clean | M2 to M7, no marker after the ECO route's iteration 6; no short and no open net (sign-off `routing` and `lvs`) |
| DRC | no class of error beyond a stock block's | passes (sign-off `drc`, on 48 windows of the die) |
| Slew | at most 320 ps at SS | met (sign-off `electrical`) |
| Port buffers | every input meets a buffer first | passes (sign-off `electrical`) |
| Clock-pin slew at typical | at most 60 ps | 52.5 ps (sign-off `clocks`, `make clock-report-final`) |
| Port registers | within 62.5 ps of the mean clock arrival at every corner | 42.5 ps at SS (`make clock-report-final`) |
| Clock tree, final, extracted | | mean insertion 419.8 / 299.2 / 231.1 ps and flop skew 160.5 / 109.1 / 79.2 ps at SS / TT / FF (`make clock-report-final`, passes at every corner) |
| Timing abstract | equal to the flat block | 2,546 ports within 1.0 ps at each corner (`make check-abstract`) |
| I/O budgets | west 440 ps, east 680 ps, fill 625 ps, AHB-Lite 1.1 ns | in the constraints; sign-off `sdc`, `constrained` and `exceptions` pass |

## Status

Run `eco_estimate` passes sign-off at level `mdu`: SIGNOFF PASS with 29
checks passed, none pending, and every one of our own checks passes on its
final database and fails on its spoiled input. Release 1.0 is not declared
yet. The release needs one `make signoff` from a clean checkout of a single
commit, recorded in `runs/`, and this run was built in two parts with the
ECO change committed after the stage had used it.

The last miss of run `share_first`, -10.7 ps of hold at FF on a scan hop,
came from the buffered ECO. It read the first route's extraction without a
parasitic estimate, so the resizer timed every net that it created or
changed with no wire, the split clock leaf nets among them, and hold on the
new route came out up to 36 ps below what the ECO had repaired. With a
placement estimate under the extraction, the second route reads hold
-7.6 ps at FF, on a path that the swap stage can slow, and the swaps close
it at +2.5 ps. The trial hold patch stage (`make patch`,
`runs/hold_patch.rst`) is no longer needed, and finishing does not read it.

The flow runs from an empty build folder to the views in about 2 h 25 min
on this machine, and the whole `signoff run` takes 23 minutes (stage times
in `runs/eco_estimate.rst`). Our own checks and the IR maps take about 15
minutes more.

Closed:
- The RTL at TABLE_DEPTH 24 with the hold share (frozen at 447d46d, changed
  once at f2f15ae), the twelve bench runs written from the interface
  specification with coverage and both mutant bars met, and two Murphi
  models of the ordering rules with the share (`make model`).
- The power virus at its rates: 4.0 lookups, 1.0 inserts, drains and
  forwards a cycle against a full table, with no park.
- The constraints by mode, the flow with its own stage and floorplan checks,
  sixteen scan chains ordered by clock leaf, the clock tree with port
  register latencies, global route with no overflow, fill, GDS and the views.
- Detailed routing: the ECO's route ends with no marker, and sign-off's
  routing, lvs (no short, no open net), drc and parasitics pass.
- Post-route ECO with buffers (`flow/eco.tcl`) on the first route's
  extraction with a placement estimate under it, read in sign-off's order:
  port buffers, clock leaf nets over the slew bound split or given a
  buffer, slew, setup and hold repair, then the block routed again. The
  swap stage (`flow/eco_swap.tcl`, `flow/vt_fix.tcl`, `flow/eco_apply.tcl`)
  then repairs what is left by threshold voltage swaps alone.
- Setup and hold in every mode at SS, TT and FF.
- Static IR drop, on a top-layer grid of 2 um straps every 3.125 um
  (`runs/grid_top_layers.rst`), and the current through each bump
  (`make bump-currents`; table in `doc/integration.rst`, from this run).
- Hand-off views from `make views`: LEF, Liberty at SS, TT and FF (each in a
  run of its own), netlists, SPEF and the SDC of each mode; the LEF and
  Liberty are committed under `views/` and held to the build by sign-off
  `rebuilt`. The integration notes give this run's bump currents, reference
  register latencies and abstract limits.
- Our own checks on the final database: scan shift through all sixteen
  chains, the four-state run on RTL and on the final netlist, the cell
  report (79,103 logic cells, SLVT 8.4%, utilisation 61.3%), the clock
  report at SS, TT and FF, the abstract check (2,546 ports within 1.0 ps at
  each corner), the LEF pin check (2,550 pins) and the bump currents (50.41
  mA on each rail against 50.43 mA), each shown failing on a spoiled input.
  The cell report's densest 10 um bin is 100.0% at (122, 163) um.
- CI (`.ci/run`) passed on a clean checkout of commit feedff8 with an empty
  HOME in 13 min 36 s on this machine, within the 20 minutes aimed at (it
  took about 32 minutes on the previous machine, beside other runs).

Open:
- Release 1.0: one `make signoff` from a clean checkout, recorded with its
  stage times.
- Global route gave -36.7 ps of setup (TNS -1.97 ns) here and -32.8 ps in
  run share_first on the same inputs and another machine, and both are
  worse than the old RTL's -22.9 ps. A repeat on this machine wrote the same
  database byte for byte, so the flow repeats on one machine but not across
  machines. Neither the difference nor the loss against the old RTL was
  traced. The ECO closes setup on the routed extraction.
- 2,795 hold buffers on input paths at global route (`make
  input-hold-report`, run eco_estimate). The registers that capture the
  data inputs are clocked after the mean arrival from which the zero
  minimum input delays count (store_data 8.5 to 65.6 ps, fill_in_data 9.4
  to 52.8 ps, desc_data 14.0 to 18.1 ps at SS), which confirms the cause. Clocking them early in the tree
  was not tried.
- Global route skips repair_timing's last-gasp pass, which crashed on this
  machine.
- Five mutants survive, each with its reason in `runs/mutants.rst`.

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
| `make views` | from the final database: `mdu.lef`, `mdu_{slow,typical,fast}.lib` (one run a corner), `mdu.v`, `mdu_physical.v`, SPEF at each corner and `mdu_{func,shift,mbist}.sdc` in `build/flow/views` (run `eco_estimate`) |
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
