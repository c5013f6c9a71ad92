// Behavioural model of the kit's low tie cell
module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule
