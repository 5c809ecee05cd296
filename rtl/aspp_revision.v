`default_nettype none

module aspp_revision #(
  parameter [7:0] VALUE = 8'd0
) (
  output wire [7:0] revision
);

  wire [7:0] high;
  wire [7:0] low;

  // Every bit has a tie cell of each value side by side. The cell of the
  // bit's value drives it and the other is left open, so that a metal-only
  // change sets a new revision by moving the bit's wire to the other cell.
  TIEHIx1_ASAP7_75t_R bit0_high (.H (high[0]));
  TIELOx1_ASAP7_75t_R bit0_low (.L (low[0]));
  TIEHIx1_ASAP7_75t_R bit1_high (.H (high[1]));
  TIELOx1_ASAP7_75t_R bit1_low (.L (low[1]));
  TIEHIx1_ASAP7_75t_R bit2_high (.H (high[2]));
  TIELOx1_ASAP7_75t_R bit2_low (.L (low[2]));
  TIEHIx1_ASAP7_75t_R bit3_high (.H (high[3]));
  TIELOx1_ASAP7_75t_R bit3_low (.L (low[3]));
  TIEHIx1_ASAP7_75t_R bit4_high (.H (high[4]));
  TIELOx1_ASAP7_75t_R bit4_low (.L (low[4]));
  TIEHIx1_ASAP7_75t_R bit5_high (.H (high[5]));
  TIELOx1_ASAP7_75t_R bit5_low (.L (low[5]));
  TIEHIx1_ASAP7_75t_R bit6_high (.H (high[6]));
  TIELOx1_ASAP7_75t_R bit6_low (.L (low[6]));
  TIEHIx1_ASAP7_75t_R bit7_high (.H (high[7]));
  TIELOx1_ASAP7_75t_R bit7_low (.L (low[7]));

  assign revision = (VALUE & high) | (~VALUE & low);

endmodule

`default_nettype wire
