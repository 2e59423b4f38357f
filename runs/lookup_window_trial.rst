Trial: a wider load window against the virus lookup goal
=========================================================

The power virus looks up 2.6 load vectors a cycle against the goal of 3.8
(``signoff/pending``). The specification (Power-virus run) derives the 2.6 from
the load window of four vectors a stream and from the store rate that the
two forwarding streams follow. This trial measured how far the window alone
moves the figure. It changed nothing in the repository.

What was run
------------

A copy of the tree of commit c8e7482 outside the repository, with one line
changed: ``LOAD_WINDOW`` from 4 to 8 in ``rtl/mdu_pkg.sv``. In that copy,
``signoff run signoff/mdu.toml --only design,bench -j 8`` with its own
output folder. Neither the testbench, the kernels nor the rest of the RTL
was changed.

Result
------

``design`` passed; ``bench`` failed 10 of its 12 runs. The power virus run
itself completed and printed::

    virus window 3375 cycles: lookups by port 0.500 0.500 0.896 0.896, table occupancy 21.0 of 24
    FIGURE virus_lookups_per_cycle 2.793
    virus kernel 4906 cycles, 0 parks

The two streams that do not forward rose from 0.8 to 0.896 lookups a cycle.
The two forwarding streams stayed at 0.5, the rate of the store streams
that they follow. The total, 2.793, is still short of 3.8.

The other runs stopped on the RTL's own assertions. ``mdu_hold.sv`` line
140 fired in forward, packing, drain_stall, desc_errors, resets and mbist:
a park found no free hold entry, since the hold queue has
``HOLD_PER_PORT`` (4) entries a port, sized to the window of four.
``mdu_load_queue.sv`` line 126 fired in disjoint and in both random runs.
The bench's own window check failed in the window run (``mirrored load 14
sent while load 10 waits``), since the bench models the consumer with the
window of four that the interface specifies.

Reading
-------

The window alone does not reach the goal. The hold queue, the load queue
and the consumer's buffers (``LOAD_WINDOW`` + ``FWD_CREDITS`` a stream, in
the interface) are all sized to it, so a wider window is an interface
change as well as an RTL one. The forwarding streams are bounded by the
store streams' rate in this kernel, as the specification says. The
specification's way to four lookups and one insert a cycle is a window that
lets a stream send one vector a cycle, so that one store stream carries
every insert. That means an RTL change of the hold and load queues, the
interface's window and buffer figures, a new virus kernel, and the whole
flow again, which was not started.

The change that followed bounds the hold entries and the load queue by a
hold share of four loads a port and widens the window to eight with eight
credits, and the power virus then reached 4.0 lookups a cycle (run
`share_first <share_first.rst>`_).
