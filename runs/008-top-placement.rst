==================================
Run 008: first top placement
==================================

Run 008 placed ``aspp`` on the RTL of 22:30 with the partitions as blocks, at the slow corner with
ideal clocks. It was run with the placement checks bypassed, because they failed first.

Result
======

Setup failed by 531.8 ps, with a total of -561,478 ps. The placement checks failed on three
unconstrained endpoints, the first stages of the reset synchronisers, because ``core_rst_n`` and
``ctl_rst_n`` had no input budget.

.. list-table::
   :header-rows: 1

   * - cause
     - worst path
     - slack (ps)
   * - scan ports under the functional budget, 250 um from the band
     - ``scan_in[39]`` to ``u_wgt_dist.u_queue.entry0[93]/SI``
     - -531.8
   * - ``res_`` pins spread over the whole east edge
     - ``u_packer.res_tdata[31]`` to ``res_tdata[31]``
     - -482.5
   * - address generator to the bank pin registers across the band in one cycle
     - ``u_tap_fetch.g_branch[2].u_addr_gen.tap_row[1]`` to ``g_bank[5].u_bank.pin_write``
     - -470.5
   * - core reset fanned out to every register of the band in one cycle
     - ``u_reset_ctrl.core_logic_rst_n`` to ``u_crossbar.g_branch[2].tap_word[27]``
     - -469.7
   * - 16-to-4 crossbar across the band in one cycle
     - ``u_crossbar.data_bank[12]`` to ``u_crossbar.g_branch[3].tap_word[6]``
     - -449.8

``scan_en`` into the crossbar's scan inputs failed by 440.9 ps, as a sixth case of the first cause.

Diagnosis
=========

The band is about 230 um long. A path that crosses it in one cycle, or that runs from the south
edge to the band, needs most of the 700 ps of a stage for wire alone. The three tap fetch and reset
causes are in the RTL, and the pin and scan causes are in the flow and constraints.

Fix
===

- Tap fetch. An issue register under the band's centre registers the arbiter's decision for each
  bank before the bank pin registers, which costs none of the five counted edges. The crossbar is
  split into two 4-to-1 levels, a bank group select into the edge 3 registers and a final select
  into the edge 4 registers.
- Reset. The top's third reset stage is copied for each unit and each bank group, at the
  partitions' depth, so no reset net crosses the band in one cycle.
- Pins. ``res_`` pins are kept to the band's east edge.
- Scan. Chains are stitched after the final global placement and start and end at the flops nearest
  their ports. ``scan_en`` takes no setup check in the flow's functional mode, with its reason in
  the constraints, and sign-off's functional mode holds it low.
- Resets take the ordinary 410 ps input budget.

After these, no path of the five causes is among the failing endpoints of run 025.

.. list-table::
   :header-rows: 1

   * - cause
     - run 008 (ps)
     - run 025 (ps)
   * - scan ports
     - -531.8
     - +5.3 (``scan_out[40]``, the worst scan port)
   * - ``res_`` pins
     - -482.5
     - above +61.9, outside the 500 worst endpoints
   * - bank pin registers
     - -470.5
     - +53.4 (``g_bank[10]`` write data)
   * - reset fan-out
     - -469.7
     - no failing reset path
   * - crossbar
     - -449.8
     - +18.7 (``g_branch[3].tap_word[25]``)

Not checked
===========

Hold, the clock tree and the partition views after routing were not part of this run. The top then
had 40 scan ports and eight chains of 796 or 797 flops, over the limit of 500.
