Runs
====

One row per run that reached a checkpoint. Timing has 5% OCV, 10% on the
macro and 40 ps of setup uncertainty, read from the stage's own report.
Up to placement it is at the slow corner with ideal clocks. From the clock
tree on, clocks are propagated, setup is at the slow corner and hold is the
worst of the slow and fast corners. Overflow is the placer's final weighted
congestion estimate (GPL-1005) up to the clock tree, and the global router's
total overflow after it. The runs
after place_first are on the pipelined netlist at TABLE_DEPTH 24 and are
described in `place_pipelined <place_pipelined.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 10 10 8 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `place_trial <place_trial.rst>`_
     - 5_dpl
     - -2647
     - -19617
     - -8.3
     - 1.02 to 1.04
     - not run
     - not recorded
   * - `place_first <place_first.rst>`_
     - 5_dpl
     - -294
     - -137.9
     - -7.1
     - 1.023
     - not run
     - 11,624 (13,496 with macros)
   * - Timing-driven, two rounds, target 1.10
     - 5_dpl, no reports
     - +44.7 before legalisation
     - 0.0
     - -8.5 before hold repair
     - 1.093 (last round)
     - not run
     - not recorded
   * - No timing-driven placement, target 1.10
     - 5_dpl
     - -5.0
     - -0.018
     - +5.4
     - 1.048
     - not run
     - 10,479 (12,352 with macros)
   * - Timing-driven, one round, target 1.13
     - 5_dpl
     - 0.0
     - 0.0
     - +5.7
     - 1.012
     - not run
     - 10,387 (12,260 with macros)
   * - Synthesis buffers removed
     - stopped in repair_design
     -
     -
     -
     - 1.119 (last round)
     - not run
     - not recorded
   * - `place_pipelined <place_pipelined.rst>`_
     - 5_dpl
     - -7.1
     - -0.033
     - +5.7
     - 1.037
     - not run
     - 10,629 (12,502 with macros)
   * - `scan_first <scan_first.rst>`_
     - 6_scan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - `cts_first <cts_first.rst>`_
     - 7_cts
     - -143.3
     - -14.5
     - -2.2
     - not run
     - not run
     - 11,965 (13,838 with macros), first hookup
   * - `cts_first <cts_first.rst>`_, flow placement
     - 7_cts
     - -47.6
     - -3.8
     - +1.6
     - not run
     - not run
     - 11,704 (13,577 with macros)
   * - `route_first <route_first.rst>`_
     - 8_grt, stopped at the timing gate
     - -191.3
     - -20.7
     - -56.0
     - 0
     - not run
     - 12,114 (13,987 with macros)
   * - `cts_second <cts_second.rst>`_
     - 7_cts
     - -54.8
     - -4.8
     - +1.6
     - not run
     - not run
     - 11,725 (13,598 with macros)
   * - `route_second <route_second.rst>`_, one repair round
     - 8_grt, stopped at the timing gate
     - -31.3
     - -1.4
     - -1.6
     - 0
     - not run
     - 11,764 (13,637 with macros)
   * - `route_third <route_third.rst>`_, two repair rounds
     - detailed route, stopped after its first pass
     - +0.0
     - 0.0
     - -0.2
     - 0
     - 39,936 router markers after the first pass
     - 11,781 (13,654 with macros)
   * - `route_third <route_third.rst>`_, M2 and M3 kept for pin access
     - 8_grt, detailed route not finished
     - +1.2
     - 0.0
     - +4.6
     - 0
     - not finished
     - 11,796 (13,669 with macros)
   * - `route_fourth <route_fourth.rst>`_, scan chains by clock leaf
     - 8_grt
     - -0.0
     - 0.0
     - -2.2
     - 0
     - not run
     - 11,487 (13,360 with macros)
   * - `route_fourth <route_fourth.rst>`_, one routing iteration, swap ECO, whole sign-off
     - 10_final, GDS and views
     - +0.2 at the ECO; setup met in sign-off
     - 0.0
     - -3.8 (sign-off, FF)
     - 0
     - 32,277 router markers; 24 DRC rules on 48 windows
     - 11,487 (13,360 with macros) at global route
   * - `eco_estimate <eco_estimate.rst>`_, whole flow from an empty build folder with a placement estimate under the ECO's extraction, whole sign-off (SIGNOFF PASS)
     - 10_final, GDS and views
     - +3.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +2.5 (sign-off, FF)
     - 0
     - 0 router markers on the second route; sign-off drc passes; IR 1.35% and 1.18%
     - 13,521 um2 with macros at finish
   * - `release <release.rst>`_ (attempt B), make signoff in a clean clone of d5f2391 from an empty build folder, sign-off at 9000361 (SIGNOFF PASS, release 1.0)
     - 10_final, GDS and views
     - +3.4 (sign-off, SS)
     - 0 (sign-off, SS)
     - +3.1 (sign-off, FF)
     - 0
     - 0 router markers on the second route; sign-off drc passes; IR 1.35% and 1.18%
     - 13,526 um2 with macros at finish
   * - `release_1_2 <release_1_2.rst>`_ (attempt B), make signoff in a clean clone of effd454 from an empty build folder, sign-off at 1108eb7 (SIGNOFF FAIL on slack alone, hold -0.054 ps in shift at FF); then the shift stage and make signoff in the same clone at 01fe65f (SIGNOFF PASS)
     - 10_final, GDS and views
     - +3.3 (sign-off, SS)
     - 0 (sign-off, SS)
     - +2.8 (sign-off, FF, shift) after the shift stage, -0.054 before it; +2.9 in the functional mode
     - 0
     - 0 router markers on the second route; sign-off drc passes; IR 1.09% and 1.24%
     - 11,728 um2 of cells and 1,873 um2 of macros at finish (sign-off)
   * - `release_1_2 <release_1_2.rst>`_ (repeat), make signoff in a clean clone of 01fe65f from an empty build folder (SIGNOFF PASS; every database from the global route on, the views, signoff.csv, IR maps and picture as in attempt B after its shift stage)
     - 10_final, GDS and views
     - +3.3 (sign-off, SS)
     - 0 (sign-off, SS)
     - +2.8 (sign-off, FF, shift); +2.9 in the functional mode
     - 0
     - 0 router markers on the second route; sign-off drc passes; IR 1.09% and 1.24%
     - 11,728 um2 of cells and 1,873 um2 of macros at finish (sign-off)
   * - `release_1_2 <release_1_2.rst>`_ (repeat at 5f8737f), make signoff in a clean clone of 5f8737f, with the neighbouring-extent kernels in the bench, from an empty build folder (SIGNOFF PASS; views, signoff.csv, IR maps and picture as committed)
     - 10_final, GDS and views
     - +3.3 (sign-off, SS)
     - 0 (sign-off, SS)
     - +2.8 (sign-off, FF, shift); +2.9 in the functional mode
     - 0
     - 0 router markers on the second route; sign-off drc passes; IR 1.09% and 1.24%
     - 11,728 um2 of cells and 1,873 um2 of macros at finish (sign-off)
   * - `release_1_2 attempt A <release_1_2.rst>`_, make signoff in a clean clone of 8d0d538, stopped in the first route (die 140.292 x 168.480 um, grown with the netlist)
     - 9_route (stopped)
     - -3.25 at placement
     -
     -
     -
     -
     -
   * - `clean_both <eco_release_1_1.rst>`_, make signoff of both releases in a clean clone of 16606b0, ECO stages at 9d430af, second release 1.1 sign-off run at bfcaa52 (release 1.0 SIGNOFF PASS; release 1.1 FAIL on rebuilt, then SIGNOFF PASS on the same build with its views committed)
     - 10_final, GDS and views, both releases
     - +3.4 (sign-off, SS)
     - 0 (sign-off, SS)
     - +3.1 and +2.4 (sign-off, FF)
     - 0 (release 1.0's guides)
     - 0 router markers on either route; sign-off drc passes on both; IR 1.35% and 1.18%
     - 11,539 um2 of cells in release 1.1, 32 added
   * - `eco_release_1_1 <eco_release_1_1.rst>`_, release 1.1 ECO on release 1.0's final database, sign-off at 7f31f70 (SIGNOFF FAIL on routing and drc)
     - 10_final, GDS and views
     - +3.4 (sign-off, SS)
     - 0 (sign-off, SS)
     - +2.5 (sign-off, FF)
     - 0 (release 1.0's guides)
     - 18 router markers against kept wires; sign-off drc 1 marker; IR 1.35% and 1.18%
     - 11,539 um2 of cells, 32 added
   * - `release attempt A <release.rst>`_, make signoff in a clean clone of 227e53a
     - 8_grt, stopped at the gate
     - -40.9 (global route)
     - not recorded
     - +4.9 (global route)
     - 0
     - not run
     - 13,393 um2 with macros at global route
   * - `early_capture <early_capture.rst>`_ trial 1, capture leaves moved to earlier tree nets, eco_estimate's scan database
     - 8_grt
     - -57.0 (global route)
     - not recorded
     - +0.7 (global route)
     - 0
     - not run
     - not recorded
   * - `early_capture <early_capture.rst>`_ trial 2, the same with limits
     - 8_grt
     - -26.8 (global route)
     - -1.62 (global route)
     - +6.0 (global route)
     - 0
     - not run
     - not recorded
   * - `hold_patch <hold_patch.rst>`_, share_first's second route, swap stage with 3 ps of setup margin, trial hold patch (not converged), sign-off slack alone
     - 10_final, GDS and views
     - +3.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - -10.7 (sign-off, FF)
     - 0
     - share_first's wires; the patch route stalled at about 890 markers and was not used
     - 13,477 um2 with macros at finish
   * - `share_first <share_first.rst>`_, hold share RTL, whole flow from an empty build folder, first route iteration 0 only, whole sign-off
     - 10_final, GDS and views
     - -2.3 (sign-off, SS)
     - -0.003 (sign-off, SS)
     - -10.7 (sign-off, FF)
     - 0
     - 0 router markers on the second route; sign-off drc passes; IR 1.33% and 1.18%
     - 13,477 um2 with macros at finish
   * - `vt_repair <vt_repair.rst>`_, route_seventh's second route, slew and hold by threshold voltage swaps, whole sign-off
     - 10_final, GDS and views
     - +3.2 (sign-off, SS)
     - 0.0 (sign-off, SS)
     - +2.4 (sign-off, FF)
     - 0
     - 0 router markers (route_seventh's wires); sign-off drc passes; IR 1.08% and 1.20%
     - 11,472 on the final database
   * - `route_seventh <route_seventh.rst>`_, buffered ECO on the extraction, second route, swaps, whole sign-off
     - 10_final, GDS and views
     - +3.2 (sign-off, SS)
     - 0.0 (sign-off, SS)
     - -7.1 (sign-off, FF)
     - 0
     - 0 router markers on both routes; sign-off drc passes; IR 1.08% and 1.20%
     - 11,472 on the final database
   * - `route_sixth <route_sixth.rst>`_, router's own schedule, swaps applied by odb, whole sign-off
     - 10_final, GDS and views
     - -14.1 (sign-off, SS)
     - -0.129 (sign-off, SS)
     - -6.0 (sign-off, FF)
     - 0
     - 0 router markers; sign-off drc passes; IR 1.11% and 1.21%
     - 11,390 on the final database
   * - `route_fifth <route_fifth.rst>`_, top-layer grid, leaves of 12, whole sign-off
     - 10_final, GDS and views
     - -4.6 (sign-off, SS)
     - -0.008 (sign-off, SS)
     - -24.8 (sign-off, FF)
     - 0
     - 28,998 router markers; IR 1.08% and 1.21%
     - 11,398 (13,270 with macros) on the final database
   * - `route_fourth <route_fourth.rst>`_, input registers one tree level up (not taken)
     - 8_grt
     - -0.6
     - 0.0
     - +3.4
     - 0
     - not run
     - 11,538 (13,411 with macros)

Region densities from ``check_floorplan.tcl`` on the placed design (bound
70%):

.. list-table::
   :header-rows: 1

   * - Run
     - Forward column
     - Compare array
     - Fill corridor
     - Drain column
   * - place_first
     - 55.9%
     - 57.1%
     - 53.3%
     - 50.5%
   * - place_pipelined
     - 62.8%
     - 55.6%
     - 52.6%
     - 57.8%

.. image:: placed.png
   :width: 300

The picture (``make picture``) shows the placed cells' density in 2.16 um
bins, from dark blue (empty) through red to yellow (full rows), the macros in
grey and the fill register band outlined in magenta.
