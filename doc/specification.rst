Stream memory-disambiguation unit
=================================

The unit sits between a tile's CGRA fabric and its streaming engine. It takes
affine stream descriptors, generates the address of every load and store
vector, and lets loads go to memory ahead of older stores unless they may
touch the same bytes. A load that needs an older store's data gets it
forwarded from an on-block copy of the store data, or waits until that store
has drained to memory. The unit also carries the neighbour tile's L2 fill bus
through one register stage.

The design is one flat level, ``mdu``, in ASAP7 at 800 MHz, with about 65,000
standard cells after synthesis and eight ``fakeregfile_64x64`` macros. The
first plan estimated 50,000 cells. Trial synthesis at the smallest accepted
table depth gave 65,091, because the address generators, load queues and
store data path outside the table are larger than estimated, so 65,000 is
the planned size from then on. The stream descriptor
and the valid/ready handshakes follow the stream-based dataflow CGRA thesis
(sections 2.3.1 and 4.2). Everything seen at the ports and registers is
specified in the interface specification, which is the reference for
verification. This document explains how the unit is built and why it is
sized the way it is.

Operation
---------

A kernel is a group of up to four load streams and two store streams that
start together. The streaming engine sends one descriptor for each stream,
and the descriptor with ``start`` set ends the kernel's configuration. The
range check then computes the byte extent of every stream, marks the
load/store pairs that may overlap and decides how each stream is packed. The
six address generators run next, each producing one vector a cycle. A vector
is a line address, a 32-byte mask and a sequence number.

Store vectors enter the disambiguation table in program order. A store's data
arrives later on the store port and is written into both copies of the store
data buffer, one for forwarding and one for draining. The table drains its
head to the memory port once the head has data, and the entry stays visible
until the memory port accepts it.

Each load vector is looked up in the table against the stores of the streams
that may overlap it. With no older overlapping store the load goes to its
memory port. With an older store that covers every byte and has its data, the
load is forwarded from the forward copy. Any other hit parks the load in the
hold queue until that store's data arrives or the store drains, and the load
then replays its lookup. Loads of streams that may overlap no store skip the
table and go straight to memory, which is how four load vectors a cycle reach
memory with disjoint streams.

Ordering model
--------------

Program order is element order. The fabric fires once for each element index,
and within a firing the loads come before the stores, and store stream 0
before store stream 1. The fabric produces a store element only after it has
taken every load element of the same or an earlier firing, and this is what
keeps write-after-read order, since a store cannot drain before its data
exists.

Sequence numbers are only compared between a load and a store stream that
may overlap, so such a pair must number the same elements alike. The rule
that streams "agree" (interface specification, Vectors and sequence numbers)
guarantees this. When a pair that may overlap does not agree, or the two
store streams do not agree, the kernel runs in element mode. Both stores and
every load that may overlap a store then carry one element a vector, and the
sequence number is the element index. For example, a prefix sum
a[i+1] = a[i] + b[i] with 4-byte elements loads ``a`` from offset 0 and
stores it at offset 4. Packed, store vector 1 would hold elements 7 to 14 and
load vector 1 elements 8 to 15, both with sequence number 1, so the store
would look younger than the load and the load would read stale data. The
offsets differ modulo 32, so the streams do not agree and the kernel runs one
element a vector.

The agreement test also compares the innermost strides with the width. A load
of stride 4 and a store of stride 36, both of 4-byte elements, have strides
equal modulo 32, but only the load packs (eight elements a vector), so load
vector 1 and store element 1 would both carry sequence number 1 although the
store writes bytes that load element 9 reads. We count them as not agreeing.

The hardware keeps these rules:

1. Stores enter the table in table order, ascending sequence number with
   store stream 0 first at equal numbers, and drain from its head in the same
   order. An entry is inserted when its address is generated and is marked
   complete when its data arrives. Only the memory port's acceptance frees
   it, and wakes the loads parked on it.
2. A load of stream k with sequence number n starts its lookup only when
   every store stream that may overlap stream k has inserted all vectors below
   n, or has finished, and only while n is less than 2^15 above the oldest
   vector that each such store stream still has in the table. A store
   inserted in one cycle is seen by any load looked up in the next.
3. A load stream that may overlap no store stream bypasses the table.
   Otherwise a load is compared only with entries of store streams that may
   overlap it.
4. The lookup finds the youngest older store whose mask overlaps the load's.
   No hit sends the load to memory. A hit that covers the load with its data
   present forwards. Any other hit parks the load on that store.
5. A parked load replays when its store's data arrives or the store drains.
   A wake-up that happens while the load is still between its compare and its
   park is kept, so it is never lost.
6. A load of a stream that uses the table is admitted only while fewer
   than four (``HOLD_PER_PORT``) loads of its port are in the lookup and pick
   stages, parked in the hold queue or waiting in its memory queue (the hold
   share), and only while its sequence number is less than eight
   (``LOAD_WINDOW``) above that of its stream's oldest vector not yet sent.
   The share leaves every load that must park a hold entry and every load
   bound for memory a place in its queue, so the oldest waiting load always
   holds an entry. A replay goes ahead of a new load. The consumer buffers
   the window and the credits, so younger forwards can never take the
   credits that the oldest load needs.
7. The memory port orders a load accepted after a store behind that store.
   This is an integration requirement.

Sequence numbers are 16 bits and wrap, and rule 4 takes a store as older when
the load is 1 to 32767 past it. Once a store stream has inserted its last
vector, the first half of rule 2 no longer holds its load streams back, so
without the bound a load could run 32768 past a store that waits for its beat
or for ``mem_store_ready`` and take it as younger. The table counts the
drained vectors of each store stream from the kernel's start. A kernel starts
with the table empty and a stream's entries drain in order, so that count is
the sequence number of the stream's oldest entry. A load never lags that
entry, because the entry before it drained only after its beat, and the fabric
sends that beat only after taking the loads of its firing. A stream is held at
a distance of 2^15 to 3 * 2^14 - 1 (top bits 10), which a stream stepping one
number at a time cannot jump. Replays keep the distance of their admission,
which only shrinks as stores drain, and an assertion in the lookup checks it
for every load in the lookup register. The loads that the bound holds are 2^15
or more past the held store, and the fabric must not make that store's beat
wait for them, so the bound cannot deadlock.

Rule 6 keeps the plan's count of parked and in-pipeline loads, extended to
the memory queue, and adds the window. With the count alone, four younger
loads that were already forwarded could hold every credit of their stream
while the oldest load was parked, and the consumer, which delivers in order,
would never return a credit. The window bounds what is sent, not only what
is waiting.

The sizes are set by the throughput of one stream. The share is counted from
registers at the start of a cycle: the lookup and pick registers, the port's
hold entries and its ``mem_loadk`` queue. A load leaves it at the clock edge
after ``mem_loadk`` accepts it or the forward stage takes it, because
``mem_loadk_ready`` goes only into the queue's own registers. A stream that
sends a vector a cycle to memory therefore has three loads in its share when
the next one asks (one in each of the lookup and pick registers, and one in
the port register being accepted). A load holds its place in the window for
five cycles when it goes to memory and six when it is forwarded, counted from
the cycle it enters the lookup register, so a window of eight never stops a
stream at one vector a cycle. A forward's credit comes back at the earliest
five cycles after its pick (the read, the port register, the consumer's pulse
and the pulse's own register), so one stream forwards a vector a cycle only
with more than five credits, and ``FWD_CREDITS`` is eight. ``FWD_CREDITS``
must also be at least ``LOAD_WINDOW``, since the oldest unsent load can be
parked while every younger load in its window holds a credit, which the
Murphi models show as a deadlock with fewer credits.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Cells (plan)
   * - ``mdu_desc``
     - descriptor intake, checks, kernel control, error reporting
     - 1,000
   * - ``mdu_agen`` x6
     - four load and two store address generators
     - 9,000
   * - ``mdu_range``
     - byte extents, overlap and agreement flags, packing decision
     - 2,500
   * - ``mdu_table``
     - disambiguation table, ``TABLE_DEPTH`` entries, four lookup ports
     - 24,000
   * - ``mdu_hold``
     - hold queue, 16 entries, wake-up and replay
     - 3,500
   * - ``mdu_sdb``
     - store data buffer, insert, forward and drain read paths
     - 4,000
   * - ``mdu_memport``
     - four load request ports and the store drain port
     - 3,000
   * - ``mdu_fill``
     - L2 fill bus register stage, 544 flops
     - 1,200
   * - ``mdu_regs``
     - AHB-Lite slave, registers, counters, crossings
     - 3,000
   * - ``mdu_mbist``
     - March C- test of the eight macros
     - 1,500

The table holds about half of the logic. Each entry keeps valid, a 27-bit
line, a 32-bit mask, a 16-bit sequence number, its store stream, data-present
and a 6-bit slot, and is compared with four load addresses every cycle, which
costs about 750 cells an entry. ``TABLE_DEPTH`` (24 to 48) was set after the
first synthesis to bring the cell count nearest the estimate of 50,000, which
gave 24, the smallest depth accepted.

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - lookup register, loaded from the address generator or a replay
   * - 2
     - compare with every entry (same line, masks overlap, store older, pair
       may overlap)
   * - 3
     - pick the youngest hit, classify, request the forward port
   * - 4
     - forward arbitration (round robin among the streams that hold a
       credit), read address to the forward copy
   * - 5
     - macro read data, lane select, output register
   * - 6
     - ``fwd_valid`` and data at the port

A load bound for memory is valid on ``mem_loadk`` in cycle 4 when its memory
queue is empty, two cycles before a forward would be valid on ``fwd_valid``.

Six cycles from the lookup register to the port leave one cycle of the seven
allowed for arbitration loss. The macro's read data comes 218 ps after its
clock at the typical corner, so cycle 5 has about 1 ns left for the lane
select and the output register.

Slots are handed out round robin over 64 in table order. A forward already
under way reads the right data even when its store drains meanwhile, because
the store that next takes the slot is at least 16 inserts younger and the
fabric cannot send its data before the waiting load has been delivered. The
pipeline model checks this with a single spare slot. Note that counting
inserts alone would not be enough, since a forward can wait for a credit for
any number of cycles.

Memories
--------

The store data buffer has 64 slots of 32 bytes and is kept twice. Each copy
is four ``fakeregfile_64x64`` macros (64 words of 64 bits, separate read and
write clocks, bit write mask), and macro j of a copy holds bytes 8j to 8j + 7
of every slot. Store data is written into both copies at once with its byte
mask expanded to bits. The forward copy serves the forward read port and the
drain copy the drain read port, so neither waits for the other.

Each macro sits in a wrapper with a clock gate on each of its clocks and the
MBIST input multiplexer. An idle macro therefore draws only leakage. The kit's
Verilog model of the macro has other ports than its Liberty and LEF, so we
use our own model with the Liberty's pins. The macro has only a typical
Liberty view, so its arcs take a 10% derate at every corner.

For power and IR drop we use a build-time copy of the macro Liberty whose
clock-pin energy is 0.59 pJ an edge, whose other pins draw no internal
energy and whose leakage is 0.1 mW (``make macro-power``). Two clocks
with two edges each at 800 MHz then give 4 x 0.59 pJ x 0.8 GHz + 0.1 mW,
which is 2.0 mW for an active macro and 0.1 mW for an idle one, the figures
of the specification's power model. The kit's own figure (1.345 pJ an edge)
would give about 4.4 mW for an active macro. IR figures that rest on this
model are estimates.

The macro inputs need 50 ps of hold at every corner, which costs about five
delay buffers on each of the 568 inputs of a copy (about 200 um2), and their
room is planned next to each column.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Scan shift
     - Domain
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - everything but the registers
   * - ``fabric_clk``
     - 2.5 ns, asynchronous
     - 10 ns
     - AHB-Lite slave and registers

Setup uncertainty is 40 ps and hold uncertainty 10 ps. Timing holds at SS
(0.63 V, 100 C) with 5% OCV, and hold also at FF.

Each domain has its own active-low reset pin. Each pin is synchronised by two
flops in its own domain and also in the other one. The synchronisers are plain
data synchronisers, so assertion also takes two cycles and needs the clock
running, and every other flop resets synchronously or not at all, because
ASAP7's scan flops have no asynchronous reset. In ``test_mode`` the
synchronisers are bypassed and the pins reset their domains directly.

Register writes reach the core by a request and acknowledge handshake that
holds the data steady, and counters and status reach the fabric side as
snapshots by the same scheme. Both handshakes return to idle when either side
is in reset. The fabric side marks every register pending when its own reset
ends, when the synchronised core reset ends and on each write, and sends the
pending values once both sides are out of reset. The core holds
``desc_ready`` low until it has received the first full set.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - 1.25 ns and 2.5 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - both 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - 1.25 ns and 2.5 ns

Every flop is scanned. There are sixteen chains: chains 0 to 14 on
``core_clk``, balanced, and chain 15 on ``fabric_clk``, so no chain changes
clock and no lockup latch is needed. Clock gates are ASAP7 ICG cells whose
test enable is ``scan_en``. No chain ends on a synchroniser's first stage.
The chains are first stitched after placement, each through a vertical
strip of the die, and are ordered again once the clock tree is built so
that flops on one leaf buffer follow each other. A link between two flops
of one leaf has almost no skew, so it needs no hold buffer in shift mode.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Outside delay
   * - West
     - descriptors, store data, forwarded data
     - 702
     - 440 ps
   * - East
     - four load ports, store drain, AHB-Lite
     - 711
     - 680 ps, AHB-Lite 1.1 ns of 2.5 ns
   * - South
     - fill bus in; clocks, resets and test on the west part
     - 595
     - 625 ps; test ports half a period
   * - North
     - fill bus out
     - 544
     - 625 ps

Every port is registered right behind its pin, so a west input has
1250 - 440 - 40 = 770 ps for its wire and the input flop's setup at the slow
corner, less the OCV derate, and an east input 530 ps. The budgets count from
the mean clock arrival at the registers, so the port registers are kept near
that mean by the clock tree.

Floorplan
---------

The outline is a rectangle whose height is 1.2 times its width. Its core area
is the synthesised cell area with scan flops, plus the macros' 1,873 um2,
divided by 0.54. The first estimate, 50,000 cells at about 0.17 um2 a cell,
gave about (8,500 + 1,873) / 0.54 = 19,200 um2. At RTL freeze the core is
134.892 um by 162.000 um (21,852 um2), of which 54% is 11,800 um2 for the
synthesised cells with their scan flops and the macros, and the die with its
margins is 139.212 um by 167.400 um. The outline is fixed from then on, so a
later netlist starts at its own utilisation. The current one, with the
``STATUS`` clear and the bound of rule 2, has 10,106 um2 of cells and starts
at 54.8%.

The forward copy stands as a column of four macros about 15 um inside the
west edge, pins facing east toward the table. The band between it and the
edge holds the west port registers. The drain copy stands the same way inside
the east edge, pins facing west, with the memory port registers and the
AHB-Lite block between it and the east pins. The fill bus crosses the east
third from south to north on M5 and M7, and its register stage is a band at
mid-height. 544 signals over the corridor's 42 um use about 31% of the M5
tracks (pitch 48 nm) and 41% of the M7 tracks (pitch 64 nm) if split evenly.

The compare array spreads over the whole width between the forward copy and
the fill corridor, with the address generators and the hold queue around it.
At the outline's 54% the array alone needs about 4,100 um2, so squeezing it
into the west half would start it near 76% density. Spreading it keeps the
densest power and fanout of the block out from under the bus, so straps added
over it do not take the bus's tracks. Our own check reports the density of
each region after global placement.

West pins are 702 on a 152 um edge. On M4 and M6, the two horizontal layers
below M8, that is 351 pins a layer at a pitch of about 0.43 um, several times
the track pitch.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
and M2 rails, VDD and VSS straps on M5 and M6 every 5.4 um and on M7 every
10.8 um, and 2 um straps on M8 and M9 that alternate between VSS and VDD
every 3.125 um, an eighth of the bump pitch. Bumps sit on a 50 um grid that
starts 25 um from the die's lower-left corner, with VDD and VSS alternating
as a checkerboard, and the sign-off sources are the M9 strap points under
each bump's 16 um pad.

The top two layers take most of the lateral current between bumps, and at
0.4 ohm a square they are no better than M7. With one strap of each net
every 25 um they gave 2.63% (VDD) and 3.35% (VSS) at the block edges, and
the grid was therefore made four times denser there. Since M8 and M9 carry
no signals this costs no routing track. The denser local M5 and M7 straps
over the compare array were taken out at the same time, because with the
new top layers they changed the drop by less than 0.03 points and they
blocked M3 and M4 tracks in the densest logic. The figures of each grid are
in the run records.

Static IR drop must stay under 3% of 0.7 V (21 mV) per rail at 1.25 times the
power-virus power. Static drop is linear in current, so that is 2.4%
(16.8 mV) at the workload's own power, which is the bar that sign-off applies.
The unit is one flat level fed directly at the bumps, so the whole limit
belongs to its own grid.

Verification
------------

The ordering and replay rules are model-checked in Murphi at two load
streams, two stores and a table of a few entries (see the model notes). A
SystemVerilog reference model gives the vectors of every stream, the range
check's decisions and the program-order value of every load byte. The
self-checking testbench keeps a memory image, checks every load's data
whether it is forwarded or comes from memory, and checks that every vector
arrives exactly once. Its runs are listed in the verification plan of the
README.

Power-virus run
~~~~~~~~~~~~~~~

The power-virus run (``+test=power_virus``) is the workload for power and IR
analysis. In every core cycle of its steady window all four load ports look
up against a full table, one store vector is inserted, one drains and one is
forwarded, and the fill bus toggles at 50%.

One store stream writes a whole 32-byte line a vector (8-byte elements,
stride 8), so it inserts one vector a cycle. The four load streams have the
same width, size and stride, and offsets equal to the store's modulo 32, so
all five streams pack alike and give the same sequence number to the same
elements. Load 0 reads the line that the store wrote eleven vectors earlier,
so every vector it sends after the first eleven is forwarded. Loads 1, 2 and
3 read the lines that the store writes two, four and six vectors later. Those
stores are younger, so the loads find their lines in the table without a hit
and go to memory. No load parks.

The fabric model sends each store beat four cycles after it has taken the
loads of that vector, and the store drains a few cycles after its data
arrives. Load 0 must look the store up in between, or it parks if it comes
too early and goes to memory if it comes too late. Distances of 10 to 12
vectors all forward at 24, 32 and 48 entries, and the run uses 11. Memory
returns load data after one cycle, and apart from the start-up stall below
every ready is high.

At the start of the kernel the memory ports hold their ready low for
``TABLE_DEPTH`` cycles once every load port has a vector waiting. The store
stream fills the table in the meantime. It keeps that lead afterwards,
because from then on every stream moves one vector a cycle, so the lines of
loads 1 to 3 are already in the table when they are looked up. The table
then holds 23 of its 24 entries. That is the most it can hold at one insert
a cycle, since the watermark compares the count before that cycle's drain
is taken off. Only the start-up stall depends on the depth, and the run
gives the same rates at 32 and 48 entries.

The run prints each rate over its steady window as a ``FIGURE`` line, and
sign-off holds them against the locked goals. The steady window runs from a
fifth to nine tenths of the store beats. Lookups are counted as the vectors
of table-using streams that are sent on ``mem_loadk`` or ``fwd``, which is
exact when nothing parks, and the run fails if a load parks. Drains are
``mem_store`` handshakes and forwards are ``fwd_valid`` cycles. Inserts are
the drains plus the growth of the table occupancy over the window. The
occupancy is ``STORE_INSERT`` minus ``STORE_DRAIN`` from one snapshot. It
reads two entries low at one insert a cycle, because the insert counter
trails the table's own count by two cycles more than the drain counter, so a
full table of 24 reads 21. The run fails if the mean reads more than one
entry below that.

The figures below are from ``+test=power_virus`` of the testbench at
``TABLE_DEPTH`` 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
   * - ``virus_lookups_per_cycle``
     - 4.000 (1.000 on each of ports 0 to 3)
   * - ``virus_inserts_per_cycle``
     - 1.000
   * - ``virus_drains_per_cycle``
     - 1.000
   * - ``virus_forwards_per_cycle``
     - 1.000
   * - ``fill_toggle_pct``
     - 49.99
   * - table occupancy from the snapshots
     - 21.0 of 24 entries (23 in the table)
