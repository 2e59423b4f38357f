Release runs
============

A release run is one ``make signoff NUM_THREADS=14 SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record`` in a fresh clone of one commit, with an empty build
folder, on this machine's 15 cores.

Attempt A, commit 227e53a: stopped at the global route gate
-----------------------------------------------------------

Started 02:57:28 and stopped at 03:22:16 (24 min 48 s), when the global
route stage ended with::

    round 2, after repair: setup -40.9 ps, hold 6.1 ps
    round 2, rerouted: setup -40.9 ps, hold 4.9 ps
    global route: setup -40.9 ps, hold 4.9 ps
    Error: global_route.tcl, 125 timing at global route (setup -40.9 ps,
    hold 4.9 ps) is too far off for detailed routing

The stage's own gate starts detailed routing only with setup within 40 ps.
Run eco_estimate, from the same inputs on the same machine, had read -36.7 ps
there. ``make -k`` went on to the own checks that need no routed database;
they are not counted.

Stage times: synthesis 2 min 42 s, floorplan 10 s, power grid 46 s,
placement 10 min 42 s, scan 27 s, clock tree 3 min 54 s, global route 6 min
7 s.

Cause: the flow did not repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis wrote the same netlist as run eco_estimate, and placement printed
the same figures, but its DEF differed in 119 lines: the member order of the
group ``fill_band`` and, following it, the sites of fill stage registers
(``u_fill.fill_out_data[101]`` and ``[144]`` trade places, for example) and
a few cell orientations. From there the scan chains (chain 11 has 1,545 um
between flops here and 1,550 um in eco_estimate), the clock tree and global
route part.

``flow/fill_band.tcl`` made its list of fill stage registers unique with
``lsort -unique`` on the database handles. A handle reads like
``_c872ee77da550000_p_odb__dbInst``: the bytes of the object's memory
address, lowest first. Sorting the handles therefore sorts by address, and
the addresses change from one process to the next, as two reads of the same
database in a row show (``_c872ee77...`` then ``_c8e2dabb...`` for the same
first instance). The scan stitch and scan reorder stages sorted nets the same
way, the reorder before removing buffers left without a load. Run
eco_estimate's repeat of global route alone from its clock tree database had
written the same database byte for byte, because global route sorts no
handles; the claim that the whole flow repeats on one machine was wrong.

Commit d5f2391 orders these lists by object name. On attempt A's clock tree
database, the global route stage with setup repair on every violating
endpoint (``-repair_tns 100`` instead of 0, the same 100 steps) ended at
-2.5 ps of setup and +3.9 ps of hold, against -40.9 ps and +4.9 ps; that
trial ran on 7 threads and took 10 min 30 s. Commit d5f2391 makes that
change too.

Attempt B, commit d5f2391, then sign-off at commit 9000361
-----------------------------------------------------------

``make signoff NUM_THREADS=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` in a
fresh clone of d5f2391 with an empty build folder ran every stage from
03:40:02 and wrote the views at 06:16:41. Its sign-off run had begun when a
separate ``signoff run --only rebuilt`` on the same clone showed the
committed Liberty abstracts, which were run eco_estimate's, differing from
the new ones in about 6,000 entries each (the LEF was equal). That make was
stopped. ``make update-views`` in the clone gave the abstracts that commit
9000361 holds, the clone was brought to 9000361 by ``git pull``, and ``make
signoff`` with the same settings ran again there. No flow stage ran again,
because no stage's input had changed in content; the second make ran the
whole sign-off run, the IR maps and our own checks. The release run is
therefore one build folder that make filled from empty at d5f2391, and a
sign-off of it at 9000361, whose flow and design files are the same as
d5f2391's. A ``make signoff`` from an empty build folder at 9000361 itself
has not been run.

Repeat
~~~~~~

A second clone of d5f2391, run at the same thread count and at low priority
beside attempt B, wrote the same synthesis netlist, the same floorplan,
power grid, placement and scan databases byte for byte, and the same global
route database byte for byte. Its clock tree database differs in bytes, and
the clock tree log differs in one figure, the wire length that
``optimize_mirroring`` prints after mirroring (685,055.4 um against
685,055.6 um); the global route stage read both into the same result. The
flow therefore repeats through global route on this machine. The routes and
later stages were not repeated.

Flow figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - eco_estimate
     - attempt B
   * - Clock tree, setup and hold
     - -93.0 ps, +3.0 ps
     - -93.0 ps, +3.0 ps
   * - Global route after two repair rounds
     - -36.7 ps (TNS -1.973 ns), +5.8 ps
     - +0.1 ps (TNS 0), +2.9 ps
   * - Global route: hold buffers on input paths, all hold buffers
     - 2,795, 5,083
     - 2,823, 5,135
   * - First route, iteration 0
     - 29,275 markers
     - 31,000 markers
   * - First route's extraction
     - setup -103.2 ps, hold -1.8 ps
     - setup -63.7 ps, hold -1.8 ps
   * - ECO after repair
     - setup +5.2 ps, hold +8.0 ps, 503 repair buffers, 274 hold buffers,
       5 clock nets
     - setup +6.0 ps, hold +8.0 ps, 498 repair buffers, 414 hold buffers,
       8 clock nets
   * - Second route
     - no marker after iteration 6, 1 h 25 min
     - no marker after iteration 7, 1 h 31 min 41 s
   * - Second route, timed by the swap stage
     - setup -40.0 ps, hold -7.6 ps
     - setup -11.7 ps, hold -5.5 ps
   * - Swap stage
     - setup +3.2 ps, hold +2.5 ps, 79 swaps
     - setup +3.4 ps, hold +3.1 ps, 49 swaps

The second route's markers by iteration: 31,982 (18 min 27 s), 5,082
(29 min 49 s), 3,780 (24 min 32 s), 143 (14 min 19 s), 9 (3 min 37 s), 5,
5 and 0.

Stage times
~~~~~~~~~~~

From the log times on 14 threads: synthesis 2 min 43 s, floorplan 11 s,
power grid 41 s, placement 9 min 42 s, scan 26 s, clock tree 4 min 0 s,
global route 8 min 51 s (repair of every endpoint; 6 min 7 s in attempt A),
the first route's iteration 0 20 min 43 s, extraction 53 s, the ECO 1 h 36
min 45 s (its route 1 h 31 min 41 s), extraction 53 s, the swap stage 3 min
4 s, finishing 2 min 53 s and the views 4 min 54 s: 2 h 36 min 39 s from an
empty build folder to the views. Placement ran beside the repeat's
placement, which ran at low priority.

Sign-off at commit 9000361
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in the same clone at 9000361, from 06:17:49 to 06:53:46:
the whole ``signoff run --record`` took 24 min 32 s and gave::

    SIGNOFF PASS mdu: 28 passed; not applicable: lock, frozen, antenna,
    levels, faults, record

``lock`` had nothing to compare, since the clone has no locked limits beside
it; ``signoff lock`` in the working copy gives LOCK PASS. ``signoff/pending``
is empty. The record, ``runs/signoff.csv``, the IR maps
(``runs/ir_VDD.png``, ``runs/ir_VSS.png``) and the routed picture
(``runs/routed.png``, ``make routed-picture`` in the same clone) are this
run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_estimate
     - release
   * - Setup at SS, every mode
     - +3.2 ps
     - +3.4 ps
   * - Hold at FF, every mode
     - +2.5 ps
     - +3.1 ps
   * - Hold at TT and SS
     - +9.3 ps and +18.1 ps
     - +10.0 ps and +14.0 ps
   * - Power on the virus, TT (estimate)
     - 35.29 mW, macros 14.16 mW
     - 35.30 mW, macros 14.16 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.35% and 1.18%
     - 1.35% (9.42 mV at 26.1, 54.3 um) and 1.18% (8.25 mV at 109.5,
       164.2 um)
   * - Cell area, wire length
     - 11,529.0 um2, 802,773 um
     - 11,533.8 um2, 804,428 um
   * - Clock-pin slew at TT
     - 52.5 ps
     - 49.2 ps
   * - Port registers from the mean at SS, core clock
     - 42.5 ps
     - 41.3 ps
   * - Coverage, mutants
     - 100% of lines, 99.4% of branches; 28 of 30 and 17 of 20
     - the same, with the same five survivors

Our own checks
~~~~~~~~~~~~~~

The same ``make signoff`` ran them on the final database after the sign-off
run; make exited 0, so every target passed, and each spoiled variant failed
as it must:

* scan shift through all sixteen chains on the final netlist, 96 bits each
  with no error (a chain with one SI tied low gave 51 wrong bits)
* the four-state run on the RTL and on the final netlist
* cell report: 79,144 logic cells, SLVT 5,540 (7.0%), LVT 7,599 (9.6%),
  utilisation 61.3%, densest 10 um bin 100.0% at (122, 163) um
* clock report at SS, TT and FF: core clock mean insertion 420.1 / 299.0 /
  230.8 ps, flop skew 161.6 / 107.0 / 75.7 ps, port registers within 41.3 /
  28.2 / 23.3 ps of the mean, clock-pin slew at TT 49.2 ps
* abstract check: 2,546 ports within 1.0 ps at each corner
* LEF pins: 2,550 signal pins on their edges and layers, 66 of 66 supply
  sources on their M9 pins
* bump currents: 50.42 mA on each rail against 50.43 mA drawn

At global route the release run holds 2,823 hold buffers on input paths
(``make input-hold-report``, run on its database afterwards), 5,135 hold
buffers in all.
