// Eight-tap luma filter up to four partial sums, added one register stage later.
module sdu_back_filter #(
  parameter int IN_WIDTH  = 16,
  parameter bit IN_SIGNED = 1'b1,
  parameter int OUT_WIDTH = 23
) (
  input  logic                        clk,
  input  logic [1:0]                  frac,          // one cycle ahead of the taps
  input  logic                        source,        // 1 takes taps_alt, one cycle ahead
  input  logic [8*IN_WIDTH-1:0]       taps_in,       // tap -3 in the low bits
  input  logic [8*IN_WIDTH-1:0]       taps_alt,
  output logic signed [OUT_WIDTH-1:0] part_a,
  output logic signed [OUT_WIDTH-1:0] part_b,
  output logic signed [OUT_WIDTH-1:0] part_c,
  output logic signed [OUT_WIDTH-1:0] part_d
);

  // SELECT REGISTERS
  // Every instance keeps its own select registers, because each bit drives every input
  // bit of the filter. They sit inside this module so that synthesis, which keeps the
  // module boundaries, cannot merge the copies of neighbouring filters. Source, tap
  // reversal and fraction 0 are decoded into one-hot picks, so that each tap is a
  // single and-or level.
  logic       f1;                          // fraction 1 or 3
  logic       f2;                          // fraction 2
  logic [3:0] pick;                        // {alt reversed, alt, reversed, straight}
  logic [3:0] pick_live;                   // the same, cleared for fraction 0

  always_ff @(posedge clk) begin
    pick <= 4'b0001 << {source, frac == 2'd3};
    pick_live <= frac == 2'd0 ? 4'b0000 : 4'b0001 << {source, frac == 2'd3};
  end

  always_ff @(posedge clk) begin
    f1 <= frac[0];
    f2 <= frac == 2'd2;
  end

  // TAP ORDER
  // Fraction 3 is fraction 1 with the taps reversed, so only the sets of fractions 1 and
  // 2 are built. Fraction 0 clears every term but tap 0 times 64.
  logic signed [OUT_WIDTH-1:0] centre;      // tap 0 whatever the fraction
  logic signed [OUT_WIDTH-1:0] live [8];

  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic [IN_WIDTH-1:0] straight;
    logic [IN_WIDTH-1:0] reversed;
    logic [IN_WIDTH-1:0] alt_straight;
    logic [IN_WIDTH-1:0] alt_reversed;
    logic [IN_WIDTH-1:0] live_value;

    assign straight = taps_in[k*IN_WIDTH +: IN_WIDTH];
    assign reversed = taps_in[(7-k)*IN_WIDTH +: IN_WIDTH];
    assign alt_straight = taps_alt[k*IN_WIDTH +: IN_WIDTH];
    assign alt_reversed = taps_alt[(7-k)*IN_WIDTH +: IN_WIDTH];
    assign live_value = ({IN_WIDTH{pick_live[0]}} & straight) | ({IN_WIDTH{pick_live[1]}} & reversed)
                        | ({IN_WIDTH{pick_live[2]}} & alt_straight) | ({IN_WIDTH{pick_live[3]}} & alt_reversed);
    if (IN_SIGNED) begin : g_signed
      assign live[k] = OUT_WIDTH'($signed(live_value));
    end else begin : g_unsigned
      assign live[k] = OUT_WIDTH'($signed({1'b0, live_value}));
    end
  end

  logic [IN_WIDTH-1:0] centre_value;

  assign centre_value = ({IN_WIDTH{pick[0]}} & taps_in[3*IN_WIDTH +: IN_WIDTH])
                        | ({IN_WIDTH{pick[1]}} & taps_in[4*IN_WIDTH +: IN_WIDTH])
                        | ({IN_WIDTH{pick[2]}} & taps_alt[3*IN_WIDTH +: IN_WIDTH])
                        | ({IN_WIDTH{pick[3]}} & taps_alt[4*IN_WIDTH +: IN_WIDTH]);
  if (IN_SIGNED) begin : g_centre_signed
    assign centre = OUT_WIDTH'($signed(centre_value));
  end else begin : g_centre_unsigned
    assign centre = OUT_WIDTH'($signed({1'b0, centre_value}));
  end

  // COEFFICIENT TERMS
  // fraction 1: -1, 4, -10, 57, 19, -7, 3, -1; fraction 2: -1, 4, -11, 40, 40, -11, 4, -1

  // taps -3, -2, +3, +4
  assign part_a = (live[1] <<< 2) + (live[6] <<< 2) - live[0] - live[7] - (f1 ? live[6] : '0);

  // tap -1 and the +1 of tap +2
  assign part_b = live[5] - (live[2] <<< 3) - (live[2] <<< 1) - (f2 ? live[2] : '0);

  // tap 0 (57 = 64 - 8 + 1, 40 = 32 + 16 - 8) and the fixed -8 of tap +2
  assign part_c = (f2 ? (centre <<< 5) : (centre <<< 6)) - (live[3] <<< 3) + (f1 ? live[3] : (live[3] <<< 4))
                  - (live[5] <<< 3);

  // tap +1 (19 = 16 + 2 + 1, 40 = 32 + 8) and the -4 of tap +2 (-7 = -8 + 1, -11 = -8 - 4 + 1)
  assign part_d = (f1 ? (live[4] <<< 4) : (live[4] <<< 5)) + (f1 ? (live[4] <<< 1) : (live[4] <<< 3))
                  + (f1 ? live[4] : '0) - (f2 ? (live[5] <<< 2) : '0);

endmodule
