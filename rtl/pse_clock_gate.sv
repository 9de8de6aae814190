module pse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_se,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(test_se),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
