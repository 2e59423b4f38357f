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
back-to-back clears and three sweeps of an error event against its clear,
one core cycle at a time. The ``resets`` run gained a clear against each
reset, mid-traffic, and a write in the first cycle after each reset ends.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Event
     - How each pass finds the clear's cycle
     - Offsets
     - Event wins from
   * - Credit
     - credit pulse on stream 3
     - ``desc_ready`` follows a new ``CTRL.enable`` sent with the clear
     - -7 to 0
     - -3
   * - Descriptor
     - lone dimension beat
     - ``desc_ready`` falls with ``CTRL.enable`` after the same 19 cycles
     - -6 to -1
     - -2
   * - Store
     - wrong-stream store beat
     - a credit pulse one cycle ahead of the meeting must be cleared
     - -5 to 0
     - -2

A beat raises its error in the cycle after the edge that takes it, as a
credit pulse does, because every input is registered behind its pin. The
bench records the cycle in which each beat is taken and fails a pass whose
beat missed its offset, and every pass compares the whole of ``STATUS``
with the model. The desc_errors run prints::

    credit_error clear sweep: handshake 19 core cycles to desc_ready, event wins from offset -3
    desc_error clear sweep: beats taken at offsets -6 to -1, event wins from offset -2
    store_error clear sweep: beats taken at offsets -5 to 0, event wins from offset -2

Each check was run once on a copy of the sources outside the build, and is
not repeated by ``make``. On the unpatched RTL with the patched bench and
model every run fails at its start on the version. With only the version
raised to 3 in that RTL, two runs still fail on the new checks. With the
clear made to win over its event in the RTL, each sweep fails at its
meeting pass:

.. list-table::
   :header-rows: 1

   * - RTL
     - First failure
   * - Release 1.0
     - ``CONFIG reads 02081018 (core cycle 112, ...)`` in every run
   * - Release 1.0, version 3
     - ``store_error cleared: STATUS reads 00000027, expected 00000025`` (desc_errors) and ``clear written in the first cycle after a core reset: STATUS reads 00000024, expected 00000020`` (resets)
   * - Descriptor clear wins
     - ``descriptor error in the core cycle of its clear: STATUS reads 00000024, expected 00000025``
   * - Store clear wins
     - ``wrong-stream store beat in the core cycle of its clear: STATUS reads 00000021, expected 00000023``
   * - Credit clear wins
     - ``credit pulse -3 cycles from the clear's desc_ready change: STATUS reads 00000020, expected 00000024``

The one-cycle step from a beat to its error comes from the specification's
input rule, not from a measurement, and the store sweep has no direct mark
of the clear's cycle: it rests on the 19-cycle handshake, which did not
move over the other two sweeps, and on the credit pulse that rules out an
early clear. A late clear would fail the meeting pass on the real RTL.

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

That is 32 cells, 9 of them scan flops, and 64 nets whose pins change. The six fabric
flops share the clock leaf of ``cfg_data[0]``, and the three core flops that
of ``cfg_ack``. Neither is behind a clock gate, as in the RTL.

The new cells are placed by the detailed placer with every other cell
locked, after the fillers in a window of 8 by 2.7 um around each target are
taken out. The fillers that no new cell covers are put back with their
names and places, and the finishing stage of the patched copy fills the
gaps beside the new cells. Filling the whole die again would have renamed
every filler, which the comparison with release 1.0 reads as removed and
added cells.

Release 1.0's route ran M1 and M2 wires over filler sites, and such a wire
shorts to a new cell's pins or blockages. The first whole sign-off run of
the ECO found eleven such shorts (``lvs`` and ``routing``), for example::

    fail shorts: 10 shorts: _007509_ to u_memport.read_line[9] to u_regs.u_fabric.eco_clear_next_0_out, ...

The netlist stage therefore also hands the route every net with a wire
shape on a layer of a new cell within that layer's spacing of the cell: 29
nets, two of them fabric clock nets (``clknet_3_3_0_fabric_clk_regs`` and
``clknet_3_4_0_fabric_clk_regs``), which makes 93 touched nets. The same
run found that each new gate's cell and output net had one name, which
yosys refuses in the netlist, so the output nets now end in ``_out`` and
the stage stops on any clash of names.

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

The route that stands holds every untouched net as fixed wiring. ``make``
runs it in four sessions:

#. ``eco/route_hold.tcl`` turns each untouched signal net of
   ``build/eco/1_netlist.odb`` into a special net whose shapes are exactly
   its routed segments and vias, blocks the spots that an earlier attempt
   left marked, writes the touched nets' global route guides to a guide
   file, and writes a DEF.
#. ``eco/route_touched.tcl`` reads that DEF and the guides in a scratch
   session and runs the detailed router. It routes only the touched nets,
   and the special nets are fixed obstacles whose pins need no access.
#. ``eco/route_splice.tcl`` copies the new wires into the ECO database by
   name and compares each copy with the routed wire, shape by shape. Every
   other wire of the database is never read or written.
#. ``eco/route_check.tcl`` runs the router's own checker in 20 um tiles
   wherever a new wire runs, lists each marker on a new wire in
   ``build/eco/route_markers.txt`` and adds its spot to
   ``build/eco/route_blocked.txt`` for the next attempt. It stops on a
   short.

Holding the nets as special nets in the ECO database itself routed the same
nets cleanly, but the router then crashed while it stored access points
(signal 11 in ``dbITerm::setAccessPoint``), which is why the scratch session
reads a DEF. The splice's comparison was seen to fail once, on a copy of
``eco/route_splice.tcl`` that shifts one point of ``desc_error`` by 36 nm
as it copies it::

    Error: route_splice_shifted.tcl, 124 route: the copied wire of desc_error differs from the routed one

The held wires first went in as special wires of shape NONE, which the
router reads as a path whose ends are extended by half its width. Every held
line end therefore sat half a width beyond its place in the router's view,
so a new wire could pass a held corner or line end with plain spacing where
the drawn layout needs corner spacing or end-of-line spacing. The router's
checker, run on the spliced database, found 18 such markers, which the
router had not seen::

    route: Corner Spacing on M3 at (122.7420, 118.6970) - (122.7600, 118.6990): net:net8809, net:u_regs.u_core.error_clear_n\[0\]
    route: Lef58SpacingEndOfLine on M4 at (124.0930, 117.9840) - (124.1170, 118.0080): net:_004165_, net:clock_split_net_24626

That route is the one that the first whole sign-off run below judged. The
held wires are now written with shape COREWIRE, which the router reads with
the ends as drawn. In a trial at 8 threads its route left 16 markers at six
spots: two of corner spacing on M2 and 14 of end-of-line on M4 and M5, on
line ends of held wires. Each spot that the checker marks on a new wire is
now blocked on its layer, widened by the layer's spacing, and the touched
nets are routed again. The second attempt of the trial left no marker::

    route: 15 tiles of 20 um checked, 423 markers
    route: 0 markers on the new wires, in route_markers.txt

The other markers in those tiles name no new wire. Sign-off's routing
check finds none on release 1.0's whole die, and they were not looked at
one by one. ``make`` runs up to eight attempts. When
the router can't keep out of a blocked spot, or after the last attempt, the
latest spliced route stands and its markers are left to sign-off.

Four trials were not adopted:

- Releasing each held net named by a marker for another round replaced 18
  markers by 19 others, one of them on a new wire alone.
- Keeping every net within about 1 um of the touched nets' guides as a
  routed regular net (8,654 nets) stopped on the ``DRT-1231`` pin above.
  With that pin's net routed too, pin access took 8 minutes and iteration 0
  ended with 1,207 markers, as in the first attempts, so it was stopped.
- Holding every untouched net as a regular net with FIXED wiring stopped on
  the same pin, whose net ``scan_en_leaf_net_203`` was one of the held
  ones, after 8 minutes and 25 GB.
- Blocking the marked spots while the held wires were still extended left
  12 markers after the first round, five of them a spacing marker of
  ``_038605_`` on M5 against itself, and the second round stopped with the
  new wire of ``u_regs.u_fabric.eco_write_status_out`` across a blocked spot
  on M2.

First sign-off run
------------------

``make eco-signoff-run NUM_THREADS=14 SIGNOFF_CORES=13
SIGNOFF_FLAGS=--record`` ran the whole ``signoff run
signoff/mdu_eco.toml`` on the ECO database built by ``make eco-views``
(commit 7f31f70 with the abstracts of 5973162), in 28 min 25 s beside CI::

    FAIL  drc          3 of 4 items passed, 816 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (63.17, 140.96) in mdu; stock blocks have none
    FAIL  routing      4 of 9 items passed, 1208 s
            fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: _028407_ and u_regs.u_fabric.eco_write_status_out at 132.510 117.549 um, ...
            fail rules/Corner_Spacing/M3: 8 in ...
            fail rules/Lef58EolKeepOut/M4: 3 in ...
            fail rules/Lef58EolKeepOut/M5: 3 in ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 in ...
    SIGNOFF FAIL mdu_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, levels, faults, record

The 18 routing markers are exactly the ones that ``eco/route_check.tcl``
lists, and the DRC marker is one of them (the deck ran on 48 of the die's
238 windows). Every other check passes: equiv (13,055 registers proved
against the resynthesised patched RTL), rtl, gatesim with both MBIST runs on
the synthesised and final netlists, bench, coverage, mutants, frozen, lvs,
slack in every mode, clocks, electrical, power and IR. ``signoff/pending``
held only the project's own row when the run started, so the verdict was
FAIL; it now lists routing and drc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - Release 1.1 (this run)
   * - Cells added, removed, moved
     - 
     - 32, 0, 0 (goals 40, 0, 0)
   * - Nets routed again
     - 
     - 91 of 93 touched (goal 800)
   * - Setup at SS, every mode
     - +3.4 ps
     - +3.4 ps
   * - Hold at FF, every mode
     - +3.1 ps
     - +2.5 ps
   * - Virus power
     - 35.30 mW
     - 35.31 mW
   * - IR drop, VDD and VSS
     - 1.35%, 1.18%
     - 1.35%, 1.18%
   * - Cell area
     - 11,533.8 um2
     - 11,539.3 um2
   * - Wire length
     - 804,428 um
     - 804,753 um
   * - Lines, branches covered
     - 100%, 99.4%
     - 100%, 99.46%
   * - Mutants, control mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20

The ECO's own timing stage (``eco/timing.tcl``, all three corners in one
session) read setup +3.41 ps at SS and hold +2.52 ps at FF, and its worst
hold path through a touched net is the scan hop from
``u_memport.read_line[2]`` into the new ``u_regs.u_core.error_clear[1]``,
so no repair was needed.

Survivor 100 of release 1.0 (``cfg_send`` stuck at 0 in the logic of
``pending``) is caught now, by the back-to-back clears. Survivors 7, 27, 97
and 110 remain, with their reasons in ``runs/mutants.rst``. No mutant of
the draw falls in the new clear logic, so the mutants say nothing about it;
it rests on the bench's own checks above.

The patched RTL was synthesised by the copy's own flow (``make
eco-synth``) into ``build/eco/src/build/flow/1_synth.v`` for ``equiv``:
65,890 cells and 13,039 flops, nine flops more than release 1.0's 13,030.

Run clean_both
--------------

``make signoff NUM_THREADS=14 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` ran
in a fresh clone of commit 16606b0 with an empty build folder, from
23:10:35. At 23:50, while release 1.0's first route ran, the clone was
brought to commit 9d430af by ``git pull``. That commit pins the ECO route at
8 threads and holds release 1.1's Liberty views from the trial route, so the
ECO stages ran from 9d430af and release 1.0's from sources that the pull
did not change.

Release 1.0 repeated. The second route's markers by iteration were again
31,982, 5,082, 3,780, 143, 9, 5, 5 and 0, the swap stage again read setup
+3.42 ps and hold +3.14 ps with 49 swaps, and sign-off gave::

    SIGNOFF PASS mdu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The ``--record`` run rewrote ``runs/signoff.csv``, and make rewrote the IR
maps and the routed picture, all byte for byte as committed. Our own checks
passed on the final database and failed on each spoiled input.

The ECO's route took two attempts. The first left 16 markers on the new
wires, and the second, with those spots blocked, left none. The route is
byte for byte the trial's, and the timing stage read setup +3.41 ps at SS
and hold +2.43 ps at FF, with the same scan hop into
``u_regs.u_core.error_clear[1]`` as the worst hold path. The whole sign-off
run of ``signoff/mdu_eco.toml`` then failed one check::

    FAIL  rebuilt      1 of 4 items passed, 3 s
            fail views/release-1.1/mdu_fast.lib: 12 entries differ from build/eco/src/build/flow/views/mdu_fast.lib: mdu/core_rst_n/timing/related_pin (fabric_clk against core_clk), ...
    SIGNOFF FAIL mdu_eco (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record

The pin ``core_rst_n`` has two timing groups, one to each clock, and this
build wrote them in the other order, with the same figures. The views that
9d430af holds came from a build of the same route in the working copy, so
the order of these groups is not fixed from one run to another. Commit
bfcaa52 holds this build's views, and a second ``signoff run
signoff/mdu_eco.toml --record`` on the same build, in the same clone
brought to bfcaa52, gave::

    PASS  rebuilt      4 of 4 items passed, 3 s
    SIGNOFF PASS mdu_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

That run took 29 min 20 s (03:23:45 to 03:53:05) on 8 cores, beside our own
checks of run clean_both. Its ``--record`` wrote the release 1.1 rows of
``runs/signoff.csv``, and the figures below are from it.

.. list-table::
   :header-rows: 1

   * - Stage of run clean_both
     - Time
   * - Release 1.0, empty build folder to views
     - 2 h 46 min 39 s (23:10:35 to 01:57:14)
   * - Release 1.0, sign-off run, IR maps and own checks
     - about 37 min
   * - Release 1.1, synthesis of the patched RTL for equiv
     - 2 min
   * - Release 1.1, netlist ECO
     - 1 min
   * - Release 1.1, route (two attempts of about 7.5 min)
     - 15 min 16 s
   * - Release 1.1, extraction and timing
     - 3 min 18 s
   * - Release 1.1, finishing and views
     - 10 min 7 s
   * - Release 1.1, sign-off run
     - 25 min 50 s (to 03:32:18)
   * - Release 1.1, IR maps and own checks
     - 12 min 27 s, beside the second sign-off run below
   * - Whole make signoff
     - 4 h 34 min 10 s (23:10:35 to 03:44:45), exit 2 on the failed check

Release 1.0's flow took 10 minutes longer than in the release run, because
its first 40 minutes ran beside a sign-off run of the trial route in the
working copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, moved
     -
     - 32, 0, 0 (goals 40, 0, 0)
   * - Nets routed again
     -
     - 92 of 93 touched (goal 800)
   * - Router markers, sign-off drc markers
     - 0, 0
     - 0, 0
   * - Setup at SS, every mode
     - +3.4 ps
     - +3.4 ps
   * - Hold at FF, every mode
     - +3.1 ps
     - +2.4 ps
   * - Virus power
     - 35.30 mW
     - 35.31 mW
   * - IR drop, VDD and VSS
     - 1.35%, 1.18%
     - 1.35%, 1.18%
   * - Cell area
     - 11,533.8 um2
     - 11,539.3 um2
   * - Wire length
     - 804,428 um
     - 804,760 um
   * - Registers proved by equiv
     -
     - 13,055
   * - Lines, branches covered
     - 100%, 99.4%
     - 100%, 99.46%
   * - Mutants, control mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20

Our own checks
--------------

In run clean_both, ``make eco-ir-maps eco-own-checks`` ran our own checks on
the ECO database after its sign-off run, by the patched copy's rules, and
each passed on the ECO database and failed on its spoiled input. The IR maps
differ from those of the first run by a few bytes of the picture files and
are this run's. The figures below are this run's, and equal the first
run's. The clock report's
first attempt went through ``clock-report-final``, whose make of its own
did not get the ``-o`` options and started to rebuild the copy's flow from
placement, so it was stopped and the clock report ran directly; the
``eco-own-checks`` target now calls it so.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - Scan shift
     - passes on all 16 chains (846 to 847 core flops, 344 fabric flops)
   * - Four-state run
     - passes on the RTL and the final netlist
   * - Cell report
     - SLVT 7.0%, utilisation 61.4%
   * - Clock report
     - passes at SS, TT and FF (clock-pin slew 49.2 ps at TT)
   * - Abstract check
     - 2,546 ports within 1.0 ps of the flat timing at each corner
   * - LEF pins
     - 2,550 signal pins, 66 of 66 supply sources
   * - Bump currents
     - 50.43 mA on VDD and 50.44 mA on VSS against 50.43 mA drawn
   * - IR maps
     - ``runs/eco_ir_VDD.png``, ``runs/eco_ir_VSS.png``

What is open
------------

- The Liberty writer orders the two timing groups of ``core_rst_n``
  differently from build to build, so ``rebuilt`` can fail a clean run of
  ``make signoff`` although the figures agree, as it did in run clean_both.
  Putting the groups in a fixed order in the views stage was not tried.
- The snapshot taken in the cycle of a clear is not checked at the pins,
  only the 64-cycle rule.
- The 423 checker markers in the route's tiles that name no new wire were
  not looked at one by one.
