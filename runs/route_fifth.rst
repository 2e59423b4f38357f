Top-layer grid, smaller clock leaves and a whole sign-off run
=============================================================

This run was first made in the main checkout by make, stage by stage, on the
build folder of route_fourth's commit, whose synthesis and floorplan
inputs hash the same, so make kept those two stages. The power grid,
placement, scan stitching, clock tree and global route ran at commit
c1f1d41 with ``NUM_THREADS=8``. The detailed route ran with
``NUM_THREADS=12``, first in the two-pass script of commit 0428024, whose
first pass is the command of the single pass of commit f6e9376 (see below).
The ECO and everything after it ran at commit f6e9376 or later with
``NUM_THREADS=12``.

What changed
------------

* The M8 and M9 grid is four times denser, 2 um straps alternating between
  VSS and VDD every 3.125 um, and the extra M5 and M7 straps over the
  compare array are gone (`grid_top_layers <grid_top_layers.rst>`_).
* Clock leaves drive groups of 12 clock pins, not 16, to lower the
  clock-pin slew that reached 66.6 ps at typical in route_fourth.
* The power-virus run inserts, drains and forwards one vector a cycle.
* The stream-out reads a copy of the DEF with short wire ends split, so
  that KLayout no longer joins them and drops their extension.
* The clock report runs every corner before it fails.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_fourth
     - route_fifth
   * - Setup at placement (SS, ideal clocks)
     - not recorded
     - -3.9 ps
   * - Hold buffers added at the tree
     - 3,812
     - 3,951
   * - Clock tree at typical, placement parasitics: mean, skew, clock-pin slew
     - 317.7, 80.5, 54.1 ps (route_third)
     - 323.6, 100.6, 52.9 ps
   * - Clock tree at SS, placement parasitics: mean, skew, clock-pin slew
     - not recorded
     - 457.1, 145.3, 60.6 ps
   * - Port register farthest from the mean, SS
     - 36.0 ps
     - 36.0 ps
   * - Global route: setup, hold
     - -0.0, -2.2 ps
     - -0.2, -2.1 ps
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length
     - 949,720 um
     - 942,369 um
   * - Logic cells and utilisation at global route
     - 77,263, 60.6%
     - 77,648, 60.7%
   * - Densest 10 um bin at global route
     - 85.2% at (2, 133) um
     - 86.9% at (2, 133) um
   * - Hold buffers at global route, on paths from flops
     - 1,728
     - 1,988
   * - Hold buffers at global route, on input paths
     - 2,448
     - 2,386

Taking the extra straps out of the compare array gave M3 to M7 about 2%
more global-route capacity (M5 616,616 to 633,974 tracks, M7 416,288 to
439,772), and the densest layer, M3, fell from 67.5% to 66.8% of its
capacity. The smaller leaves lowered the clock-pin slew at typical by
only 1.2 ps on placement parasitics, and the tree's spread grew, so that
change did not pay for itself.

Input hold buffers
------------------

About 2,400 of the hold buffers still sit on input paths. The inputs' ``-min``
delay of 0 counts from the arrival at a reference flop near the mean clock
arrival, so the capture flop sees the whole tree with OCV and no common
path: 5% of the 201 to 284 ps insertion at FF (final clock report) is 10 to 14 ps,
plus 10 ps of hold uncertainty and the spread between the two flops. The
clock tree stage delays every port register that is more than 35 ps early
so that the ports stay within sign-off's 62.5 ps window, which is the
opposite of what input hold wants. Scheduling the capture flops early
within that window was not tried in this run.

Detailed route
--------------

The first iteration took 62 minutes on 12 threads and left the router's
count of 29,614 violations (28,998 markers in its report), against 32,277
after 38 minutes on 15 threads in route_fourth::

    [INFO DRT-0199]   Number of violations = 29614.
    Recheck              7   3924      0   2609      0   1157      0    396      0     50      0     13
    Short                0   1537     50    560     20    886    124    743      6    157     10     61

The router's own schedule routes every net again in its second and third
iterations and works on the markers only from the fourth on. To skip those
two, the route was split into a first pass and a repair pass on the first
pass's database, since the router treats a routed database as incremental
and then routes only the nets that have no wires in its first three
iterations. That iteration still spent as long as a full one::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:53, memory = 14091.91 (MB).

so most of an iteration's time goes into setting up and checking each
worker's region, not into routing. The repair pass was stopped, the flow
went back to one pass, and the first pass's database, made by the same
``detailed_route -droute_end_iter 0`` command, was kept as ``9_route.odb``.
The route therefore still has its markers, and a converged route needs
about an hour an iteration on this machine.

ECO
---

The ECO found the route's markers and only swapped threshold voltages::

    routed: setup -76.4 ps, hold -3.2 ps
    eco: the route has 28998 markers, so the repair only swaps threshold voltages
    after swap: setup 0.5 ps, hold -3.2 ps
    eco: 95 cells swapped to another threshold voltage

Rebuild from an empty build folder
----------------------------------

The machine that held the build folder was replaced while the whole
sign-off run was going, so every stage was made again from an empty build
folder at commit 066b109, by ``make grt NUM_THREADS=8``, ``make final
NUM_THREADS=12``, ``make -j4 views NUM_THREADS=3`` and ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 NUM_THREADS=2``. Every figure below
comes from that rebuild. It repeated the first run where both were
recorded: 3,951 hold buffers at the tree, -3.9 ps at placement, 28,998
route markers, setup -76.4 ps and hold -3.2 ps on the routed database,
95 threshold voltage swaps, and views equal to the committed ones (sign-off
``rebuilt`` passes). The detailed route's first iteration took 17 min 47 s
on 12 threads on this machine, against 62 minutes on the replaced one.

Stage times of the rebuild, from the logs' time stamps: synthesis 2.5 min,
floorplan and grid 1 min, placement 6 min, scan 0.5 min, clock tree
3.5 min, global route with repair 6 min, detailed route 20 min, ECO and
finish 4 min, views 1.5 min, the whole ``signoff run`` 26 min, the IR maps,
the picture and our own checks 9 min: 80 minutes from 11:22 to 12:42.

Whole sign-off run
------------------

``SIGNOFF FAIL mdu (not signed off): 20 passed; failed: ir, drc, lvs,
slack, clocks, goals; open: routing, parasitics, electrical``. ``ir``,
``clocks``, ``lvs`` and ``drc`` failed partly because pending rows of
route_fourth no longer had a miss under them (IR drop, clock-pin slew at
typical and the GDS wires), so those rows were removed. Met now and
missed in route_fourth:

* Static IR drop: VDD 1.08% (7.56 mV at (109.3, 77.0) um) and VSS 1.21%
  (8.45 mV at (114.6, 164.2) um) against 2.4%, at virus power of 33.4 mW;
  estimates on the specification's SRAM power model (``make ir-maps``,
  ``runs/ir_VDD.png``, ``runs/ir_VSS.png``).
* Clock-pin slew at typical within 60 ps (sign-off ``clocks``). Our own
  clock report on the final database with extracted parasitics passes at
  every corner: mean insertion 442.2, 315.4 and 243.3 ps, flop skew 150.5,
  106.7 and 83.0 ps, clock-pin slew 66.0, 57.5 and 55.3 ps at slow,
  typical and fast, port registers at most 40.4 ps from the mean.
* GDS wires: no shape of the database is missing from the GDS.

Still missed, each in ``signoff/pending``:

* Routing: 28,998 markers; 1,266 shorts and 277 open nets in ``lvs``
  (correction from run route_sixth: the open nets came from the ECO's 95
  threshold voltage swaps, which took the wires of the swapped cells' nets,
  not from the unfinished route);
  spacing and bends on M2 to M7 in ``drc``; 277 nets without full
  parasitics.
* Hold: -24.8 ps at FF on 15 endpoints, -21.1 ps at TT and -14.1 ps at SS,
  worst from ``u_table.count[0]`` to a scan input of ``u_sdb.u_forward``,
  on nets that the unfinished route detours. Setup: -4.6 ps at SS on
  2 endpoints in func and mbist. The ECO's own figures (setup +0.5 ps,
  hold -3.2 ps) come from its own extraction before the finish stage; the
  difference from sign-off's was not traced.
* Slew: 558 pins over 320 ps at SS, worst 485 ps.
* ``scan_in[15]`` meets logic with no buffer; the ECO adds port buffers only
  on a clean route.
* Power-virus lookups: 2.6 a cycle against 3.8, a limit of the frozen RTL
  (``doc/specification.rst``, Power-virus run).

Passing: lock, rebuilt, size, placement, structure, grid, design, macros,
equiv, bench, coverage, crossings, power, corners, gatesim (24 of 24
runs), rtl, mutants, exceptions, constrained and sdc. Our own checks on
the final database: scan shift through all sixteen chains, the four-state
run, the cell report (SLVT 5.6% of 77,648 logic cells, utilisation 60.7%),
the clock report at every corner, the Liberty abstract (2,546 ports within
1.0 ps of the flat timing at each corner) and the LEF pins (2,550 pins),
each shown failing on its spoiled input. The abstract check first stopped
on a missing output folder in an empty build; ``flow/back_end.mk`` now
makes it, and the check was run again on the same build.
