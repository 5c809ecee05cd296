`default_nettype none

module aspp_reset_sync (
  input  wire clk,
  input  wire scan_mode,
  input  wire rst_n_in,
  output wire rst_n_out
);

  // both edges pass through the two stages, so no asynchronous edge leaves this block
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // scan mode hands the tester direct control of the reset
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule

`default_nettype wire
