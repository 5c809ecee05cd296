===================
Interface manual
===================

Ports of ``aspp``
=================

Every output is driven from a register. There is no combinational path from an input to an
output.

Release 2.0 has release 1.1's ports, formats and cycles. Its one RTL change, a register on each
tile bank's write data at the bank's pins, moves no write: the bank writes on the same edge as in
release 1.1, so every beat, stall and result at the ports falls in the same cycle.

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
     - high in every second ``core_clk`` cycle, in each cycle that ends with a ``ctl_clk`` edge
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
     - results of two branches, or 16 means, each an INT8 byte from -127 to 127 (-128 to 127 in
       release 1.0)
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
     - 56 each
     - in, out
     - ``core_clk``
     - chains 0 to 39 belong to the partitions (branch ``b`` chain ``i`` is ``10b+i``), 40 to 55
       to the top. Tied low in the RTL and stitched after placement

``csr_awprot`` and ``csr_arprot`` are not provided. ``csr_wstrb`` is ignored and every write
is a full word. Addresses are word aligned, and the two low address bits are ignored.

Ports of ``aspp_branch``
========================

All ports are on ``core_clk``. Inputs are registered on entry, except ``out_ready``, which
follows the usual valid and ready handshake. Outputs are driven from registers.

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
     - 10 each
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
     - 6
     - out
     - result words of that pass read so far, 0 to 63
   * - ``out_valid``, ``out_ready``
     - 1 each
     - out, in
     - result words in pixel order
   * - ``out_data``
     - ``8*COLUMNS``
     - out
     - INT8 results from -127 to 127 (-128 to 127 in release 1.0), column ``c`` in bits
       ``8c+7 : 8c``

Timing at the partition boundary
--------------------------------

- ``tap_valid`` comes at most once a cycle in 3x3 mode and at most once in two cycles in 1x1
  mode, with any gap.
- ``seq_half_full`` of a half falls within 8 cycles after the partition has registered the last tap
  that reads that half. It rises at the first or second edge after the edge that transfers the last
  word of a segment.
- ``wgt_ready`` is low while the half being loaded still holds a chunk in use. The first word of the
  next segment can be taken into the input register while its half is still in use. It waits
  there, and ``wgt_ready`` stays low until the last tap of that chunk has been registered.
- A result word is written no earlier than 2 cycles after the last tap that it depends on has been
  registered, and no word of the previous pass is overwritten before the partition has read it
  (the top's address generators hold taps to ensure this).

Control and status registers
============================

All registers are 32 bits wide. Unlisted bits read 0 and ignore writes. Reads of unlisted
addresses return 0. Writes to read-only or unlisted addresses are ignored. Every response is OKAY.
The reset column gives the value after the control reset for the registers of the control domain,
and after the core reset for the performance counters, which are held in the core.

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
     - bit 0 ``START``: writing 1 requests a job. It reads 1 until the core has taken every
       request written, and writing 0 has no effect. Bit 1 ``FLUSH``, described under Jobs
   * - 0x004
     - ``STATUS``
     - R
     - see Status
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``ERR_WGT_ORDER``, bit 3 ``ERR_TILE_LAST``, bit 4
       ``ERR_CONFIG``, bit 5 ``ERR_CORE_RESET``, bit 6 ``ERR_PHASE``, bit 8 ``CORE_IN_RESET``. Bits
       1 to 6 are sticky
   * - 0x008
     - ``STATUS_CLEAR``
     - W
     -
     - writing 1 to a bit of 1 to 6 clears that status bit. Reads 0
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
     - dilation rate of branch ``b`` in bits ``8b+4 : 8b`` (1 to 18, also checked for a branch in
       1x1 mode, which does not use it)
   * - 0x024
     - ``MODES``
     - R/W
     - 0
     - bit ``b`` set puts branch ``b`` in 1x1 mode
   * - 0x028
     - ``POOL_RECIP``
     - R/W
     - 0
     - bits 23:0, reciprocal for the pooled means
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
     - 0x0000_0108
     - bits 3:0 ``COLUMNS`` (8), bits 15:8 revision (1). A constant that no reset changes. Each
       revision bit is driven by a tie cell of its own, which a metal-only change can replace

Jobs
----

The core takes a ``START`` request at a ``core_clk`` edge, called ``T`` here, once the previous job
has ended. When ``BUSY`` is low and no other request is kept, ``T`` is the third ``core_clk`` edge
after the ``ctl_clk`` edge at which the write's ``csr_bvalid`` rises. At ``T`` it raises ``BUSY``
and copies every setting as it stands before that edge.
Settings written after ``START`` and before ``T`` are therefore used, so software changes them only
while ``CTRL.START`` reads 0. ``START`` reads 0 from the first ``ctl_clk`` edge after ``T``, unless
another request is kept.

A job with ``G``, ``PASSES``, ``TILES`` or ``IMAGES`` of zero, ``G`` above 128, or a rate outside 1
to 18 is refused. At edge ``T+1`` ``BUSY`` falls and ``DONE`` and ``ERR_CONFIG`` rise. No stream is
read, and the performance counters keep their values.

An accepted job runs from edge ``T+3+floor(G/K)``, at which the performance counters are cleared,
until the edge at which ``BUSY`` falls and ``DONE`` rises. That edge is the one after the edge that
transfers the job's last result beat on ``res_``. No job runs in any other cycle, which includes the
first ``3+floor(G/K)`` cycles with ``BUSY`` high.

Each stream input has a queue of two beats. ``tile_tready`` and ``wgt_tready`` depend only on the room
in their queue, and each is high when its queue will hold at most one beat after the current edge.
A running job takes beats from the queues until it has its ``242*G*PASSES*TILES*IMAGES`` tile beats
and its last weight segment. Every other beat stays in its queue, so up to two beats of each stream
wait there for the next job, and the port then holds its ready low.

``FLUSH`` and the kept ``START`` requests are levels that the core reads from the ``core_clk`` cycle
after the ``ctl_clk`` edge that writes them. While ``FLUSH`` is 1, ``BUSY`` is 0 and no ``START`` is
kept, the beat at the head of each queue is dropped in every cycle, so both ports take and drop one
beat a cycle. A ``START`` is kept from the write until the first ``ctl_clk`` edge after ``T``, the
edge from which ``CTRL.START`` reads 0, so no beat is dropped from the write of a ``START`` until its
job has ended, even while ``FLUSH`` is 1. After a refused job, dropping resumes at that edge.
Dropped beats are not checked for ``tile_tlast`` or ``wgt_tdest``.

The control domain keeps at most two ``START`` requests that the core has not taken, one presented
to the core and one behind it, which is presented once the core has acknowledged the first. A
``START`` written while both are kept is merged into the second. A request presented while a job
runs is taken at the edge after the one at which that job ends, so ``BUSY`` is low for at least one
cycle between jobs. A control reset drops the kept requests at the edge at which the control logic
is reset. A request that the core has taken at that edge or before runs as a job to its end with the
settings it copied, and ``BUSY`` shows whether it did. A core reset also drops the kept requests,
together with the job.

``DONE`` is set at the edge that ends a job. ``ERR_WGT_ORDER`` and ``ERR_TILE_LAST`` are set at the
``core_clk`` edge after the one that takes the offending beat from its queue. A flag that is set and
cleared in the same cycle stays set.

Register access
---------------

While ``CORE_IN_RESET`` is high, ``csr_awready`` and ``csr_wready`` are low for every address. A
write whose address or data the slave has already taken is held and completed, with its response,
after the core reset ends. No error response is given. Reads go on during a core reset and return
the core's flags and counters as they stand.

Writing ``STATUS_CLEAR`` clears ``ERR_CORE_RESET`` and ``ERR_PHASE`` at the write, and passes the
clears of bits 1 to 4 to the core as a request that it acknowledges. A ``STATUS`` read issued after
the write response of a ``STATUS_CLEAR`` write returns the cleared bits, unless an event has set one
again. ``csr_irq`` is a ``ctl_clk`` register. It rises at the ``ctl_clk`` edge after an enabled
status bit is set and falls at the edge after the last enabled bit is cleared.

Status
------

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - held in
     - set by
     - cleared by
     - after a core reset alone
     - after a control reset alone
   * - 0
     - ``BUSY``
     - core
     - the core taking ``START``
     - the end of the job or its refusal
     - 0
     - unchanged
   * - 1
     - ``DONE``
     - core
     - the end of a job or its refusal
     - ``STATUS_CLEAR`` bit 1
     - 0
     - unchanged
   * - 2
     - ``ERR_WGT_ORDER``
     - core
     - a weight beat with an unexpected ``wgt_tdest``
     - ``STATUS_CLEAR`` bit 2
     - 0
     - unchanged
   * - 3
     - ``ERR_TILE_LAST``
     - core
     - a misplaced or missing ``tile_tlast``
     - ``STATUS_CLEAR`` bit 3
     - 0
     - unchanged
   * - 4
     - ``ERR_CONFIG``
     - core
     - a refused job
     - ``STATUS_CLEAR`` bit 4
     - 0
     - unchanged
   * - 5
     - ``ERR_CORE_RESET``
     - control
     - ``CORE_IN_RESET`` rising while the control logic runs
     - ``STATUS_CLEAR`` bit 5
     - 1
     - 0
   * - 6
     - ``ERR_PHASE``
     - control
     - ``ctl_phase`` disagreeing with the clock divider
     - ``STATUS_CLEAR`` bit 6
     - unchanged
     - 0, unless ``ctl_phase`` disagrees after the release
   * - 8
     - ``CORE_IN_RESET``
     - core reset pipeline
     - the core reset
     - the end of the core reset
     - 0
     - unchanged

After a reset of both domains, as at power-on, ``STATUS`` reads 0. ``ERR_CORE_RESET`` is set at a
``ctl_clk`` edge at which ``CORE_IN_RESET`` is high when it was low at the previous edge and the
control logic ran at both. A core reset that is already under way when the control logic leaves its
own reset therefore leaves it clear.

Ports in reset
--------------

For the core reset, edge 1 is the first ``core_clk`` edge at which the synchroniser samples the new
level of ``core_rst_n``. For the control reset, edge 1 is the first ``ctl_clk`` edge at which its
synchroniser samples the new level of ``ctl_rst_n``. A pin that changes within the setup window of
an edge can be sampled one edge later. A register listed at edge ``n`` takes its new value at that
edge, so a ready that falls at edge ``n`` can still complete a transfer at edge ``n``, and one that
rises at edge ``n`` completes its first transfer at edge ``n+1``.

.. list-table:: Core reset, in ``core_clk`` edges
   :header-rows: 1

   * - signal
     - ``core_rst_n`` falls
     - ``core_rst_n`` rises
   * - ``CORE_IN_RESET``
     - rises at edge 3
     - falls at edge 6
   * - ``tile_tready``, ``wgt_tready``
     - fall at edge 5
     - rise at edge 6
   * - ``res_tvalid``
     - falls at edge 5, withdrawing a beat that has not been transferred
     - stays low until the next job has results
   * - ``csr_awready``, ``csr_wready``
     - fall at the first ``ctl_clk`` edge after edge 3 (edge 4 or 5)
     - rise at the first ``ctl_clk`` edge after edge 6 (edge 7 or 8)
   * - other AXI4-Lite signals
     - unchanged
     - unchanged
   * - logic of the top and the partitions
     - reset at edge 6 and later
     - runs from edge 6

.. list-table:: Control reset, in ``ctl_clk`` edges
   :header-rows: 1

   * - signal
     - ``ctl_rst_n`` falls
     - ``ctl_rst_n`` rises
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``
     - fall at edge 3
     - rise at edge 4
   * - ``csr_bvalid``, ``csr_rvalid``, ``csr_irq`` and the control registers
     - reset at edge 4 and later
     - run from edge 4
   * - clock divider
     - follows ``ctl_phase`` from ``core_clk`` edge 3 after the pin changes
     - runs free from ``core_clk`` edge 3 after the pin changes
   * - stream ports, ``STATUS`` bits 0 to 4 and 8, counters
     - unchanged
     - unchanged

With a regular ``ctl_phase``, ``ctl_clk`` edges 3 and 4 are ``core_clk`` edges 5 and 7, or 6 and 8,
counted like those of the core reset.
