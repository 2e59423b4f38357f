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
