// One interpolator lane: the horizontal filter of one output column and its rounding.
module sdu_lane (
  input  logic          clk,
  input  logic [1:0]    frac,       // horizontal fraction, one cycle ahead of column
  input  logic [127:0]  column,     // eight vertical sums, 16-bit signed, leftmost in the low bits
  output logic [7:0]    sample
);

  logic [3:0]         frac_select;
  logic signed [22:0] part [4];
  logic signed [22:0] part_q [4];
  logic signed [22:0] total;
  logic signed [10:0] rounded;

  // PARTIAL SUMS
  always_ff @(posedge clk) begin
    frac_select <= 4'b0001 << frac;
  end

  sdu_back_filter #(.IN_WIDTH(16), .IN_SIGNED(1'b1), .OUT_WIDTH(23)) u_filter (
    .frac_select(frac_select),
    .taps_in(column),
    .part_a(part[0]),
    .part_b(part[1]),
    .part_c(part[2]),
    .part_d(part[3])
  );

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      part_q[p] <= part[p];
    end
  end

  // ROUND AND CLIP
  assign total = part_q[0] + part_q[1] + part_q[2] + part_q[3] + 23'sd2048;
  assign rounded = 11'(total >>> 12);

  always_ff @(posedge clk) begin
    if (rounded < 0) begin
      sample <= 8'd0;
    end else if (rounded > 11'sd255) begin
      sample <= 8'd255;
    end else begin
      sample <= rounded[7:0];
    end
  end

endmodule
