module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule
