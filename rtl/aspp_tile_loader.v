`default_nettype none

module aspp_tile_loader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         job_start,
  input  wire         taps_done,
  input  wire         load_valid,
  output wire         load_ready,
  input  wire [255:0] load_data,
  input  wire         load_last,
  output reg          err_tile_last,
  input  wire [15:0]  queue_full,
  input  wire [31:0]  queue_slots,
  input  wire [3:0]   group_end,
  input  wire [3:0]   group_slot,
  output wire [15:0]  push,
  output wire [127:0] push_word,
  output wire [511:0] push_data,
  output wire [7:0]   slot_open
);

  // beat position: first pixel's padded index and column, slot of the tile
  reg        active;
  reg [7:0]  beat;
  reg [10:0] first_index;
  reg [5:0]  column;
  reg        row_wrap;
  reg [15:0] target_banks;
  reg        load_slot;
  reg [1:0]  slot_full;
  reg [1:0]  slot_ready;
  reg [7:0]  slot_done;

  wire banks_free = ~|(target_banks & queue_full);
  wire accept = load_valid & load_ready;
  wire tile_end = beat == 8'd241;
  wire row_end = column >= 6'd36;

  assign load_ready = active & ~slot_full[load_slot] & banks_free;

  // a beat that crosses a row skips the two padding pixels, which moves lanes 4 to 7 up two banks
  function [15:0] beat_banks;
    input [3:0] low;
    input       wrap;
    integer bank_number;
    reg [3:0] offset;
    begin
      for (bank_number = 0; bank_number < 16; bank_number = bank_number + 1) begin
        offset = bank_number[3:0] - low;
        beat_banks[bank_number] = wrap ? (offset < 4'd4 || (offset >= 4'd6 && offset <= 4'd9)) : offset < 4'd8;
      end
    end
  endfunction

  wire [10:0] index_next = tile_end ? 11'd0 : first_index + (row_end ? 11'd10 : 11'd8);
  wire [5:0]  column_next = tile_end ? 6'd0 : (row_end ? column - 6'd36 : column + 6'd8);
  wire        wrap_next = column_next == 6'd40;

  wire position_clk;

  aspp_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (accept | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    if (!rst_n || job_start) begin
      beat <= 8'd0;
      first_index <= 11'd0;
      column <= 6'd0;
      row_wrap <= 1'b0;
      target_banks <= 16'h00ff;
      load_slot <= 1'b0;
    end
    else begin
      beat <= tile_end ? 8'd0 : beat + 8'd1;
      first_index <= index_next;
      column <= column_next;
      row_wrap <= wrap_next;
      target_banks <= beat_banks(index_next[3:0], wrap_next);
      load_slot <= load_slot ^ tile_end;
    end
  end

  // tile framing follows the beat count, tlast is only checked
  always @(posedge clk) begin
    if (!rst_n)
      err_tile_last <= 1'b0;
    else
      err_tile_last <= accept & (load_last ^ tile_end);
  end

  always @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (job_start)
      active <= 1'b1;
    else if (taps_done)
      active <= 1'b0;
  end

  // lane and word of every bank
  genvar k;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_bank
      localparam [3:0] BANK = k;
      wire [4:0] difference = {1'b0, BANK} - {1'b0, first_index[3:0]};
      wire [3:0] offset = difference[3:0];
      wire       carry = difference[4];
      wire [2:0] lane = offset[2:0] - ((row_wrap && offset >= 4'd6) ? 3'd2 : 3'd0);
      assign push[k] = accept & target_banks[k];
      assign push_word[8*k+7:8*k] = {load_slot, first_index[10:4] + {6'd0, carry}};
      assign push_data[32*k+31:32*k] = load_data[32*lane +: 32];
    end
  endgenerate

  // slot state
  wire [1:0] pending;
  wire [1:0] slot_free;
  genvar s;
  genvar b;

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_slot
      localparam [0:0] SLOT = s;
      wire [15:0] bank_pending;
      for (k = 0; k < 16; k = k + 1) begin : g_bank_pending
        assign bank_pending[k] = queue_slots[2*k+s];
      end
      assign pending[s] = |bank_pending;
      assign slot_free[s] = slot_done[s] & slot_done[2+s] & slot_done[4+s] & slot_done[6+s];

      always @(posedge clk) begin
        if (!rst_n || job_start) begin
          slot_full[s] <= 1'b0;
          slot_ready[s] <= 1'b0;
        end
        else if (slot_free[s]) begin
          slot_full[s] <= 1'b0;
          slot_ready[s] <= 1'b0;
        end
        else begin
          if (accept && tile_end && load_slot == SLOT)
            slot_full[s] <= 1'b1;
          slot_ready[s] <= slot_full[s] & ~pending[s];
        end
      end

      for (b = 0; b < 4; b = b + 1) begin : g_branch
        always @(posedge clk) begin
          if (!rst_n || job_start || slot_free[s])
            slot_done[2*b+s] <= 1'b0;
          else if (group_end[b] && group_slot[b] == SLOT)
            slot_done[2*b+s] <= 1'b1;
        end
        assign slot_open[2*b+s] = slot_ready[s] & ~slot_done[2*b+s];
      end
    end
  endgenerate

endmodule

`default_nettype wire
