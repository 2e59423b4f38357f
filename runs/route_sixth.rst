Detailed route to the router's own schedule
===========================================

This run was made by make in the main checkout from an empty build folder
on a new machine: ``make grt NUM_THREADS=8`` at commit 84bc14c with the
global-route change below (committed as fa1d57e), then ``make route``
and ``make final`` with ``NUM_THREADS=14`` at commit e547615 and later.
Synthesis, floorplan, power grid, placement, scan and clock tree are made
from the same inputs as route_fifth.

What changed
------------

* The detailed route runs the router's own schedule up to iteration 40
  (``flow/detail_route.tcl``), where route_fifth stopped after the first
  iteration, and writes its markers every fifth iteration.
* Global route skips repair_timing's last-gasp pass. On this machine the
  first repair round stopped with an assertion inside it::

      Assertion '!this->empty()' failed.
      6# odb::dbDatabase::commitEco(odb::dbBlock*)
      7# rsz::Resizer::journalEnd()
      8# rsz::RepairSetup::repairSetup_LastGasp(...)

* The ECO keeps 5 ps of setup and hold in hand, since sign-off timed
  route_fifth's setup 5.1 ps worse than the ECO's own extraction did, and
  reruns its detailed route after destroying the wires of any net that the
  router names in DRT-1231.

Placement to global route
-------------------------

Placement repeated route_fifth (-3.9 ps at SS, ideal clocks). The clock
tree stage added 3,952 hold buffers against route_fifth's 3,951, so this
machine's tools do not repeat the earlier machine's exactly from the tree on.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_fifth
     - route_sixth
   * - Global route: setup, hold
     - -0.2, -2.1 ps
     - -22.9, -2.4 ps
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length
     - 942,369 um
     - 942,324 um
   * - Hold buffers added in the two global-route rounds
     - not recorded
     - 452 and 126
   * - Utilisation at global route
     - 60.7%
     - 61%

Without the last-gasp pass, the setup repair of each round (100 steps on
the worst endpoint) leaves the input paths from ``mem_store_ready`` to
``u_memport.store_slot`` at -22.9 ps: the input buffer drives a NOR2 and an
AO21x1 with a fanout of 6 and two BUFx2 with a fanout of 10 each, and the
last of them drives a 64.5 ps wire to an AO221 (``8_grt_setup.rpt``). The
ECO's setup repair on the extracted route is left to take them up.

Input hold buffers
------------------

``make input-hold-report`` on this run's global-route database (placement
parasitics, slow corner) follows each input pin through buffers to its
first registers::

    mean clock arrival at the slow corner: 501.7 ps
    group             ports  hold buffers   first registers - mean
    desc_data           128           438        18.3 to   26.5 ps
    fill_in_ctrl         32            37        -5.0 to   20.3 ps
    fill_in_data        512           677        -5.4 to   20.4 ps
    scan_in              16            62      -128.6 to   69.9 ps
    store_data          256          1092         2.5 to   50.6 ps
    hold buffers on input paths: 2329

(groups with fewer than 10 hold buffers left out here). This confirms the
cause named for route_fourth: the inputs' ``-min`` delay of 0 counts from
the mean clock arrival, and the registers that capture the store data,
descriptor and fill bus inputs are clocked at or up to 50 ps after it, so
each such path needs the whole offset, the 10 ps of hold uncertainty, the
register's hold time and the OCV on the capture clock in buffers. On the
same database at the fast corner, the worst input hold path runs from
``scan_in[0]`` through six hold buffers to the first register of its chain
in ``u_sdb.u_forward``, which is clocked 62 ps after the reference register
of the input delay.
Clocking these registers early, within the 62.5 ps that sign-off's
``clocks`` check allows, would remove most of these buffers; that change to
the clock tree stage was not made in this run.

Detailed route
--------------

The router ran alone on the machine with 14 threads, from 17:23 to 20:00,
2 h 33 min in all, and ended with no marker after iteration 7 (its own
count, ``9_route.log``)::

    iteration  kind                 markers after  time
     0         route every net      29,969         33 min 46 s
     1         rip up every net      4,577         49 min 01 s
     2         rip up every net      3,157         39 min 16 s
     3         around markers          175         19 min 40 s
     4         around markers           11          4 min 49 s
     5         guides tiles              1          2 min 19 s
     6         guides tiles              1          1 min 02 s
     7         stubborn tiles            0          2 min 56 s

The marker report of iteration 5 (``9_route_drc.rpt-5.rpt``) holds the one
that stayed through iteration 6, an M2 short between ``_025232_`` and
``cfg[574]`` at (28.04, 20.39) um, which iteration 7 cleared. Iteration 0
left 29,969 markers against route_fifth's 29,614 from the same placement
(route_fifth stopped there): M2 held 7,932 end-of-line keep-out and 1,501
short markers, most of them at pin access, and M3 to M5 most of the rest.
Iterations 1 and 2 rip up and reroute every net and took as long as the
first; from iteration 3 on the router works only around its markers. The
iterations are about twice as slow on this machine as on the one that
routed route_fifth's first iteration in 17 min 47 s on 12 threads.
Route_fifth's reading that a route would need about an hour an iteration
for many iterations was wrong: the schedule's first three iterations do
most of the work and the rest took half an hour.

ECO
---

The ECO's buffered path, the one that adds port, slew and hold buffers
and reroutes the nets that it touched, ran for the first time on a clean
route, at commit 9a839a7::

    routed: setup -100.0 ps, hold -6.0 ps
    eco: port buffer on scan_in[15]
    [INFO RSZ-0038] Inserted 217 buffers in 192 nets.     (slew)
    [INFO RSZ-0032] Inserted 173 hold buffers.
    after repair: setup 6.1 ps, hold 5.0 ps
    eco: 516 cells added or resized, 2411 nets to reroute

Its incremental detailed route then reported 1,258,287 violations at 30%
of its first iteration, after 10 min 53 s, with 36 GB in use, and was
stopped. That session had read the routed database and run
extract_parasitics before the repair, and extraction drops the router's
patches from the database in memory, so the router likely found every
patch missing. Extraction is now a stage of its own
(``flow/extract.tcl``, ``9_route.spef``), the ECO reads its SPEF, and the
buffered path writes its database before it extracts again. The buffered
path was not run again in this run, for lack of time: the stage is set to
swap threshold voltages only (``eco_mode swap`` in ``flow/eco.tcl``) until
that path has routed clean. The swap, on the same clean route::

    routed: setup -100.0 ps, hold -6.0 ps
    eco: the route has 0 markers and the mode is swap, so the repair only swaps threshold voltages
    after swap: setup -12.9 ps, hold -6.0 ps
    eco: 88 cells swapped to another threshold voltage

The first sign-off run on that database, stopped at its ``lvs`` check,
found 253 of 78,196 nets open and no short. The open nets had no wires at
all in the final DEF (``_022118_``, say, on the swapped cell ``_068344_``):
the resizer's swap, with the global router in incremental mode, had taken
the wires of every net on the 88 swapped cells. The swap stage now only
writes its swaps (``9_eco_swaps.txt``), and ``flow/eco_apply.tcl`` applies
them by odb to the routed database in a session of its own, and stops if
any net loses its wires. Route_fifth's 277 open nets came from its 95
swaps in the same way, not from its unfinished route as its record said.

The worst setup paths before the swap start at the lookup registers of
``u_table`` (-100.0 ps from ``lookup_last[4]``), and after it they run from
the inputs ``mem_load0_ready`` and ``mem_store_ready`` to the memory
port's queue registers (-12.9 ps), the paths that global route left at
-22.9 ps. The route_fifth ECO wrote its database after extracting too, so
that run's database had lost its patches as well; how many of its
sign-off DRC items that caused was not measured.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14 NUM_THREADS=2`` at
commit a9ed4b5 (its flow and views were in the working tree at the start,
and committed unchanged four minutes later), from 21:09 to 21:50 (the audit of the exceptions, sdc,
constrained and clocks checks took most of the 40 minutes)::

    SIGNOFF FAIL mdu (not signed off): 21 passed; failed: routing, drc, lvs,
    parasitics, clocks; open: slack, electrical, goals

``routing``, ``drc``, ``lvs`` and ``parasitics`` failed only on their
pending rows, which had nothing left under them: no router marker, no
short, no open net, no DRC item on the 48 windows drawn, and every loaded
net annotated. Those rows are removed. Met now and missed in route_fifth:

* Routing clean, with 802,362 um of signal wire on M2 to M7.
* LVS by trace: no short and no open net.
* DRC and parasitics.

Still missed, each in ``signoff/pending``:

* Setup -14.1 ps at SS on 18 endpoints in func and mbist, from
  ``mem_load0_ready`` and ``mem_store_ready`` to the memory port's queue
  registers (the ECO's own figure was -12.9 ps).
* Hold -6.0 ps at FF on 27 endpoints, worst from ``u_sdb.store_data_q[88]``
  to a write data pin of a forward-copy macro (the ECO's own figure was
  -6.0 ps).
* Slew: 671 pins over 320 ps at SS, worst 459 ps at ``output1512/A``.
* ``scan_in[15]`` meets logic with no buffer.
* Clock-pin slew at typical: 65.2 ps on 4 of 13,006 pins (route_fifth
  57.5 ps), worst ``u_table.g_entry[17].u_entry.line[21]``. The cause of
  the rise was not traced, and the leaf sizing was not revisited.
* Power-virus lookups: 2.6 a cycle against 3.8, a limit of the frozen RTL.

Passing: lock, rebuilt, size, placement, structure, design, grid, bench,
macros, coverage, equiv, crossings, gatesim (24 of 24 runs), power
(33.4 mW on the virus, an estimate on the specification's SRAM power),
corners, mutants (28/30, 17/20), rtl, ir (VDD 1.11%, 7.75 mV at
(109.1, 77.0) um; VSS 1.21%, 8.45 mV at (114.6, 164.2) um; estimates),
exceptions, constrained and sdc.

Stage times, from the logs and the driver's time stamps: synthesis to the
clock tree 29 min (16:36 to 17:05, at 8 threads), global route with its two
repair rounds 10 min, detailed route 2 h 33 min (14 threads), extraction,
ECO and finish 10 min, views 2 min, the whole ``signoff run`` 41 min. With
the two stopped attempts (the crashed global route and the buffered ECO)
left out, that is about 4 h 5 min from an empty build folder, then the IR
maps, the picture and our own checks.

Our own checks on the final database, after the sign-off run: scan shift
through all sixteen chains, the four-state run on RTL and on the final
netlist, the cell report (77,554 logic cells, SLVT 6.4%, utilisation
60.7%), the abstract check (2,546 ports within 1.0 ps of the flat timing at
each corner) and the LEF pin check (2,550 pins) pass, and each fails on its
spoiled input. The clock report passes at SS (mean insertion 440.5 ps, flop
skew 148.7 ps, port registers within 43.9 ps of the mean) and FF (241.8,
81.1, 25.0 ps), and fails at TT (313.7, 105.0, 30.4 ps) on the 65.2 ps
clock-pin slew, as sign-off's ``clocks`` does.

``make bump-currents`` on this run's IR tables summed 15.98 mA over the VDD
sources, against about 48 mA that 33.4 mW draws at 0.7 V, and stopped on
VSS, whose sources came out with both signs. The branch current sign of the
tables is not understood yet, so the bump table in the integration notes
stays route_fourth's.

Correction, from the next session: the IR tables give each branch's current
as a magnitude, with no sign, and sign-off's IR script makes each source
point a 2 um square, not 1.6 um. Summing the magnitudes of the branches
that cross each 2 um square, ``make bump-currents`` gives 47.73 mA on each
rail of this run, against the 47.71 mA that 33.4 mW draws at 0.7 V, and the
integration notes now hold this run's bump table.
