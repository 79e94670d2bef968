// Two-flop reset synchronizer giving an active-high synchronous reset.
module sdu_reset_sync (
  input  logic clk,
  input  logic rst_n,      // asynchronous at the pin
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // The scan flops have no asynchronous reset, so both edges of the reset
  // are taken through the two stages.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
