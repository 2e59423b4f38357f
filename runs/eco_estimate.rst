Parasitic estimate in the buffered ECO
======================================

This run rebuilds the block from an empty build folder, because the machine
had been replaced and its build folder was gone. ``make
build/flow/9_route.spef NUM_THREADS=14`` at commit c987edc took it to the
first route's extraction, and ``make views NUM_THREADS=14`` with the ECO
change of commit ac8b773 took it on to the views. The whole ``signoff run
--record`` followed at commit 44ee2cd.

Hold miss and its cause
-----------------------

Run share_first's buffered ECO repaired hold to its 8 ps margin on the
first route's extraction, yet the swap stage read -27.7 ps at FF on the
second route, and the hop into ``u_desc.g_dim[0].offset_inverted[8]`` kept
-10.7 ps after the swaps. Route_seventh's swap stage had already traced its
hold misses to registers behind the clock leaf nets that the ECO splits.

The ECO reads the first route's SPEF and never calls
``estimate_parasitics``, so the resizer's parasitic source stays unset. In
that state the resizer makes no parasitics for a net that it creates or
changes (``EstimateParasitics::updateParasitics`` and
``ensureWireParasitic`` do nothing for the source ``none``). Every new
clock leaf net, port and repair buffer net was therefore timed with no wire:
a split leaf net delivered its clock early, and hold at the registers behind
it looked better than the new route would make it.

The ECO now runs ``estimate_parasitics -placement`` before it reads the
SPEF. The extraction overrides the estimate on every routed net, and the
resizer estimates the nets that it changes from their placement. On the
first route's database both sessions, with and without the estimate, read
the same setup (-103.163 ps), TNS (-4,473.745 ns) and hold (-1.805 ps), and
the same 921 drivers without parasitics. After the repair the count is still
921, so every new net had parasitics.

The estimate shows at once in the ECO's own figures. The five clock leaf
nets split or given a buffer, with the slew buffers, take hold from -1.8 ps
to -19.2 ps, which the hold repair then sees and mends::

    routed: setup -103.2 ps, hold -1.8 ps
    eco: 5 clock leaf nets over 60 ps at the slow corner repaired
    after design repair: setup -59.6 ps, hold -19.2 ps
    [INFO RSZ-0046] Found 508 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 274 hold buffers.
    after repair: setup 5.2 ps, hold 8.0 ps
    Found 921 unannotated drivers.

On the second route the swap stage now reads hold -7.6 ps at FF (it was
-27.7 ps), on a load queue path of the memory port that swaps can slow, and
the swaps close it::

    rerouted: setup -40.0 ps, hold -7.6 ps
    after swap: setup 3.2 ps, hold -7.6 ps
    after hold swaps: setup 3.2 ps, hold 2.5 ps
    swap: slow setup 3.24 ps, hold 18.07 ps
    swap: fast setup 216.11 ps, hold 2.52 ps
    swap: 79 cells swapped to another threshold voltage

A wider hold margin on every scan input was considered first and dropped.
On the clock tree stage's database, with placement estimates, 9,817 of the
13,030 scan inputs had less than 30 ps of hold, so such a margin would have added thousands of
buffers. Holding the other endpoints out of that repair with a hold false
path also failed: ``unset_path_exceptions`` took the SDC's own exceptions
on those pins with it, and hold fell from -24.1 to -73.9 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - share_first
     - eco_estimate
   * - Placement, setup at SS (ideal clocks)
     - -8.4 ps, TNS -0.100 ns
     - -8.4 ps, TNS -0.100 ns
   * - Clock tree, setup and hold
     - -93.0 ps, +3.0 ps
     - -93.0 ps, +3.0 ps
   * - Global route after two repair rounds
     - -32.8 ps (TNS -2.690 ns), +2.4 ps
     - -36.7 ps (TNS -1.973 ns), +5.8 ps
   * - First route, iteration 0
     - 30,191 markers
     - 29,275 markers
   * - ECO after repair
     - setup +5.3 ps, hold +8.0 ps, 488 repair buffers, 391 hold buffers,
       8 clock nets
     - setup +5.2 ps, hold +8.0 ps, 503 repair buffers, 274 hold buffers,
       5 clock nets
   * - Second route
     - no marker after iteration 7, 2 h 33 min
     - no marker after iteration 6, 1 h 25 min
   * - Second route, timed by the swap stage
     - setup -12.9 ps, hold -27.7 ps
     - setup -40.0 ps, hold -7.6 ps
   * - Swap stage
     - setup +0.3 ps, hold -10.7 ps, 43 swaps
     - setup +3.2 ps, hold +2.5 ps, 79 swaps

Placement and the clock tree gave share_first's figures, but global route
did not, on the same inputs and thread count. A second global route from
this run's clock tree database, in a separate work tree on the same machine
and at 14 threads, wrote a database identical byte for byte, with the same
figures in every repair round. The flow therefore repeats on one machine,
and the difference came with the machine, which was replaced between the
two runs. Where the two machines part inside the global route stage was
not traced.

Correction (``runs/release.rst``): the first release attempt, on this
machine and from the same inputs, placed the fill band differently, because
``flow/fill_band.tcl`` sorted database handles, which sort by memory address.
A repeat of global route alone repeats, but the flow did not repeat from
synthesis, so the difference from share_first need not have come with the
machine. Commit d5f2391 orders those lists by name.

Stage times
-----------

From an empty build folder on 14 threads: synthesis 2 min 30 s, floorplan
and power grid 1 min, placement 8 min, scan and clock tree 4 min, global
route 6 min, the first route's iteration 0 20 min 30 s and its extraction
1 min, so 42 minutes to the ECO. The ECO then took 1 h 30 min (its repair 5
minutes and the route 1 h 25 min), extraction 1 min, the swap stage 3 min,
finishing 2 min 30 s and the views 4 min. That is 2 h 23 min of stages,
against about 4 h 25 min in run share_first. This machine is faster: the
first route's iteration 0 took 20 min 30 s here against 27 min 50 s. A
13-minute pause before the ECO, while the estimate was tried on the first
route's database, is left out.

Whole sign-off run
------------------

``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_CORES=14 NUM_THREADS=2``
at commit 44ee2cd, from 01:41 to 02:05 (23 minutes), with
``signoff/pending`` empty::

    SIGNOFF PASS mdu: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - share_first
     - eco_estimate
   * - Setup at SS, every mode
     - -2.3 ps (+3.2 ps in run hold_patch)
     - +3.2 ps
   * - Hold at FF, every mode
     - -10.7 ps
     - +2.5 ps
   * - Hold at TT and SS
     - +5.4 ps and +3.4 ps
     - +9.3 ps and +18.1 ps
   * - Power on the virus, TT (estimate)
     - 35.17 mW
     - 35.29 mW, macros 14.16 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.33% and 1.18%
     - 1.35% and 1.18%
   * - Cell area, wire length
     - 11,484.6 um2, 802,238 um
     - 11,529.0 um2, 802,773 um
   * - Clock-pin slew at TT
     - 51.0 ps
     - 52.5 ps

The worst VDD drop, 9.44 mV, lies at (26.1, 54.3) um under a clock buffer
of the forward column, and the worst VSS drop, 8.24 mV, at (109.5, 164.2) um
under an output buffer at the north edge. The record, ``runs/signoff.csv``
and the IR maps are this run's. Bench, coverage and mutant figures are
unchanged, with the five survivors of ``runs/mutants.rst``.

Our own checks
--------------

``make own-checks`` targets on the same final database, beside the sign-off
run at low priority, all passed, and each spoiled variant failed as it
must:

* scan shift through all sixteen chains on the final netlist
* the four-state run on the RTL and on the final netlist
* cell report: 79,103 logic cells, SLVT 6,654 (8.4%), utilisation 61.3%,
  densest 10 um bin 100.0% at (122, 163) um
* clock report at SS, TT and FF: core clock mean insertion 419.8 / 299.2 /
  231.1 ps, flop skew 160.5 / 109.1 / 79.2 ps, port registers within 42.5 ps
  of the mean at SS
* abstract check: 2,546 ports within 1.0 ps at each corner
* LEF pins: 2,550 signal pins on their edges and layers
* bump currents: 50.41 mA on each rail against 50.43 mA drawn

Not run
-------

This is not a ``make signoff`` run from a clean checkout. The stages up to
the first route's extraction ran at commit c987edc and the rest with the
ECO change before it was committed (as ac8b773, the same content), in a
build folder that started empty. The input hold buffers and the global
route's setup were not looked at again.
