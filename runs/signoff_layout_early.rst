Sign-off checks ahead of detailed routing
=========================================

No routed database exists yet, so the whole ``signoff run`` has not been
made. To find faults early, the checks that need no routing were run with
``signoff run --only`` on copies of ``signoff/mdu.toml`` whose ``files.odb``
named a global-route database. Two such databases were used:

* trial: ``8_grt.odb`` of a by-hand run of the two-round global route on the
  tree of `cts_second <cts_second.rst>`_
* clean: ``8_grt.odb`` of `route_third <route_third.rst>`_, from a fresh
  clone of commit 11a4852

The DRC run read a GDS streamed from the placed database (``5_dpl``) by the
same KLayout step as ``flow/finish.tcl``, with the power grid and no signal
routes.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
     - Time (s)
   * - structure
     - trial
     - failed, then passed with two ``[[allow]]`` entries
     - 60
   * - crossings
     - trial
     - passed, 1,072 crossings in three modes
     - 158
   * - equiv
     - trial
     - passed, 13,022 register next states and 1,518 outputs
     - 96
   * - gatesim
     - trial
     - passed, 24 of 24 runs on the synthesised and the routed netlist
     - 974
   * - placement, macros, grid
     - trial
     - passed
     - 23, 88, 57
   * - rtl, size
     - clean
     - passed, 65,091 synthesised cells
     - 473, 49
   * - drc
     - placed GDS
     - passed on 48 of 238 windows
     - 761

structure first failed on the register slave::

    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
    fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ...

The 32 inputs are ``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]`` and
``ahb_hwdata[31:6]``, and the interface specification says that the slave
ignores each of them and always answers OKAY. Both lists now stand in
``signoff/mdu.toml`` with that reason.

Our own checks were run on the netlist of the clean database, written by
``write_verilog``: the scan shift passed through all sixteen chains and
failed on the broken copy (45 wrong bits in chain 0), and the four-state run
passed and failed on its copy without the reset of ``mbist_done``.

Not checked
-----------

Timing, parasitics, electrical, clocks, power, IR, routing, antenna, LVS and
the DRC of a routed GDS need the final database and were not run. The DRC
run covered 48 windows that the tool drew, not the whole die, and its note
says that 35,335 markers fell in rules that stock blocks also break and that
it does not judge.
