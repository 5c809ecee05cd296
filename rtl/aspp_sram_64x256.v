`default_nettype none

module aspp_sram_64x256 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule

`default_nettype wire
