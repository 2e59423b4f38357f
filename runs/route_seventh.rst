Buffered ECO on the extracted route, routed again
=================================================

The hold and slew misses that this run left are repaired by threshold
voltage swaps on the same route in run `vt_repair <vt_repair.rst>`_.

This run starts from route_sixth's routed database (``9_route.odb``, made
by make at commits e547615 and later, kept in the build folder) and was
made by ``make eco NUM_THREADS=14`` at commit 18f1fbd, then ``make swap``,
``make final`` and the views. The flow up to the first detailed route is
route_sixth's, unchanged.

What changed
------------

* The ECO (``flow/eco.tcl``) repairs with buffers on the extracted
  parasitics of the first route: a port buffer on every input that meets
  logic directly, a split of every clock leaf net with a pin over 60 ps of
  slew at SS, ``repair_design`` with 10% slew and capacitance margin,
  setup repair with 5 ps and hold repair with 8 ps of margin. It then takes
  up every signal and clock wire and routes the block again from its
  guides with the routing stage's schedule.
* A swap-only stage (``flow/eco_swap.tcl`` and ``flow/eco_apply.tcl``) times
  the second route on its own extraction (``9_eco.spef``) and recovers what
  setup is left by threshold voltage swaps, which keep every wire.
* ``flow/extract.tcl`` extracts either route (``EXTRACT_STAGE``).

Why the block is routed again
-----------------------------

A trial on route_sixth's database with only the ``scan_in[15]`` port
buffer added, its two nets' wires destroyed and every other wire kept,
ran the router in a session of its own on 8 threads. Pin access took
6 min 32 s, and the first iteration then worked over the whole die: 404
markers at 30%, half of the iteration done after 23 min 45 s (route_sixth's
full first iteration on 14 threads reached half in 10 min), and two errors
(DRT-1231) on pins of untouched nets, ``u_memport.g_load[0].u_queue.g_entry[2].stored_entry[9]/D``
and ``u_memport.mem_store_data[189]/SE``, which the old wires had left
without an access point. It was stopped there. Its low marker count shows
that route_sixth's one-million-marker try had lost the router's patches to
an extraction in the same session. Since the router reworks the whole die
either way, and a DRT-1231 stop would cost another full pass, the ECO
routes every net again from its guides, whose first-route behaviour is
known (route_sixth: no marker after iteration 7).

Clock-pin slew cause
--------------------

The clock pins over the limit in route_sixth all sit on gated leaf nets
driven by a BUFx12 of the tree whose few registers lie in two groups far
apart. The worst, ``clknet_3_1__leaf_u_table.g_entry[17].u_entry.gclk``,
is driven from (93.4, 72.4) um and has three registers near (80, 93) um and
four near (95, 119) um, 46 um away; its far pins read 64.7 to 65.2 ps at TT
and 72.0 to 72.5 ps at SS on the routed extraction (a ratio of 1.11). The
clock tree stage splits leaf nets over 60 ps at SS on its placement
estimate, which these nets were under. On route_sixth's extraction 28 pins
on six leaf nets were over 60 ps at SS, and the ECO split those six nets.

Repair
------

From the ECO log (``9_eco.log``)::

    routed: setup -100.0 ps, hold -6.0 ps
    eco: port buffer on scan_in[15]
    eco: 6 clock leaf nets over 60 ps at the slow corner split in two
    [INFO RSZ-0034] Found 434 slew violations.
    [INFO RSZ-0039] Resized 178 instances.
    [INFO RSZ-0038] Inserted 589 buffers in 429 nets.
    after design repair: setup -49.2 ps, hold -7.0 ps
    [INFO RSZ-0051] Resized 71 instances: 10 up, 0 up match, 0 down, 61 VT
    [INFO RSZ-0032] Inserted 450 hold buffers.
    after repair: setup 5.4 ps, hold 8.0 ps
    eco: 1298 cells added or resized, 6194 nets touched
    eco: wires of 76854 nets taken up

The slew repair alone took setup from -100.0 to -49.2 ps: the worst slew
pins were nets from a flop's output inverter (INVx1) to an output port
buffer at the die's edge, 280 ps on the placement estimate and 459 ps
extracted, and the lookup paths behind -100 ps ran through such nets.
Legalising the new and resized cells moved them by 13.0 um at most, with
every other cell locked.

Second detailed route
---------------------

The router ran alone on the machine with 14 threads, from the guides of
the first route's global route (866,413 guides against 863,477) and the
incremental guides of the touched nets, and ended with no marker after
iteration 7, in 2 h 47 min 45 s (its own count, ``9_eco.log``)::

    iteration  markers after  time
     0         31,595         40 min 55 s
     1          5,313         53 min 37 s
     2          3,923         39 min 08 s
     3            223         20 min 41 s
     4             19          5 min 22 s
     5 to 7     4, 4, 0        7 min 53 s

Each of the first three iterations took 7 to 21% longer than in
route_sixth, with about 1,050 more cells.

Swaps on the second route's extraction
--------------------------------------

From ``9_swap.log`` and ``9_swap_apply.log``::

    rerouted: setup -25.8 ps, hold -7.1 ps
    after swap: setup 3.2 ps, hold -7.1 ps
    swap: 3 cells swapped to another threshold voltage
    eco apply: 3 cells swapped, 79214 routed nets kept their wires

The second route moved setup from +5.4 to -25.8 ps and hold from +8.0 to
-7.1 ps against the ECO's figures, which timed the changed nets on the
global router's estimate and the rest on the first route's extraction.
Slew came out at 13 pins over 320 ps (worst 346 ps at ``output1087/A``),
against 699 on the first route. The hold misses are on short paths, several
into ``u_sdb.u_forward`` registers on the two leaf nets of its ports that the
ECO split, one into ``u_table.g_entry[17]`` on another split net, and the
worst from ``u_memport.mem_store_valid`` to a counter's scan input. A
buffered ECO on this route would take another whole route (2 h 48 min
here); it was not run.

Clock tree after the splits
---------------------------

``make clock-report-final`` on the final database passes at every corner::

    corner  mean insertion  flop skew  clock-pin slew  port registers
    SS      438.9 ps        193.6 ps   58.4 ps         44.4 ps
    TT      312.6 ps        136.1 ps   51.3 ps         30.7 ps
    FF      241.0 ps        103.1 ps   49.3 ps         24.8 ps

Clock-pin slew at TT fell from 65.2 to 51.3 ps. Flop skew at SS rose from
148.7 to 193.6 ps, with the latest flop at 561.7 ps. The registers of the
six split leaf nets now sit behind one more buffer, which is the likely
cause; which registers set the new maximum was not traced. Skew has no
limit of its own in the specification, and it enters timing through the
paths above.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14 NUM_THREADS=2`` at
commit 9f5baa1, from 03:15 to 04:00 (45 minutes; the audit of the clocks,
constrained, sdc and exceptions checks took most of it)::

    SIGNOFF OPEN mdu (not signed off): 26 passed; open: slack, electrical,
    goals; not applicable: frozen, antenna, levels, faults, record

No check failed. Against route_sixth, ``clocks`` now passes (clock-pin
slew, port registers), and the port buffer and setup items pass. Still
missed, each under its row in ``signoff/pending``:

* Hold -7.1 ps at FF on 10 endpoints (40.4 ps in all), worst
  ``u_memport.mem_store_valid`` to ``u_regs.u_core.g_counter[6].u_counter.value[7]/SI``,
  and -1.5 ps at TT on 2, worst ``u_table.g_lookup[0].u_lookup.pick_mask[27]``
  to ``u_sdb.u_forward.g_port[0].mask[27]``, in every mode; the ECO stage's
  own figure was -7.1 ps.
* Slew: 13 pins over 320 ps at SS, worst 346 ps at ``output1087/A``; the
  same as the stage's own figure.
* Power-virus lookups: 2.6 a cycle against 3.8, a limit of the frozen RTL.

Figures (``runs/signoff.csv``): setup +3.19 ps at SS (the stage's own
+3.2 ps), hold -7.14 ps, cell area 11,471.7 um2, 802,391 um of signal wire,
33.5 mW on the virus at TT (an estimate on the specification's SRAM
power), IR drop VDD 1.08% (7.57 mV at (103.5, 4.6) um) and VSS 1.20%
(8.37 mV at (114.6, 164.2) um), estimates too.

Stage times: the ECO session 2 h 57 min (23:48 to 02:45; repair and
legalisation 9 min, the second route 2 h 47 min 45 s, 14 threads), the
second extraction 5 min, swaps 3 min, finish 9 min, views 3 min, the whole
``signoff run`` 45 min. From an empty build folder this adds 3 h 5 min to
route_sixth's 4 h 5 min, about 7 h 10 min in all, over the six hours aimed
at. The first route only feeds the ECO's extraction; ending it after its
third iteration would save about 30 minutes, which has not been tried.

Our own checks on the final database, after the sign-off run, all pass and
each fails on its spoiled input: scan shift through all sixteen chains, the
four-state run on RTL and on the final netlist, the cell report (78,606
logic cells, SLVT 6.4%, utilisation 61.1%, densest 10 um bin 100.0% at
(122, 163) um), the clock report at every corner (table above), the
abstract check (2,546 ports within 1.0 ps of the flat timing at each
corner), the LEF pin check (2,550 pins) and the bump currents (47.88 mA on
each rail against the 47.86 mA that 33.5 mW draws at 0.7 V; largest bump
13.15 mA on VSS at (75, 125) um).
