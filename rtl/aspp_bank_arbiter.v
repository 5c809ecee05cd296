`default_nettype none

module aspp_bank_arbiter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         job_start,
  input  wire [3:0]   request,
  input  wire [15:0]  request_bank,
  input  wire [63:0]  request_select,
  input  wire [31:0]  request_word,
  output wire [3:0]   grant,
  output wire         conflict,
  output reg  [15:0]  issue_read,
  output wire [127:0] issue_word
);

  // rotating priority, ahead[4c+b] set when branch c goes before branch b
  reg  [1:0]  pointer;
  reg  [15:0] ahead;
  wire [1:0]  pointer_next = pointer + 2'd1;
  wire [15:0] ahead_next;

  genvar b;
  genvar c;
  genvar d;
  genvar k;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_rank_row
      for (b = 0; b < 4; b = b + 1) begin : g_rank_column
        localparam [1:0] ROW = c;
        localparam [1:0] COLUMN = b;
        wire [1:0] rank_c = ROW - pointer_next;
        wire [1:0] rank_b = COLUMN - pointer_next;
        assign ahead_next[4*c+b] = rank_c < rank_b;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      pointer <= 2'd0;
      ahead <= 16'b0000_1000_1100_1110;
    end
    else if (conflict) begin
      pointer <= pointer_next;
      ahead <= ahead_next;
    end
  end

  // bank read port: the first requester from the pointer names the word
  wire [15:0]  read_enable;
  wire [127:0] read_word;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_bank
      wire [3:0] bank_request;
      wire [3:0] winner;
      for (b = 0; b < 4; b = b + 1) begin : g_requester
        assign bank_request[b] = request[b] & request_select[16*b+k];
        assign winner[b] = bank_request[b] & ~|(bank_request & {ahead[12+b], ahead[8+b], ahead[4+b], ahead[b]});
      end
      assign read_enable[k] = |bank_request;
      assign read_word[8*k+7:8*k] = ({8{winner[0]}} & request_word[7:0])
                                  | ({8{winner[1]}} & request_word[15:8])
                                  | ({8{winner[2]}} & request_word[23:16])
                                  | ({8{winner[3]}} & request_word[31:24]);
    end
  endgenerate

  // grants: a branch loses when the first requester of its bank wants another word
  wire [15:0] loses_to;
  wire [3:0]  lose;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_branch
      for (c = 0; c < 4; c = c + 1) begin : g_other
        if (b == c) begin : g_self
          assign loses_to[4*b+c] = 1'b0;
        end
        else begin : g_pair
          wire [3:0] blocked;
          for (d = 0; d < 4; d = d + 1) begin : g_third
            if (d == b || d == c) begin : g_none
              assign blocked[d] = 1'b0;
            end
            else begin : g_check
              assign blocked[d] = request[d] & (request_bank[4*d+3:4*d] == request_bank[4*b+3:4*b]) & ahead[4*d+c];
            end
          end
          wire same_bank = request_bank[4*b+3:4*b] == request_bank[4*c+3:4*c];
          wire other_word = request_word[8*b+7:8*b] != request_word[8*c+7:8*c];
          wire first = request[c] & same_bank & ahead[4*c+b] & ~|blocked;
          assign loses_to[4*b+c] = first & other_word;
        end
      end
      assign lose[b] = |loses_to[4*b+3:4*b];
    end
  endgenerate

  assign grant = request & ~lose;
  assign conflict = |(request & lose);

  // The read decision of each bank is registered here, under the centre of the band, so that
  // the wire out to the bank pin registers has a cycle of its own.
  always @(posedge clk) begin
    if (!rst_n)
      issue_read <= 16'd0;
    else
      issue_read <= read_enable;
  end

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_issue
      wire      issue_clk;
      reg [7:0] word;

      aspp_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (read_enable[k] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
      );

      always @(posedge issue_clk) begin
        word <= read_word[8*k+7:8*k];
      end

      assign issue_word[8*k+7:8*k] = word;
    end
  endgenerate

endmodule

`default_nettype wire
