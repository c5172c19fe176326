module cta_macro_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic se,
  output logic gclk
);

  // a macro clock pin and its wire load the gate with about 27 fF, which the
  // x5 gate drives within the clock slew bar; the x1 of cta_clock_gate cannot
  ICGx5_ASAP7_75t_SL u_cell (
    .CLK(clk),
    .ENA(en),
    .SE(se),
    .GCLK(gclk)
  );

endmodule
