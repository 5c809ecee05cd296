====================================
028: first sign-off of the partition
====================================

The partition was taken from the RTL of commit 8fb7d29 through clock tree, routing, GDS and
routed views, and signed off with ``signoff run signoff/aspp_branch.toml --record``. The verdict was
SIGNOFF PASS with 27 checks passed. Frozen, antenna, rebuilt, levels, goals and faults had nothing
to judge, since the kit has no antenna rules and the partition has no ECO, views to compare or
goals of its own.

Two whole runs came before it on the same flow. Both failed only the structure check, on nine
unread inputs (``cfg_groups`` and ``scan_mode``), and the record check, and their IR drop was 1.01%
on VDD and 0.79% on VSS against the partition's 0.5% share.

Causes and fixes
================

- ``cfg_groups`` was read by no cell, because the chunk settings already give every position in
  the pass. The input was removed. ``scan_mode`` has no load in the partition and is allowed with
  its reason in ``signoff/aspp_branch.toml``.
- The rows between the weight SRAMs ended 4.8 um past the last M5 strap pair, under the root clock
  buffers, so each row end hung on one strap over M1 and M2 rails. The grid script now adds a strap
  pair at every row end beside an SRAM, found by query.
- The first routed layouts hung the three SRAM clock pins straight on the clock port's net. That
  put 105 fF on the partition's clock pin and made the whole tree about 125 ps slower. One buffer
  on the root net now drives them, about 70 ps ahead of the registers at the fast corner, and the
  hold buffers fell from 4,500 to 1,873, then to 1,393 once hold repair padded only failing
  endpoints.
- From placement to sign-off the 500 worst endpoints lost up to 42 ps against a placement margin
  of 20 ps. The margin is now 50 ps.

Figures
=======

.. list-table::
   :header-rows: 1

   * - item
     - before (first whole run)
     - run 028
   * - setup slack, slow corner
     - +38.1 ps
     - +32.1 ps
   * - hold slack, fast corner
     - +7.2 ps
     - +5.9 ps
   * - IR drop, VDD and VSS
     - 1.01%, 0.79%
     - 0.42%, 0.40%
   * - hold buffers, share of cell area
     - 3.3%
     - 2.6%
   * - clock latency, skew, slew at typical
     - 216 ps, 31.9 ps, 31.4 ps
     - 210 ps, 35.1 ps, 36.6 ps
   * - SLVT share of cells
     - 23.7%
     - 21.5%
   * - DRC, LVS
     - 0, clean
     - 0, clean

Lines of the report are in ``runs/signoff-aspp_branch.txt``. Fast-corner hold of +5.9 ps leaves
little for flat timing at the top, which reads a block's hold 4 to 6 ps worse than alone. The SRAMs
are empty cells in the GDS, since the kit ships no layout for them, so DRC and LVS see them as
their LEF outlines only.
