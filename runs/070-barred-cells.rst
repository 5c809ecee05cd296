========================================
Runs 070 to 072: barred cells at the top
========================================

The cell lists of run 069 showed 979 cells of barred masters in the top's final netlist (INVxp33,
INVxp67, NAND2xp67 and NOR2xp67), and none in the partition. None were in the synthesized netlist.
A count of each stage's database found 2,273 of them already in ``2_floorplan.odb``. The stock
floorplan step repairs setup on the unplaced netlist with wire-load models before any stage sets
the dont-use list, and at the top that repair resized 2,897 cells::

   [INFO RSZ-0051] Resized 2897 instances: 2897 up, 0 up match, 0 down, 0 VT

In the partition the same repair found no violation and changed nothing.

Run 070 sets the dont-use list in the floorplan's first hook, which both levels share. The
partition came out identical to run 069. The top held no barred cell, but its routed estimate
missed setup by 85.5 ps, on ``scan_out[54]`` from a result queue register far from its port and on
the crossbar's words. Run 071 also drops the synthesis buffers at the top's floorplan in place of
that repair (``REMOVE_ABC_BUFFERS``), so that sizing starts at placement with real wires. Its route
missed only ``scan_out[54]`` by 10.0 ps on the flow's estimate, and sign-off on extraction passed
every check but the record of run 069's figures.

.. list-table::
   :header-rows: 1

   * - run
     - barred cells
     - setup at sign-off (ps)
     - hold at sign-off (ps)
     - hold buffers
     - cells, flow's count
   * - 069
     - 979
     - +17.4
     - +5.8
     - 6.8%
     - 51,848
   * - 071
     - 0
     - +13.9
     - +1.6
     - 7.0%
     - 53,094

The top's hold slack fell to 1.6 ps at the fast corner, and its cell area grew by 2.0%. Flat timing
of run 071 then missed hold in scan shift by 1.0 ps, from ``ctl_rst_n`` to the control clock's
``phase_alarm`` register, which the top's own timing passed with about 9 ps. Read flat, the input
budgets count from the mean clock arrival of the partitions' registers too, which at the fast
corner lies about 10 ps before the top's own. Run 072 keeps 10 ps of hold in the repair on
extracted wires, in place of 6. It added four hold buffers, and flat timing at the fast corner
passed with +6.9 ps in functional mode and +3.7 ps in scan shift, while sign-off gave setup +13.9 ps
and hold +6.3 ps.

Run 072's configuration is kept, because the kit set-up bars those cells and the block meets its
checks without them. The release run records the new figures.
