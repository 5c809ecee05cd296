===============================
030: first full pass of the top
===============================

The top was placed again on the routed partition views of run 028, then taken through clock tree,
routing and GDS with the four partitions' GDS merged in, and signed off with
``signoff run signoff/aspp.toml``. The whole run ended after the gate-level simulation, so drc,
mutants, levels, goals and record were run apart afterwards (``--only structure,drc,levels,goals,record``).
Levels passed on the partition's passing run 028, and structure passed once the tied AXI4-Lite
responses and ignored bits were allowed. DRC found 1,208 markers in seven rules that stock blocks
pass, nearly all in the strip under the banks. Goals could not be judged without the bench, whose
figure the CI measures (144). The verdict is a fail.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow corner
     - setup TNS
     - hold WNS, fast corner
     - cells
   * - placed, ideal clocks
     - +32.9 ps
     - 0
     -
     - 45,893
   * - clock tree
     - -116.9 ps
     - -10.7 ns
     - +1.0 ps
     - 48,854
   * - global route, no repair
     - -576.4 ps
     - -245.5 ns
     - -76.7 ps
     - 48,854
   * - sign-off
     - -399.8 ps
     - -124.9 ns
     - -23.7 ps (shift mode)
     -

Report lines::

    FAIL  slack        27 of 36 items passed
            fail setup/func/SS: -0.39984 ns (at least 0), u_job_ctrl.cfg_groups[1]$_DFF_P_/QN to u_pool.u_images_read_gate.u_icg/ENA; 1376 of 16574 endpoints miss
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 11 pins over; worst u_ctl_clock.u_ctl_gate.u_icg/SE 0.7855 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 587 shorts
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 6.8723 % (at most 1.5)
    FAIL  routing      4 of 40 items passed

Passed: design, bench (15 of 15), coverage, gatesim (24 of 24), equiv, rtl, crossings,
placement, macros, grid, parasitics, power, clocks, sdc, constrained and exceptions.

Diagnosis
=========

- The strip between the tile banks and the upper partitions overflows east to west in global
  routing (up to 159%). The router left 9,130 violations there, which are also the 587 shorts of
  LVS. Repair after global routing read the detours as long wires and began to add buffers by the
  hundred thousand, so it was turned off, and setup was never repaired after the clock tree.
- The clock gates sit about 240 ps ahead of their registers in the tree, so their enables have
  240 ps less than a register. The worst path ends on such an enable in the pool unit.
- In the RTL, one register drives the 256-bit weight bus to all four partitions, the pool
  SRAM has logic in front of its inputs, and job settings cross the band in one cycle.
- ``scan_mode`` is held constant by case analysis in every mode, so repair never buffered its net,
  which reaches every reset synchroniser and the control clock gate.
- The IR drop at the bumps' 43.2 um pitch is 6.87% on VDD where the keep-out's obstructions cut
  the rows south of it off the straps, and 3.7% elsewhere, so the M8 and M9 straps are too sparse
  as well.
- The GDS and the final DEF were written by running the final steps by hand after the stock
  final report stopped on the shorts. ``make aspp-final`` does not yet complete on its own.

Planned fixes
=============

Move the packer beside the vertical channel and give the pool SRAM's pin edge room, so that the
strip carries less; register the weight bus once per partition pair and register the pool SRAM's
inputs in the RTL; buffer ``scan_mode`` by hand; widen the M8 and M9 straps and route them round
the keep-out. None of these has been run yet.
