Two repair rounds at global route, and the first detailed route
===============================================================

This run was made by ``make signoff`` in a fresh clone of commit 11a4852,
with its own empty build folder and ``NUM_THREADS=8``. Synthesis, floorplan,
power grid, placement, scan stitching and the clock tree were rebuilt from
scratch and gave the same 84,785 instances after the tree as the run of
`cts_second <cts_second.rst>`_.

Global route
------------

``flow/global_route.tcl`` now repairs twice on global-route parasitics, as
the by-hand figures of `route_second <route_second.rst>`_ suggested. Each
round runs repair_design, setup repair of the worst path for 100 steps and
hold repair to 6 ps, legalises with the clock cells FIRM and reroutes the
nets that moved. The second round repairs what the reroute took back::

    round 1, before repair: setup -120.4 ps, hold -12.0 ps
    round 1, after repair:  setup  -28.6 ps, hold  +6.0 ps
    round 1, rerouted:      setup  -36.2 ps, hold  -2.5 ps
    round 2, after repair:  setup   +0.0 ps, hold  +6.0 ps
    round 2, rerouted:      setup   +0.0 ps, hold  -0.2 ps

The rounds added 663 hold buffers (552 and 111) and resized about 1,600
cells, almost all of them to a faster threshold voltage. The design area
came to 13,654 um2 with the macros (62% of the core), and the route had no
overflow. The stage's gate (setup within 40 ps, hold within 10 ps) passed,
so detailed routing started.

Detailed route
--------------

The installed router no longer takes ``-bottom_routing_layer`` and
``-top_routing_layer``, so the first attempt stopped at once
(DRT-0509). Detailed routing now has a stage of its own
(``flow/detail_route.tcl``) that starts from ``8_grt.odb`` and reads the
layers from ``set_routing_layers``.

Its first pass took 81 minutes on eight threads (10 h 29 min of CPU, 25.7 GB
at peak) and left 39,936 markers. The second pass had reached 10% after 11
minutes, so the run was stopped, because the whole route could not end in
useful time. The markers of the first pass by layer::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    627      0    762      0
    EOL                  0      0   2026      0    643      0    408      0     61
    Metal Spacing       75      0    942      0   2372      0    898      0    589
    Recheck              8      0   3929      0   2725      0   1116      0    327
    Short                0      1   3417    147   1780     45    815    112    584
    eolKeepOut           0      0  10965      0   2027      0   1846      0    348

Cause
-----

Most markers lie on M2 and M3, and end-of-line keep-out on M2 alone is
more than a quarter of them. Global route had run those two layers at 51%
and 61% of their capacity after the flat adjustment of 0.25, while M6 and
M7 stood at 25% and 23%::

    Layer         Resource        Demand        Usage (%)
    M2              519385        266728           51.35%
    M3              725703        440571           60.71%
    M4              563956        214410           38.02%
    M5              550353        261667           47.55%
    M6              380837         96103           25.23%
    M7              364433         84381           23.15%

In ASAP7, M2 and M3 also carry the access to every cell pin, so the
detailed router has far less room there than the global router counts.

Fix
---

``flow/global_route.tcl`` now reserves 0.5 of M2 and 0.45 of M3, and only
0.15 of M4 to M7, so that global routes move up. The adjustment is set in
the routing stage alone, since the placer would otherwise read it too.

The same clone was then brought to commit c04d69b and ``make signoff``
started again, which reran global route alone from the kept tree. Demand on
M2 and M3 fell by about a quarter and moved to M4 to M7, with no overflow::

    Layer         Resource        Demand        Usage (%)
    M2              344239        197057           57.24%
    M3              496334        325796           65.64%
    M4              629492        265314           42.15%
    M5              616616        327536           53.12%
    M6              434833        124107           28.54%
    M7              416288        131674           31.63%

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat 0.25
     - 0.5, 0.45 and 0.15
   * - Wire length (um)
     - 930,112
     - 936,931
   * - M2 and M3 demand
     - 707,299
     - 522,853
   * - Round 1, before repair (ps)
     - -120.4 / -12.0
     - -111.1 / -34.0
   * - Round 1, rerouted (ps)
     - -36.2 / -2.5
     - -41.2 / -0.7
   * - Round 2, rerouted (ps)
     - +0.0 / -0.2
     - +1.2 / +4.6
   * - Hold buffers added
     - 663
     - 802
   * - Design area with macros (um2)
     - 13,654
     - 13,669

Figures are setup / hold at the slow and fast corners on global-route
parasitics.

Detailed routing of this route took 74 minutes for its first pass (9 h
27 min of CPU, 25.3 GB at peak) and left 32,408 markers, a fifth fewer than
before::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    569      0   1088      0
    EOL                  0      0   1199      0    231      0    453      0     87
    Metal Spacing       72      0    514      0   1185      0   1167      0    738
    Recheck              6      0   3994      0   2755      0   1218      0    413
    Short                0      1   1622     58    738     44   1114    123   1052
    eolKeepOut           0      0   7974      0    847      0   2097      0    508

End-of-line keep-out on M2 fell from 10,965 to 7,974 and spacing on M3
halved, but M4 and M5 took more markers than before. The adjustment alone
therefore does not make detailed routing short, and the route was still in
its later passes when these figures were taken.

Where the cells are dense
-------------------------

.. image:: route_third_density.png
   :width: 300

The picture shows the cell density of the global-route database in 2.16 um
bins (``scripts/layout_picture.py`` on a DEF written from ``8_grt.odb``).
Full rows (yellow) run along the west edge, where the west port registers
sit, along the pin edge of each forward macro, where the macro inputs get
their hold buffers, and in a band down the middle of the die. The top of
the compare array is sparse. Our cell report (``make cell-report``) gives
62.0% utilisation and 85.6% for the densest 10 um bin, at the west edge
(2, 133 um). These strips are the likely places for the router's markers,
but the stopped route wrote no marker report, so this was not confirmed.

A count of the instances whose origin lies in the 10 um strip along the
west edge, made by a short query on ``8_grt.odb`` and not kept as a script,
found 2,151 hold buffers there, a quarter of the design's 8,641, beside
1,281 flops, 954 other buffers and 2,665 logic cells. The west inputs may
change at the mean clock arrival (a minimum outside delay of 0), so each
input path needs its own delay ahead of its port register, and the repair
puts those buffers next to the register.

Not checked
-----------

The stopped route wrote no database and no marker report, so where the
markers lay on the die was not seen.
