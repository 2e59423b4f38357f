Hold share RTL, whole flow from an empty build folder
=====================================================

This run takes the RTL of commit f2f15ae, which admits loads within a hold
share instead of a window of four, through the whole flow from an empty
build folder, with `make views NUM_THREADS=14` at commits f2f15ae and
08f4c99 and `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14
NUM_THREADS=2` at commit ed1f561. It is the first run whose power virus
meets its rates, so its power and IR figures are the first on the specified
workload.

What changed
------------

* RTL (`doc/design_review.rst`, rows 16 to 22): a load of a table-using
  stream is admitted while fewer than four loads of its port sit in the
  lookup and pick registers, the hold entries and the ``mem_loadk`` queue,
  and within a window of eight; ``FWD_CREDITS`` is eight. The power virus
  now runs one store stream at a line a cycle, one forwarding load stream
  and three that find younger stores: 4.000 lookups, 1.000 inserts, drains
  and forwards a cycle, with the table full and no park (it was 2.6
  lookups).
* The first detailed route stops after iteration 0. Its wires only feed the
  ECO's extraction, and the ECO routes every net again, so iterations 1 to 7
  of route_sixth's first route (about two hours) bought nothing.
* The ECO reads the first route's parasitics before the SDC, as sign-off
  does, so the port budgets count from a register chosen on wired timing.
* The ECO gives a register that sits alone on a clock branch net over the
  slew bound a leaf buffer of its own. The first attempt of this run
  stopped on such a net (``clknet_1_0__leaf_u_memport.skid_gclk``, a
  BUFx12 driving eleven leaf buffers and ``u_memport.skid_data[135]`` 48 um
  away, 67.9 ps at SS), where the stage only knew how to split a net
  between two groups of registers.

Synthesis gives 65,232 cells flat (13,030 flops, 8,971.2 um2) against
65,091 (13,006 flops, 8,970 um2) before, so the outline stands.

Placement to the second route
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route_sixth and route_seventh
     - share_first
   * - Placement, setup at SS (ideal clocks)
     - -3.9 ps, TNS -0.017 ns
     - -8.4 ps, TNS -0.100 ns
   * - Clock tree, setup and hold
     - -52.7 ps, +0.9 ps
     - -93.0 ps, +3.0 ps
   * - Global route after two repair rounds
     - -22.9 ps (TNS -0.173 ns), -2.4 ps
     - -32.8 ps (TNS -2.690 ns), +2.4 ps
   * - Global route overflow, wire length
     - 0
     - 0, 943,725 um
   * - First route
     - iterations 0 to 7, no marker, 2 h 33 min
     - iteration 0 only, 30,191 markers, 27 min 50 s
   * - ECO, timed on the first route's extraction
     - setup -100.0 ps, hold -6.0 ps
     - setup -124.5 ps, hold +0.2 ps
   * - ECO after repair
     - setup +5.4 ps, hold +8.0 ps, 1,298 cells
     - setup +5.3 ps, hold +8.0 ps, 1,401 cells (488 repair buffers, 391
       hold buffers), 8 clock nets repaired
   * - Second route
     - no marker after iteration 7, 2 h 57 min with the ECO
     - no marker after iteration 7, 2 h 33 min, 2 h 45 min with the ECO
   * - Second route, timed by the swap stage
     - setup -25.8 ps, hold -7.1 ps
     - setup -12.9 ps, hold -27.7 ps

The global route's setup TNS is fifteen times route_sixth's, on the same
groups of paths (the lookup's sequence compare into ``old_hit`` and
``young_hit``, the range check's multiplier, and the pick into the load
queue's ``mem_mask``). None of them passes through the new share count. The
ECO's buffers on the first route's extraction closed setup as before, so
the iteration-0 wires were good enough to repair on.

Swap stage
----------

The swap stage made 43 cells faster or slower (42 slew swaps on 21 drivers
and 28 hold swaps, many on the same cells)::

    rerouted: setup -12.9 ps, hold -27.7 ps
    after swap: setup 0.3 ps, hold -27.7 ps
    after hold swaps: setup 0.3 ps, hold -10.7 ps
    swap: fast setup 230.64 ps, hold -10.67 ps

One hold path is left, at the fast corner: the scan hop from
``u_desc.g_stream[0].dims_reg[1]`` to the scan input of
``u_desc.g_dim[0].offset_inverted[8]``, -10.7 ps, with the next path at
+2.2 ps. The capture register sits behind the descriptor dimension's gated
branch, whose three clock cells the stage had already made as fast as it
may, and the hop has no cell in its data path to slow. One pin is still
over the slew limit, the output port ``scan_out[15]`` at 384.4 ps against
320 ps, which the stage cannot reach by a swap. Both need a buffer and a
routed net, which is the ECO's work, and were left for the next run.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14 NUM_THREADS=2`` at
commit ed1f561, from 15:02 to 15:46 (44 minutes), with ``signoff/pending``
empty::

    SIGNOFF FAIL mdu (not signed off): 28 passed; failed: slack; not
    applicable: frozen, antenna, levels, faults, record
    fail setup/func/SS: -0.0023 ns, mem_load2_ready to
      u_memport.g_load[2].u_queue.mem_line[4]$_DFFE_PP_/D; 2 of 27346 endpoints miss
    fail hold/func/FF: -0.010671 ns, u_desc.g_stream[0].dims_reg[1]$_DFF_P_/QN to
      u_desc.g_dim[0].offset_inverted[8]$_DFF_P_/SI; 1 of 27079 endpoints miss

The same setup miss shows in mbist and the same hold miss in shift and
mbist. Both now stand in ``signoff/pending``. Every other check passes,
goals included: the power virus's figures meet the locked rates, and
``electrical`` passes with no pin over the slew limit in sign-off's own
view, where the swap stage's flow SDC had ``scan_out[15]`` at 384.4 ps.
Sign-off's mutants check catches 27 of 30 and 17 of 20, with the five
survivors of ``runs/mutants.rst``. The byte-range mutant that the rewritten
virus let through is caught by the forward run's new last-byte loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - vt_repair (old RTL, old virus)
     - share_first
   * - Setup at SS, worst mode
     - +3.19 ps
     - -2.3 ps (2 endpoints)
   * - Hold at FF, worst mode
     - +2.43 ps
     - -10.7 ps (1 endpoint)
   * - Hold at TT and SS, worst mode
     - +7.4 ps at TT
     - +5.4 ps at TT, +3.4 ps at SS
   * - Virus lookups, inserts, drains, forwards a cycle
     - 2.6, 1.0, 1.0, 1.0
     - 4.0, 1.0, 1.0, 1.0
   * - Power on the virus at TT
     - 33.52 mW
     - 35.17 mW (macros 14.16 mW, clock 6.04 mW)
   * - IR drop, VDD and VSS
     - 1.082% and 1.196%
     - 1.335% (9.34 mV) and 1.18% (8.23 mV)
   * - Clock-pin slew at TT (sign-off ``clocks``)
     - 51.3 ps
     - 51.0 ps
   * - Flop skew (sign-off ``clocks``)
     - 192.8 ps
     - 154.7 ps
   * - Cells on the final database
     - 78,606 logic cells
     - 79,117 placed cells

Power and IR are estimates on the specification's SRAM power. Both IR
figures stay well under the 2.4% at the workload's own power.

Our own checks on the final database, run with make beside and after the
sign-off run, all pass and each fails on its spoiled input: scan shift
through all sixteen chains, the four-state run on RTL and on the final
netlist, the cell report (79,117 logic cells, SLVT 8.7%, utilisation 61.1%,
densest 10 um bin 100.0% at (122, 163) um), the clock report at every
corner, the abstract check (2,546 ports within 1.0 ps of the flat timing at
each corner), the LEF pin check (2,550 pins) and the bump currents (50.24 mA
on each rail against the 50.29 mA that the rail draws).

``make clock-report-final``::

    corner  mean insertion  flop skew  clock-pin slew  port registers
    SS      418.3 ps        154.7 ps   59.5 ps         40.5 ps
    TT      298.4 ps        102.2 ps   51.0 ps         27.8 ps
    FF      230.6 ps         72.0 ps   48.4 ps         23.3 ps

Stage times
-----------

From an empty build folder on 14 threads: synthesis to global route 41 min
(09:39 to 10:20), the first route's iteration 0 32 min, extraction 1 min,
the ECO's repair 13 min and its route 2 h 33 min (about 2 h 45 min for the
ECO stage, 11:42 to 14:27, part of it beside a CI run at low priority),
extraction 2 min, swap stage 11 min, finish 5 min, views 12 min, and the
whole ``signoff run`` 44 minutes. That is about 5 h 10 min of stages, under
the six hours aimed at, against about 7 h 30 min before. The ECO's first
attempt, which stopped on the lone register, is left out.

Left open
---------

* Hold -10.7 ps at FF on one scan hop, and setup -2.3 ps at SS on two
  memory-port input paths. The next step is a hold margin for scan hops
  behind gated branches in the ECO, and tracing why the swap stage and
  sign-off disagree on the input paths.
* The global route's setup is worse than route_sixth's (-32.8 ps, TNS
  -2.69 ns), which was not traced beyond the path groups.
