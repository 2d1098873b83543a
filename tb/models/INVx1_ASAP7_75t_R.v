// Simulation model of the kit's inverter, as the reset bypass uses it
module INVx1_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule
