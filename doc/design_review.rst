Design review
=============

The plan was reviewed twice before design work, and again when rule 6
changed, for release 1.1 and when rule 2 changed, each time by reading it
against the requirements and working concrete cases through it. Each fault
found is kept here with its failing case, its severity, the fix now in the
specification, and the test or run that covers it. Run names are those of the testbench
(``+test=NAME``) and of ``signoff run``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Prefix sum a[i+1] = a[i] + b[i], 4-byte, load at offset 0 and store at
       offset 4: store vector 1 (elements 7 to 14) and load vector 1
       (elements 8 to 15) share sequence number 1, so the load reads stale
       a[8]. Widening and compacting copies fail alike, the latter by
       deadlock.
     - critical
     - Streams that may overlap must agree, else the kernel runs one element
       a vector and sequence numbers count elements.
     - ``packing`` (all three kernels), Murphi message model
   * - 2
     - The head store is popped at drain while ``mem_store_ready`` stays low,
       and a younger load of the same line misses and reads old data.
     - critical
     - An entry stays visible until ``mem_store`` accepts it. Idle includes
       an empty store port.
     - ``drain_stall``
   * - 3
     - 8-byte loads at 16j, 4-byte stores at 16(j+1): loads 1 to 4 fill the
       port's hold entries, load 5 stalls in the pipeline, and load 1's
       replay cannot enter it.
     - critical
     - Admission is limited so that a port's unsent loads never exceed its
       four hold entries, and a replay goes ahead of a new load.
     - ``forward``, Murphi pipeline model
   * - 4
     - One forward channel with a ready: a full buffer of stream 1 blocks a
       vector of stream 0 that the fabric needs to make progress.
     - serious
     - Per-stream credits, no ready on the forward port.
     - ``random`` (late credits), ``window``
   * - 5
     - The write handshake idles during a one-sided reset and nothing is sent
       again, so the core's registers are never loaded or keep old values.
     - serious
     - The fabric side marks all registers pending after either reset and
       resends; ``desc_ready`` stays low until the first full set.
     - ``resets`` (both release orders)
   * - 6
     - The throughput goal bound the power-virus run, which cannot reach four
       load vectors a cycle.
     - serious
     - The goal is on the disjoint run's figure only.
     - ``signoff run --only bench`` (``bench_disjoint_load_gbps``)
   * - 7
     - ``cells = 100000`` with the 1.5 times allowance passes 150,000 cells.
     - serious
     - No change to the limit. The design is held to 50,000 by
       ``TABLE_DEPTH`` and our own count.
     - cell count by unit in the runs table
   * - 8
     - The compare array squeezed into the west half starts near 76%
       density.
     - serious
     - The array spreads over the width between the forward column and the
       fill corridor.
     - per-region density of the floorplan check
   * - 9
     - IR judged on the kit Liberty's 4.4 mW a macro, against the
       specification's 2.0 mW.
     - moderate
     - A build-time macro Liberty with the specification's power.
     - ``signoff run --only power,ir``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - Load stride 4 and store stride 36, both 4-byte: the strides are equal
       modulo 32, but only the load packs, so load vector 1 and store
       element 1 both carry sequence number 1 and the load misses the store.
     - critical
     - Agreement also needs both innermost strides to equal the width or
       both to differ from it.
     - ``packing``
   * - 11
     - Loads 11 to 14 forward from stores 8 to 5 and use every credit while
       load 10 waits for store 9, and the in-order consumer returns none.
     - critical
     - A load is admitted only within four of its stream's oldest unsent
       vector, and the consumer must buffer those four on both paths.
     - ``window``, Murphi pipeline model
   * - 12
     - Two store streams that pack differently hang the store port, since
       the table reaches only one of them.
     - critical
     - The two store streams must agree too, else the kernel runs in element
       mode.
     - ``packing``
   * - 13
     - The fabric does not know that a store runs one element a vector and
       sends eight elements a beat.
     - critical
     - The ``store_single`` output tells the fabric, and the store beat format
       is specified for both settings.
     - ``packing``
   * - 14
     - A core reset alone restores four credits while the consumer still
       holds four vectors.
     - serious
     - The consumer's buffers and credit logic must be reset with the core
       (integration requirement).
     - ``resets``
   * - 15
     - An AHB-Lite write in the cycles while the synchronised fabric reset is
       still active is lost but completes with OKAY.
     - serious
     - The address phase is captured outside the synchronised reset and its
       data phase waits until the reset ends.
     - ``resets``

Review of the hold share
------------------------

The power virus reached only 2.6 lookups a cycle because a window of four
vectors held every table-using stream to four vectors in five cycles. Rule 6
now admits a load within a hold share of four loads a port (lookup and pick
registers, hold entries and the ``mem_loadk`` queue) and a window of eight,
with eight forward credits. This change was reviewed the same way, against
the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Read with ``mem_loadk_ready`` seen one cycle after the pin, a stream
       sending to memory has four loads in its share at every admission
       (one on the pins, one each in pick, compare and lookup), so it still
       runs at four vectors in five cycles.
     - serious
     - None needed in the design, whose share is counted from registers at
       the start of a cycle and drops at the edge after ``mem_loadk``
       accepts. The specification now states that timing and counts the
       three loads a full-rate stream holds.
     - ``power_virus`` (1.000 lookups a cycle on each port)
   * - 17
     - The interface counted a forwarded load until ``fwd_valid``, which
       would hold a forwarding stream to 0.8 a cycle, while the
       specification counted it only to the pick stage.
     - moderate
     - One wording in both documents: a load leaves the share at the edge
       after the forward stage takes it from the pick stage.
     - ``power_virus`` (1.000 forwards a cycle from one stream)
   * - 18
     - The consumer's 16 buffers can hold vectors 0 to 7 from memory and
       forwards 8 to 10 and 14 to 18 while load 11 is parked, a span of 19
       sequence numbers, so a ring indexed by the sequence number's low bits
       overwrites vectors 0 to 2.
     - moderate
     - The interface specification requires each buffer to be tagged with
       its sequence number (a ring would need 32 positions).
     - ``window`` and ``random`` (the consumer model holds at most 16
       vectors a stream, tagged)
   * - 19
     - The reset sections still said that the unit starts again with four
       credits.
     - moderate
     - Both now give ``FWD_CREDITS`` (8).
     - ``resets`` (a fabric holding all eight forwards across a core reset)
   * - 20
     - The power-virus section still described two store streams at half a
       vector a cycle and called the lookup goal out of reach.
     - moderate
     - Rewritten for one store stream at a line a cycle, one forwarding
       load stream and three that find younger stores.
     - ``power_virus``
   * - 21
     - The interface promised a forward never more than seven cycles after
       the lookup register, but with four streams contending round robin
       grants the last one two cycles later, and a stream without a credit
       waits until one returns.
     - moderate
     - The bound is stated for a stream that holds a credit and meets no
       contention, which is what the requirements ask.
     - Specification text. The six cycles without contention rest on the
       RTL assertion in ``mdu_forward`` that every cycle with a request
       grants one.
   * - 22
     - With fewer credits than the window, the oldest unsent load can be
       parked while every younger load of the window has been forwarded and
       holds a credit.
     - serious
     - ``FWD_CREDITS`` must be at least ``LOAD_WINDOW``, both eight.
     - Murphi message and pipeline models (deadlock with three window places
       and two credits)

Release 1.1 review
------------------

The release 1.1 change (a write of one to ``STATUS`` bits 2:0 clears them)
was reviewed against the requirements, the interface specification and the
RTL patch in ``eco/rtl.patch``, by working the cases cycle by cycle. No fault
was found in the function itself: the event wins over a clear in the same
core cycle for all three bits, merged clears are ORed, the held handshake
bits are steady for two core edges before they are sampled, and the new flops
have no clock gate. The faults below were in the specification's text and
were fixed there. Run names are those of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write to ``STATUS`` captured during a fabric reset completes in the
       second cycle after it, while the first handshake starts in the first.
       The text said the clear goes with the first handshake.
     - medium
     - The clear goes with the second handshake, within 32 fabric cycles.
     - ``resets`` (writes 0 to 7 cycles after a fabric reset, one captured
       during it)
   * - R2
     - During and just after a core reset, ``STATUS`` shows the snapshot
       from before the reset, so an error bit can read 1. The text said the
       bits read 0.
     - medium
     - The bits follow the snapshot, and software waits for
       ``STATUS.loaded`` before it trusts them.
     - ``resets`` (core reset behind a clear, mid-traffic)
   * - R3
     - After a fabric reset ``STATUS`` reads 0 until the first snapshot, so
       software that checks the bits at once skips a clear that was dropped.
     - medium
     - Software waits for ``STATUS.loaded`` to read 1, then checks and
       clears again.
     - ``resets`` (fabric reset behind an in-flight clear, 17 delays)
   * - R4
     - Store and credit errors have no counter, and ``DESC_ERRORS`` stops
       while ``CTRL.count`` is clear, so an error between a read and a clear
       can be hidden.
     - medium
     - The text states that only descriptor errors are counted, and only
       while ``CTRL.count`` is set. A counter for the other two would change
       the registers, which release 1.1 must not.
     - ``desc_errors`` (descriptor sweep checks the count of every event)
   * - R5
     - A reset pulse shorter than two cycles of the other clock can be
       missed by that domain's synchroniser, and a clear in flight is then
       applied after the reset.
     - medium
     - The reset outcomes are stated for a pulse of at least four
       ``fabric_clk`` cycles (10 ns), and the outcome of a shorter one.
     - Specification text. No run drives a shorter pulse.
   * - R6
     - Wording: "written while ``STATUS.core_reset`` reads 1", the 1.0 row
       on writes during a core reset, the 64-cycle rule with a new event,
       and back-to-back writes with the handshake idle.
     - low
     - Each sentence restated as the RTL behaves.
     - ``desc_errors`` (writes back to back and 0 to 15 cycles apart)

Sequence number wrap
--------------------

A load could run 2^15 or more sequence numbers past a store that had not
drained and take it as younger. The fix holds a load stream short of 2^15 past
the oldest entry of each store stream that may overlap it (specification,
rule 2). The change was reviewed like the plan, against the requirements, the
specification and the RTL change, by working cases at the wrap, at kernel
boundaries, with two store streams and with replays. No fault was found in the
RTL change. The faults below were in the text and in the bench's reach.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Store stream 0 writes one element at 0x30000 and load stream 0 reads
       it 32832 times with ``mem_store_ready`` low. Load vector 32768 takes
       the store as younger and reads memory from before the kernel. The
       same happens when the store's beat comes after load vector 32767.
     - critical
     - A load stream waits while it is 2^15 or more past the oldest entry of
       an overlapping store stream (rule 2). An assertion checks the
       distance for every load in the lookup register.
     - ``drain_stall`` (both cases, every load port against both store
       streams; each of the eight gates fails the run when it never holds)
   * - W2
     - A fabric that sends the beat of store 0 only after it has taken load
       vector 32768 of a stream that rereads the store's bytes deadlocks,
       since that load waits for the drain. The fabric's contract did not
       forbid it.
     - low
     - The contract says that the beat of a store vector must not wait for
       a load vector 2^15 or more past it, in the interface specification
       and the integration notes.
     - Specification text. A fabric that breaks it is not simulated.
   * - W3
     - The hazard was said to open when a store stream finishes, but a
       finished stream has drained every vector. It opens when the stream
       has inserted its last vector.
     - low
     - Text restated.
     - ``drain_stall``
   * - W4
     - The example of a load stream that stalls at vector 32768 holds only
       when the store stream has inserted all its vectors (a store stream of
       one element). With a longer store stream the ordering gate stops the
       load first.
     - low
     - Example restated.
     - ``drain_stall``
   * - W5
     - No bench run crossed the wrap at 2^16, so neither a store at 65535
       against a load at 0 nor the drained count rolling over was ever
       simulated, and the reference model refused longer streams.
     - low
     - The model takes streams of up to 2^17 elements and the bench maps
       port sequence numbers to vector indices. A case runs 98,400 elements
       across the wrap with the drain held around it.
     - ``drain_stall`` (fails with a compare that ignores the wrap, and with
       a drained count that stops at 65535)
