Mutants
=======

``signoff run signoff/mdu.toml --only bench,mutants -j 3`` with the bench
of commit b5a3317 caught 28 of 30 general mutants (bar 26) and 17 of 20
control mutants (bar 14), with one more control mutant proved equivalent.
All twelve bench runs passed. It ran on a working tree at commit ef95211
that already held that bench, and the RTL, the model and the limits have
not changed since. The run before, at commit 34da4c5, caught 28 and 16, and the
first run, at commit 0005c43, caught 24 and 12 and failed both bars.

The survivors of the first run pointed at real gaps in the bench, and the
bench now covers them: random payloads whenever a valid is low, another
AHB-Lite slave with wait states and a pipelined master, register writes cut
by a core reset at every offset, loads that share lines but never a byte with
older stores (no park and no forward allowed), a forward on every load port,
multi-dimensional store streams, and descriptors cut after each dimension
beat.

.. list-table::
   :header-rows: 1

   * - Run
     - General caught
     - Control caught
     - Survivors
   * - commit 34da4c5
     - 28 of 30
     - 16 of 20
     - 7, 27, 94, 97, 100, 110
   * - commit ef95211 and the bench changes
     - 28 of 30
     - 17 of 20
     - 7, 27, 97, 100, 110
   * - commit ed1f561, RTL with the hold share (sign-off run share_first)
     - 27 of 30
     - 17 of 20
     - 7, 27, 97, 100, 110
   * - commit 44ee2cd, the same RTL and bench (sign-off run eco_estimate)
     - 28 of 30
     - 17 of 20
     - 7, 27, 97, 100, 110
   * - commit 087ebf1, release 1.2's RTL (``STATUS`` clear and the bound of
       rule 2), bench of commit c7f673a (``--only bench,mutants``)
     - 27 of 30
     - 18 of 20
     - 1, 8, 29, 97, 110
   * - commit 1108eb7, bench of commit bacf326 (sign-off run release_1_2)
     - 28 of 30
     - 18 of 20
     - 8, 29, 97, 110

Mutant 94
---------

Mutant 94 holds the write enable of one forward-copy macro at 1::

   94,control,caught,test=forward,"rtl/mdu_sram.sv:45: 'bist_wr_en & bist_select'
   stuck at 1, in the logic of u_sdb.g_fwd[2].u_sram.sel_wr_en"

The macro is then written in every cycle at the store data target, with the
data register's contents and the target entry's mask, and not only on a
beat. While some entry still waits for its data, the target is that entry's
own slot and its beat overwrites the bytes later, which is why no run saw
it. Once the table holds ``TABLE_DEPTH`` entries and every one has its data,
the target index is the tail, which is also the head, so the idle writes land
in the slot of the oldest live store.

The forward run now fills the table to its depth with the drain held, lets
every store get its data, and then sends a load that must forward from the
oldest entry. It does this once for each 8-byte column of the line, since
each column is one macro. The interface requires that load to return the
store's bytes (Lookup and drain), so the test needs no knowledge of the
slots. Before the full run we checked the test against hand-made copies of
the mutant in columns 0, 2 and 3 and in all four at once, and each failed
with a wrong forwarded byte (``load 0 vector 72 byte 16 on fwd: got f9,
expected 7e`` in column 2).

Last byte of an extent
----------------------

A fault outside the draw raised the range check's last byte of every
extent by one, in ``rtl/mdu_range.sv`` line 231::

   assign element_last = (EXTENT_BITS'(1) << width) - EXTENT_BITS'(0);

Every stream's highest byte is then one byte too high. Two streams whose
extents only touch, one ending at byte a - 1 and the other starting at a,
are then taken as streams that may overlap. The load of such a pair loses
its bypass, and if it does not agree with the store the kernel runs in
element mode. No run had a load stream right next to a store stream, so
every run still passed.

The disjoint run now ends with eight kernels of neighbouring streams, one
for each element width and store stream. Store 0 packs natively, in one
dimension or two, and two loads that do not agree with it start right above
its last byte while two more end right below its first. Store 1 runs
backwards, so its first element holds its highest byte, and it has loads on
both sides, two of them backwards as well. The bench asserts that each load
meets the store exactly at a byte boundary in the reference model, and then
checks ``store_single``, the load vectors at ``mem_loadk`` and the event
counters at the pins (Vectors and sequence numbers).

The test was run on scratch copies of the RTL with the fault:

.. list-table::
   :header-rows: 1

   * - Bench
     - Result of ``+test=disjoint``
   * - all eight kernels
     - ``BENCH FAIL store_single[0] is 1, expected 0 (core cycle 1644,
       disjoint)``
   * - store 1 kernels only
     - ``BENCH FAIL mem_load load 0 vector 0 mask 0000ff00, expected
       ffffff00 (core cycle 1645, disjoint)``

On the RTL as it stands, ``make test`` at commit 5f8737f passed lock,
design, bench, coverage (100% of lines, 99.47% of branches) and mutants (28
of 30 and 18 of 20, survivors 8, 29, 97 and 110).

Survivors
---------

Four mutants survive in sign-off run release_1_2. They stay listed here, and
none of them was answered by changing the design. The reasons rest on the
interface specification, section named in each row. The RTL of release 1.2
changed the draw, so the numbers differ from earlier runs (7 became 8 and 27
became 29, and 100 is now 104, which the ``desc_errors`` run catches).
Mutant 1 of the first draw on that RTL held load port 2's gate against store
stream 1 open (a bit of its distance stuck at 0). The far-load cases of
``drain_stall`` then used load stream 0 and store stream 0 alone, and now
hold every load port against both store streams, which catches it.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Why no run sees it
   * - 8, 110
     - The core copy of ``CTRL.bypass`` is loaded on the inverted handshake
       condition (8) or in every cycle (110), in ``rtl/mdu_regs_core.sv``
       line 85.
     - The copy then follows the data that the fabric side holds steady for
       the handshake, one core cycle behind, so a new value arrives a few
       cycles earlier than through the handshake. A write only has to reach
       the core within 32 fabric cycles (Registers), and the value is used
       only when a kernel starts. After a core reset the copy briefly shows
       the last value sent before the reset, but ``desc_ready`` stays low
       until the core has received the full set of registers (Kernels and
       streams).
   * - 29
     - An entry of a store stream that may not overlap the load is compared
       with it as if it might (``pair`` stuck at 1 in
       ``rtl/mdu_table_entry.sv`` line 93).
     - Such a pair has byte extents that do not intersect (Vectors and
       sequence numbers), so the entry never shares a byte with the load and
       the hit stays clear. The pair flag only saves compares (Lookup and
       drain).
   * - 97
     - ``next_write`` stuck at 0 in ``rtl/mdu_regs_fabric.sv`` line 75, so
       the read data register is also loaded in the address phase of a
       write.
     - Only ``ahb_hrdata`` during the data phase of a write changes.
       AHB-Lite gives HRDATA no meaning in a write, and the interface says
       nothing more about it (Registers).

The earlier reason for mutant 97 spoke of an address phase that changes
during wait states. The mutant as drawn now is the whole ``next_write``
stuck at 0, and the row above gives its effect.

Run time
--------

Each of the bench, coverage and mutants checks compiles the bench with
Verilator, and that compile was most of their time. Verilator inlines every
task into the process that calls it, and the one process that ran all ten
tests became a single 4.8 MB C++ function, which took 6 min 16 s to compile
at ``-O1`` on one core. Every test now runs in a process of its own, which
keeps the largest function at 1.8 MB (the resets test, about 60 s). The
whole bench then compiles in 1 min 41 s with ``make -j 2``. Every run prints
what it printed before, all twelve from a start of zeros, and the forward,
random and resets runs also from all ones and from random values.

.. list-table::
   :header-rows: 1

   * - Command (``-j 3``)
     - bench
     - coverage
     - mutants
     - Wall time
   * - ``--only bench,coverage,mutants``, one process for all tests
     - 1,171 s
     - 1,175 s
     - 1,521 s
     - 25 min 24 s
   * - ``--only bench,mutants``, a process for each test
     - 168 s
     - 
     - 546 s
     - 9 min 9 s
   * - ``--only coverage``, a process for each test
     - 
     - 110 s
     - 
     - 1 min 52 s
   * - ``--only lock,design,bench,coverage,mutants``, as CI, a process for
       each test
     - 263 s
     - 264 s
     - 642 s
     - 10 min 45 s

The checks run side by side and share the three cores with each other and
with a layout run on the same machine, so each figure includes some waiting.
The first row also had the coverage check beside it. The README records 28
minutes for CI at commit 9028b63 on a clean clone, which was not measured
the same way, but the CI set here passed in 10 min 45 s, with lock and
design at 0 s and 21 s.

The runs themselves are short. All twelve take 2.7 s of processor time
(``rtl_simulation_s``), and the power-virus run about 0.4 s, so shortening
them would save nothing that shows. Coverage is unchanged by the new
structure, at 903 of 903 lines and 360 of 362 branches.

The mutants check now dominates. In the bench and mutants run it spent about
70 s reading and mutating the RTL, 80 s building its bench, and 6 min 20 s
on the mutants themselves. Most of that last part is the equivalence attempt
that sign-off makes on every mutant before running it, 10 to 15 s each and
two at a time, and about a minute more for each of the five survivors. The
bench runs of a mutant take a few seconds at most. What remains to shorten
lies in sign-off and in the RTL, not in the bench.
