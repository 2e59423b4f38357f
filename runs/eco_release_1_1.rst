Release 1.1 ECO
===============

Release 1.1 lets software clear ``STATUS`` bits 2:0 by writing ones, without
a core reset (interface specification, Registers). It is made as an ECO on
release 1.0's final database (``build/flow/10_final.odb``), so that every
cell, wire and filler that the change does not reach stays as signed off.
Release 1.0's RTL, bench and flow scripts are unchanged, and ``make``
still rebuilds and signs off release 1.0 first.

The change
----------

The RTL, reference model and bench changes are the patches
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, which
``make eco-sources`` applies to a copy of the sources in
``build/eco/src``. The fabric side decodes a write to word 2, holds the
written bits 2:0 in ``clear_pending`` until the next handshake starts, and
sends them in three new bits of ``cfg_data``. The core side registers them
for one cycle in ``error_clear`` when it takes the handshake, and each
sticky bit holds only while its clear is low, so an event in the same cycle
still sets it. ``CONFIG`` reads version 3.

The bench keeps its twelve runs. The ``desc_errors`` run gained the clears,
the same-cycle sweep of a credit overflow against the clear and a sweep of a
malformed descriptor, and back-to-back clears. The ``resets`` run gained a
clear against each reset, mid-traffic, and a write in the first cycle after
each reset ends. On the unpatched RTL with the patched bench and model,
every run fails at its start on the version::

    BENCH FAIL CONFIG reads 02081018 (core cycle 112, ...)

With only the version raised to 3 in that RTL, two runs still fail, on the
new checks::

    desc_errors: store_error cleared: STATUS reads 00000027, expected 00000025
    resets: clear written in the first cycle after a core reset: STATUS reads 00000024, expected 00000020

These two failures were run once on staging copies outside the build, and
are not repeated by ``make``.

Netlist ECO
-----------

``eco/status_clear.tcl`` reads release 1.0's final database and adds the
cells by hand. It finds every net it needs from the registers that the RTL
names: the CTRL write decode for the phase flags, the reset term and
``phase_word[9:2] == 0``, the handshake's send and its inverse on
``cfg_data[0]``, the write data past its input buffers, ``cfg_take`` on the
NAND2 of ``cfg_ack`` and its D, the net that only the ``CONFIG`` read data
bits share, and the feedback term of each sticky flop. The script stops if
any of these has another structure than expected.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - STATUS write decode
     - INVx1, 2 AND4x1
   * - ``pending`` set by the write
     - OR2x2 in front of its D
   * - ``clear_pending[2:0]``
     - 3 scan flops, 3 each of NOR2x1, AND2x2, OA21x2
   * - ``cfg_data[12:10]``
     - 3 scan flops, 3 AOI22x1
   * - ``CONFIG`` version 3
     - AND2x2 on read data bit 24
   * - ``error_clear[2:0]``
     - 3 scan flops, 3 NOR2x1
   * - Sticky bits
     - AND2x2 on each feedback term

That is 32 cells, 9 of them scan flops, and 64 nets touched. The six fabric
flops share the clock leaf of ``cfg_data[0]``, and the three core flops that
of ``cfg_ack``. Neither is behind a clock gate, as in the RTL.

The new cells are placed by the detailed placer with every other cell
locked, after the fillers in a window of 8 by 2.7 um around each target are
taken out. The fillers that no new cell covers are put back with their
names and places, and the finishing stage of the patched copy fills the
gaps beside the new cells. Filling the whole die again would have renamed
every filler, which the comparison with release 1.0 reads as removed and
added cells.

Each new flop is stitched in front of the nearest flop of its clock on one
of that clock's shortest chains: the six fabric flops on chain 15 (344
flops), and the three core flops on chains 12 to 14, which go from 846 to
847 like chains 0 and 1. ``build/eco/7_scan_chains.txt`` lists the new
order for the scan shift run.

Route
-----

Our first attempts ran the router on the ECO database itself, with the
touched wires taken up. A fresh session computes pin access again with the
old wires in place and stopped on pins of untouched nets, as it had in the
hold patch trial and on a probe of release 1.0's own database::

    [ERROR DRT-1231] Pin u_regs.u_core.g_counter\[2\].u_counter.value\[28\]$_SDFF_PN0_/SE does not have access point

With release 1.0's stored access patterns (``-no_pin_access``), and the
net of that pin taken up too, iteration 0 ran for 23 min 34 s and left
1,092 markers spread over the die, 894 of them M1 and M2 spacing on kept
wires. Later iterations would have ripped up the nets beside each marker,
which is the rework of the die that the ECO must avoid, so that route was
stopped and not used.

The route that stands holds every untouched net as fixed wiring. It runs
in three sessions:

#. ``eco/route_hold.tcl`` turns each untouched signal net of
   ``build/eco/1_netlist.odb`` into a special net whose shapes are exactly
   its routed segments and vias (79,719 nets, 1,728,985 shapes), writes the
   touched nets' global route guides to a guide file, and writes a DEF.
#. ``eco/route_touched.tcl`` reads that DEF and the guides in a scratch
   session and runs the detailed router. It routes only the 64 regular
   nets, and the special nets are fixed obstacles whose pins need no access.
#. ``eco/route_splice.tcl`` copies the 64 new wires into the ECO database by
   name and compares each copy with the routed wire, shape by shape. Every
   other wire of the database is never read or written.

Holding the nets as special nets in the ECO database itself routed the same
64 nets cleanly, but the router then crashed while it stored access points
(signal 11 in ``dbITerm::setAccessPoint``), which is why the scratch session
reads a DEF. The splice's comparison was seen to fail once, on a copy of
``eco/route_splice.tcl`` that shifts one point of ``desc_error`` by 36 nm
as it copies it::

    Error: route_splice_shifted.tcl, 124 route: the copied wire of desc_error differs from the routed one

The router's own lines from the make run::

    route: 64 nets to route, 79719 nets held as 1728985 fixed shapes
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 748 um.
    route: 64 wires copied

The detailed route took 1 min 18 s at 14 threads, and the three sessions
about 5 minutes. Only the 64 touched nets have new wires.

Function sign-off of the patched RTL
------------------------------------

``signoff run signoff/mdu_eco.toml --only lock,design,bench`` (``make
eco-test``, also in CI) passes, with all twelve runs of the patched bench on
the patched RTL. ``--only coverage,mutants`` on the patched RTL, beside the
route, passed too::

    PASS  coverage     3 of 3 items passed, 153 s
    PASS  mutants      2 of 2 items passed, 727 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 RTL
   * - Lines covered
     - 100%
     - 100% (922 of 922)
   * - Branches covered
     - 99.4%
     - 99.46% (368 of 370)
   * - Mutants caught
     - 28 of 30
     - 28 of 30
   * - Control mutants caught
     - 17 of 20
     - 18 of 20

Survivor 100 of release 1.0 (``cfg_send`` stuck at 0 in the logic of
``pending``) is caught now, by the back-to-back clears. Survivors 7, 27, 97
and 110 remain, with their reasons in ``runs/mutants.rst``. No mutant of
the draw falls in the new clear logic, so the mutants say nothing about it;
it rests on the bench's own checks above.

The patched RTL was synthesised by the copy's own flow (``make
eco-synth``) into ``build/eco/src/build/flow/1_synth.v`` for ``equiv``:
65,890 cells and 13,039 flops, nine flops more than release 1.0's 13,030.

What is open
------------

- The ECO route leaves 1,092 markers over the die after iteration 0, on
  kept wires, and was stopped. Their cause was not traced, and no route of
  the touched nets alone has been made.
- Timing, slew and hold of the ECO database at every corner, and any repair
  on the touched paths, were not run.
- The finished database, GDS, SPEF, SDC, netlist, LEF and Liberty of release
  1.1 were not built, so none are committed under ``views/release-1.1``, and
  ``rebuilt`` will fail until they are.
- No ``signoff run signoff/mdu_eco.toml`` beyond lock, design, bench,
  coverage and mutants: ``equiv``, ``rtl``, ``gatesim`` with both MBIST runs,
  ``frozen`` with its figures, the layout checks and IR at virus power were
  not run. The bounds on ``cells_added`` and ``cells_removed`` are not set,
  since the way sign-off counts the fillers has not been seen.
- Our own checks on the ECO database (scan shift, four-state, cell report,
  clock report, abstract and LEF pin checks, IR maps, bump currents) were not
  run.
- ``make signoff`` of both releases from a clean checkout was not run.
- The bench does not pin the descriptor error and store error paths to the
  exact cycle of a clear: a clear that beat a descriptor error in the same
  cycle passed the bench in a trial, and there is no store error sweep.
- The snapshot taken in the cycle of a clear is not checked at the pins,
  only the 64-cycle rule.
