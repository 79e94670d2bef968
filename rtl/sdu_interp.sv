// Quarter-pel interpolator: row windows, vertical first stage, sixteen lanes and averaging.
module sdu_interp #(
  parameter int SLOTS     = 8,
  parameter int SLOT_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [SLOTS-1:0]     live,          // slot not cancelled

  // rows from the patch buffers, group g at [184g +: 184]
  input  logic                 main_load,
  input  logic                 main_switch,
  input  logic                 pre_load,
  input  logic [367:0]         main_row,
  input  logic [367:0]         pre_row,

  // step token, one a cycle, two cycles ahead of its window
  input  logic                 tok_valid,
  input  logic [SLOT_BITS-1:0] tok_slot,
  input  logic [3:0]           tok_row,
  input  logic                 tok_phase,
  input  logic                 tok_dual,
  input  logic [7:0]           tok_frac,     // {f1y, f1x, f0y, f0x}
  input  logic                 tok_first,
  input  logic                 tok_last,
  input  logic [3:0]           tok_blk_x,
  input  logic [3:0]           tok_blk_y,
  input  logic                 tok_src_buf,

  // prediction, a row or half a row a cycle
  output logic                 pred_valid,
  output logic [SLOT_BITS-1:0] pred_slot,
  output logic [3:0]           pred_row,
  output logic                 pred_phase,
  output logic                 pred_full,
  output logic                 pred_first,
  output logic                 pred_last,
  output logic [3:0]           pred_blk_x,
  output logic [3:0]           pred_blk_y,
  output logic                 pred_src_buf,
  output logic [127:0]         pred_data
);

  localparam int GROUP = sdu_pkg::LANES / 2;     // lanes per hypothesis
  localparam int VCOLS = GROUP + 7;              // vertical sums per group and step
  localparam int ROW_BITS = 8 * sdu_pkg::PATCH_ROWS;
  localparam int META = SLOT_BITS + 4 + 1 + 1 + 8 + 1 + 1 + 4 + 4 + 1;
  localparam int STAGES = 7;

  if (sdu_pkg::LANES != 16) begin : g_lanes_check
    $error("sdu_interp is laid out for 16 lanes, two phases of eight columns");
  end

  // TOKEN PIPELINE
  // Stage 0 meets the window, 1 the vertical partial sums, 2 the vertical pair sums,
  // 3 the lane taps, 4 the lane carry-save sums, 5 the lane totals, 6 the lane samples.
  // Every stage drops a token whose slot is cancelled.
  logic [STAGES-1:0]    stage_valid;
  logic [META-1:0]      stage_meta [STAGES];
  logic [META-1:0]      tok_meta;
  logic [SLOT_BITS-1:0] slot_of  [STAGES];
  logic [3:0]           row_of   [STAGES];
  logic                 phase_of [STAGES];
  logic                 dual_of  [STAGES];
  logic [7:0]           frac_of  [STAGES];

  assign tok_meta = {tok_slot, tok_row, tok_phase, tok_dual, tok_frac, tok_first, tok_last,
                     tok_blk_x, tok_blk_y, tok_src_buf};

  for (genvar s = 0; s < STAGES; s++) begin : g_fields
    assign slot_of[s]  = stage_meta[s][META-1 -: SLOT_BITS];
    assign row_of[s]   = stage_meta[s][META-SLOT_BITS-1 -: 4];
    assign phase_of[s] = stage_meta[s][META-SLOT_BITS-5];
    assign dual_of[s]  = stage_meta[s][META-SLOT_BITS-6];
    assign frac_of[s]  = stage_meta[s][META-SLOT_BITS-7 -: 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= tok_valid && live[tok_slot];
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1] && live[slot_of[s-1]];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_meta[0] <= tok_meta;
    for (int s = 1; s < STAGES; s++) begin
      stage_meta[s] <= stage_meta[s-1];
    end
  end

  // GROUPS
  logic [7:0] sample [2][GROUP];

  for (genvar g = 0; g < 2; g++) begin : g_group

    // row windows: main rows r to r+7 of the current tile, rows 0 to 6 of the next
    // Each window has its own clock gate, so that its registers need no hold multiplexer.
    logic [ROW_BITS-1:0] window [8];
    logic [ROW_BITS-1:0] early  [7];
    logic                gclk_window;
    logic                gclk_early;

    sdu_clock_gate u_gate_window (
      .clk(clk),
      .en(rst || main_load),
      .test_en(scan_en),
      .gclk(gclk_window)
    );

    sdu_clock_gate u_gate_early (
      .clk(clk),
      .en(rst || pre_load),
      .test_en(scan_en),
      .gclk(gclk_early)
    );

    always_ff @(posedge gclk_window) begin
      for (int k = 0; k < 7; k++) begin
        window[k] <= main_switch ? early[k] : window[k+1];
      end
      window[7] <= main_row[g*ROW_BITS +: ROW_BITS];
    end

    always_ff @(posedge gclk_early) begin
      for (int k = 0; k < 6; k++) begin
        early[k] <= early[k+1];
      end
      early[6] <= pre_row[g*ROW_BITS +: ROW_BITS];
    end

    // step columns and fractions
    // A one-hypothesis step gives the left columns to group 0 and the right ones to group 1.
    // The filters register the column select and fractions themselves, one stage early.
    logic       phase_in;
    logic [1:0] frac_y_in;
    logic [1:0] frac_x_early;

    assign phase_in = tok_dual ? tok_phase : 1'(g);
    assign frac_y_in = (tok_dual && g == 1) ? tok_frac[7:6] : tok_frac[3:2];
    assign frac_x_early = (dual_of[1] && g == 1) ? frac_of[1][5:4] : frac_of[1][1:0];

    // vertical filters
    // The vertical taps run first, on the raw rows. The two-dimensional case keeps every
    // sum unrounded until (sum + 2048) >> 12, and fraction 0 is the single tap 64, so this
    // order gives the same samples as horizontal first for every fraction pair.
    logic signed [15:0] vertical_part   [VCOLS][4];
    logic signed [15:0] vertical_part_q [VCOLS][4];
    logic signed [15:0] vertical_pair_q [VCOLS][2];
    logic signed [15:0] vertical_sum    [VCOLS];

    for (genvar c = 0; c < VCOLS; c++) begin : g_vertical
      logic [63:0] pixels;
      logic [63:0] pixels_right;

      always_comb begin
        for (int k = 0; k < 8; k++) begin
          pixels[8*k +: 8] = window[k][8*c +: 8];
          pixels_right[8*k +: 8] = window[k][8*(c+GROUP) +: 8];
        end
      end

      sdu_back_filter #(.IN_WIDTH(8), .IN_SIGNED(1'b0), .OUT_WIDTH(16)) u_filter (
        .clk(clk),
        .frac(frac_y_in),
        .source(phase_in),
        .taps_in(pixels),
        .taps_alt(pixels_right),
        .part_a(vertical_part[c][0]),
        .part_b(vertical_part[c][1]),
        .part_c(vertical_part[c][2]),
        .part_d(vertical_part[c][3])
      );

      always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
          vertical_part_q[c][p] <= vertical_part[c][p];
        end
        vertical_pair_q[c][0] <= vertical_part_q[c][0] + vertical_part_q[c][1];
        vertical_pair_q[c][1] <= vertical_part_q[c][2] + vertical_part_q[c][3];
      end

      assign vertical_sum[c] = vertical_pair_q[c][0] + vertical_pair_q[c][1];
    end

    // lanes
    for (genvar j = 0; j < GROUP; j++) begin : g_lane
      logic [127:0] column;

      always_comb begin
        for (int k = 0; k < 8; k++) begin
          column[16*k +: 16] = vertical_sum[j+k];
        end
      end

      sdu_lane u_lane (
        .clk(clk),
        .frac(frac_x_early),
        .column(column),
        .sample(sample[g][j])
      );
    end
  end

  // AVERAGE
  // A two-hypothesis step yields eight samples, placed on both halves of pred_data.
  logic [7:0] average [GROUP];

  for (genvar j = 0; j < GROUP; j++) begin : g_average
    assign average[j] = 8'(({1'b0, sample[0][j]} + {1'b0, sample[1][j]} + 9'd1) >> 1);

    always_ff @(posedge clk) begin
      pred_data[8*j +: 8] <= dual_of[6] ? average[j] : sample[0][j];
      pred_data[8*(j+GROUP) +: 8] <= dual_of[6] ? average[j] : sample[1][j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= stage_valid[6] && live[slot_of[6]];
    end
  end

  always_ff @(posedge clk) begin
    {pred_slot, pred_row, pred_phase, pred_full} <= {slot_of[6], row_of[6], phase_of[6], !dual_of[6]};
    {pred_first, pred_last, pred_blk_x, pred_blk_y, pred_src_buf} <= stage_meta[6][10:0];
  end

endmodule
