Early clocking of the input capture registers (trials, not adopted)
====================================================================

Run eco_estimate's global route holds 2,795 hold buffers on input paths
(``make input-hold-report``). The registers that capture the data inputs are
clocked after the mean arrival from which the zero minimum input delays
count, so every input path needs padding. Two trials moved the clock of those
registers earlier in the tree. Both started from run eco_estimate's scan
database (``build/flow/6_scan.odb`` of commit 44ee2cd), ran the clock tree
stage with a changed ``flow/cts.tcl`` and then the unchanged global route
stage, on 2 threads, in a separate work tree. Neither change is in the flow.
The changes are kept as ``runs/early_capture_trial1.patch`` and
``runs/early_capture_trial2.patch`` (against ``flow/cts.tcl`` of commit
227e53a). Trial 1's patch was written back from trial 2's by undoing its
limits; it was not run again from the file.

Causes found first
------------------

A probe of the clock tree database (placement parasitics, SS) showed two
causes.

* ``store_data``: the port register rounds of the clock tree stage give every
  port register more than 35 ps early a BUFx4 ahead of its clock pins. Most
  ``store_data`` capture registers had that buffer, and it moved them to 30
  to 46 ps after the mean. Being early helps a capture register's hold and
  costs only input setup, where the west budget leaves room.
* ``fill_in_data`` and ``fill_in_ctrl``: these registers sit on ordinary
  leaf nets of the tree, 25 to 48 ps after the mean, driven from level 4
  nets that arrive 8 to 24 ps before it. The next level up arrives about
  45 ps earlier, so a leaf moved up by one level lands about 50 ps before
  the mean.

The change
----------

Both trials re-drive the leaf buffers whose clock pins are at least half
capture registers and whose capture registers are late, from another buffer
net of the same clock subtree within 40 um. The net chosen is the one whose
arrival plus the leaf's own delay comes closest to 25 ps before the mean.
The port register rounds then delay capture registers only when they are
more than 45 ps (trial 1) or 55 ps (trial 2) early, against 35 ps for the
other port registers; the sign-off bound is 62.5 ps.

* Trial 1 took any net that brought a leaf closer to the target, up to three
  leaves on one net in a round, in two rounds, and a leaf could move again in
  the second round.
* Trial 2 took only a net whose predicted arrival lay between 40 and 10 ps
  before the mean, at most two leaves on one net over both rounds, and each
  leaf once.

Figures
-------

Hold buffers are the resizer's ``hold*`` instances; input-path hold buffers
are counted by ``scripts/input_hold_report.tcl``. Setup is at SS and hold at
FF, on placement parasitics after the clock tree and on global-route
parasitics after global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_estimate
     - trial 1
     - trial 2
   * - Leaf buffers moved
     - none
     - 83 (54 and 29)
     - 12
   * - Port registers delayed
     - 239
     - 154
     - 2
   * - Clock tree: setup, hold, TNS
     - -93.0 ps, +3.0 ps, -20.2 ns
     - -92.8 ps, +2.7 ps, -19.4 ns
     - -92.8 ps, +3.0 ps, -17.1 ns
   * - Clock tree: hold buffers on input paths, all hold buffers
     - 2,602, 4,580
     - 1,652, 4,023
     - 2,048, 4,445
   * - Global route: setup (TNS), hold
     - -36.7 ps (-1.97 ns), +5.8 ps
     - -57.0 ps, +0.7 ps
     - -26.8 ps (-1.62 ns), +6.0 ps
   * - Global route: hold buffers on input paths, all hold buffers
     - 2,795, 5,083
     - 1,722, 4,399
     - 2,514, 5,186
   * - Global route: instances
     - 82,194
     - 81,494
     - 82,269
   * - Global route: capture registers less the mean, SS
     - ``store_data`` 8.5 to 65.6 ps, ``fill_in_data`` 9.4 to 52.8 ps
     - ``store_data`` -6.1 to 32.7 ps, ``fill_in_data`` -22.3 to 64.1 ps
     - ``store_data`` -9.0 to 48.9 ps, ``fill_in_data`` 7.7 to 53.5 ps

Reading
-------

Trial 1 cut the input-path hold buffers by 1,073 and all hold buffers by
684, so about a third of the saving reappeared as hold buffers behind the
earlier registers. Its setup at global route fell to -57.0 ps, past the
-40 ps at which the flow starts detailed routing. The worst path runs from
``mem_store_ready`` to ``u_memport.mem_store_data[255]``, whose register
shares a leaf with fill capture registers. That leaf and five others were
moved onto ``clknet_leaf_23_core_clk``, and the register ended 76 ps before
the mean, which also breaks the port register bound.

Trial 2 kept the loads on each net low and moved only 12 leaves, since for
most fill leaves no net lay inside its window. It saved 281 input-path hold
buffers, but all hold buffers rose by 103, and the registers of
``fill_in_data`` stayed late. Its better setup at global route (-26.8 ps) is
within the spread that the same flow shows from small placement changes
(-32.8 to -40.9 ps, ``runs/release.rst``), so it is not credited to the
change.

Neither trial is adopted. Moving whole leaves changes the clock in steps of
one tree level, about 45 to 50 ps at SS, which is coarser than the 25 to 50
ps that the capture registers need, and it loads the upper nets of the
branches that other registers share. A finer change would give the capture
registers a tree of their own, or put them on leaves of their own before the
tree is built, so that the tree builder balances them to an earlier target.
Neither was tried. The input hold buffers stay open in the README.
