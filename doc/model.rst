Protocol models
===============

The ordering and replay rules of ``mdu`` are checked in two small Murphi
models before the RTL is written. The message model treats the address
generators, the table, the hold queue, the store port, the forward port, the
memory and the fabric as units that exchange messages, and checks that every
load returns the right bytes and that every kernel finishes. The pipeline
model follows one load port's lookup pipeline cycle by cycle, with two ports
sharing the forward arbiter, and checks wake-ups, the admission rules and the
forward read. Both are checked with rumur (Debian package ``rumur``) on two
threads, and a run of both takes under a minute:

.. code-block:: sh

   make -C model                          # both models, output in build/model/checked
   make -C model messages BROKEN=window   # one model with a rule switched off

Sizes
-----

Both models run at the smallest size at which requests collide. Every rule
that is stated in terms of 32-byte lines is scaled to 2-byte lines, so
"offsets and strides equal modulo 32" becomes "modulo 2".

The hold share is half the design's, and the load queue is as deep as the
share, as in the design. The window must be larger than the share, as it is
at full size, so it is three. The credits must be at least the window (see
Findings), so they are three as well. A window of three only stops a stream
that has four or more vectors, and its loss only shows once a parked load
has three younger ones forwarded past it, so kernel 2 of each model and
kernel 8 of the message model have five or six load vectors.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - ``mdu``
     - Message model
     - Pipeline model
   * - Load streams (ports), store streams
     - 4, 2
     - 2, 2
     - 2, 2
   * - Line, memory
     - 32 bytes, 2^32 bytes
     - 2 bytes, 4 bytes
     - not modelled
   * - Vectors a stream
     - unbounded
     - up to 6
     - up to 5
   * - Table entries, store data slots
     - 24, 64
     - 3, none
     - 3, 4
   * - Hold entries a port (``HOLD_PER_PORT``)
     - 4
     - 2
     - 2
   * - Load queue a port, memory port register included
     - 4
     - 2
     - 2
   * - ``FWD_CREDITS``, ``LOAD_WINDOW``
     - 8, 8
     - 3, 3
     - 3, 3

Message model
-------------

``model/murphi/mdu_messages.m`` describes each kernel by its descriptors
(width, offset, and size and stride of up to two dimensions). At the start of
a kernel the model works out the byte extents, the pairs that may overlap,
whether the streams agree, element mode and the vectors, using the rules of
the interface specification. The running model then has these actions:

* store insert in table order, store data beat for the first entry without
  data, drain start and ``mem_store`` acceptance of the head entry,
* load admission under rule 2, ``LOAD_WINDOW`` and the hold share, or a
  bypassing load straight into the load queue,
* compare (youngest older overlapping entry), then the load queue, forward
  or park, and a replay once woken,
* ``mem_loadk`` acceptance from the head of the load queue, memory read and
  in-order response on each port, and the forward port with its credits,
* the fabric, which fires element i once every load element of firing i is
  in the consumer, checks its bytes against a program-order reference, and
  sends store beats in table order with one finished beat buffered for each
  store stream.

The loads of a port wait for classification and dispatch in a lookup queue
that stands for the lookup and pick stages. The hold share counts this
queue, the hold entries and the load queue. Each store element writes a
value that names it, so a stale byte is caught exactly. A message that its
receiver does not expect (a vector received twice, a credit above
``FWD_CREDITS``, a park with every hold entry taken, a load for a full load
queue) is an error. The model also checks that the table stays in store
order, that credits plus forwarded vectors held by the consumer equal
``FWD_CREDITS``, and that memory ends in program order. Deadlock is checked twice: rumur reports a state
without an enabled rule (only a finished kernel has its own idle rule), and
the liveness property "kernel finishes" requires that a finished state can be
reached from every state.

.. list-table:: Kernels of the message model
   :header-rows: 1
   :widths: 8 52 40

   * - Kernel
     - Streams (byte addresses of the elements)
     - What it shows
   * - 0
     - L0 0, 1, 2; S0 1, 2, 3
     - prefix sum, offsets that differ, element mode
   * - 1
     - L0 0, 1, 2, 3 (stride = width); S0 0, 3, 0, 3 (stride = width + line)
     - equal width, only one stream packs natively
   * - 2
     - L0 1, 1, 2, 2, 3, 3; L1 0 four times; S0 line 1 (2-byte); S1 1
     - oldest load parked while younger ones forward
   * - 3
     - S0 0, 1 (packs); S1 2, 2 (does not)
     - two store streams that pack differently
   * - 4
     - L0 lines 0, 1 (2-byte); L1 2, 2; S0 2, 1
     - partial hit waiting for a drain, full hit on the same store
   * - 5
     - L0 2, 3, 0, 1; S0 0, 1, 2, 3 (both pack and agree)
     - forward of a packed two-element vector
   * - 6, 7
     - S0 line 0; then L0 0, 1 in the next kernel
     - store kernel followed by a bypassing load kernel
   * - 8
     - L0 1, 1, 2, 2, 3, 3; S0 1; S1 line 1 (2-byte)
     - oldest vector held from memory while younger ones forward
   * - 9
     - L0 0 to 3; L1 lines 1, 0; S0 1, 2; S1 lines 0, 1
     - every stream at once, mixed widths

Pipeline model
--------------

``model/murphi/mdu_pipeline.m`` has one rule, a core cycle. Every input that
can change in a cycle is a choice of that rule: a store insert, a store data
beat, a drain start, a ``mem_store`` acceptance, ``mem_loadk_ready`` of each
port, an address generator offering its next load, and the fabric taking a
firing. Store data for element m can arrive only after the fabric has taken
the loads of firings 0 to m, as the fabric's contract says. The stages are
those of the plan: lookup register, compare, pick and classify, then forward
arbitration with the read address, read data, and ``fwd_valid``. A load
going to memory leaves the pick stage for its port's load queue, whose head
is the port register, and leaves the queue when ``mem_loadk_ready`` is
high. The hold share counts the lookup, compare and pick stages, the hold
entries and the load queue. Only a forward can wait in the pick stage.
Compare sees the table as it stood at the start of the cycle, so an insert
is seen from the next cycle, and a data beat or drain in the compare or pick
cycle wakes the load. Store data slots are given out round robin over four
slots, one more than the table holds.

The kernels are written as a relation between each load vector and each
store vector (none, partial or full):

.. list-table:: Kernels of the pipeline model
   :header-rows: 1
   :widths: 8 52 40

   * - Kernel
     - Relation
     - What it shows
   * - 0
     - load n of port 0 half-overlaps store n - 1
     - parks that wait for drains, the hold share
   * - 1
     - load n of both ports is covered by store n - 1
     - forward arbitration, wake on data, forward of a draining store
   * - 2
     - port 0 load 1 covered by S1 0, loads 2 to 4 by S0 0
     - younger forwards and the oldest parked load
   * - 3
     - port k load 1 covered by store k 0
     - slot reuse while a forward is under way

It checks that a parked load is woken once its entry drains or gets its data,
that a load that must park always finds a hold entry, that a load bound for
memory always finds room in its load queue, that no vector outside
the window is in flight, that the forward read finds its own store's data in
the slot, and the liveness property "kernel finishes". Rumur's own deadlock
check can never fire in this model, because the idle cycle is always enabled,
so the liveness property is the real check.

Results
-------

The figures below come from ``make model``, which runs each checked model on
two threads with a limit of five minutes. The time to generate and compile
each model's C comes on top.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Model
     - States
     - Rules fired
     - Time
     - Generate and compile
   * - ``mdu_messages``
     - 94,651
     - 401,494
     - 8 s
     - 11 s
   * - ``mdu_pipeline``
     - 7,727
     - 34,175
     - 7 s
     - 13 s

Both pass with the rules as specified. The larger window, the load queue
and the longer kernels 2 and 8 account for the growth over the earlier
models, which had 16,655 and 6,827 states with a window and credits of two
and no load queue. Most of the pipeline model's time goes to proving the
liveness property.

Failure runs
------------

Each rule was switched off once to show that the models catch its loss. The
runs were made with the Makefile's steps by hand, for example for the
``share`` switch of the pipeline model:

.. code-block:: sh

   sed 's/^  BROKEN_SHARE: false;/  BROKEN_SHARE: true;/' \
       model/murphi/mdu_pipeline.m > mdu_pipeline.m
   rumur --deadlock-detection stuck --threads 2 --value-type int32_t \
       --output mdu_pipeline.c mdu_pipeline.m
   cc -O2 -mcx16 -o mdu_pipeline mdu_pipeline.c -lpthread
   ./mdu_pipeline

``make -C model pipeline BROKEN=share`` does the same in
``build/model/broken-share``. The traces below are the ones rumur reported,
and they are the testbench cases that come out of the models. With two
threads a failing run stops wherever the first thread finds an error, so its
state count and its trace can differ from one run to the next. Every run
took under 10 s, plus 10 s to 14 s to generate and compile.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 14 50

   * - Switch
     - Model
     - States
     - Result
     - Trace
   * - ``agree``
     - messages
     - 2,411
     - stale data
     - Kernel 1 with the plan's older wording of "pack alike", which does
       not ask that both streams pack natively. The streams count as alike,
       L0 vector 1 (elements 2 and 3) compares only with S0 vector 0, goes to
       memory before S0 element 1 (address 3) drains, and element 3 reads the
       old byte.
   * - ``window``
     - messages
     - 133,217
     - deadlock
     - Kernel 2. L0 vector 1 parks on S1 0, which has no data yet. Vectors 2
       to 4 forward from S0 0 and take all three credits. S1 0's data wakes
       vector 1, whose replay compares before S1 0 drains and waits for a
       credit, and the fabric cannot fire element 1 to return one. With the
       credits raised to six so that they cannot run out, the same switch
       deadlocks in this kernel on the memory port instead (149,875
       states). Vectors 2 and 3 go to memory after S0 0 drains, vector 4
       follows while vector 1 is parked, and the consumer holds it back
       because it lies three above its oldest untaken vector. Vector 1's
       replay then waits behind it on the in-order memory port.
   * - ``window``
     - pipeline
     - 8,067
     - deadlock
     - Kernel 2. Load 1 parks on S1 0 in cycle 8, and loads 2 to 4 forward
       from S0 0 and take the three credits. S1 0's data wakes load 1 in
       cycle 15, its replay reaches the pick stage in cycle 17 as a forward
       without a credit, and the fabric cannot fire element 1.
   * - ``element``
     - messages
     - 94
     - deadlock
     - Kernel 3 without element mode for the store pair. The table holds S0 0
       (elements 0 and 1), S1 0, S1 1. After firing 0 the fabric holds S1 0,
       which must wait for S0 0, and firing 1 would need a second buffered
       beat for S1.
   * - ``drain``
     - messages
     - 1,719
     - stale data
     - Kernel 5 with the entry freed at drain start. S0 vector 0 (line 0)
       leaves the table when its drain starts, L0 vector 1 (elements 2 and
       3, also line 0) then compares with nothing, is accepted on
       ``mem_load0`` before the store on ``mem_store``, and reads the old
       line. Kernels 6 and 7 fail the same way across a kernel boundary.
   * - ``wake``
     - messages
     - 1,749
     - deadlock
     - Kernel 5. L0 vector 1 compares against S0 0 without data, and S0 0
       gets its data and drains while the load is between compare and park.
       The load parks unwoken with nothing left to wake it.
   * - ``wake``
     - pipeline
     - 389
     - lost wake-up
     - Kernel 0. Load 1 compares against S0 0 without data in cycle 6, the
       data arrives in cycle 7 while the load is in the pick stage, and the
       load parks unwoken with its store complete.
   * - ``slot``
     - pipeline
     - 8,292
     - wrong data
     - Kernel 3 with slots taken lowest-free-first. L0 load 1 compares
       against S0 0 in slot 0 in cycle 9, S0 0 is accepted on ``mem_store``
       and S1 0 is inserted into slot 0 in the same cycle, its data is
       written in cycle 10, and the forward reads S1's data in cycle 11.
   * - ``share``
     - messages
     - 610
     - load queue overflow
     - Kernel 1 with the window alone. Loads 0 to 2 enter back to back, all
       three miss, and they reach a load queue of two before ``mem_load0``
       accepts any.
   * - ``share``
     - pipeline
     - 590
     - park without an entry
     - Kernel 0 with the window alone. Loads 0 to 3 enter in cycles 1, 3, 4
       and 5. Load 0 is accepted on ``mem_load0`` in cycle 5, which lets the
       window admit load 3. Loads 1 and 2 park on S0 0 and S0 1, and load 3
       reaches the pick stage in cycle 7 with both hold entries taken.
   * - ``queue``
     - messages
     - 426
     - load queue overflow
     - Kernel 1 with a share that leaves out the load queue. Loads 0 and 1
       miss, and once load 0 is in the load queue the share admits load 2.
       Loads 1 and 2 follow load 0 into a queue of two while ``mem_load0``
       accepts nothing.
   * - ``queue``
     - pipeline
     - 2,431
     - load queue overflow
     - Kernel 2 with the same share. Load 2 goes to memory after S0 0
       drains, load 1 replays after S1 0 drains and follows it, and both
       wait in the load queue with ``mem_load0_ready`` low. The stages and
       hold entries are empty enough to admit load 3 in cycle 11, which
       reaches the pick stage in cycle 13 bound for the full queue.
   * - ``buffer``
     - messages
     - 5,901
     - overrun
     - Kernel 8 with the consumer sized as the first interface text had it
       (``LOAD_WINDOW`` vectors on both paths together). S0 0 drains before
       L0 vector 1 compares, so vector 1 goes to memory, and vectors 2 to 4
       forward from S1 0. The consumer holds vectors 1 to 3 when vector 4
       arrives, before the fabric can fire element 1.
   * - ``share,window``
     - messages
     - 544
     - load queue overflow
     - Kernel 1, as for ``share``.
   * - ``share,window``
     - pipeline
     - 462
     - park without an entry
     - Kernel 0. Loads 0 to 3 enter back to back, loads 1 and 2 fill the two
       hold entries, and load 3 reaches the pick stage in cycle 6 with
       nowhere to park. This is the design review's frozen port.

What we decided
---------------

* The hold share counts loads in the lookup register, the compare and pick
  stages, the hold entries and the port's load queue. A load leaves it when
  ``mem_loadk`` or the forward port takes it. A load that must park then
  always finds an entry and a load for memory always finds room in its
  queue, so nothing but a forward waits in the pick stage.
* A forward credit is returned when the fabric takes the vector out of the
  consumer, not when the vector arrives. Returning it on arrival would let
  forwards overrun the consumer.
* The memory writes a store when ``mem_store`` accepts it, and a load reads
  at any time between its acceptance and its response. This is the weakest
  memory that keeps the ordering the memory port must give.
* The fabric buffers one finished store beat for each store stream. Any
  bounded buffer gives the same hang in kernel 3, only later.
* In the message model a forward takes its data at compare. The slot and its
  reuse are left to the pipeline model.

Findings
--------

The share and the window each do work of their own now that the window is
larger than the share. The share bounds what is waiting in the port. Without
it the window lets three loads into a port that has two hold entries and a
load queue of two, and both models overflow one of them. Counting the share
without the load queue, as the earlier rule did, overflows the queue in both
models, because loads that wait for ``mem_loadk_ready`` have left the stages
and no longer hold their places. The window bounds what has been sent but
not yet taken by the fabric, which the share does not see at all. Without it
kernel 2 deadlocks in both models on the credits, and the message model also
on the memory port, where a load beyond the consumer's window stands in
front of the oldest one.

``FWD_CREDITS`` must be at least ``LOAD_WINDOW``. The oldest unsent vector
can be parked while every younger vector of the window is forwarded, and
each of those holds a credit until the fabric takes it, which cannot happen
before the oldest vector arrives. When the oldest vector then forwards it
needs one credit more. With the credits at two and the window at three, both
models deadlock in kernel 2 (37,484 and 7,640 states). The design has eight
of each, so the rule holds, but the two numbers must be changed together.
The RTL parks a forward that finds no credit already woken and replays it,
so such a load would go to memory once its store drains. The models do not
include that retry, and we do not rely on it. With the window and the
credits both at four the models pass (126,193 and 8,144 states).

The consumer's buffer in the first interface text was too small. It asked
for ``LOAD_WINDOW`` vectors a stream on the memory and forward paths
together, but the window counts from the unit's oldest vector not yet sent,
while the consumer frees a buffer only when the fabric takes a vector. The
``buffer`` trace needs four vectors of one stream held at our size. The
consumer now takes every forwarded vector and returns its credit when the
fabric takes it, takes memory data for a vector less than ``LOAD_WINDOW``
above its own oldest vector not yet taken by the fabric, and may hold memory
data back for any other vector. That needs ``LOAD_WINDOW`` +
``FWD_CREDITS`` vectors a stream, 16 at full size, as the interface
specification now asks.

Round robin slots are safe for a reason other than the one given. A forward
can wait in the pick stage for a credit for any number of cycles, so "16
inserts, longer than the pipeline" does not bound anything. What keeps the
slot is that stores enter the table in order, so a store that reuses the slot
is not older than the waiting load, and the fabric cannot send its data
before that load is delivered. The pipeline model passes with a single spare
slot and fails with lowest-free allocation.

The plan's wording of "pack alike" (same width, sizes, and offsets and
strides equal modulo 32) misses the case where only one stream's stride
equals its width. The interface specification's "agree" rule, which asks
that both pack natively, is the one that holds.

Left out
--------

The models leave out sequence-number wrap at 2^16, and with it the bound of
rule 2 that keeps the compare true across the wrap (the testbench and an RTL
assertion cover it). They also leave out the watermark, ``CTRL``
with ``forward`` or ``bypass`` clear, descriptor errors and the register
interface. A core reset that restores the credits while the consumer still
holds vectors is left out as well. The specification already requires the
consumer to be reset with ``core_rst_n``, and a model of it would only
restate that rule. Store data values in the pipeline model are not tracked,
only which store last wrote each slot.

A forward that finds no credit waits for one, in the pick stage of the
pipeline model and at the head of the lookup queue of the message model. The
RTL parks it and replays it instead. Both keep the load in the share.

The pipeline model counts the share after the moves of the cycle, while the
RTL counts it from its registers and so turns a load away for one cycle
more when another leaves the share. The model explores that case too, as the
address generator holding its load back for a cycle.

The message model's lookup queue holds at most three loads (``PIPE_DEPTH``),
which never limits admission under the share. Its timing is free, so a
load can wait in any place for any number of steps, and the load queue can
fill only because ``mem_loadk`` accepts nothing for a while.
