`default_nettype none

module aspp_sram_256x128 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule

`default_nettype wire
