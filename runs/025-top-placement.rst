==================================
Run 025: top placement
==================================

Run 025 placed ``aspp`` on the RTL of commit 80a0859, with its 56 scan ports, in the outline of
325.944 x 271.62 um, at the slow corner with ideal clocks. It reached -5.4 ps after placed repair.
Runs 010 to 023 led to it and are recorded here.

Cause
=====

After run 008's fixes, the top still failed by hundreds of picoseconds. In the placed layouts the
band's logic had spread into the channels and the east column, midway between the band and the
partitions' pins, which turned paths of the band into two long wires.

Diagnosis
=========

The stock 10 um soft halo around every macro closed both channels, the strip between the banks
and the partitions, and the channel inside each bank pair, so 24,187 of about 51,000 cells went to
the east column. With the halos cut to 1 um the placer still put logic in the channels.

Fix
===

``MACRO_PLACE_HALO`` is 1 um at the top, and the channels and the east column below the band are
soft placement blockages, so logic stays in the band and repeaters may still go into them. The
trial runs on the RTL of 22:48, with 40 scan ports and eight chains, show the steps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
   * - 010
     - first run in the new outline
     - -498.4
     - -430,878
   * - 011
     - chains stitched after the final global placement, ``scan_en`` pin fixed
     - -229.0
     - -855,049
   * - 012
     - macro halos of 1 um
     - -268
     - -61,020
   * - 013
     - soft blockages on the channels and the east column
     - -148.0
     - -50,325
   * - 014
     - dont-use list in the placed repair
     - -256.2
     - -53,989

On the RTL that followed, each setting was taken out in turn.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - WNS (ps)
     - TNS (ps)
   * - 025
     - both settings
     - -5.4
     - -20.4
   * - 017
     - without the soft blockages
     - -139.5
     - -15,358
   * - 016
     - with the stock 10 um halos
     - -133.7
     - -32,184

Other trials were dropped. A region that held the address generators, the arbiter and the crossbar
outputs in a 120 um box under the band's centre spread the logic between the fenced registers and
gave -687.0 ps (run 015). The pool SRAM at the west end of the band gave -43.9 and -42.5 ps (runs
021 and 022), no better, so the specification's order of banks, pool SRAM and packer is kept.

Placement noise
===============

The result moves by up to about 100 ps between runs of the same flow, so a single run cannot rank
two settings that differ by less.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - global placement
     - WNS (ps)
     - TNS (ps)
   * - 018
     - RTL of 23:18
     - seed 1
     - -95.2
     - -12,162
   * - 019
     - RTL of 23:18
     - seed 2
     - -25.0
     - -150
   * - 020
     - RTL of 23:18
     - seed 3
     - -17.8
     - -18
   * - 023
     - 80a0859
     - previous flow revision
     - -10.5
     - -21.0
   * - 025
     - 80a0859
     - stock seed
     - -5.4
     - -20.4

The stock seed is kept.

Result
======

.. list-table::
   :header-rows: 1

   * - item
     - run 025
   * - setup WNS, TNS
     - -5.4 ps, -20.4 ps
   * - failing endpoints
     - 5, all in ``u_pool``
   * - hold WNS, fast corner, ideal clocks, before hold repair
     - -5.1 ps
   * - cells
     - 45,455, SLVT 6.1%
   * - area of cells, taps and SRAMs, partitions left out
     - 14,082 um2 (68,523 um2 with the partition outlines)
   * - top floorplan check
     - 18 of 18 pass

The failing endpoints::

    u_pool.upper0[48]/D                        -5.4
    u_pool.u_sram.u_macro/wd_in[21]            -4.6
    u_pool.u_sram.u_macro/wd_in[95]            -4.5
    u_pool.lane_sum[6]/D                       -3.2
    u_pool.u_sram.u_macro/wd_in[149]           -2.8

The remaining causes are in the RTL of the pool unit. Its lane sum takes the tile queue's output
with no register of its own, about 600 ps of read multiplexer, interior select and four-lane
adders, followed by 110 um of wire from the band's centre to the pool. Its product stage takes
``cfg_pool_recip`` from the job control at the west end of the band. A local copy of that static
setting, and a register on the lane sum's input, would remove both wires. One draw also showed the
packer driving the unregistered ``out_ready`` of ``u_branch2`` over about 250 um (-66 ps), which a
ready register per branch near the partitions' pins would cover.

Not checked
===========

Hold was measured with ideal clocks only. The partition views are estimates from its placed
database, not from its routed one. The top's clock tree and routing have not run.
