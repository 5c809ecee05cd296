==========================================
Runs 006 and 007: partition placement
==========================================

Runs 006 and 007 placed ``aspp_branch`` from run 004's netlist in the 140.022 x 97.2 um outline,
with scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty, at the slow corner with ideal
clocks.

Cause
=====

The stock flow repairs setup only after the clock tree. Run 006, without a repair after placement,
failed by 47.6 ps on the MAC accumulate path.

.. list-table::
   :header-rows: 1

   * - run
     - worst path
     - slack (ps)
   * - 006
     - ``g_column[7].u_mac.product_0[12]`` to ``g_column[7].u_mac.sum_0[30]``
     - -47.6

Diagnosis
=========

The path runs from the product register through the adder chain of full adders (FAx1) into the
accumulator, which is one of the two pipeline stages of multiply, lane sum and accumulate. It needs
sizing, not a new register. A placed repair left free to swap threshold voltages closed the paths
but took SLVT to 38% of the cells, past the specification's 32%.

Fix
===

``flow/scripts/place_repair.tcl`` repairs setup on the legal placement with a 20 ps margin and
keeps the threshold voltage of every cell, as ``flow/scripts/floorplan_vt.tcl`` does from the
floorplan on. It also sets the dont-use list, which the stock detailed placement step does not.

.. list-table::
   :header-rows: 1

   * - run
     - placed repair
     - WNS (ps)
     - TNS (ps)
     - SLVT share
     - cells
   * - 006
     - none
     - -47.6
     -
     -
     -
   * - 007
     - threshold voltages kept
     - +40.9
     - 0
     - 22%
     - 30,625

The tightest paths of run 007::

    u_control.add_header     -> g_column[*].u_requant.rounded[48]   +40.9
    u_weights.weight[51]     -> g_column[1].u_mac.product_2[14]     +41.2
    placed timing: WNS 40.9 ps, TNS 0.0 ps

Not checked
===========

Hold was not looked at, because the clocks are ideal before the tree is built. Run 007 had eight
scan chains, and with 4,007 scan flops its longest chain held 501 flops, one above the limit. The
partition has ten chains since then (run 024). No log of the free-swap run was kept, so its 38% is
not in ``runs.csv``.
