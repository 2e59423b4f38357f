Interface
=========

The unit ``mdu`` has one core clock domain (``core_clk``, 800 MHz) for the
streams, the table, the store buffer, the memory ports and the fill stage, and
one fabric clock domain (``fabric_clk``, 400 MHz, asynchronous) for the
AHB-Lite register slave. Every input is registered right behind its pin,
except the readies (``mem_loadk_ready``, ``mem_store_ready`` and
``ahb_hready``), which enable the port registers that they hold. Every output
is driven from a flop, so each interface below has one cycle of latency on the
way in and one on the way out. All handshakes are valid/ready
in the sense of the stream-based dataflow thesis (section 4.2): a transfer
happens in a cycle where both are high, ``valid`` never depends on ``ready``,
and once raised ``valid`` and the payload are held until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - descriptor beat handshake (west)
   * - ``desc_data``
     - in
     - 128
     - descriptor beat
   * - ``store_valid``, ``store_ready``
     - in, out
     - 1
     - store data beat handshake (west)
   * - ``store_stream``
     - in
     - 1
     - store stream of the beat
   * - ``store_data``
     - in
     - 256
     - store data, byte b is byte b of the 32-byte line
   * - ``store_single``
     - out
     - 2
     - bit s set: store stream s takes one element a beat
   * - ``fwd_valid``
     - out
     - 1
     - one forwarded load vector (west, no ready)
   * - ``fwd_stream``, ``fwd_seq``
     - out
     - 2, 16
     - load stream and sequence number of the vector
   * - ``fwd_mask``, ``fwd_data``
     - out
     - 32, 256
     - byte mask and data, bytes outside the mask are zero
   * - ``fwd_credit``
     - in
     - 4
     - one-cycle pulse on bit k returns one credit of load stream k
   * - ``mem_loadk_valid``, ``mem_loadk_ready``
     - out, in
     - 1
     - load request handshake of load stream k, k = 0 to 3 (east)
   * - ``mem_loadk_line``, ``mem_loadk_mask``, ``mem_loadk_seq``
     - out
     - 27, 32, 16
     - line address, byte mask and sequence number
   * - ``mem_store_valid``, ``mem_store_ready``
     - out, in
     - 1
     - store drain handshake (east)
   * - ``mem_store_line``, ``mem_store_mask``, ``mem_store_data``
     - out
     - 27, 32, 256
     - line address, byte mask and data
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - 
     - AHB-Lite slave, 12-bit address, 32-bit data (east)
   * - ``fill_in_data``, ``fill_in_ctrl``
     - in
     - 512, 32
     - neighbour's L2 fill bus (south)
   * - ``fill_out_data``, ``fill_out_ctrl``
     - out
     - 512, 32
     - the same bus one ``core_clk`` cycle later (north)
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and its asynchronous active-low reset
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1
     - fabric clock and its asynchronous active-low reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains, 0 to 14 on ``core_clk``, 15 on ``fabric_clk``
   * - ``mbist_mode``, ``mbist_start``
     - in
     - 1
     - memory BIST mode and start, on ``core_clk``
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 8
     - BIST finished, and one fail bit for each macro

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready`` and
``ahb_hwdata[31:0]`` in, and ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata[31:0]`` out. The scan ports exist in the RTL with ``scan_out``
tied low, and the chains are stitched after placement.

Kernels and streams
-------------------

Streams are configured in kernels. A kernel has up to four load streams
(0 to 3) and up to two store streams (0 and 1), each configured at most once.
The last descriptor of a kernel has its ``start`` bit set, and all of its
streams start together once that descriptor's last beat has been taken.
``desc_ready`` then stays low until the unit is idle: every stream has
finished, and the table, the hold queue, the forward pipeline and the store
drain port are empty. Only then is the next kernel's first beat taken.

A load stream has finished when every one of its vectors has been sent on
``mem_loadk`` or ``fwd``. A store stream has finished when every one of its
vectors has been accepted on ``mem_store``.

``desc_ready`` is also low while the core is in reset, while ``CTRL.enable``
is clear, while ``mbist_mode`` is high, and after a core reset until the core
has received its first full set of register values.

Descriptor format
-----------------

A descriptor is one header beat followed by one beat for each dimension,
innermost first.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``store``
     - 0 for a load stream, 1 for a store stream
   * - 2:1
     - ``stream``
     - stream number, 0 to 3 for loads and 0 to 1 for stores
   * - 4:3
     - ``width``
     - element width, 1 << ``width`` bytes (1, 2, 4 or 8)
   * - 6:5
     - ``dims``
     - number of dimensions minus one
   * - 7
     - ``start``
     - last descriptor of the kernel
   * - 126:8
     - reserved
     - must be zero
   * - 127
     - ``header``
     - 1

.. list-table:: Dimension beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``offset``
     - signed byte offset
   * - 63:32
     - ``size``
     - number of elements, unsigned
   * - 95:64
     - ``stride``
     - signed byte stride
   * - 126:96
     - reserved
     - must be zero
   * - 127
     - ``header``
     - 0

The elements of a stream are visited with dimension 0 innermost, and the
address of the element with indices (i0, i1, i2, i3) is the sum over the
configured dimensions of ``offset`` plus index times ``stride``, modulo 2^32.
The element index counts elements in that order from 0. A stream whose size is
zero in any dimension is empty: it has no vectors, overlaps nothing and
finishes at once.

A malformed descriptor is consumed and dropped. It increments
``DESC_ERRORS`` and sets ``STATUS.desc_error``. These are the errors:

* a dimension beat where a header is expected (that beat is dropped and
  counted as one error, so a run of such beats counts one error for each
  beat),
* a header before the last dimension beat of the current descriptor (the
  unfinished descriptor is dropped and the header starts a new one),
* a reserved bit that is set,
* a store with stream number 2 or 3,
* an offset or a stride that is not a multiple of the element width,
* a stream that is already configured in this kernel (the later one is
  dropped).

The ``start`` bit of a descriptor takes effect when the descriptor's last beat
is taken, whether the descriptor is kept or dropped. A descriptor cut short by
a header has no last beat and never starts the kernel. A kernel with no kept
stream is idle at once and counts as a completed kernel.

Vectors and sequence numbers
----------------------------

Each address generator emits one vector a cycle: a 27-bit line address
(byte address bits 31:5), a 32-bit byte mask and a 16-bit sequence number,
which counts the stream's vectors from 0 and wraps at 2^16.

A stream *packs* when its innermost stride equals its element width and it is
not forced to run one element a vector (below). A packed stream forms a vector
from consecutive elements of one innermost row that lie in one 32-byte line,
so a vector ends at the line's end or at the row's end. A stream that does not
pack has one element a vector, and its sequence number is then the element
index modulo 2^16.

Two streams *agree* when neither packs natively (both have an innermost stride
other than the width), or when both pack natively with the same width, the
same number of dimensions, the same size in every dimension, and offsets and
strides equal modulo 32 in every dimension. An empty stream agrees with every
stream. Two streams that agree give the same sequence number to the vectors
that hold the same element indices.

The range check computes each stream's lowest and highest byte. A stream whose
true extent, computed without wrapping, leaves 0 to 2^32 - 1 covers every
address. A load and a store stream *may overlap* when their byte extents
intersect. The kernel runs in *element mode* when a load and a store stream
that may overlap do not agree, or when both store streams are configured and
do not agree. In element mode both store streams and every load stream that
may overlap a store stream run one element a vector. Load streams that may
overlap no store stream keep their own packing in every mode.

A load stream that may overlap no store stream *bypasses* the table: its
vectors go straight to ``mem_loadk`` in order, unless ``CTRL.bypass`` is
clear.

Program order and the fabric's contract
---------------------------------------

Program order is element order. The fabric fires once for each element index
i, and within firing i the loads come first, then store stream 0, then store
stream 1. The fabric sends the store beat that holds element i only after it
has taken every load element of firings 0 to i, and it sends store beats in
the unit's table order, which is ascending sequence number with store stream
0 ahead of stream 1 at equal numbers. Beyond these two rules the fabric takes
each load stream at its own pace, and it may send a store beat any number of
cycles after the loads that it waits for. It must not hold the beat of a store
vector back for a load vector 2^15 or more sequence numbers past it, since
such a load waits for that store (Lookup and drain).

A store vector is older than a load vector when it holds elements of an
earlier firing. Every load returns, in every byte of its mask, the value of
the youngest older store to that byte, or the memory contents from before the
kernel if there is none. This holds however long a store waits for its beat
or for ``mem_store_ready``.

Store data port
---------------

A store beat carries one store vector. Byte b of ``store_data`` goes to byte b
of the line, and only the bytes in the vector's mask are written. When
``store_single[s]`` is clear, a beat of stream s holds the elements of one
packed vector as above. When it is set, a beat holds exactly one element.
``store_single`` is valid from the first cycle of a kernel in which
``store_ready`` is high and only changes between kernels. It is set for a
store stream that does not pack natively and for both store streams in element
mode.

``store_ready`` is high only while the next store entry in table order that
has no data has been inserted. A beat is always written to that entry. If
``store_stream`` differs from that entry's stream, the beat is still taken and
``STATUS.store_error`` is set.

Forward port and credits
------------------------

A forwarded vector appears on ``fwd_*`` for one cycle with ``fwd_valid`` high.
The port has no ready. Each load stream has a credit count that starts at
``FWD_CREDITS`` (8) when the core leaves reset. A vector of stream k is sent
only while stream k holds a credit, and sending it takes one. A one-cycle
pulse on ``fwd_credit[k]`` returns one. A pulse that would raise the count
above ``FWD_CREDITS`` is ignored and sets ``STATUS.credit_error``. Pulses
during a core reset are ignored.

A load vector is sent either on ``fwd`` or on ``mem_loadk``, so the consumer
merges two return paths back into sequence order. Each load stream admits a
vector into its lookup pipeline only while its sequence number is less than
``LOAD_WINDOW`` (8) above that of the stream's oldest vector not yet sent.
It also admits a vector only while fewer than four of its port's loads are
held in the lookup and pick registers, the hold queue and the ``mem_loadk``
queue (port register and skid entries), counted at the start of the cycle.
A load leaves that count at the clock edge after the forward port takes it
from the pick stage or ``mem_loadk`` accepts it. Neither bound stops a stream
that sends a vector a cycle on either path.

The consumer's side of the window counts from its own oldest vector that the
fabric has not yet taken, which can lag the unit's oldest unsent vector. The
consumer must take every forwarded vector, and returns its credit when the
fabric takes that vector. On ``mem_loadk`` it must take every vector whose
sequence number is less than ``LOAD_WINDOW`` above its own oldest untaken
vector, and it may hold ``mem_loadk_ready`` low for any other. It therefore
needs ``LOAD_WINDOW`` + ``FWD_CREDITS`` (16) vector buffers a stream. With that
buffer, younger forwards can never hold the credits that the oldest vector
needs. The vectors held at one time can span more than 16 sequence numbers
(a parked load and the memory queue behind it leave gaps), so each buffer
must be tagged with its vector's sequence number. A ring indexed by the low
bits of the sequence number would need 32 positions. ``FWD_CREDITS`` must be
at least ``LOAD_WINDOW``, because the oldest unsent load can be parked while
every younger load of the window has been forwarded and holds a credit. A bypassing stream sends its vectors in order and is not limited by
the window.

Memory ports
------------

``mem_loadk`` carries the vectors of load stream k that go to memory, in
sequence order for a bypassing stream and in any order within the window
otherwise. ``mem_store`` drains store vectors in table order. The memory port
must order a load accepted in a later cycle than a store behind that store.
A store and a load that must be ordered are never accepted in the same cycle,
so the order within one cycle is free. Each port stalls on its own ready and
does not hold the others. ``mem_store_ready``, and ``mem_loadk_ready`` for a
vector outside the consumer's window (Forward port and credits), may stay low
for any number of cycles.

Lookup and drain
----------------

A store vector is inserted into the table in the cycle after its address is
generated, in table order, while the table holds fewer entries than the
effective watermark. It stays in the table, and is seen by lookups, until
``mem_store`` accepts it. A load vector of stream k with sequence number n
starts its lookup only when every store stream that may overlap stream k has
inserted all of its vectors below n, or has finished, and only while n is
fewer than 2^15 numbers past the oldest vector that each such store stream
still has in the table. A load never lags that vector, so the unit holds it
only at 2^15 to 3 * 2^14 - 1 past, modulo 2^16. The lookup takes an entry as
older when n minus the entry's sequence number, modulo 2^16, lies in 1 to
32767, and the second condition keeps that true for every entry. A stream that
reaches the bound waits until that store drains. For example, a load stream
that rereads the bytes of a store stream of one element while
``mem_store_ready`` stays low is forwarded vectors 1 to 32767 and then stalls
at vector 32768.

The lookup compares the load with every entry of the store streams that may
overlap it, and finds the youngest older entry whose mask overlaps the load's
mask on the same line. With no such entry the load goes to ``mem_loadk``. If
that entry's mask covers every byte of the load and its data is present, the
load is forwarded from it (unless ``CTRL.forward`` is clear). Otherwise the
load is parked in the hold queue on that entry and replays its lookup when the
entry's data arrives or when the entry drains. From the lookup register to
``fwd_valid`` takes six core cycles when the stream holds a credit and no
other stream contends for the forward port. With four streams contending it
can take nine, and a stream without a credit waits until one returns. A load
that goes to memory takes four core cycles from the lookup register to
``mem_loadk_valid`` when its ``mem_loadk`` queue is empty, so it is on
``mem_loadk`` two cycles before a forward without contention would be on
``fwd_valid``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

These are the cases where two requests meet on one address or resource, with
their outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Store inserted and load looked up in one cycle
     - The lookup does not see the store, and sees it from the next cycle.
       The load is one that the store cannot be older than, since an older
       store must be inserted before the load starts.
   * - Store data arrives while a load on that entry is in the pipeline or
       replays in that cycle
     - The load is woken. If its lookup saw no data it parks already woken
       and replays, so no wake-up is lost.
   * - Store drains while a forward of it is under way
     - The forward reads the right data. Slots are given out round robin over
       64 in table order, and the store that next takes the slot cannot get
       its data before the waiting load has been delivered, so the slot is
       not rewritten while the forward waits, however long it waits for a
       credit.
   * - Store drains while a load parked on it, or in the pipeline, refers to
       it
     - The load is woken and replays. The drained entry is gone, so the
       replay finds the next older overlapping store or goes to memory, and
       the memory port orders it after the drained store.
   * - Two or more ports want to forward in one cycle
     - One forward a cycle, round robin among the load streams that hold a
       credit. The others wait in their own pipelines.
   * - Replay and new load on one port in one cycle
     - The replay goes first.
   * - Load and store accepted on the memory ports in one cycle
     - The order is free (see above).
   * - AHB-Lite access during a core reset
     - Taken at once. A write to ``CTRL`` or ``WATERMARK`` is sent to the
       core when its reset ends. A read returns the last snapshot of the
       counters and of ``STATUS`` bits 0 to 3, with ``core_reset`` set and
       ``loaded`` clear.
   * - AHB-Lite access in the cycles while the fabric side is still in reset
     - The address phase is captured and the data phase is held with
       ``ahb_hreadyout`` low until the reset ends. The access is then
       performed. A write whose address phase ends before the fabric side's
       synchronised reset is asserted, and whose data phase ends in it, is
       wiped by the reset like the registers.
   * - ``STATUS`` clear applied in the core cycle of an error event of the
       same kind (release 1.1)
     - The event wins and the bit stays set. A descriptor error is also
       counted in ``DESC_ERRORS`` while ``CTRL.count`` is set.
   * - ``STATUS`` clear applied in the cycle in which a snapshot is taken
       (release 1.1)
     - The snapshot samples the bit before the clear and shows it set. The
       next snapshot shows it clear, unless an event set it again.
   * - Two writes to ``STATUS`` back to back (release 1.1)
     - Both clears are applied. If the second comes before the handshake
       that carries the first has started, they are merged into it.
       Otherwise the second waits on the fabric side and is applied by the
       next handshake.
   * - ``STATUS`` clear written or in flight when a core reset is asserted
       (release 1.1)
     - A clear not yet sent is dropped, and so is a clear whose write data
       phase ends while the fabric side still sees the core in reset. The
       core reset clears the error bits in the core anyway. ``STATUS`` bits 0
       to 3 show the snapshot from before the reset until the first snapshot
       after it, while ``loaded`` reads 0, so software waits for
       ``STATUS.loaded`` to read 1 before it trusts the error bits.
   * - ``STATUS`` clear in flight when a fabric reset is asserted (release
       1.1)
     - A clear not yet sent is dropped with the rest of the fabric side's
       state. A clear already sent is applied if the core takes the
       handshake before the reset reaches the core through its
       synchroniser, and is dropped otherwise. After the reset, ``STATUS``
       bits 0 to 3 and 5 and the counters read 0 until the first snapshot
       arrives. Software waits for ``STATUS.loaded`` to read 1, then checks
       the error bits and writes the clear again if a bit is still set.
   * - Write to ``STATUS`` in the first cycle after a reset ends (release
       1.1)
     - After a fabric reset, the write is performed like any captured or
       first access. The first handshake, which carries the reset values of
       ``CTRL`` and ``WATERMARK``, starts in the first cycle after the reset,
       before any write can complete, so the clear goes with the second
       handshake, still within 32 fabric cycles. After a core reset, a
       write in the first cycle in which ``STATUS.core_reset`` reads 0 is
       kept and sent. The core applies it to bits that the reset has
       already cleared, so it only clears an error that came in the few
       cycles since.

Registers
---------

The register slave is AHB-Lite on ``fabric_clk``. Every access is treated as a
32-bit access to the word at ``ahb_haddr[11:2]``, whatever ``ahb_hsize``
says. There are no wait states, except while the fabric side is in reset.
``ahb_hresp`` is always OKAY. Unmapped words, and the bits that the table
does not list (``CTRL`` 31:4, ``WATERMARK`` 31:6 and ``STATUS`` 31:6), read as
zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - bit 0 ``enable``, bit 1 ``forward``, bit 2 ``bypass``, bit 3
       ``count``; reset value 0xF
   * - 0x04
     - ``WATERMARK``
     - RW
     - bits 5:0, the largest number of table entries; reset value
       ``TABLE_DEPTH``. The core uses the value clamped to 1 to
       ``TABLE_DEPTH``
   * - 0x08
     - ``STATUS``
     - RO, bits 2:0 W1C
     - bit 0 ``desc_error``, bit 1 ``store_error``, bit 2
       ``credit_error``, bit 3 ``active`` (a kernel runs), bit 4
       ``core_reset`` (the core is in reset), bit 5 ``loaded`` (the core
       holds the registers; reads 0 from a core reset until a snapshot
       taken after the core has received them again). Writing 1 to bits
       2:0 clears them from release 1.1; in release 1.0 the register is
       read-only
   * - 0x0C
     - ``CONFIG``
     - RO
     - bits 7:0 ``TABLE_DEPTH``, 15:8 hold entries (16), 23:16
       ``FWD_CREDITS``, 31:24 version (3 from release 1.1, 2 in release
       1.0)
   * - 0x10
     - ``DESC_ERRORS``
     - RO
     - malformed descriptors
   * - 0x14
     - ``KERNELS``
     - RO
     - completed kernels
   * - 0x18
     - ``LOAD_BYPASS``
     - RO
     - vectors sent to memory by bypassing streams
   * - 0x1C
     - ``LOAD_MEMORY``
     - RO
     - vectors sent to memory after a lookup
   * - 0x20
     - ``LOAD_FORWARD``
     - RO
     - vectors forwarded
   * - 0x24
     - ``LOAD_PARK``
     - RO
     - loads parked in the hold queue, replays that park again included
   * - 0x28
     - ``STORE_INSERT``
     - RO
     - store vectors inserted
   * - 0x2C
     - ``STORE_DRAIN``
     - RO
     - store vectors drained

``CTRL.enable`` gates only ``desc_ready``. Clearing ``CTRL.forward`` makes a
load that would forward park until its store drains. Clearing ``CTRL.bypass``
sends every load stream through the table. The unit reads ``CTRL.bypass``
once a kernel, just before the kernel's first vector, so a change that reaches
the core after a kernel's first vector applies from the next kernel. Clearing
``CTRL.count`` stops the counters. The counters are 32 bits, wrap, and are
cleared by a core reset. The error bits are sticky and are cleared by a core
reset.

From release 1.1 software can also clear an error bit without a core reset,
so that a running kernel is kept. A write to ``STATUS`` clears each of bits
0 to 2 that is written as 1 and leaves those written as 0. Bits 3 to 5 ignore
the write. The clear travels to the core on the same handshake as a write to
``CTRL`` and is applied one core cycle after the core takes the handshake, so
it lands within the same 32 fabric cycles. Every write to ``STATUS`` starts a
handshake, which also sends ``CTRL`` and ``WATERMARK`` again unchanged.

An error event of the same kind in the core cycle in which the clear is
applied sets the bit again, so the event wins. The counters are never
cleared by a write. Software that reads ``DESC_ERRORS`` before its clear and
again afterwards therefore sees a descriptor error that came in between, even
when the clear hid it from ``STATUS``, as long as ``CTRL.count`` is set. Store
and credit errors have no counter, so one that comes between the read and the
clear is hidden by the clear. A read of ``STATUS`` returns a snapshot, and a
snapshot taken after the clear was applied shows the bit clear unless a new
event set it. A read that starts 64 fabric cycles or more after the write's
data phase sees the clear unless a new event set the bit again (32 cycles for
the clear to land and 32 for the snapshot to follow).

Clears are never lost, except through the resets described below. Clears
written before the handshake that carries them starts are merged, so the core
applies the OR of the bits written. A clear written while a handshake is
under way, or in the cycle in which one starts, is held on the fabric side
and sent with the next handshake, so it is applied after the first one. Two
writes in consecutive transfers with the handshake idle therefore use two
handshakes, because the first handshake starts in the data phase of the
second write.

The outcomes below for a clear against a reset hold for a reset pin asserted
for at least four ``fabric_clk`` cycles (10 ns). A shorter pulse can be missed
by the other domain's synchroniser, and a clear in flight may then be applied
after the reset ends.

At the rated clocks (``core_clk`` 800 MHz, ``fabric_clk`` 400 MHz) a write
reaches the core within 32 fabric cycles, and a counter or status read returns
a snapshot at most 32 fabric cycles old. Writes to the core go through a
request and acknowledge handshake that holds the data steady, and snapshots
return the same way.

Resets
------

Each domain has its own asynchronous active-low reset, synchronised by two
flops in its domain and also into the other domain. In ``test_mode`` the
synchroniser is bypassed and the pin resets the domain directly.

A core reset alone clears every stream, the table, the hold queue, the store
buffer control, the memory port queues, the forward credits (to
``FWD_CREDITS``), the counters, the error bits and the MBIST controller. It
does not touch the fabric side, whose register values are sent to the core
again once the core's reset ends. While the core is in reset, ``desc_ready``,
``store_ready``, ``fwd_valid``, ``mem_loadk_valid``, ``mem_store_valid`` and
``mbist_done`` are low and every core input is ignored. The fill stage has no
reset, so the neighbour's bus keeps flowing through a core reset.

The consumer's forward buffers and credit logic, its merge state, the
fabric's stream buffers and the memory port's queues for this unit must be
reset with ``core_rst_n`` and must leave reset no later than the unit. A
consumer that kept vectors across the reset would be overrun, because the
unit starts again with ``FWD_CREDITS`` (8) credits a stream.

A fabric reset alone restores the registers' reset values, and the core takes
them up through the handshake, so that the core ends up with the defaults too.
The core keeps running on its old values until they arrive. While the fabric
side is in reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, except
for the captured access described above.

Memory BIST
-----------

``mbist_mode`` gives the eight macros to the BIST controller, and functional
traffic must be idle. A rising edge on ``mbist_start`` while ``mbist_mode`` is
high clears ``mbist_done`` and ``mbist_fail`` and runs March C- with a solid
and a checkerboard background, then a write-mask pass, on all eight macros in
parallel. ``mbist_done`` rises within 4096 core cycles and stays high until
the next start. ``mbist_fail[j]`` is set when macro j returned a wrong word.
Macros 0 to 3 are the forward copy and 4 to 7 the drain copy, and macro j
holds bytes 8(j mod 4) to 8(j mod 4) + 7 of each slot. ``mbist_start`` is synchronous to
``core_clk``.
