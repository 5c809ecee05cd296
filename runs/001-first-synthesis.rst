=======================================
Runs 001 to 005: first synthesis
=======================================

Runs 001 to 005 synthesized the full-size RTL at the slow corner with the LVT, RVT and SLVT
libraries of the kit set-up, its dont-use list, every register kept under its own name, and the
partitions as blocks at the top. They set ``COLUMNS`` and the outlines.

Cause
=====

The estimates gave 26,000 cells a partition at 0.11 um2 a cell and 14,000 cells at the top. The
floorplan had to be sized on measured figures before any placement.

Result
======

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - ``COLUMNS``
     - cells
     - registers
     - area with SRAMs (um2)
   * - 001
     - first full-size RTL
     - ``aspp_branch``
     - 8
     - 31,130
     - 3,798
     - 8,427
   * - 002
     - as 001
     - ``aspp_branch``
     - 7
     - 27,436
     -
     - 7,931
   * - 003
     - as 001
     - ``aspp_branch``
     - 6
     - 23,722
     -
     - 7,441
   * - 004
     - RTL of 22:30
     - ``aspp_branch``
     - 8
     - 26,880
     - 4,002
     - 7,956
   * - 005
     - RTL of 22:30
     - ``aspp``
     -
     - 23,648
     - 6,377
     - 10,743

Runs 002 and 003 set the parameter in a copy of the synthesis script and left the RTL as it was.

Diagnosis
=========

A cell takes about 0.135 um2, not 0.11 um2. At the plan's partition outline of 123 x 89 um, run
001's content would fill about 80% of the core before scan flops and repair. The top is 1.7 times
its estimate, mostly in the 16 bank write queues and the pool unit.

Decision
========

On run 001 alone, 7 columns came nearest 26,000 cells. Run 004, on the RTL that followed, gave
26,880 cells at 8 columns, which is the nearest of the accepted 6 to 8. ``COLUMNS`` stays at 8, so
the throughput of the plan is kept. The partition outline became 140.022 x 97.2 um, which puts run
001's 8,427 um2 at 64% of its core. The top outline followed later from the flat measure (run 009).

Not checked
===========

The synthesized netlists were not timed on placement here. Registers were counted before the scan
flops were swapped in.
