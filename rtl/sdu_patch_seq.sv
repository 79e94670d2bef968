// Patch sequencer: reference requests, response channels, patch buffers and their reader.
module sdu_patch_seq #(
  parameter int SLOTS     = 8,
  parameter int SLOT_BITS = 3,
  parameter int DEPTH     = 4                  // outstanding requests a channel
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [SLOTS-1:0]         cancel,

  // candidate taken from the candidate bus
  input  logic                     start,
  input  logic [SLOT_BITS-1:0]     start_slot,
  input  logic [11:0]              cand_x,
  input  logic [11:0]              cand_y,
  input  logic [1:0]               cand_size,
  input  logic                     cand_dual,
  input  logic                     cand_quad,
  input  logic                     cand_list0,
  input  logic [1:0]               cand_ref0,
  input  logic                     cand_list1,
  input  logic [1:0]               cand_ref1,
  input  logic [255:0]             cand_mv,
  input  logic [11:0]              cand_width,
  input  logic [11:0]              cand_height,
  input  logic                     cand_src_buf,
  output logic                     active,

  // reference ports
  output logic                     ref_req_valid,
  input  logic                     ref_req_ready,
  output logic [63:0]              ref_req_data,
  input  logic                     ref_rsp0_valid,
  output logic                     ref_rsp0_ready,
  input  logic [255:0]             ref_rsp0_data,
  input  logic                     ref_rsp1_valid,
  output logic                     ref_rsp1_ready,
  input  logic [255:0]             ref_rsp1_data,

  // rows and step tokens to the interpolator
  output logic                     main_load,     // clock enables of the row windows
  output logic                     main_switch,
  output logic                     pre_load,
  output logic [367:0]             main_row,
  output logic [367:0]             pre_row,
  output logic                     tok_valid,
  output logic [SLOT_BITS-1:0]     tok_slot,
  output logic [3:0]               tok_row,
  output logic                     tok_phase,
  output logic                     tok_dual,
  output logic [7:0]               tok_frac,
  output logic                     tok_first,
  output logic                     tok_last,
  output logic [3:0]               tok_blk_x,
  output logic [3:0]               tok_blk_y,
  output logic                     tok_src_buf,

  output logic [SLOTS-1:0]         slot_used,
  output logic                     tag_error,
  output logic [3:0]               buf_read,
  output logic [4*SLOT_BITS-1:0]   buf_slot
);

  localparam int TILES = 4;                         // tile queue entries
  localparam int TILE_BITS = SLOT_BITS + 1 + 8 + 8 + 8 + 1 + 1 + 4 + 4 + 1;

  // SEQUENCER STATE
  logic                 seq_active;
  logic [SLOT_BITS-1:0] seq_slot;
  logic [11:0]          seq_x;
  logic [11:0]          seq_y;
  logic [1:0]           seq_size;
  logic                 seq_dual;
  logic                 seq_quad;
  logic                 seq_list0;
  logic [1:0]           seq_ref0;
  logic                 seq_list1;
  logic [1:0]           seq_ref1;
  logic [255:0]         seq_mv;
  logic [12:0]          seq_limit_x;   // width - 1
  logic [12:0]          seq_limit_y;
  logic [12:0]          seq_bound_x;   // width + 3
  logic [12:0]          seq_bound_y;
  logic                 seq_src_buf;
  logic [1:0]           tile_x;
  logic [1:0]           tile_y;
  logic                 hyp;
  logic [63:0]          seq_vector;    // vector set of the current tile
  logic [7:0]           saved_tag;
  logic [7:0]           next_tag [2];

  // REQUEST
  // Requests are formed from the sequencer registers only, so that the candidate bus and
  // its handshake reach nothing but those registers. A candidate's first request is
  // issued one cycle after the edge that takes it.
  logic                 seq_live;

  assign seq_live = seq_active && !cancel[seq_slot];

  logic [1:0]         side_last;
  logic [1:0]         next_tile_x;
  logic [1:0]         next_tile_y;
  logic [1:0]         quadrant;
  logic [15:0]        mv_x;
  logic [15:0]        mv_y;
  logic [12:0]        pos_x;
  logic [12:0]        pos_y;
  logic [12:0]        origin_x;
  logic [12:0]        origin_y;
  logic [12:0]        clip_x;
  logic [12:0]        clip_y;
  logic               tile_first;
  logic               tile_last;
  logic               issue;
  logic               tile_push;
  logic [2:0]         channel_count [2];
  logic [2:0]         tile_count;

  assign side_last = seq_size == 2'd0 ? 2'd0 : seq_size == 2'd1 ? 2'd1 : 2'd3;
  assign mv_x = hyp ? seq_vector[47:32] : seq_vector[15:0];
  assign mv_y = hyp ? seq_vector[63:48] : seq_vector[31:16];

  // origin clamped to [-22, size - 1]; the cache pads by replication
  // The two bounds are tested on their own adders, beside the origin's.
  logic signed [14:0] step_x;
  logic signed [14:0] step_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [14:0] low_x;           // sign bit only
  logic signed [14:0] low_y;
  logic signed [14:0] high_x;
  logic signed [14:0] high_y;
  /* verilator lint_on UNUSEDSIGNAL */

  assign step_x = 15'($signed(mv_x) >>> 2);
  assign step_y = 15'($signed(mv_y) >>> 2);
  assign origin_x = 13'($signed({2'b00, pos_x}) + step_x - 15'sd3);
  assign origin_y = 13'($signed({2'b00, pos_y}) + step_y - 15'sd3);
  assign low_x = $signed({2'b00, pos_x}) + step_x + 15'sd19;
  assign low_y = $signed({2'b00, pos_y}) + step_y + 15'sd19;
  assign high_x = $signed({2'b00, pos_x}) + step_x - $signed({2'b00, seq_bound_x});
  assign high_y = $signed({2'b00, pos_y}) + step_y - $signed({2'b00, seq_bound_y});
  assign clip_x = low_x[14] ? -13'sd22 : !high_x[14] ? seq_limit_x : origin_x;
  assign clip_y = low_y[14] ? -13'sd22 : !high_y[14] ? seq_limit_y : origin_y;

  // next tile and its vector set, one quadrant each for a temporal 32x32 or 64x64 CU
  assign next_tile_x = tile_x == side_last ? 2'd0 : tile_x + 2'd1;
  assign next_tile_y = tile_x == side_last ? tile_y + 2'd1 : tile_y;
  assign quadrant = !seq_quad ? 2'd0 : seq_size == 2'd1 ? {next_tile_y[0], next_tile_x[0]}
                                                         : {next_tile_y[1], next_tile_x[1]};

  // The tile position and the picture bounds are held in registers, so that the request
  // takes a single adder row ahead of the clip.
  always_ff @(posedge clk) begin
    if (start) begin
      seq_vector <= cand_mv[63:0];
      pos_x <= {1'b0, cand_x};
      pos_y <= {1'b0, cand_y};
    end else if (tile_push) begin
      seq_vector <= seq_mv[64*quadrant +: 64];
      pos_x <= {1'b0, seq_x} + {7'd0, next_tile_x, 4'd0};
      pos_y <= {1'b0, seq_y} + {7'd0, next_tile_y, 4'd0};
    end
  end

  assign tile_first = tile_x == 2'd0 && tile_y == 2'd0;
  assign tile_last = tile_x == side_last && tile_y == side_last;

  assign issue = seq_live && !ref_req_valid
                 && channel_count[hyp] < 3'(DEPTH)
                 && (hyp || tile_count < 3'(TILES));
  assign tile_push = issue && (hyp || !seq_dual);
  assign active = seq_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      hyp <= 1'b0;
      tile_x <= 2'd0;
      tile_y <= 2'd0;
      next_tag[0] <= 8'd0;
      next_tag[1] <= 8'd0;
    end else begin
      if (start) begin
        seq_active <= 1'b1;
        hyp <= 1'b0;
        tile_x <= 2'd0;
        tile_y <= 2'd0;
      end else if (seq_active && cancel[seq_slot]) begin
        seq_active <= 1'b0;
      end
      if (issue) begin
        next_tag[hyp] <= next_tag[hyp] + 8'd1;
        if (!tile_push) begin
          hyp <= 1'b1;
        end else begin
          hyp <= 1'b0;
          if (tile_last) begin
            seq_active <= 1'b0;
          end
          tile_x <= next_tile_x;
          tile_y <= next_tile_y;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seq_slot <= start_slot;
      seq_x <= cand_x;
      seq_y <= cand_y;
      seq_size <= cand_size;
      seq_dual <= cand_dual;
      seq_quad <= cand_quad;
      seq_list0 <= cand_list0;
      seq_ref0 <= cand_ref0;
      seq_list1 <= cand_list1;
      seq_ref1 <= cand_ref1;
      seq_mv <= cand_mv;
      seq_limit_x <= {1'b0, cand_width} - 13'd1;
      seq_limit_y <= {1'b0, cand_height} - 13'd1;
      seq_bound_x <= {1'b0, cand_width} + 13'd3;
      seq_bound_y <= {1'b0, cand_height} + 13'd3;
      seq_src_buf <= cand_src_buf;
    end
    if (issue && !hyp) begin
      saved_tag <= next_tag[0];
    end
  end

  // REQUEST REGISTER
  // Loaded only when empty, so ref_req_ready reaches nothing but the valid flop.
  logic [SLOT_BITS-1:0] request_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_req_valid <= 1'b0;
    end else if (issue) begin
      ref_req_valid <= 1'b1;
    end else if (ref_req_ready) begin
      ref_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ref_req_data <= {26'd0, next_tag[hyp], hyp, hyp ? seq_list1 : seq_list0,
                       hyp ? seq_ref1 : seq_ref0, clip_y, clip_x};
      request_slot <= seq_slot;
    end
  end

  // TILE QUEUE
  logic [TILE_BITS-1:0] tile_entry [TILES];
  logic [TILES-1:0]     tile_valid;
  logic [1:0]           tile_write;
  logic [1:0]           tile_read;
  logic                 tile_pop;
  logic [TILE_BITS-1:0] tile_new;
  logic [TILE_BITS-1:0] tile_head;

  assign tile_new = {seq_slot, seq_dual,
                     seq_vector[49:48], seq_vector[33:32], seq_vector[17:16], seq_vector[1:0],
                     seq_dual ? saved_tag : next_tag[0], next_tag[1],
                     tile_first, tile_last,
                     seq_x[5:2] + {tile_x, 2'b00}, seq_y[5:2] + {tile_y, 2'b00},
                     seq_src_buf};
  assign tile_head = tile_entry[tile_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_write <= 2'd0;
      tile_read <= 2'd0;
      tile_count <= 3'd0;
    end else begin
      if (tile_push) begin
        tile_write <= tile_write + 2'd1;
      end
      if (tile_pop) begin
        tile_read <= tile_read + 2'd1;
      end
      tile_count <= tile_count + 3'(tile_push) - 3'(tile_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (tile_push && tile_write == 2'(t)) begin
          tile_valid[t] <= 1'b1;
        end else if (tile_pop && tile_read == 2'(t)) begin
          tile_valid[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_push) begin
      tile_entry[tile_write] <= tile_new;
    end
  end

  // RESPONSE CHANNELS
  logic                   gclk_hyp1;
  logic                   channel_idle [2];
  logic                   write        [2];
  logic                   write_buf    [2];
  logic [5:0]             write_addr   [2];
  logic [183:0]           write_data   [2];
  logic [1:0]             read_out     [2];
  logic [1:0]             buf_full     [2];
  logic [15:0]            buf_tag      [2];
  logic [2*SLOT_BITS-1:0] buf_owner    [2];
  logic [SLOTS-1:0]       channel_used [2];
  logic                   channel_error[2];

  // The hypothesis 1 path stops only while nothing is outstanding, held or buffered.
  sdu_clock_gate u_gate_hyp1 (
    .clk(clk),
    .en(rst || !channel_idle[1]),
    .test_en(scan_en),
    .gclk(gclk_hyp1)
  );

  sdu_back_channel #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS), .DEPTH(DEPTH)) u_channel0 (
    .clk(clk),
    .data_clk(clk),
    .rst(rst),
    .cancel(cancel),
    .push(issue && !hyp),
    .push_slot(seq_slot),
    .count(channel_count[0]),
    .rsp_valid(ref_rsp0_valid),
    .rsp_ready(ref_rsp0_ready),
    .rsp_data(ref_rsp0_data),
    .write(write[0]),
    .write_buf(write_buf[0]),
    .write_addr(write_addr[0]),
    .write_data(write_data[0]),
    .read_out(read_out[0]),
    .buf_full(buf_full[0]),
    .buf_tag(buf_tag[0]),
    .buf_slot(buf_owner[0]),
    .slot_used(channel_used[0]),
    .idle(channel_idle[0]),
    .tag_error(channel_error[0])
  );

  sdu_back_channel #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS), .DEPTH(DEPTH)) u_channel1 (
    .clk(clk),
    .data_clk(gclk_hyp1),
    .rst(rst),
    .cancel(cancel),
    .push(issue && hyp),
    .push_slot(seq_slot),
    .count(channel_count[1]),
    .rsp_valid(ref_rsp1_valid),
    .rsp_ready(ref_rsp1_ready),
    .rsp_data(ref_rsp1_data),
    .write(write[1]),
    .write_buf(write_buf[1]),
    .write_addr(write_addr[1]),
    .write_data(write_data[1]),
    .read_out(read_out[1]),
    .buf_full(buf_full[1]),
    .buf_tag(buf_tag[1]),
    .buf_slot(buf_owner[1]),
    .slot_used(channel_used[1]),
    .idle(channel_idle[1]),
    .tag_error(channel_error[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= channel_error[0] || channel_error[1];
    end
  end

  // READER
  // The early stage reads rows 0 to 6 of the next tile into the early windows while the
  // current stage reads rows 7 to 22 of its own tile, each from its own buffers.
  logic                 early_valid;
  logic [TILE_BITS-1:0] early_tile;
  logic                 early_found;
  logic                 early_buf0;
  logic                 early_buf1;
  logic [2:0]           early_row;

  logic                 cur_valid;
  logic [TILE_BITS-1:0] cur_tile;
  logic                 cur_buf0;
  logic                 cur_buf1;
  logic [4:0]           cur_row;
  logic                 cur_phase;
  logic                 cur_first;

  // tile fields
  logic [SLOT_BITS-1:0] early_slot;
  logic                 early_dual;
  logic [7:0]           early_tag0;
  logic [7:0]           early_tag1;
  logic [SLOT_BITS-1:0] cur_slot;
  logic                 cur_dual;

  assign early_slot = early_tile[TILE_BITS-1 -: SLOT_BITS];
  assign early_dual = early_tile[TILE_BITS-SLOT_BITS-1];
  assign early_tag0 = early_tile[TILE_BITS-SLOT_BITS-10 -: 8];
  assign early_tag1 = early_tile[TILE_BITS-SLOT_BITS-18 -: 8];
  assign cur_slot = cur_tile[TILE_BITS-1 -: SLOT_BITS];
  assign cur_dual = cur_tile[TILE_BITS-SLOT_BITS-1];

  logic [1:0] match0;
  logic [1:0] match1;
  logic       found;
  logic       found_buf0;
  logic       found_buf1;
  logic       early_live;
  logic       early_read;
  logic       early_ready;
  logic       early_free;
  logic       cur_live;
  logic       main_read;
  logic       cur_end;
  logic       cur_free;
  logic       move;

  for (genvar b = 0; b < 2; b++) begin : g_match
    assign match0[b] = buf_full[0][b] && buf_tag[0][8*b +: 8] == early_tag0;
    assign match1[b] = buf_full[1][b] && buf_tag[1][8*b +: 8] == early_tag1;
  end

  assign found = early_found || ((|match0) && (!early_dual || (|match1)));
  assign found_buf0 = early_found ? early_buf0 : match0[1];
  assign found_buf1 = early_found ? early_buf1 : match1[1];

  assign early_live = early_valid && !cancel[early_slot];
  assign early_read = early_live && found && early_row != 3'd7;
  assign early_ready = early_live && (early_row == 3'd7 || (early_read && early_row == 3'd6));

  assign cur_live = cur_valid && !cancel[cur_slot];
  assign main_read = cur_live && (!cur_dual || !cur_phase);
  assign cur_end = cur_live && cur_row == 5'd22 && (!cur_dual || cur_phase);
  assign cur_free = !cur_valid || cancel[cur_slot] || cur_end;
  assign move = cur_free && early_ready;
  assign early_free = !early_valid || cancel[early_slot] || move;
  assign tile_pop = early_free && tile_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= 1'b0;
    end else if (tile_pop) begin
      early_valid <= 1'b1;
    end else if (early_free) begin
      early_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_pop) begin
      early_tile <= tile_head;
      early_found <= 1'b0;
      early_row <= 3'd0;
    end else if (early_read) begin
      early_found <= 1'b1;
      early_buf0 <= found_buf0;
      early_buf1 <= found_buf1;
      early_row <= early_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (move) begin
      cur_valid <= 1'b1;
    end else if (cur_free) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      cur_tile <= early_tile;
      cur_buf0 <= early_found ? early_buf0 : found_buf0;
      cur_buf1 <= early_found ? early_buf1 : found_buf1;
      cur_row <= 5'd7;
      cur_phase <= 1'b0;
      cur_first <= 1'b1;
    end else if (cur_live) begin
      cur_first <= 1'b0;
      if (cur_dual && !cur_phase) begin
        cur_phase <= 1'b1;
      end else begin
        cur_phase <= 1'b0;
        cur_row <= cur_row + 5'd1;
      end
    end
  end

  // buffer is free once its row 22 has been read
  assign read_out[0] = {main_read && cur_row == 5'd22 && cur_buf0, main_read && cur_row == 5'd22 && !cur_buf0};
  assign read_out[1] = {main_read && cur_dual && cur_row == 5'd22 && cur_buf1,
                        main_read && cur_dual && cur_row == 5'd22 && !cur_buf1};

  // PATCH BUFFERS
  logic [3:0]   buffer_read;
  logic [3:0]   buffer_write;
  logic [5:0]   buffer_addr [4];
  logic [255:0] buffer_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_buffer_control
    localparam int CHANNEL = b / 2;
    localparam bit INDEX = 1'(b % 2);
    logic main_hit;
    logic early_hit;

    if (CHANNEL == 0) begin : g_hyp0
      assign main_hit = main_read && cur_buf0 == INDEX;
      assign early_hit = early_read && found_buf0 == INDEX;
    end else begin : g_hyp1
      assign main_hit = main_read && cur_dual && cur_buf1 == INDEX;
      assign early_hit = early_read && early_dual && found_buf1 == INDEX;
    end

    assign buffer_read[b] = main_hit || early_hit;
    assign buffer_write[b] = write[CHANNEL] && write_buf[CHANNEL] == INDEX;
    assign buffer_addr[b] = buffer_write[b] ? write_addr[CHANNEL] : main_hit ? {1'b0, cur_row} : {3'b000, early_row};
    assign buf_read[b] = buffer_read[b];
    assign buf_slot[b*SLOT_BITS +: SLOT_BITS] = buf_owner[CHANNEL][INDEX*SLOT_BITS +: SLOT_BITS];
  end

  sdu_sram_64x256 u_patch_buf00 (
    .clk(clk),
    .ce(buffer_read[0] || buffer_write[0]),
    .we(buffer_write[0]),
    .addr(buffer_addr[0]),
    .wdata({72'd0, write_data[0]}),
    .rdata(buffer_data[0])
  );

  sdu_sram_64x256 u_patch_buf01 (
    .clk(clk),
    .ce(buffer_read[1] || buffer_write[1]),
    .we(buffer_write[1]),
    .addr(buffer_addr[1]),
    .wdata({72'd0, write_data[0]}),
    .rdata(buffer_data[1])
  );

  sdu_sram_64x256 u_patch_buf10 (
    .clk(gclk_hyp1),
    .ce(buffer_read[2] || buffer_write[2]),
    .we(buffer_write[2]),
    .addr(buffer_addr[2]),
    .wdata({72'd0, write_data[1]}),
    .rdata(buffer_data[2])
  );

  sdu_sram_64x256 u_patch_buf11 (
    .clk(gclk_hyp1),
    .ce(buffer_read[3] || buffer_write[3]),
    .we(buffer_write[3]),
    .addr(buffer_addr[3]),
    .wdata({72'd0, write_data[1]}),
    .rdata(buffer_data[3])
  );

  // ROW SELECT
  // A one-hypothesis tile feeds both groups from its hypothesis 0 buffer. The window loads
  // leave the cancel out, because they open clock gates. A step whose read was cancelled
  // loads an unread row that no valid token ever uses.
  logic       main_sel0;
  logic [1:0] main_sel1;
  logic       early_sel0;
  logic [1:0] early_sel1;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_load <= 1'b0;
      main_switch <= 1'b0;
      pre_load <= 1'b0;
    end else begin
      main_load <= cur_valid && (!cur_dual || !cur_phase);
      main_switch <= cur_valid && cur_first;
      pre_load <= early_valid && found && early_row != 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    main_sel0 <= cur_buf0;
    main_sel1 <= cur_dual ? {1'b1, cur_buf1} : {1'b0, cur_buf0};
    early_sel0 <= found_buf0;
    early_sel1 <= early_dual ? {1'b1, found_buf1} : {1'b0, found_buf0};
  end

  assign main_row[183:0] = buffer_data[{1'b0, main_sel0}][183:0];
  assign main_row[367:184] = buffer_data[main_sel1][183:0];
  assign pre_row[183:0] = buffer_data[{1'b0, early_sel0}][183:0];
  assign pre_row[367:184] = buffer_data[early_sel1][183:0];

  // STEP TOKEN
  // Rows 7 to 22 give output rows 0 to 15. A two-hypothesis row takes two steps, left
  // and right half.
  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= cur_live;
    end
  end

  always_ff @(posedge clk) begin
    tok_slot <= cur_slot;
    tok_row <= 4'(cur_row - 5'd7);
    tok_phase <= cur_dual && cur_phase;
    tok_dual <= cur_dual;
    tok_frac <= cur_tile[TILE_BITS-SLOT_BITS-2 -: 8];
    {tok_first, tok_last, tok_blk_x, tok_blk_y, tok_src_buf} <= cur_tile[10:0];
  end

  // SLOT REFERENCES
  always_comb begin
    slot_used = channel_used[0] | channel_used[1];
    if (seq_active) begin
      slot_used[seq_slot] = 1'b1;
    end
    if (ref_req_valid) begin
      slot_used[request_slot] = 1'b1;
    end
    for (int t = 0; t < TILES; t++) begin
      if (tile_valid[t]) begin
        slot_used[tile_entry[t][TILE_BITS-1 -: SLOT_BITS]] = 1'b1;
      end
    end
    if (early_valid) begin
      slot_used[early_slot] = 1'b1;
    end
    if (cur_valid) begin
      slot_used[cur_slot] = 1'b1;
    end
  end

endmodule
