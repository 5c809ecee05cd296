===================
Interface manual
===================

Ports of ``aspp``
=================

Every output is driven from a register. There is no combinational path from an input to an
output.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 909 ps
   * - ``core_rst_n``
     - 1
     - in
     - any
     - core reset, active low
   * - ``ctl_rst_n``
     - 1
     - in
     - any
     - control reset, active low
   * - ``ctl_phase``
     - 1
     - in
     - ``core_clk``
     - high in every second ``core_clk`` cycle, in the cycle before ``ctl_clk`` rises
   * - ``tile_tvalid``, ``tile_tready``, ``tile_tlast``
     - 1 each
     - in, out, in
     - ``core_clk``
     - AXI4-Stream tile input
   * - ``tile_tdata``
     - 256
     - in
     - ``core_clk``
     - eight pixels
   * - ``wgt_tvalid``, ``wgt_tready``, ``wgt_tlast``
     - 1 each
     - in, out, in
     - ``core_clk``
     - AXI4-Stream weight input, ``wgt_tlast`` ends a branch segment
   * - ``wgt_tdata``
     - 256
     - in
     - ``core_clk``
     - one weight or header word
   * - ``wgt_tdest``
     - 2
     - in
     - ``core_clk``
     - branch of the word
   * - ``res_tvalid``, ``res_tready``, ``res_tlast``, ``res_tuser``
     - 1 each
     - out, in, out, out
     - ``core_clk``
     - AXI4-Stream results, ``res_tuser`` marks pooled means
   * - ``res_tdata``
     - 128
     - out
     - ``core_clk``
     - results of two branches, or 16 means
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - 1, 1, 12
     - in, out, in
     - ``ctl_clk``
     - AXI4-Lite write address
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
     - ``ctl_clk``
     - AXI4-Lite write data
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - 1, 1, 2
     - out, in, out
     - ``ctl_clk``
     - AXI4-Lite write response
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - 1, 1, 12
     - in, out, in
     - ``ctl_clk``
     - AXI4-Lite read address
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - 1, 1, 32, 2
     - out, in, out, out
     - ``ctl_clk``
     - AXI4-Lite read data
   * - ``csr_irq``
     - 1
     - out
     - ``ctl_clk``
     - interrupt, high while any enabled status bit is set
   * - ``scan_mode``, ``scan_en``
     - 1 each
     - in
     - ``core_clk``
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - 40 each
     - in, out
     - ``core_clk``
     - chains 0 to 31 belong to the partitions (branch ``b`` chain ``i`` is ``8b+i``), 32 to 39
       to the top. Tied low in the RTL and stitched after placement

``csr_awprot`` and ``csr_arprot`` are not provided. ``csr_wstrb`` is ignored and every write
is a full word. Addresses are word aligned, and the two low address bits are ignored.

Ports of ``aspp_branch``
========================

All ports are on ``core_clk``. Inputs are registered on entry, and outputs are driven from
registers.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``core_clk``
     - 1
     - in
     - clock
   * - ``core_rst_n``
     - 1
     - in
     - synchronous reset, active low, registered once on entry
   * - ``scan_mode``, ``scan_en``
     - 1 each
     - in
     - test mode, shift enable
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - scan chains, outputs tied low in the RTL
   * - ``tap_valid``
     - 1
     - in
     - a tap word arrives, in the order of the specification. Never refused
   * - ``tap_data``
     - 32
     - in
     - the tap's four channels
   * - ``wgt_valid``, ``wgt_ready``, ``wgt_last``
     - 1 each
     - in, out, in
     - weight words of this branch, ``wgt_last`` on the last word of a segment
   * - ``wgt_data``
     - 256
     - in
     - weight or header word
   * - ``cfg_mode_1x1``
     - 1
     - in
     - 1x1 mode, static during a job
   * - ``cfg_groups``
     - 8
     - in
     - groups per pass ``G``, 1 to 128, static during a job
   * - ``cfg_chunks``
     - 4
     - in
     - chunks per pass ``K``, static during a job
   * - ``cfg_chunk_base``
     - 4
     - in
     - groups in a short chunk (``base``), static during a job
   * - ``cfg_chunk_extra``
     - 4
     - in
     - number of long chunks (``extra``), static during a job
   * - ``seq_start``
     - 1
     - in
     - one-cycle pulse at job start, before any tap or weight word of the job. Clears the tap,
       group, chunk and drain counters
   * - ``seq_half_full``
     - 2
     - out
     - weight half ``h`` holds a complete chunk that has not yet been used up
   * - ``seq_drain_pass``
     - 1
     - out
     - parity of the pass whose results are being read out
   * - ``seq_drain_count``
     - 7
     - out
     - result words of that pass read so far, 0 to 63
   * - ``out_valid``, ``out_ready``
     - 1 each
     - out, in
     - result words in pixel order
   * - ``out_data``
     - ``8*COLUMNS``
     - out
     - INT8 results, column ``c`` in bits ``8c+7 : 8c``

Timing at the partition boundary
--------------------------------

- ``tap_valid`` comes at most once a cycle in 3x3 mode and at most once in two cycles in 1x1
  mode, with any gap.
- ``seq_half_full`` of a half falls within 8 cycles after the partition has registered the last tap
  that reads that half. It rises only after the last word of a segment.
- ``wgt_ready`` is low while the half being loaded still holds a chunk in use.
- A result word is written no earlier than 2 cycles after the last tap that it depends on has been
  registered, and no word of the previous pass is overwritten before the partition has read it
  (the top's address generators hold taps to ensure this).

Control and status registers
============================

All registers are 32 bits wide. Unlisted bits read 0 and ignore writes. Reads of unlisted
addresses return 0 with an OKAY response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - R/W
     - 0
     - bit 0 ``START``: writing 1 requests a job. It reads 1 until the core has taken the request,
       and writing 0 has no effect. Bit 1 ``FLUSH``: while 1 and no job runs, tile and weight beats
       are accepted and dropped
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``ERR_WGT_ORDER``, bit 3 ``ERR_TILE_LAST``, bit 4
       ``ERR_CONFIG``, bit 5 ``ERR_CORE_RESET``, bit 6 ``ERR_PHASE``, bit 8 ``CORE_IN_RESET``. Bits
       1 to 6 are sticky
   * - 0x008
     - ``STATUS_CLEAR``
     - W
     -
     - writing 1 to a bit of 1 to 6 clears that status bit
   * - 0x00C
     - ``IRQ_ENABLE``
     - R/W
     - 0
     - bits 1 to 6 enable ``csr_irq`` for the matching status bit
   * - 0x010
     - ``GROUPS``
     - R/W
     - 1
     - bits 7:0, input channel groups ``G`` (1 to 128)
   * - 0x014
     - ``PASSES``
     - R/W
     - 1
     - bits 7:0, passes per tile (1 to 255)
   * - 0x018
     - ``TILES``
     - R/W
     - 1
     - bits 15:0, tiles per image (1 to 65,535)
   * - 0x01C
     - ``IMAGES``
     - R/W
     - 1
     - bits 7:0, images per job (1 to 255)
   * - 0x020
     - ``RATES``
     - R/W
     - 0x12_0C_06_01
     - dilation rate of branch ``b`` in bits ``8b+4 : 8b`` (1 to 18)
   * - 0x024
     - ``MODES``
     - R/W
     - 0
     - bit ``b`` set puts branch ``b`` in 1x1 mode
   * - 0x028
     - ``POOL_RECIP``
     - R/W
     - 0
     - bits 15:0, reciprocal for the pooled means
   * - 0x030
     - ``PERF_WINDOW``
     - R
     - 0
     - see the specification
   * - 0x034
     - ``PERF_CONFLICT``
     - R
     - 0
     - see the specification
   * - 0x038
     - ``PERF_IMAGE_HOLD``
     - R
     - 0
     - see the specification
   * - 0x03C
     - ``INFO``
     - R
     - ``COLUMNS``
     - bits 3:0 ``COLUMNS``, bits 15:8 revision (1)

A job with ``G``, ``PASSES``, ``TILES`` or ``IMAGES`` of zero, ``G`` above 128, or a rate outside 1
to 18 is refused: ``START`` is taken, ``ERR_CONFIG`` and ``DONE`` are set and no stream is read.
A ``START`` written while a job runs stays pending and starts the next job when the current one
ends. The performance counters are cleared when a job starts and hold their values after it ends.

``DONE`` is set when the last beat of the job's results has been accepted on ``res_``.
