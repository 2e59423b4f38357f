Hold patch on the routed database
=================================

This run starts from run share_first's second route (the ECO's database
and its extraction, kept in the build folder because their inputs hash the
same) and reruns the stages after it: the swap stage with a setup margin,
then a trial hold patch stage, then finishing and the views, with
``make views NUM_THREADS=14`` at commits 965946e and f45d2f4. The whole sign-off
run followed at commit 47b3fb6.

Setup miss and its fix
----------------------

Run share_first missed setup by -2.3 ps at SS on ``mem_load2_ready`` to
``u_memport.g_load[2].u_queue.mem_line[4]``, a path that its swap stage had
timed at +0.25 ps on the same wires and cells. The swap stage loads three
corners, and the SDC then counts the port budgets from the register whose
arrival is nearest the mean at every corner at once. Sign-off loads one
corner at a time and takes the register nearest that corner's mean. The
finishing stage, which loads the slow corner alone, read -2.30 ps, as
sign-off did. So the swap stage now repairs setup to 3 ps, and its hold
swaps keep setup at 3 ps as well::

    rerouted: setup -12.9 ps, hold -27.7 ps
    after swap: setup 3.2 ps, hold -27.7 ps
    after hold swaps: setup 3.2 ps, hold -10.7 ps
    swap: 48 cells swapped to another threshold voltage

The finishing stage, with the slow corner alone, now reads
``worst slack max 3.16`` (it was -2.30), on the same routed wires.

Hold patch trial
----------------

The hold miss (-10.7 ps at FF on the scan hop into
``u_desc.g_dim[0].offset_inverted[8]``) has no cell in its data path, and
its capture branch is already as fast as the swaps allow, so it needs a
hold buffer and a routed net. ``flow/eco_patch.tcl`` reads the swapped
database with the second route's extraction (the swaps keep every wire),
repairs hold to 4 ps with setup kept at 3 ps, legalises the new cells with
every other cell locked, takes up the wires of the nets whose pins changed
and runs the router with every other wire kept::

    swapped: fast setup 229.20 ps, hold -10.67 ps
    patch: 15 endpoints below 4 ps of hold
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    after hold repair: fast setup 229.20 ps, hold 4.01 ps
    patch: 15 cells added, 67 nets touched
    patch: wires of 38 nets taken up

The router did not keep to the touched nets. Its iteration 0 worked over
the whole die, as in route_seventh's trial, and left markers across it.
About 885 of them, metal spacing on M1 and M2, stayed through every later
iteration. The run stopped twice on a pin of an untouched net that had no
access point, both scan inputs in the third load address generator::

    [ERROR DRT-1231] Pin u_load_agen3.address_q\[28\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_load_agen3.base_q\[27\]$_DFF_P_/SI does not have access point

.. list-table::
   :header-rows: 1

   * - Attempt
     - Iteration 0
     - Iteration 1
     - Iteration 2
   * - 1
     - 34 min 50 s, 1,268 markers
     - 37 min 50 s, 896 markers
     - stopped on ``address_q[28]/SI`` after about 4 min
   * - 2, with that pin's net taken up
     - 41 min 09 s, 1,271 markers
     - 38 min 49 s, 896 markers
     - 888 markers at 90%, then stopped on ``base_q[27]/SI`` after 17 min

The second attempt ran with 14 threads while another short OpenROAD session
shared the machine for a few minutes. A first try of that attempt was lost
because the pin list had its backslashes taken out, so the pin was not
found. A third attempt was stopped at its start. At about 80 minutes an
attempt and markers that no longer fell, the stage costs more than the
ECO's full second route (2 h 33 min to no marker), so finishing reads the
swapped database again and the patch stage stays a trial target
(``make patch``). Why the M1 and M2 spacing markers appear on a database
that its own route had left with no marker was not traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - share_first
     - hold_patch
   * - Setup at SS, finishing stage (slow corner alone)
     - -2.30 ps
     - +3.16 ps
   * - Hold at FF, swap stage
     - -10.67 ps
     - -10.67 ps
   * - Threshold voltage swaps
     - 43
     - 48

Sign-off
--------

``signoff run signoff/mdu.toml --only slack`` on this final database at
commit f45d2f4, with run share_first's pending rows::

    FAIL  slack        51 of 55 items passed, 910 s
      fail pending/setup/*/SS: nothing fails under the pending row mdu:slack:setup/*/SS: remove the row
      fail hold/func/FF: -0.010671 ns (at least 0), u_desc.g_stream[0].dims_reg[1]$_DFF_P_/QN to
        u_desc.g_dim[0].offset_inverted[8]$_DFF_P_/SI; 1 of 27079 endpoints miss
    figures: period_ns=1.25 setup_slack_ns=0.003157 hold_slack_ns=-0.010671

Setup now passes in every mode at SS, with +3.16 ps, and its pending row was
removed. The hold miss is unchanged in func, shift and mbist.

Whole sign-off run
------------------

``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 NUM_THREADS=2``
at commit 47b3fb6, from 21:37 to 22:24 (beside the CI run and the slack run
above for its first part), with the setup row still pending::

    SIGNOFF FAIL mdu (not signed off): 28 passed; failed: slack; not
    applicable: frozen, antenna, levels, faults, record
    figures: ... power_mw=35.17 period_ns=1.25 setup_slack_ns=0.003157 hold_slack_ns=-0.010671

Slack failed on the hold miss and on the setup row that no longer had a
miss under it. Every other check passed, as in run share_first. Against
share_first, ``runs/signoff.csv`` changed only in setup slack (-0.0023 to
+0.003157 ns) and power (35.1697 to 35.1698 mW), and the IR maps were
redrawn from this run (VDD scale to 9.34 mV, VSS to 8.23 mV, as before).

What was not run
----------------

Our own checks (scan shift, four-state, cell, clock, abstract, LEF pins and
bump currents) were not rerun on this database. It keeps share_first's
cells, placement and wires and differs by five more threshold voltage
swaps, but that was not checked by running them.
