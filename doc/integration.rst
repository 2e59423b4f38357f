Integration notes
=================

The unit is one hardened block, ``mdu``, of 139.212 by 167.400 um in ASAP7.
Its signal pins lie on M4 to M7 along all four edges, M1 to M7 are
obstructed over the whole block, and its supply comes in on M8 and M9
straps that the tile's bumps land on. The tile owner places the block,
feeds it from the bumps above it, times its ports against the budgets below
and keeps the ordering rules that the unit relies on. Those rules are
requirements on the tile, not options.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Scan shift
     - Domain
     - Insertion at SS / TT / FF (ps)
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - everything but the registers
     - 295 to 507 / 217 to 366 / 172 to 285
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave and registers
     - 250 to 323 / 187 to 239 / 150 to 190

The two clocks have no phase relation. The insertion is the range of the
rising edge through each tree as the Liberty abstract gives it
(``min_clock_tree_path`` and ``max_clock_tree_path``). Sign-off
allows 40 ps of setup and 10 ps of hold uncertainty at the block's clock
pins, and holds every port register within 62.5 ps of the mean clock
arrival (58.7 ps at SS in run release_1_2).

Both resets are asynchronous active-low pins, each synchronised by two flops
in its own domain and also in the other one. Hold each one low for at least
four cycles of both clocks with the clocks running, since assertion also
passes through the synchronisers. In ``test_mode`` the synchronisers are
bypassed and the pins reset their domains directly.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears every stream, the table, the hold queue, the store buffer
       control, the memory port queues, the forward credits (back to
       ``FWD_CREDITS``, 8), the counters, the error bits and the MBIST
       controller. While it is asserted ``desc_ready``, ``store_ready``,
       ``fwd_valid``, ``mem_loadk_valid``, ``mem_store_valid`` and
       ``mbist_done`` are low and every core input is ignored. The fabric
       side keeps its register values and sends them to the core again once
       the reset ends. The fill stage has no reset and keeps running.
   * - ``fabric_rst_n``
     - Restores the registers' reset values, which the core then takes up
       through the handshake. The core keeps running on its old values until
       they arrive. While the fabric side is in reset ``ahb_hreadyout`` is
       high and ``ahb_hresp`` is OKAY, except that an access in that time is
       held with ``ahb_hreadyout`` low until the reset ends.

The engine's merge state and forward buffers, the fabric's stream buffers
and the memory port's queues for this unit must be reset together with
``core_rst_n`` and leave reset no later than the unit. The unit starts again
with ``FWD_CREDITS`` (8) credits a stream, so a consumer that kept forwarded vectors across
the reset would be overrun.

Port timing
-----------

Every input except the readies (``mem_loadk_ready``, ``mem_store_ready`` and
``ahb_hready``) is registered right behind its pin, and every output is driven
from a flop, so each port has one cycle of latency. An interface's budget is
the delay allowed outside the block, the same for its inputs and its
outputs, in the functional and MBIST modes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Pins
     - Outside delay
   * - West
     - ``desc_*``, ``store_*``, ``fwd_*``
     - ``core_clk``
     - 702
     - 440 ps
   * - East
     - ``mem_*``
     - ``core_clk``
     - 625
     - 680 ps
   * - East
     - ``ahb_*``
     - ``fabric_clk``
     - 86
     - 1.1 ns
   * - South
     - ``fill_in_*``
     - ``core_clk``
     - 544
     - 625 ps
   * - North
     - ``fill_out_*``
     - ``core_clk``
     - 544
     - 625 ps
   * - South, west third
     - clocks, resets, ``scan_*``, ``test_mode``, ``mbist_*``
     - ``core_clk``, ``scan_*[15]`` on ``fabric_clk``
     - 49
     - half a period

A budget counts from the mean clock arrival at the block's registers. An
input must be stable no later than its budget after that arrival, and may
change right at it. An output changes no earlier than that arrival and
settles at least its budget ahead of the next one, which leaves the budget
for the wire and the neighbour's setup. The neighbour's registers should
therefore be clocked close to the block's mean arrival, whose reference
register is given under Views below. Sign-off drives every input with a
``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF. The reset pins are bounded to one core period from the pin, with the
clock latency left out, and have no hold requirement. In scan shift every
port gets half of the 10 ns period.

Inside the block, the worst hold slack at FF is +2.9 ps in the functional
and MBIST modes and +2.8 ps in scan shift, and the worst setup slack at SS
+3.3 ps (sign-off, run release_1_2 after its shift stage). A tile that times the
block flat, with both netlists and their parasitics in one session, can read
hold inside the block a few picoseconds worse than the block read alone, so
such a top should check the block's internal hold paths rather than assume
them met.

Fill bus
--------

The neighbour's L2 fill bus (``fill_in_data``, 512 bits, and
``fill_in_ctrl``, 32 bits) enters on the south edge and leaves on the north
edge as ``fill_out_*`` one ``core_clk`` cycle later. Each output pin lies
straight above its input, between x = 92.8 and 125.8 um, on M5 and M7, so
the tile can route the bus through on the same tracks. The stage has no
reset and keeps running through a core reset. Its 544 flops are in the scan
chains, so the bus carries scan data while ``scan_en`` is high. The budget
is 625 ps outside the block on each side.

Consumer of load data
---------------------

Load data returns to the streaming engine on two paths: from memory, for the
vectors sent on ``mem_loadk``, and from the unit, for forwarded vectors on
``fwd_*``. The engine merges them by stream and sequence number.

The forward port has no ready, so the engine must take every forwarded
vector. Each load stream holds ``FWD_CREDITS`` (8) credits after a core
reset. The engine returns one credit with a one-cycle pulse on
``fwd_credit[k]`` when the fabric takes a forwarded vector of stream k. A
pulse that would raise the count above 8 is ignored and sets
``STATUS.credit_error``, and pulses during a core reset are ignored.

On ``mem_loadk`` the engine must take every vector whose sequence number is
less than ``LOAD_WINDOW`` (8) above its own oldest vector that the fabric has
not taken, and it may hold the ready low for any other. That takes
``LOAD_WINDOW`` + ``FWD_CREDITS`` = 16 vector buffers (512 bytes) for each load stream. A
smaller buffer can deadlock, as the Murphi message model shows with a
consumer that holds three vectors of one stream and takes nothing more.

Memory port
-----------

The memory port must order a load that it accepts in a later cycle than a
store behind that store, across all five ports. The unit frees a table entry
only when ``mem_store`` accepts it, and a load that depended on the entry is
sent in a later cycle, so this rule is what makes the load see the store. The
order of a load and a store accepted in the same cycle is free, because the
unit never sends two such requests that must be ordered in one cycle.
``mem_store`` drains store vectors in table order.

Each port has its own ready, and the unit keeps the others running while one
is held. The memory port must not hold ``mem_loadk_ready`` low for lack of
return buffering while a vector of the load window is waiting.
``mem_store_ready``, and ``mem_loadk_ready`` for a vector outside that window,
may stay low for any number of cycles.

Fabric
------

The fabric fires element by element. Within a firing the loads come first,
then store stream 0, then store stream 1. It sends the store beat that
completes element i only after it has taken every load element of firings 0
to i, and it sends store beats in table order. It must not hold the beat of
a store vector back for a load vector 2^15 or more sequence numbers past it,
since the unit holds such a load until that store drains. ``store_single[s]`` tells it
whether a beat of store stream s holds one element or a packed vector. The
beat format is in the interface specification.

The unit checks ``store_stream`` against the entry that the beat fills and
sets ``STATUS.store_error`` on a mismatch, but takes the beat anyway, so a
fabric that breaks the order corrupts memory.

Supply and bumps
----------------

The block is fed from bumps on a 50 um grid that starts 25 um from the die's
lower-left corner, VDD and VSS alternating as a checkerboard, so nine bumps
fall on the block. The M8 (horizontal) and M9 (vertical) straps are 2 um wide
and alternate between VSS and VDD every 3.125 um, an eighth of the bump pitch,
with a VSS strap centred on each bump row and column. Each bump's 16 um pad
lies over five M9 straps and must connect to the straps of its own net alone:
two for a VDD bump and three for a VSS bump. Sign-off takes as the sources
three points on each of those straps, 6 um apart and centred on the bump,
each a 2 um square. Both layers are supply pins in the LEF abstract. M8 and
M9 carry no signals.

The currents below come from sign-off's static IR run of run release_1_2
(``signoff run`` at commit 1108eb7) on the power-virus workload at the typical
corner and 800 MHz, 35.8 mW in all. ``make bump-currents`` sums, for each
source square, the branch currents of sign-off's IR tables that cross its
edge (the tables give each branch's current as a magnitude), and checks that
each rail's sources add up to its power over the supply voltage: 51.13 mA
against 51.14 mA on both rails. They are estimates, because the macros' power
is the specification's SRAM model. The virus runs at its full rates, four
lookups, one insert, one drain and one forward a cycle.

.. list-table::
   :header-rows: 1

   * - Bump
     - Net
     - Centre (um)
     - M9 straps at x (um)
     - Source points
     - Current (mA)
   * - ``bump_0_0``
     - VDD
     - 25, 25
     - 21.875 and 28.125
     - 6
     - 9.47
   * - ``bump_0_2``
     - VDD
     - 25, 125
     - 21.875 and 28.125
     - 6
     - 10.35
   * - ``bump_1_1``
     - VDD
     - 75, 75
     - 71.875 and 78.125
     - 6
     - 10.59
   * - ``bump_2_0``
     - VDD
     - 125, 25
     - 121.875 and 128.125
     - 6
     - 10.02
   * - ``bump_2_2``
     - VDD
     - 125, 125
     - 121.875 and 128.125
     - 6
     - 10.71
   * - ``bump_0_1``
     - VSS
     - 25, 75
     - 18.75, 25 and 31.25
     - 9
     - 12.51
   * - ``bump_1_0``
     - VSS
     - 75, 25
     - 68.75, 75 and 81.25
     - 9
     - 11.84
   * - ``bump_1_2``
     - VSS
     - 75, 125
     - 68.75, 75 and 81.25
     - 9
     - 13.88
   * - ``bump_2_1``
     - VSS
     - 125, 75
     - 118.75, 125 and 131.25
     - 9
     - 12.90

The largest bump current is 13.9 mA, on the VSS bump at 75, 125.

The static drop of that run is 1.09% (7.64 mV) on VDD and 1.24% (8.67 mV) on
VSS, against the 2.4% that sign-off applies. These figures are estimates on
the same model.

Test
----

Every flop is scanned. With ``test_mode`` and ``scan_en`` high and both clocks
at 10 ns, the sixteen chains shift from ``scan_in[n]`` to ``scan_out[n]``.
The clock gates pass the clock while ``scan_en`` is high, and ``test_mode``
bypasses the reset synchronisers so that scan controls the resets. ASAP7's
scan flop has only an inverted output, so a chain's parity at ``scan_out``
depends on its length.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - ``core_clk``
     - 849
     - inverted
   * - 7 to 14
     - ``core_clk``
     - 848
     - true
   * - 15
     - ``fabric_clk``
     - 344
     - true

No chain changes clock, so there is no lockup latch. The chain order, flop
by flop, is ``build/flow/7_scan_chains.txt``. On the final netlist of
run release_1_2 our shift simulation (``make scan-shift``) passed 96 bits of
a pseudo-random pattern through every chain with no error.

The memory BIST runs March C- with a solid and a checkerboard background,
then a write-mask pass, on all eight macros in parallel. To run it, stop
functional traffic, raise ``mbist_mode`` (``desc_ready`` then stays low) and
give ``mbist_start`` a rising edge, synchronous to ``core_clk``. That clears
``mbist_done`` and ``mbist_fail``. ``mbist_done`` rises within 4096 core
cycles and stays high until the next start, and ``mbist_fail[j]`` is set when
macro j returned a wrong word. Macros 0 to 3 are the forward copy and 4 to 7
the drain copy.

Sign-off's gate simulation of the final netlist of run release_1_2 ran the
testbench's two MBIST runs, each from four initial register states, and both
passed:

.. list-table::
   :header-rows: 1

   * - Run
     - ``mbist_done`` after the start
     - ``mbist_fail``, both passes
   * - ``+test=mbist``
     - 1,024 cycles, counted from the fourth cycle after the start pulse
     - ``00000000``
   * - ``+test=mbist +ram_fault=g_drain[2]``
     - the same
     - ``01000000`` (macro 6 alone)

Views
-----

``make views`` writes every view from the final database and its extracted
parasitics into ``build/flow/views``. The GDS is ``build/flow/10_final.gds``,
written by ``make final``. The LEF and the three Liberty files are also
committed under ``views/`` (``make update-views``), and sign-off compares
those copies with the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - LEF abstract
     - ``mdu.lef``
   * - Liberty abstract, functional mode
     - ``mdu_slow.lib``, ``mdu_typical.lib``, ``mdu_fast.lib``
   * - Netlist without fill and taps
     - ``mdu.v``
   * - Netlist with fill, taps and supply pins
     - ``mdu_physical.v``
   * - Parasitics
     - ``mdu_slow.spef``, ``mdu_typical.spef``, ``mdu_fast.spef``
   * - Constraints by mode
     - ``mdu_func.sdc``, ``mdu_shift.sdc``, ``mdu_mbist.sdc``

The LEF abstract has the block's size, one shape for each signal pin on its
edge, obstructions over the whole block on M1 to M7, and ``VDD`` and ``VSS``
pins made of their M9 straps (five each) and M8 straps (six each). Its
implant layers and the obstructions that the tool puts on M8 and M9 are
left out. The block holds no decap cells.

Each Liberty file holds one cell, ``mdu``, written by OpenSTA's
``write_timing_model`` in a session with that corner alone, from the
functional SDC without its driving cells and output loads, which the tool
would otherwise fold into every arc. Times are in ps and capacitances in fF.
An input has scalar setup and hold arcs to the rising edge of its clock pin,
and an output has clock-to-output tables over its load, so the clock
insertion is inside the arcs and the tile sees the block's clock pin alone.
``VDD`` and ``VSS`` appear as plain pins without arcs. Note these limits of
the model, with figures from ``make check-abstract`` on run release_1_2:

* It carries no derate, because ``write_timing_model`` sets the SDC's
  derates aside. The 5% OCV and the macro's 10% take up to 65.6 ps of setup
  and 52.7 ps of hold from a port's flat slack at SS, and 34.8 and 28.8 ps
  at FF. The tile must keep that margin at the block's ports or derate the
  arcs itself.
* An output has one clock-to-output table, from the late arrival, which
  serves for hold too. The abstract therefore overstates hold at an output
  by the spread between late and early arrival, up to 73.6 ps at SS and
  38.2 ps at FF.
* An output's table adds its buffer's response to the load as if the load
  sat at the buffer. At the sign-off load of 10 fF the abstract's output
  slack differs from the flat one by up to 27.9 ps for setup and 25.4 ps
  for hold at SS, and 14.4 and 13.0 ps at FF, all in the group of the
  memory port's outputs (680 ps budget).
* The reset pins show plain setup arcs. In the SDC they are bounded by a
  maximum delay that leaves the clock latency out, which the tile must
  constrain itself.

To time the abstract alone against the budgets, with an ideal clock at its
pin, add the latency of the reference register to an input's budget and
subtract it from an output's. These are the registers that the SDC names as
reference pins, nearest the mean arrival at SS, and their late and early
latency in ps with the SDC's 5% derate, read on the final database of run
release_1_2 in one session a corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - SS
     - TT
     - FF
   * - ``core_clk``
     - ``u_sdb.store_data_q[163]``
     - 451.2 / 391.1
     - 320.7 / 278.9
     - 246.9 / 215.4
   * - ``fabric_clk``
     - ``u_regs.u_fabric.counts[72]``
     - 332.5 / 287.8
     - 242.9 / 211.0
     - 191.9 / 167.2

The SDC files are written by ``write_sdc`` from ``constraints/`` on the final
database. Their budgets name those registers' clock pins, so they apply to
the flat netlist with its parasitics, not to the abstract.

The kit has one RC deck, so the three SPEF files are one file, extracted once
by ``flow/finish.tcl`` with OpenROAD's ``extract_parasitics`` and the
platform's ``rcx_patterns.rules`` (one process corner). The kit's technology
LEF gives the vias no resistance, so they have none here. Sign-off extracts
its own parasitics for each corner, with via resistance.

Our own checks hold the views to the database. ``make check-abstract`` times
the Liberty abstract in OpenSTA with the budgets of the functional SDC and
compares every port's setup and hold slack with the flat timing of the final
database, its SPEF and the kit's Liberty at the same corner. Both sides are
timed as the model was written, without derates, driving cells or output
loads, and every port must agree within 1 ps, since the model is exact there
and a larger difference means a wrong arc. The figures for the sign-off
loads and derates above come from the same run. ``make check-lef-pins``
holds the LEF's pins to the edges and layers of ``flow/pins.tcl``, the fill
outputs to their inputs, the size to the die and the supply pins to the
bump sources. Each check fails on a spoiled copy, and each stops on a
missing file or a line it can't read. On the final database of run
release_1_2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-abstract`` at SS, TT and FF
     - 2,546 ports compared, none more than 0.01 ps from the flat setup or
       hold slack. The 32 unread inputs among them have no arc on either
       side. The two clocks and the two resets are left out.
   * - ``check-abstract-bad``
     - fails as it must, on ``ahb_hready``, whose setup arc was made 50 ps
       longer at TT
   * - ``check-lef-pins``
     - 2,550 signal pins on their edges and layers, 66 of 66 supply sources on
       their M9 pins
   * - ``check-lef-pins-bad``
     - fails as it must, on ``ahb_haddr[0]``, moved from M4 to M5

Releases
--------

Release 1.1 changes two registers and nothing at the ports. A write to
``STATUS`` clears each of bits 2:0 (``desc_error``, ``store_error``,
``credit_error``) written as 1, so software can clear an error without a
core reset and keep the running kernel. ``CONFIG`` reads version 3. The
interface specification gives the outcomes of a clear against an error
event, a snapshot and each reset. Software that runs on several releases can
tell release 1.0 by its version and should wait for ``STATUS.loaded`` after
any reset before it reads or clears the error bits.

Release 1.2 keeps release 1.1's registers and version, and holds a load
stream short of 2^15 sequence numbers past the oldest undrained vector of
each store stream that may overlap it (interface specification, Lookup and
drain). The fabric must not make a store's beat wait for a load that far
past it (Fabric, above). Release 1.2 is a new layout of that RTL in the
same outline, with the same macro places and power grid. Its pins lie on the
same edges and in the same regions, but the pin placer chose other places
on this layout for almost all of them, so the tile must take release 1.2's
LEF. Its Liberty views come from the new layout, and 7,849 of the 10,056
timing tables at SS differ from release 1.0's by more than 1 ps in some entry.
The largest changes are the clock to output of ``mem_store_valid`` (168 ps
earlier), the setup of ``ahb_hwdata`` (up to 139 ps less), the clock to
output of ``fwd_mask`` (up to 138 ps later) and the hold of ``scan_in`` (up
to 121 ps more), so the tile must time against release 1.2's abstracts.
