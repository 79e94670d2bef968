// One interpolator lane: the horizontal filter of one output column and its rounding.
module sdu_lane (
  input  logic          clk,
  input  logic [1:0]    frac,       // horizontal fraction, one cycle ahead of column
  input  logic [127:0]  column,     // eight vertical sums, 16-bit signed, leftmost in the low bits
  output logic [7:0]    sample
);

  // TAP SELECT
  // Each vertical sum feeds eight lanes, so the lane registers its selected taps before
  // any arithmetic. Fraction 3 is fraction 1 with the taps reversed, and fraction 0
  // clears every tap but tap 0, which is kept apart as the centre.
  logic [1:0]  pick;                  // {reversed, straight}
  logic [1:0]  pick_live;             // the same, cleared for fraction 0
  logic [1:0]  frac_q;
  logic        f1;                    // fraction 1 or 3
  logic        f2;                    // fraction 2
  logic [15:0] live_tap [8];
  logic [15:0] centre_tap;

  always_ff @(posedge clk) begin
    pick <= frac == 2'd3 ? 2'b10 : 2'b01;
    pick_live <= frac == 2'd0 ? 2'b00 : frac == 2'd3 ? 2'b10 : 2'b01;
    frac_q <= frac;
    f1 <= frac_q[0];
    f2 <= frac_q == 2'd2;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      live_tap[k] <= ({16{pick_live[0]}} & column[16*k +: 16]) | ({16{pick_live[1]}} & column[16*(7-k) +: 16]);
    end
    centre_tap <= ({16{pick[0]}} & column[48 +: 16]) | ({16{pick[1]}} & column[64 +: 16]);
  end

  // TERMS
  // fraction 1: -1, 4, -10, 57, 19, -7, 3, -1; fraction 2: -1, 4, -11, 40, 40, -11, 4, -1
  // A subtracted term enters inverted, and its +1 is gathered with the rounding 2048
  // into one constant.
  localparam int TERMS = 18;
  localparam logic [22:0] ROUNDING = 23'd2048 + 23'd9;

  logic signed [22:0] x [8];
  logic signed [22:0] centre;
  logic [22:0]        term [TERMS];

  for (genvar k = 0; k < 8; k++) begin : g_tap
    assign x[k] = 23'($signed(live_tap[k]));
  end

  assign centre = 23'($signed(centre_tap));

  always_comb begin
    // taps -3, -2, +3, +4
    term[0] = x[1] <<< 2;
    term[1] = x[6] <<< 2;
    term[2] = ~x[0];
    term[3] = ~x[7];
    term[4] = ~(f1 ? x[6] : 23'sd0);
    // tap -1
    term[5] = x[5];
    term[6] = ~(x[2] <<< 3);
    term[7] = ~(x[2] <<< 1);
    term[8] = ~(f2 ? x[2] : 23'sd0);
    // tap 0 and the fixed -8 of tap +2
    term[9] = f2 ? (centre <<< 5) : (centre <<< 6);
    term[10] = ~(x[3] <<< 3);
    term[11] = f1 ? x[3] : (x[3] <<< 4);
    term[12] = ~(x[5] <<< 3);
    // tap +1 and the -4 of tap +2
    term[13] = f1 ? (x[4] <<< 4) : (x[4] <<< 5);
    term[14] = f1 ? (x[4] <<< 1) : (x[4] <<< 3);
    term[15] = f1 ? x[4] : 23'sd0;
    term[16] = ~(f2 ? (x[5] <<< 2) : 23'sd0);
    term[17] = ROUNDING;
  end

  // CARRY-SAVE TREE
  // Eighteen terms are compressed to two by six rows of full adders, and the carry
  // propagate add waits for the next stage.
  // Sums are taken modulo 2^23, so the top carry is dropped.
  function automatic logic [45:0] compress(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [22:0] sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] carry;
    /* verilator lint_on UNUSEDSIGNAL */

    sum = a ^ b ^ c;
    carry = (a & b) | (c & (a ^ b));
    return {carry[21:0], 1'b0, sum};
  endfunction

  logic [22:0] row1 [12];
  logic [22:0] row2 [8];
  logic [22:0] row3 [6];
  logic [22:0] row4 [4];
  logic [22:0] row5 [3];
  logic [22:0] row6 [2];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      {row1[2*i+1], row1[2*i]} = compress(term[3*i], term[3*i+1], term[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      {row2[2*i+1], row2[2*i]} = compress(row1[3*i], row1[3*i+1], row1[3*i+2]);
    end
    {row3[1], row3[0]} = compress(row2[0], row2[1], row2[2]);
    {row3[3], row3[2]} = compress(row2[3], row2[4], row2[5]);
    row3[4] = row2[6];
    row3[5] = row2[7];
    {row4[1], row4[0]} = compress(row3[0], row3[1], row3[2]);
    {row4[3], row4[2]} = compress(row3[3], row3[4], row3[5]);
    {row5[1], row5[0]} = compress(row4[0], row4[1], row4[2]);
    row5[2] = row4[3];
    {row6[1], row6[0]} = compress(row5[0], row5[1], row5[2]);
  end

  logic [22:0]        save_q [2];
  logic signed [22:0] total_q;
  logic signed [10:0] rounded;

  always_ff @(posedge clk) begin
    save_q[0] <= row6[0];
    save_q[1] <= row6[1];
    total_q <= $signed(save_q[0] + save_q[1]);
  end

  // ROUND AND CLIP
  assign rounded = 11'(total_q >>> 12);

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
