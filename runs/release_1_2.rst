Release 1.2
===========

Release 1.2 is a new layout, built by ``make signoff`` from RTL that holds
release 1.1's ``STATUS`` clear and a bound on how far a load stream may run
past an undrained store (specification, rule 2). Release 1.1 was an ECO on
release 1.0's database and is not rebuilt here. Its patches and scripts stay
in ``eco/`` and run at commit 2cd5386.

Attempt B's layout failed sign-off on one scan shift hold path. A new flow
stage repaired it on the same build (commit 01fe65f), and sign-off then
gave SIGNOFF PASS at level ``mdu``. A repeat of the whole flow and sign-off
from an empty build folder at 01fe65f gave the same databases and SIGNOFF
PASS.

The fault
---------

The table takes a store as older when the load's sequence number minus the
store's, modulo 2^16, lies in 1 to 32767. Once a store stream had inserted
its last vector, nothing kept a load stream from running 32768 or more past
a store of it that waited for its beat or for ``mem_store_ready``, and the
load then took the store as younger. The bench's two cases, run on the RTL
before the bound (commit 07b7d2b)::

    BENCH FAIL load 0 vector 32768 byte 0 on memory: got 59, expected a6 (core cycle 36958, drain_stall)
    BENCH FAIL load 0 vector 32768 returned 76d91dc062b7b461 on memory before an older store's data arrived (core cycle 36965, drain_stall)

The first is the drain held while load stream 0 rereads a one-element
store's word 32,832 times. The second sends the store's beat 200 cycles
after load vector 32767 with every ready high, and was run with the first
case left out. A trigger after load vector 32784, as first written, can't
be served by any unit that keeps program order, since loads 32768 on all
need the store's data.

The fix
-------

The table counts each store stream's drained vectors from the kernel's
start, which is the sequence number of its oldest entry, and flags a stream
that still has entries. A load port admits a vector only while it is fewer
than 2^15 past that entry of each overlapping store stream with entries
(``rtl/mdu_table.sv``, ``rtl/mdu_lookup.sv``, commit 087ebf1), and an
assertion checks the distance for every load in the lookup register. The
bench's ``drain_stall`` run ends with three cases: the drain held and the
beat late, each with four load streams split between the two store streams,
and a store and load stream of 98,400 elements across the wrap with the
drain held around it. Each fails with the compare or the count spoiled in a
scratch copy of the RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``drain_stall``
   * - before the bound (07b7d2b)
     - load 0 vector 32768 reads memory from before the kernel
   * - the gate against store stream 1 never holds
     - ``load 2 vector 32768 byte 0 on memory: got d1, expected 2e``
   * - the gate against store stream 0 never holds
     - ``load 1 vector 32768 byte 0 on memory: got 59, expected a6``
   * - any one of the eight port and store gates never holds
     - fails at core cycle 37,047 to 37,055 or 72,052
   * - compare that ignores the wrap
     - ``load 0 vector 65536 byte 0 on memory: got ba, expected 45``
   * - drained count stops at 65535
     - ``wrap: load vector 98303 (sequence number 32767) waits 500 cycles``
   * - with the bound (bacf326)
     - passes, 178,208 core cycles

The review of the change found no fault in the RTL and four in the text and
the bench's reach (design review, W2 to W5).

Attempt A, commit 8d0d538: the die grew
---------------------------------------

``make signoff NUM_THREADS=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder. Synthesis gave 66,511 cells flat
(13,071 flops, 9,153.3 um2), against 65,232 for release 1.0. The floorplan
stage sized the core from that netlist at 54%::

    outline: cells 10106.2 um2, macros 1872.6 um2, core 135.972 x 163.080 um, die 140.292 x 168.480 um, aspect 1.2009

RTL freeze fixed the die at 139.212 x 167.400 um, and sign-off holds its
area as a goal, so the run was stopped in its first route. The floorplan
stage now sets the core to the frozen 134.892 x 162.000 um and prints the
starting utilisation, 54.8% on this netlist, and the floorplan check holds
the core to that size (commit effd454). On attempt A's placement it fails::

    utilisation: 54.0% at the start (54% at RTL freeze), 57.3% placed
    FAIL core is 135.972 x 163.080 um, not 134.892 x 162.000 um as fixed at RTL freeze

Attempt B, commit effd454: the flow to the views
------------------------------------------------

The same command in a fresh clone of effd454, started 11:55:02, wrote the
views at 14:56:17, 3 h 1 min 15 s later on 12 threads. The core is the frozen
one::

    outline: cells 10106.2 um2, macros 1872.6 um2, core 134.892 x 162.000 um, die 139.212 x 167.400 um, aspect 1.2025, utilisation 54.8%

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 3 min 39 s
     - 66,511 cells flat, 13,071 flops
   * - floorplan, power grid
     - 15 s, 58 s
     -
   * - placement
     - 9 min 0 s
     - setup -3.25 ps (ideal clocks), GPL-1005 1.048
   * - scan, clock tree
     - 34 s, 4 min 56 s
     -
   * - global route
     - 9 min 24 s
     - round 1 from -128.6 ps to +0.1 ps, then setup +0.1 ps, hold +0.6 ps
   * - first route, iteration 0, and extraction
     - 27 min 1 s, 57 s
     -
   * - ECO and second route
     - 1 h 53 min 6 s
     - on the first route's extraction setup -94.3 ps and hold -17.7 ps,
       after repair +5.2 ps and +8.0 ps (estimate); 1,262 cells added or
       resized, 423 of them hold buffers
   * - swap
     - 2 min 51 s
     - after the second route setup -25.4 ps and hold +2.9 ps, after 40
       threshold voltage swaps +3.3 ps and +2.9 ps, no slew miss
   * - finish, views
     - 2 min 47 s, 5 min 1 s
     -

The second route's markers by iteration: 32,576 (22 min 23 s), 5,466
(34 min 25 s), 4,434 (26 min 33 s), 234 (15 min 32 s), 17 (3 min 38 s), 5,
5 and 0, 1 h 47 min 34 s in all, with the router at 35.2 GB at its peak.
Release 1.0's release run went 31,982, 5,082, 3,780, 143, 9, 5, 5 and 0.

Sign-off started on its own after the views and failed ``rebuilt`` at once,
since ``views/`` still held release 1.0's abstracts. The make was stopped,
the new LEF and Liberty were committed as 1108eb7 (``make update-views``),
the clone was brought to it with ``git pull``, and ``make signoff`` ran
again. No flow stage ran again: commits after effd454 change the bench,
documents and views only.

The pins lie in the same regions as in release 1.0 (each macro's lane, the
rest of their edge, the fill bus mirrored in the east third), but the pin
placer put 2,499 of the 2,552 at other places on this layout, 718 of them
on the other layer of their edge, moved by up to 69 um (``fwd_credit[2]``).

Sign-off and our own checks, commit 1108eb7
-------------------------------------------

``make signoff`` in the clone at 1108eb7 ran from 14:57:11 to 15:30:20
(33 min 9 s): the whole ``signoff run`` in 22 min 23 s, then the IR maps and
our own checks. Sign-off's last line::

    SIGNOFF FAIL mdu (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults, record

The one failed item::

    fail hold/shift/FF: -5.4e-05 ns (at least 0), scan_en to u_load_agen0.count_q[54]$_DFF_P_/SE; 1 of 40384 endpoints miss, by 5.4e-05 ns in all

The path runs from the ``scan_en`` pin, whose zero minimum input delay
counts from the reference register's clock at 216.7 ps, through three
buffers of the scan enable tree (the last one ``scan_en_leaf_286``, already
RVT) to the SE pin at 286.0 ps. The capture register's clock arrives through
its gated branch at 267.7 ps, and 10 ps of uncertainty and 8.4 ps of hold
time leave it 0.054 ps short. The next endpoint has +1.4 ps. The swap stage
repairs hold in the functional SDC alone, where the worst hold at FF is
+2.9 ps, and no flow stage times scan shift before sign-off. The miss stands
in ``signoff/pending``, and the release is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run)
     - Release 1.2 (run release_1_2)
   * - cells synthesised
     - 65,232
     - 66,511
   * - logic cells on the final database, SLVT share
     - 79,144, 7.0%
     - 80,209, 3.9%
   * - utilisation at the start, final
     - 54.0%, 61.3%
     - 54.8%, 62.2%
   * - setup at SS, every mode
     - +3.4 ps
     - +3.3 ps
   * - hold at FF, functional and MBIST
     - +3.1 ps
     - +2.9 ps
   * - hold at FF, shift
     - met
     - -0.054 ps
   * - virus power
     - 35.3 mW
     - 35.8 mW
   * - IR drop VDD, VSS (estimates)
     - 1.35%, 1.18%
     - 1.09%, 1.24%
   * - clock pin slew at TT, port registers from the mean at SS
     - 49.2 ps, 41.3 ps
     - 50.7 ps, 58.7 ps
   * - wire length
     - 804,428 um
     - 835,383 um
   * - mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.47%

Every other check passed: design, bench (16 of 16), coverage, mutants,
gatesim (24 of 24, both MBIST runs on both netlists), size, equiv (13,087
register next states), rtl, structure (with the waiver that names
``ahb_hwdata`` bits 6 to 31 one by one), crossings, placement, macros, grid,
routing, drc, lvs, power, ir, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions, rebuilt and goals (15 of 15, the die area among
them). A separate ``signoff run --only slack --out build/signoff/slack_pending``
on the same build, with the pending row in place, reads the miss as open::

    SIGNOFF PARTIAL mdu (not signed off): 0 passed; open: slack; not run: lock, design, ...

so the whole run with ``signoff/pending`` as committed would end SIGNOFF
OPEN. That whole run was not repeated.

Our own checks all pass on the final database, and each fails on its
spoiled input: scan shift through all sixteen chains (849, 848 and 344
flops), the four-state run on RTL and netlist, the cell report (SLVT 3.9%),
the clock report at SS, TT and FF, the abstract check (2,546 ports within
1 ps at each corner), the LEF pin check (2,550 pins, 66 of 66 supply
sources) and the bump currents (51.13 mA against 51.14 mA on each rail).

Shift hold stage, commit 01fe65f
--------------------------------

No flow stage timed scan shift: every stage before sign-off reads
``constraints/mdu_flow.sdc``, which holds ``scan_en`` low. The new stage
``make shift`` (``flow/shift_hold.tcl``) reads the swapped database with
``constraints/mdu_shift.sdc`` and repairs hold there to 2 ps by the swaps of
``flow/vt_fix.tcl``, which keep every wire; ``flow/eco_apply.tcl`` applies
them, and finishing reads the result. It loads the fast corner alone, as
sign-off does: the SDC counts the port budgets from the register nearest
the mean clock arrival, and with the three corners loaded a first trial on
this build took another register and read the same path at +1.56 ps,
against sign-off's -0.054 ps. ``flow/shift_check.tcl`` then times the new
database four times side by side, the flow mode at the three corners and
the shift mode at each corner alone, and stops the stage if setup at SS or
hold in any corner of the flow mode fell below the swap stage's own figures
(or below 3 ps and 2 ps, where those were higher), or if shift hold is not
positive.

``make views NUM_THREADS=12`` in the same clone at 01fe65f ran the swap
stage again, since its scripts changed (the figures file, the scene
variable and the stage switch of the apply), and it made the same 40 swaps
with the same figures. The shift stage ran in ``make final`` and again in
``make views``, after a change to the names of the check's reports, with
the same swap and a byte-identical database; the second time it took
2 min 22 s with its checks::

    shift hold: before, fast setup 721.50 ps, hold -0.05 ps
    vt_fix: clkbuf_3_0_0_u_load_agen0.g_outer[2].outer_gclk BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_L (hold at u_load_agen0.count_q[54]$_DFF_P_/SE, fast): hold shortfall -2.33 -> 0.00 ps, setup 721.50 ps, slew misses 0
    shift hold: after, fast setup 721.50 ps, hold 2.82 ps
    shift check, flow mode: slow setup 3.30 ps, hold 17.25 ps: ok
    shift check, flow mode: typical setup 168.21 ps, hold 11.01 ps: ok
    shift check, flow mode: fast setup 239.92 ps, hold 2.93 ps: ok
    shift check, shift mode: slow setup 333.21 ps, hold 14.62 ps: ok
    shift check, shift mode: typical setup 578.10 ps, hold 11.01 ps: ok
    shift check, shift mode: fast setup 721.50 ps, hold 2.81 ps: ok

The one swap is the last clock buffer of ``u_load_agen0.g_outer[2]``'s gated
branch, which clocks 14 registers, from RVT to LVT. It moves their clock
earlier, and the flow mode's worst figures do not change. The LEF and the
three Liberty views came out byte for byte as committed at 1108eb7.

The guard was run once on two databases that must fail it, and failed both::

    shift check, shift mode: fast setup 721.50 ps, hold -0.05 ps: hold not positive
    Error: shift_check.tcl, 102 shift check: shift mode at fast lost slack on 9_swap.odb (...)
    shift check, flow mode: slow setup -25.42 ps, hold 17.25 ps: setup below 3.00 ps
    Error: shift_check.tcl, 102 shift check: flow mode at slow typical fast lost slack on 9_eco.odb (...)

``make signoff NUM_THREADS=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in
the clone at 01fe65f then ran no flow stage again. The ``signoff run`` took
23 min 52 s, the whole make 34 min 23 s::

    SIGNOFF PASS mdu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Hold in shift mode at FF is now +2.81 ps (``scan_en`` to the SE pin of
``u_load_agen0.count_q[80]``). Every other figure of the table above is
unchanged: setup +3.3 ps at SS, hold +2.9 ps at FF in the functional and
MBIST modes, power 35.8 mW, IR drop 1.09% and 1.24%, clock pin slew
50.7 ps, port registers 58.7 ps from the mean at SS, coverage and mutants
as before. Only the VSS IR map's picture changed. Our own checks pass
again, and each fails on its spoiled input, with the same figures.

Repeat from an empty build folder, commit 01fe65f
-------------------------------------------------

``make signoff NUM_THREADS=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of 01fe65f with an empty build folder, started 17:07:58, ran
every stage, sign-off, the IR maps and our own checks in 3 h 1 min 53 s.
The IR maps and own checks of attempt B's clone ran beside its first 7
minutes, and CI beside its global route and first route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid
     - 2 min 34 s, 10 s, 41 s
   * - placement
     - 7 min 22 s
   * - scan, clock tree
     - 30 s, 4 min 25 s
   * - global route
     - 6 min 42 s
   * - first route, extraction
     - 21 min 28 s, 47 s
   * - ECO and second route, extraction
     - 1 h 34 min 58 s, 43 s
   * - swap, shift (with its checks), finish
     - 2 min 48 s, 2 min 20 s, 2 min 30 s
   * - views
     - 4 min 28 s
   * - ``signoff run``
     - 20 min 17 s
   * - IR maps and our own checks
     - 9 min 1 s

The second route's markers went 32,576, 5,466, 4,434, 234, 17, 5, 5 and 0,
as in attempt B, with the router at 35.4 GB at its peak. The shift stage made
the same swap with the same figures. The clock tree stage's database differs
from attempt B's, as in earlier runs, but every later database is the same
byte for byte: the global route, the first route, the ECO and second route,
the swap, the shift stage and the final database, with its netlist, the LEF
and the three Liberty views. The GDS differs only in its bytes, as a GDS
carries the time of its writing; its picture is the same. Sign-off::

    SIGNOFF PASS mdu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` passed, so ``core_rst_n``'s two Liberty timing groups came out in
the committed order this time. ``runs/signoff.csv``, both IR maps and the
routed picture came out byte for byte as committed at 70380aa, from the run
in attempt B's clone. Our own checks pass, and each fails on its spoiled
input, with the same figures.

Repeat with the neighbouring-extent kernels, commit 5f8737f
-----------------------------------------------------------

Commit 5f8737f adds kernels of neighbouring streams to the disjoint run
(``runs/mutants.rst``, Last byte of an extent) and changes no flow input.
``make signoff NUM_THREADS=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a
fresh clone of 5f8737f with an empty build folder, started 17:11:56, ran
every stage, sign-off, the IR maps and our own checks in 4 h 16 min 48 s.
CI ran beside its first 17 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid
     - 3 min 39 s, 12 s, 58 s
   * - placement
     - 9 min 21 s
   * - scan, clock tree
     - 54 s, 4 min 56 s
   * - global route
     - 9 min 33 s
   * - first route, extraction
     - 27 min 46 s, 1 min 13 s
   * - ECO and second route, extraction
     - 2 h 13 min 47 s, 1 min 9 s
   * - swap, shift (with its checks), finish and GDS
     - 3 min 48 s, 1 min 3 s, 5 min 22 s
   * - views
     - 6 min 45 s
   * - ``signoff run``
     - 31 min 32 s
   * - IR maps and our own checks
     - 15 min 1 s

The second route's markers went 32,576, 5,466, 4,434, 234, 17, 5, 5 and 0,
as in both earlier runs, with the router at 35.2 GB at its peak. Its
detailed route took 2 h 7 min against about 1 h 30 min before, and the
cause was not looked into. The databases of the earlier runs were no longer
on the machine, so they were not compared. The LEF, the three Liberty views,
``runs/signoff.csv``, both IR maps and the routed picture came out byte for
byte as committed. Sign-off::

    SIGNOFF PASS mdu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The figures are those of the earlier runs: setup +3.3 ps at SS, hold +2.9 ps
at FF in the functional and MBIST modes and +2.8 ps in shift, power 35.8 mW,
IR drop 1.09% and 1.24%, coverage 100% of lines and 99.47% of branches,
mutants 28 of 30 and 18 of 20, and gate simulation 24 of 24 runs with the new
kernels on both netlists. Our own checks pass, and each fails on its
spoiled input, with the same figures.

What is open
------------

* The pins moved within their regions, so the tile must take the new LEF.
* The order of ``core_rst_n``'s two Liberty timing groups can differ from
  build to build, which ``rebuilt`` would read as a difference.
