// Integrated clock gate around the ASAP7 ICG cell.
module sdu_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,    // scan_en, opens the gate in shift
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
