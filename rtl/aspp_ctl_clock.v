`default_nettype none

module aspp_ctl_clock (
  input  wire core_clk,
  input  wire rst_n,
  input  wire scan_mode,
  input  wire ctl_phase,
  output wire ctl_clk,
  output reg  phase_alarm
);

  reg  clock_enable;
  reg  skipped;
  reg  mismatch_previous;
  wire mismatch;

  // divide by two
  // The enable is never high in two cycles running, so ctl_clk cannot run
  // faster than half the core rate whatever ctl_phase does. During the
  // control reset a low enable follows ctl_phase, which slips one cycle when
  // the phase is wrong. It never slips twice in a row, so a stuck ctl_phase
  // cannot stop ctl_clk before its own reset synchroniser has seen the reset.
  always @(posedge core_clk) begin
    if (clock_enable)
      clock_enable <= 1'b0;
    else if (!rst_n)
      clock_enable <= ~ctl_phase | skipped;
    else
      clock_enable <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      skipped <= ~clock_enable & ctl_phase & ~skipped;
    else
      skipped <= 1'b0;
  end

  aspp_clock_gate u_ctl_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (ctl_clk)
  );

  // phase check
  // A mismatch is held for two core cycles, so the next ctl_clk edge sees it.
  assign mismatch = rst_n & (clock_enable ^ ctl_phase);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      mismatch_previous <= 1'b0;
      phase_alarm <= 1'b0;
    end
    else begin
      mismatch_previous <= mismatch;
      phase_alarm <= mismatch | mismatch_previous;
    end
  end

endmodule

`default_nettype wire
