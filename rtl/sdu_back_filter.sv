// Eight-tap luma filter up to four partial sums, added one register stage later.
module sdu_back_filter #(
  parameter int IN_WIDTH  = 16,
  parameter bit IN_SIGNED = 1'b1,
  parameter int OUT_WIDTH = 23
) (
  input  logic [3:0]                  frac_select,   // fraction 3, 2, 1 and 0, one-hot
  input  logic [8*IN_WIDTH-1:0]       taps_in,       // tap -3 in the low bits
  output logic signed [OUT_WIDTH-1:0] part_a,
  output logic signed [OUT_WIDTH-1:0] part_b,
  output logic signed [OUT_WIDTH-1:0] part_c,
  output logic signed [OUT_WIDTH-1:0] part_d
);

  logic signed [OUT_WIDTH-1:0] x [8];
  logic f0;
  logic f1;
  logic f2;

  assign f0 = frac_select[0];
  assign f1 = frac_select[1] || frac_select[3];
  assign f2 = frac_select[2];

  // TAP ORDER
  // Fraction 3 is fraction 1 with the taps reversed, so the inputs are swapped and only the
  // sets of fractions 1 and 2 are built. The fraction arrives decoded from a register next
  // to the filter, because it selects every input bit.
  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic [IN_WIDTH-1:0] value;

    assign value = frac_select[3] ? taps_in[(7-k)*IN_WIDTH +: IN_WIDTH] : taps_in[k*IN_WIDTH +: IN_WIDTH];
    if (IN_SIGNED) begin : g_signed
      assign x[k] = OUT_WIDTH'($signed(value));
    end else begin : g_unsigned
      assign x[k] = OUT_WIDTH'($signed({1'b0, value}));
    end
  end

  // COEFFICIENT TERMS
  // fraction 1: -1, 4, -10, 57, 19, -7, 3, -1; fraction 2: -1, 4, -11, 40, 40, -11, 4, -1
  // Fraction 0 clears every term but tap 0 times 64.
  logic signed [OUT_WIDTH-1:0] live [8];

  for (genvar k = 0; k < 8; k++) begin : g_live
    assign live[k] = f0 ? '0 : x[k];
  end

  // taps -3, -2, +3, +4
  assign part_a = (live[1] <<< 2) + (live[6] <<< 2) - live[0] - live[7] - (f1 ? live[6] : '0);

  // tap -1 and the +1 of tap +2
  assign part_b = live[5] - (live[2] <<< 3) - (live[2] <<< 1) - (f2 ? live[2] : '0);

  // tap 0 (57 = 64 - 8 + 1, 40 = 32 + 16 - 8) and the fixed -8 of tap +2
  assign part_c = (f2 ? (x[3] <<< 5) : (x[3] <<< 6)) - (live[3] <<< 3) + (f1 ? live[3] : (live[3] <<< 4))
                  - (live[5] <<< 3);

  // tap +1 (19 = 16 + 2 + 1, 40 = 32 + 8) and the -4 of tap +2 (-7 = -8 + 1, -11 = -8 - 4 + 1)
  assign part_d = (f1 ? (live[4] <<< 4) : (live[4] <<< 5)) + (f1 ? (live[4] <<< 1) : (live[4] <<< 3))
                  + (f1 ? live[4] : '0) - (f2 ? (live[5] <<< 2) : '0);

endmodule
