// Behavioural model of the kit's high tie cell
module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule
