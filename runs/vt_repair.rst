Slew and hold by threshold voltage swaps on the second route
==============================================================

This run starts from route_seventh's databases up to the second route and
its extraction (``9_eco.odb`` and ``9_eco.spef``, kept in the build folder),
and was made by ``make swap NUM_THREADS=14``, ``make final NUM_THREADS=14``
and ``make -j4 views NUM_THREADS=3``, then the whole ``signoff run --record``
(``make signoff``), all at commit fae06f2. Everything up to the second route
is route_seventh's, unchanged.

What changed
------------

* The swap stage (``flow/eco_swap.tcl``) now also repairs slew and hold, by
  threshold voltage swaps alone (``flow/vt_fix.tcl``), and times all three
  corners (SS, TT and FF). The kit's LVT, RVT and SLVT cells share footprint
  and pins, so no wire changes, and ``flow/eco_apply.tcl`` applies the swaps
  by odb as before (33 cells, 79,214 routed nets kept their wires).
* Slew: the driver of each pin over 300 ps at SS (20 ps under the limit) is
  made one flavour faster at a time, until the pin is under 300 ps or the
  driver is SLVT.
* Hold: for each path under 2 ps of hold slack in any scene, a cell of the
  capture clock's own branch (not shared with the launch clock) is made
  faster, or a cell of the data path or of the launch clock's own branch is
  made slower, from the capture register upward. A swap is kept only if the
  summed hold shortfall under 2 ps over every scene falls, setup at SS stays
  at 1 ps or more (or where it was, if lower), and no pin goes over the slew
  limit. The stage lists each swap in ``reports/9_vt_fix.txt``.
* The swap stage and the finish stage read the parasitics ahead of the SDC,
  as sign-off does (below).

Why swaps, and on the clock
---------------------------

route_seventh's hold misses at FF are all short paths whose cells are
already RVT, the slowest flavour that the flow offers: a flop's output
through one RVT hold buffer to a scan input, or through a buffer and an
inverter to a data input. Making the data slower would need new buffers and
a third route (2 h 48 min). Their capture registers sit on clock leaf nets
that the ECO split, behind one more BUFx8, and those buffers are RVT too. A
faster flavour of a buffer on the capture register's own branch moves that
register's clock earlier, which mends hold where it is short and costs
setup only on paths into the same registers, which the stage checks at
every swap. The slew misses are all nets from a flop's INVx1 output
inverter to an output port buffer at the die's edge; an SLVT inverter
drives them under 300 ps.

From ``9_swap.log``::

    rerouted: setup -25.8 ps, hold -7.1 ps
    after swap: setup 3.2 ps, hold -7.1 ps
    after slew swaps: setup 3.2 ps, hold -7.1 ps
    after hold swaps: setup 3.2 ps, hold 2.4 ps
    swap: 32 slew swaps, 17 hold swaps
    swap: slow setup 3.19 ps, hold 13.79 ps
    swap: typical setup 138.06 ps, hold 10.69 ps
    swap: fast setup 203.03 ps, hold 2.43 ps
    swap: 33 cells swapped to another threshold voltage

The 33 cells: 3 setup swaps by the resizer (as in route_seventh), 16 slew
drivers (15 INVx1 and one flop, 32 one-step swaps) and 14 clock cells for
hold (13 buffers of the tree and one clock gate, 17 one-step swaps). Seven
of the fourteen are leaf-net split buffers that the clock tree stage or the
ECO added (``clock_split_*``, ``eco_clock_split_*``), three of them taken to
SLVT; the rest are on the gated branches of ``u_regs.u_core.g_counter[6]``
(its clock gate and two buffers), ``u_sdb.u_forward.g_port[0]``,
``u_table.g_lookup[0]`` and ``u_desc.g_dim[6]``, and one delay buffer.
The first swap, ``eco_clock_split_19388`` to LVT, cut the summed shortfall
from 73.5 to 48.6 ps, since it clocks the ``u_sdb.u_forward.g_port[0]``
registers behind four of the ten misses.

Port budgets and the order of SDC and parasitics
------------------------------------------------

The first finish stage of this run, with the SDC read before the
parasitics, reported setup -15.7 ps at SS on 25 paths from ``mem_store_ready``
and the memory port's other inputs, where the swap stage had reported
+3.2 ps. The SDC's port budgets count from the register nearest the mean
clock arrival (midway between early and late), chosen when the SDC is
read. Read before the parasitics, the choice fell on
``u_table.g_lookup[0].u_lookup.pick_mask[15]``, whose extracted rising
arrival at SS is 431.5 to 498.8 ps, midway 465.1 ps against a mean of
438.7 ps; its late arrival then opened every input budget 29 ps later than
a register at the mean. Sessions of one corner each that read the
parasitics first, as sign-off does, chose registers at the mean and gave
setup +3.19 ps at SS and hold +10.69 ps at TT and +2.43 ps at FF on the
same database. The swap stage and the finish stage now read the
parasitics first. The ECO stage (``flow/eco.tcl``) still reads its SDC
before the first route's parasitics; it was not changed, since that would
rerun the ECO and its route (about 3 h). How much of the second route's
setup and hold movement against the ECO's figures comes from this was not
measured.

Flop skew
---------

route_seventh's flop skew at SS rose from 148.7 to 193.6 ps. The latest
registers at SS are the ``u_sdb.u_forward.g_port[2]`` slot and mask
registers and a few of ``u_store_agen1``; the clock of
``u_sdb.u_forward.g_port[2].slot[2]`` passes the root buffer, one level of
the tree, two delay buffers, a leaf buffer and another delay buffer, the
port's clock gate, two levels of the gated tree, the clock tree stage's
leaf split (``clock_split_34673``) and the ECO's split
(``eco_clock_split_119398``), read on this run's final database in a session at
SS.
The ECO split leaf nets that the clock tree stage had already split, so
these registers are behind two split buffers in a row, which sets the new
maximum.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14 NUM_THREADS=2`` at
commit fae06f2, from 06:49 to 07:44 (54 minutes; the audit of the clocks,
constrained, sdc and exceptions checks took most of it)::

    SIGNOFF OPEN mdu (not signed off): 28 passed; open: goals; not
    applicable: frozen, antenna, levels, faults, record

No check failed. Against route_seventh, ``slack`` and ``electrical`` now
pass, and hold and slew leave ``signoff/pending``. Still missed, under its
row there: the power virus's lookups, 2.6 a cycle against 3.8, a limit of
the frozen RTL.

Figures (``runs/signoff.csv`` and sign-off's report):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_seventh
     - vt_repair
   * - Setup at SS, worst mode
     - +3.19 ps
     - +3.19 ps
   * - Hold at FF, worst mode
     - -7.14 ps
     - +2.43 ps
   * - Hold at TT, worst mode
     - -1.48 ps
     - +7.42 ps (shift), +10.69 ps (func)
   * - Worst slew at SS
     - 346 ps, 13 pins over 320 ps
     - 304.4 ps at ``_070490_/C``
   * - Worst capacitance at SS
     - within the limit
     - 18.73 fF of 23.04 fF
   * - Power on the virus at TT
     - 33.52 mW
     - 33.52 mW
   * - IR drop, VDD and VSS
     - 1.08% and 1.20%
     - 1.082% and 1.196%
   * - Clock-pin slew at TT
     - 51.3 ps
     - 51.3 ps
   * - Flop skew (sign-off ``clocks``)
     - not recorded
     - 192.8 ps

Power and IR are estimates on the specification's SRAM power. The swap
stage's own figures (setup +3.19 ps at SS, hold +2.43 ps at FF and
+10.69 ps at TT in the functional SDC) equal sign-off's.

Stage times: swap stage 7 min 30 s (06:30 to 06:38, 14 threads), finish
7 min, views 4 min 30 s, the whole ``signoff run`` 54 min. From an empty
build folder the flow now takes about 7 h 30 min (route_sixth's stages to
its first route and extraction, 3 h 17 min; route_seventh's ECO and second
route, 2 h 57 min, and second extraction, 5 min; then the stages above),
over the six hours aimed at.

Our own checks on the final database, after the sign-off run (``make
signoff`` runs them, 07:44 to 08:00 with the IR maps), all pass and each
fails on its spoiled input: scan shift through all sixteen chains, the
four-state run on RTL and on the final netlist, the cell report (78,606
logic cells, LVT 10.2%, RVT 83.3%, SLVT 6.5%, utilisation 61.1%, densest
10 um bin 100.0% at (122, 163) um), the clock report at every corner, the
abstract check (2,546 ports within 1.0 ps of the flat timing at each
corner), the LEF pin check (2,550 pins) and the bump currents (47.89 mA on
each rail against the 47.86 mA that 33.5 mW draws at 0.7 V; largest bump
13.15 mA on VSS at (75, 125) um).

``make clock-report-final``::

    corner  mean insertion  flop skew  clock-pin slew  port registers
    SS      438.7 ps        192.8 ps   58.4 ps         44.2 ps
    TT      312.5 ps        135.0 ps   51.3 ps         30.6 ps
    FF      241.0 ps        101.7 ps   49.3 ps         24.8 ps

Against route_seventh the mean insertion at SS fell by 0.2 ps and the
latest flop by 0.8 ps: the faster clock cells serve only the few registers
behind them.
