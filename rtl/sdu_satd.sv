// SATD of the prediction against the source CTU, at most one 4x4 block a cycle.
module sdu_satd #(
  parameter int SLOTS     = 8,
  parameter int SLOT_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [SLOTS-1:0]     live,          // slot not cancelled

  // prediction rows
  input  logic                 pred_valid,
  input  logic [SLOT_BITS-1:0] pred_slot,
  input  logic [3:0]           pred_row,
  input  logic                 pred_phase,
  input  logic                 pred_full,
  input  logic                 pred_first,
  input  logic                 pred_last,
  input  logic [3:0]           pred_blk_x,
  input  logic [3:0]           pred_blk_y,
  input  logic                 pred_src_buf,
  input  logic [127:0]         pred_data,

  // source read, data two cycles after the enable
  output logic                 src_rd_en,
  output logic                 src_rd_buf,
  output logic [7:0]           src_rd_addr,
  input  logic [127:0]         src_rd_data,

  // block costs in raster order
  output logic                 satd_valid,
  output logic [SLOT_BITS-1:0] satd_slot,
  output logic                 satd_first,   // first block of the candidate
  output logic                 satd_last,    // last block of the candidate
  output logic [15:0]          satd_value
);

  // STRIP BUFFERS
  // Four rows make a strip of four blocks. Strips alternate between two buffers, so a
  // strip is read out while the next one is written.
  logic [127:0] strip [2][4];
  logic         strip_done;

  always_ff @(posedge clk) begin
    if (pred_valid) begin
      if (pred_full || !pred_phase) begin
        strip[pred_row[2]][pred_row[1:0]][63:0] <= pred_data[63:0];
      end
      if (pred_full || pred_phase) begin
        strip[pred_row[2]][pred_row[1:0]][127:64] <= pred_data[127:64];
      end
    end
  end

  assign strip_done = pred_valid && pred_row[1:0] == 2'd3 && (pred_full || pred_phase);

  // BLOCK ISSUE
  logic [1:0]           issue_left;
  logic [1:0]           issue_x;
  logic [SLOT_BITS-1:0] issue_slot;
  logic                 issue_buffer;
  logic [1:0]           issue_strip;
  logic                 issue_first;
  logic                 issue_last;
  logic [3:0]           issue_blk_x;
  logic [3:0]           issue_blk_y;
  logic                 issue_src_buf;

  logic                 next_valid;
  logic [1:0]           next_x;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 next_buffer;
  logic [1:0]           next_strip;
  logic                 next_first;
  logic                 next_last;
  logic [3:0]           next_blk_x;
  logic [3:0]           next_blk_y;
  logic                 next_src_buf;

  always_comb begin
    if (strip_done) begin
      next_valid = 1'b1;
      next_x = 2'd0;
      next_slot = pred_slot;
      next_buffer = pred_row[2];
      next_strip = pred_row[3:2];
      next_first = pred_first;
      next_last = pred_last;
      next_blk_x = pred_blk_x;
      next_blk_y = pred_blk_y;
      next_src_buf = pred_src_buf;
    end else begin
      next_valid = issue_left != 2'd0;
      next_x = issue_x + 2'd1;
      next_slot = issue_slot;
      next_buffer = issue_buffer;
      next_strip = issue_strip;
      next_first = issue_first;
      next_last = issue_last;
      next_blk_x = issue_blk_x;
      next_blk_y = issue_blk_y;
      next_src_buf = issue_src_buf;
    end
  end

  // The issue runs from its own registers for three cycles after a strip's last row, so
  // it ends as soon as its slot is cancelled, and a cancelled slot's strip starts none.
  // Nothing of a cancelled candidate is then left in the issue when its slot is taken
  // again, which clears the slot's cancel bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_left <= 2'd0;
    end else if (strip_done && live[pred_slot]) begin
      issue_left <= 2'd3;
    end else if (issue_left != 2'd0 && live[issue_slot]) begin
      issue_left <= issue_left - 2'd1;
    end else begin
      issue_left <= 2'd0;
    end
  end

`ifndef SYNTHESIS
  // A strip takes four rows, so its last row meets no strip still being issued.
  always @(posedge clk) begin
    if (!rst && strip_done) begin
      assert (issue_left == 2'd0)
        else $error("strip of slot %0d ends while %0d blocks of slot %0d are still to issue", pred_slot, issue_left, issue_slot);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (next_valid) begin
      issue_x <= next_x;
      issue_slot <= next_slot;
      issue_buffer <= next_buffer;
      issue_strip <= next_strip;
      issue_first <= next_first;
      issue_last <= next_last;
      issue_blk_x <= next_blk_x;
      issue_blk_y <= next_blk_y;
      issue_src_buf <= next_src_buf;
    end
  end

  // SOURCE READ STAGE
  logic                 read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 read_first;
  logic                 read_last;
  logic                 read_buffer;
  logic [1:0]           read_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= next_valid && live[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= next_slot;
    read_first <= next_first && next_strip == 2'd0 && next_x == 2'd0;
    read_last <= next_last && next_strip == 2'd3 && next_x == 2'd3;
    read_buffer <= next_buffer;
    read_x <= next_x;
    src_rd_buf <= next_src_buf;
    src_rd_addr <= {next_blk_y + {2'b00, next_strip}, next_blk_x + {2'b00, next_x}};
  end

  assign src_rd_en = read_valid;

  // PREDICTION FETCH STAGE
  logic                 fetch_valid;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic                 fetch_first;
  logic                 fetch_last;
  logic                 fetch_buffer;
  logic [1:0]           fetch_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid && live[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= read_slot;
    fetch_first <= read_first;
    fetch_last <= read_last;
    fetch_buffer <= read_buffer;
    fetch_x <= read_x;
  end

  // PREDICTION BLOCK
  // Pixel (i, j) of a block is at bits 8(4j + i) in both the source word and the block.
  logic [127:0]         block;
  logic                 residual_valid;
  logic [SLOT_BITS-1:0] residual_slot;
  logic                 residual_first;
  logic                 residual_last;
  logic [127:0]         block_q;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      block[32*j +: 32] = strip[fetch_buffer][j][32*fetch_x +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= fetch_valid && live[fetch_slot];
    end
  end

  always_ff @(posedge clk) begin
    residual_slot <= fetch_slot;
    residual_first <= fetch_first;
    residual_last <= fetch_last;
    block_q <= block;
  end

  // RESIDUAL
  // The source word comes from the store's register across the floorplan, so the
  // difference is registered ahead of the row transform.
  logic                 difference_valid;
  logic [SLOT_BITS-1:0] difference_slot;
  logic                 difference_first;
  logic                 difference_last;
  logic signed [8:0]    residual [4][4];
  logic signed [8:0]    residual_q [4][4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        residual[j][i] = $signed({1'b0, src_rd_data[8*(4*j+i) +: 8]}) - $signed({1'b0, block_q[8*(4*j+i) +: 8]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= residual_valid && live[residual_slot];
    end
  end

  always_ff @(posedge clk) begin
    difference_slot <= residual_slot;
    difference_first <= residual_first;
    difference_last <= residual_last;
    residual_q <= residual;
  end

  // ROW TRANSFORM
  logic signed [10:0] row_coef [4][4];
  logic signed [10:0] row_coef_q [4][4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_coef[j][0] = 11'(residual_q[j][0]) + 11'(residual_q[j][1]) + 11'(residual_q[j][2]) + 11'(residual_q[j][3]);
      row_coef[j][1] = 11'(residual_q[j][0]) - 11'(residual_q[j][1]) + 11'(residual_q[j][2]) - 11'(residual_q[j][3]);
      row_coef[j][2] = 11'(residual_q[j][0]) + 11'(residual_q[j][1]) - 11'(residual_q[j][2]) - 11'(residual_q[j][3]);
      row_coef[j][3] = 11'(residual_q[j][0]) - 11'(residual_q[j][1]) - 11'(residual_q[j][2]) + 11'(residual_q[j][3]);
    end
  end

  // COLUMN TRANSFORM
  logic                 column_valid;
  logic [SLOT_BITS-1:0] column_slot;
  logic                 column_first;
  logic                 column_last;
  logic signed [12:0]   coef [4][4];
  logic signed [12:0]   coef_q [4][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= difference_valid && live[difference_slot];
    end
  end

  always_ff @(posedge clk) begin
    column_slot <= difference_slot;
    column_first <= difference_first;
    column_last <= difference_last;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        row_coef_q[j][i] <= row_coef[j][i];
      end
    end
  end

  // The column transform takes two butterfly stages: rows 0 and 1 and rows 2 and 3
  // first, then the halves.
  logic                 half_valid;
  logic [SLOT_BITS-1:0] half_slot;
  logic                 half_first;
  logic                 half_last;
  logic signed [11:0]   half_q [4][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= column_valid && live[column_slot];
    end
  end

  always_ff @(posedge clk) begin
    half_slot <= column_slot;
    half_first <= column_first;
    half_last <= column_last;
    for (int i = 0; i < 4; i++) begin
      half_q[0][i] <= 12'(row_coef_q[0][i]) + 12'(row_coef_q[1][i]);
      half_q[1][i] <= 12'(row_coef_q[0][i]) - 12'(row_coef_q[1][i]);
      half_q[2][i] <= 12'(row_coef_q[2][i]) + 12'(row_coef_q[3][i]);
      half_q[3][i] <= 12'(row_coef_q[2][i]) - 12'(row_coef_q[3][i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      coef[0][i] = 13'(half_q[0][i]) + 13'(half_q[2][i]);
      coef[1][i] = 13'(half_q[1][i]) + 13'(half_q[3][i]);
      coef[2][i] = 13'(half_q[0][i]) - 13'(half_q[2][i]);
      coef[3][i] = 13'(half_q[1][i]) - 13'(half_q[3][i]);
    end
  end

  // ABSOLUTE SUM
  logic                 sum_valid;
  logic [SLOT_BITS-1:0] sum_slot;
  logic                 sum_first;
  logic                 sum_last;
  logic [13:0]          partial [4];
  logic [13:0]          partial_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid && live[half_slot];
    end
  end

  always_ff @(posedge clk) begin
    sum_slot <= half_slot;
    sum_first <= half_first;
    sum_last <= half_last;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        coef_q[j][i] <= coef[j][i];
      end
    end
  end

  // MAGNITUDE
  logic                 magnitude_valid;
  logic [SLOT_BITS-1:0] magnitude_slot;
  logic                 magnitude_first;
  logic                 magnitude_last;
  logic [12:0]          magnitude_q [4][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= sum_valid && live[sum_slot];
    end
  end

  always_ff @(posedge clk) begin
    magnitude_slot <= sum_slot;
    magnitude_first <= sum_first;
    magnitude_last <= sum_last;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        magnitude_q[j][i] <= 13'(coef_q[j][i] < 0 ? -coef_q[j][i] : coef_q[j][i]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      partial[j] = 14'(magnitude_q[j][0]) + 14'(magnitude_q[j][1]) + 14'(magnitude_q[j][2]) + 14'(magnitude_q[j][3]);
    end
  end

  // TOTAL
  logic                 total_valid;
  logic [SLOT_BITS-1:0] total_slot;
  logic                 total_first;
  logic                 total_last;
  logic [15:0]          total;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= magnitude_valid && live[magnitude_slot];
    end
  end

  always_ff @(posedge clk) begin
    total_slot <= magnitude_slot;
    total_first <= magnitude_first;
    total_last <= magnitude_last;
    for (int j = 0; j < 4; j++) begin
      partial_q[j] <= partial[j];
    end
  end

  assign total = 16'(partial_q[0]) + 16'(partial_q[1]) + 16'(partial_q[2]) + 16'(partial_q[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= total_valid && live[total_slot];
    end
  end

  always_ff @(posedge clk) begin
    satd_slot <= total_slot;
    satd_first <= total_first;
    satd_last <= total_last;
    satd_value <= total >> 1;
  end

endmodule
