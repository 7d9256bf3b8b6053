// Integrated clock gate

module mpx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the kit latch-based gate with scan enable
  sky130_fd_sc_hd__sdlclkp_1 u_icg (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
