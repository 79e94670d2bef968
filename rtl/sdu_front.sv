// Descriptor intake, CU sequencing and candidate hand-off to the back end.
module sdu_front
  import sdu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,        // opens the clock gates in shift

  // descriptor and write-back pins
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  desc_valid,
  output logic                                  desc_ready,
  input  logic [DESC_WIDTH-1:0]                 desc_data,      // bits 63:53 are zero
  input  logic                                  nwb_valid,
  output logic                                  nwb_ready,
  input  logic [NWB_WIDTH-1:0]                  nwb_data,       // bits 63:62 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  // core settings sets
  input  logic [1:0]                            set_held,
  input  logic [1:0][TAG_WIDTH-1:0]             set_tag,
  input  logic [1:0]                            set_type,
  input  logic [1:0][LAMBDA_WIDTH-1:0]          set_lambda,
  input  logic [1:0][DIM_WIDTH-1:0]             set_width,
  input  logic [1:0][DIM_WIDTH-1:0]             set_height,
  input  logic [1:0][REFS-1:0][DIST_WIDTH-1:0]  set_dist,
  input  logic [1:0][REFS-1:0][DIST_WIDTH-1:0]  set_col,
  output logic                                  want_valid,
  output logic                                  want_set,
  output logic [TAG_WIDTH-1:0]                  want_tag,

  // source store
  input  logic [1:0]                            src_full,
  output logic                                  src_release,
  output logic                                  src_release_buf,
  input  logic                                  src_cu_done,
  input  logic                                  src_cu_buf,

  // collocated store
  input  logic [1:0]                            col_full,
  output logic                                  col_release,
  output logic                                  col_release_win,
  output logic                                  col_rd_en,
  output logic                                  col_rd_win,
  output logic [7:0]                            col_rd_addr,
  input  logic [MVF_WIDTH-1:0]                  col_rd_data,

  // candidate bus
  output logic                                  cand_valid,
  input  logic                                  cand_ready,
  output logic [TAG_WIDTH-1:0]                  cand_cu_id,
  output logic [TAG_WIDTH-1:0]                  cand_pic_tag,
  output logic [DIM_WIDTH-1:0]                  cand_x,
  output logic [DIM_WIDTH-1:0]                  cand_y,
  output logic [1:0]                            cand_size,
  output logic [2:0]                            cand_index,
  output logic                                  cand_dual,
  output logic                                  cand_quad,
  output logic                                  cand_list0,
  output logic [1:0]                            cand_ref0,
  output logic                                  cand_list1,
  output logic [1:0]                            cand_ref1,
  output logic [CAND_MV_WIDTH-1:0]              cand_mv,
  output logic [LAMBDA_WIDTH-1:0]               cand_lambda,
  output logic [DIM_WIDTH-1:0]                  cand_width,
  output logic [DIM_WIDTH-1:0]                  cand_height,
  output logic                                  cand_et_off,
  output logic                                  cand_src_buf
);

  // TEMPORAL CANDIDATE LATENCY
  //
  // Cycle n is the cycle after the n-th rising edge of clk counted from the
  // edge that transfers the descriptor (edge 0).
  //
  //   cycle  collocated path (64x64)                 predictor path, write-back pending
  //   0      intake, window read q0                  intake, write-back applied at edge 1
  //   1      window read q1                          fence open, A issued
  //   2      read q2, q0 hypothesis and factors      B issued
  //   3      read q3, q0 carry-save product          A factor, C issued
  //   4      q0 add                                  A carry-save product, D issued
  //   5      q0 clipped, q3 hypothesis and factors   A add, D entry next cycle
  //   6      q0 into cand_mv, q3 carry-save product  A clipped, D factor
  //   7      q3 add                                  D carry-save product
  //   8      q3 clipped                              D add, range of A and B registered
  //   9      q3 into cand_mv, cand_valid at edge 10  D clipped
  //   10     cand_valid                              median into cand_mv
  //   11                                             cand_valid
  //
  // A 16x16 CU presents candidate 0 in cycle 7 on the collocated path.
  // A pending close write-back adds nothing, because neighbor reads take the
  // banks ahead of the close carry.

  // DESCRIPTOR PIN REGISTER

  // The register samples the pins while it is empty and holds a taken
  // descriptor until intake, with desc_ready low.
  logic                     in_valid;
  logic [52:0]              in_data;
  logic                     intake;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      in_valid <= (desc_valid && desc_ready) || (in_valid && !intake);
      desc_ready <= !(desc_valid && desc_ready) && !(in_valid && !intake);
    end
  end

  always_ff @(posedge clk) begin
    if (!in_valid) begin
      in_data <= desc_data[52:0];
    end
  end

  logic [11:0]              in_x;
  logic [11:0]              in_y;
  logic [1:0]               in_size;
  logic                     in_ctu_first;
  logic                     in_win_first;
  logic [TAG_WIDTH-1:0]     in_tag;

  assign in_x = in_data[11:0];
  assign in_y = in_data[23:12];
  assign in_size = in_data[25:24];
  assign in_ctu_first = in_data[26];
  assign in_win_first = in_data[27];
  assign in_tag = in_data[36:29];

  // SETTINGS USE

  logic [1:0]               const_ready;
  logic [1:0]               tag_held;
  logic [1:0]               set_usable;
  logic                     in_set;
  logic                     last_set;
  logic                     load_start;
  logic [1:0][3:0]          ctus_per_row;       // low bits, for the window slot

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      tag_held[s] = set_held[s] && (set_tag[s] == in_tag);
      set_usable[s] = tag_held[s] && const_ready[s] && !(want_valid && want_set == 1'(s));
    end
  end

  assign in_set = set_usable[1];
  assign load_start = want_valid && set_held[want_set] && (set_tag[want_set] == want_tag);

  // The pull always fills the set that the latest CU did not use, so it
  // never reaches a CU in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      want_valid <= 1'b0;
      want_set <= 1'b0;
      want_tag <= '0;
    end else if (load_start) begin
      want_valid <= 1'b0;
    end else if (in_valid && !want_valid && tag_held == 2'b00) begin
      want_valid <= 1'b1;
      want_set <= !last_set;
      want_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      ctus_per_row[s] <= 4'((set_width[s] + 12'd63) >> 6);
    end
  end

  // SOURCE AND WINDOW OWNERSHIP

  logic                     cur_src;
  logic                     cur_win;
  logic [1:0]               src_in_use;
  logic [1:0]               src_guard;          // released, not yet seen empty
  logic [1:0]               win_in_use;
  logic [1:0]               win_guard;
  logic [1:0][7:0]          src_count;          // CUs handed over and not yet done
  logic                     new_src;
  logic                     new_win;
  logic                     src_ok;
  logic                     win_ok;

  assign new_src = in_ctu_first ? !cur_src : cur_src;
  assign new_win = in_win_first ? !cur_win : cur_win;
  assign src_ok = !in_ctu_first || (src_full[new_src] && !src_in_use[new_src] && !src_guard[new_src]);
  assign win_ok = !in_win_first || (col_full[new_win] && !win_in_use[new_win] && !win_guard[new_win]);

  // INTAKE

  logic                     cu_active;
  logic [11:0]              cu_x;
  logic [11:0]              cu_y;
  logic [1:0]               cu_size;
  logic                     cu_et_off;
  logic [TAG_WIDTH-1:0]     cu_tag;
  logic [7:0]               cu_fence;
  logic [TAG_WIDTH-1:0]     cu_id;
  logic                     cu_set;
  logic                     cu_b;
  logic                     cu_src;
  logic                     cu_win;
  logic [3:0]               cu_slot;
  logic [LAMBDA_WIDTH-1:0]  cu_lambda;
  logic [DIM_WIDTH-1:0]     cu_width;
  logic [DIM_WIDTH-1:0]     cu_height;
  logic [3:0]               in_slot;
  logic [1:0][3:0]          set_slot;

  assign intake = in_valid && !cu_active && (|set_usable) && src_ok && win_ok;
  // The window slot is the CTU's raster index modulo 16, formed for both sets
  // ahead of the tag compare because it feeds the first window read.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_slot[s] = 4'(in_y[9:6] * ctus_per_row[s]) + in_x[9:6];
    end
  end

  assign in_slot = set_slot[in_set];

  always_ff @(posedge clk) begin
    if (intake) begin
      cu_x <= in_x;
      cu_y <= in_y;
      cu_size <= in_size;
      cu_et_off <= in_data[28];
      cu_tag <= in_tag;
      cu_fence <= in_data[44:37];
      cu_id <= in_data[52:45];
      cu_set <= in_set;
      cu_b <= set_type[in_set];
      cu_lambda <= set_lambda[in_set];
      cu_width <= set_width[in_set];
      cu_height <= set_height[in_set];
      cu_src <= new_src;
      cu_win <= new_win;
      cu_slot <= in_slot;
    end
  end

  // WINDOW READS

  // Quadrant q reads the 16x16 block at its top-left corner, raster order.
  function automatic logic [7:0] window_address(input logic [3:0] slot, input logic [1:0] x16,
                                                input logic [1:0] y16, input logic [1:0] size,
                                                input logic [1:0] q);
    logic [1:0] bx;
    logic [1:0] by;
    bx = x16 + (q[0] ? ((size == 2'd2) ? 2'd2 : 2'd1) : 2'd0);
    by = y16 + (q[1] ? ((size == 2'd2) ? 2'd2 : 2'd1) : 2'd0);
    window_address = {slot, by, bx};
  endfunction

  logic                     col_busy;           // reads of quadrants 1 to 3
  logic [1:0]               col_q;
  logic                     win_release_pending;
  logic [1:0]               col_pipe_valid;
  logic [1:0][1:0]          col_pipe_quad;
  logic                     col_last;

  assign col_last = intake ? (in_size == 2'd0) : (col_busy && col_q == 2'd3);

  always_comb begin
    col_rd_en = intake || col_busy;
    col_rd_win = intake ? new_win : cu_win;
    col_rd_addr = intake ? window_address(in_slot, in_x[5:4], in_y[5:4], in_size, 2'd0)
                         : window_address(cu_slot, cu_x[5:4], cu_y[5:4], cu_size, col_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_busy <= 1'b0;
      col_q <= 2'd0;
      col_pipe_valid <= 2'b00;
    end else begin
      if (intake && in_size != 2'd0) begin
        col_busy <= 1'b1;
        col_q <= 2'd1;
      end else if (col_busy) begin
        col_q <= col_q + 2'd1;
        if (col_q == 2'd3) begin
          col_busy <= 1'b0;
        end
      end
      col_pipe_valid <= {col_pipe_valid[0], col_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    col_pipe_quad <= {col_pipe_quad[0], intake ? 2'd0 : col_q};
  end

  // BUFFER RELEASE

  logic                     src_free;
  logic                     src_free_buf;

  // The buffer of the previous CTU is released once its last CU is done.
  assign src_free_buf = !cur_src;
  assign src_free = src_in_use[src_free_buf] && src_count[src_free_buf] == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_src <= 1'b1;
      cur_win <= 1'b1;
      src_in_use <= 2'b00;
      src_guard <= 2'b00;
      win_in_use <= 2'b00;
      win_guard <= 2'b00;
      src_count <= '0;
      src_release <= 1'b0;
      col_release <= 1'b0;
      win_release_pending <= 1'b0;
      last_set <= 1'b1;
    end else begin
      src_release <= src_free;
      col_release <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (!src_full[b]) begin
          src_guard[b] <= 1'b0;
        end
        if (!col_full[b]) begin
          win_guard[b] <= 1'b0;
        end
        src_count[b] <= src_count[b] + ((intake && new_src == 1'(b)) ? 8'd1 : 8'd0)
                                     - ((src_cu_done && src_cu_buf == 1'(b)) ? 8'd1 : 8'd0);
      end
      if (src_free) begin
        src_in_use[src_free_buf] <= 1'b0;
        src_guard[src_free_buf] <= 1'b1;
      end
      if (intake) begin
        last_set <= in_set;
        cur_src <= new_src;
        cur_win <= new_win;
        src_in_use[new_src] <= 1'b1;
        win_in_use[new_win] <= 1'b1;
        if (in_win_first) begin
          win_release_pending <= win_in_use[!new_win];
        end
      end
      if (col_last && (intake ? (in_win_first && win_in_use[!new_win]) : win_release_pending)) begin
        col_release <= 1'b1;
        win_in_use[!col_rd_win] <= 1'b0;
        win_guard[!col_rd_win] <= 1'b1;
        win_release_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    src_release_buf <= src_free_buf;
    if (col_last) begin
      col_release_win <= !col_rd_win;
    end
  end

  // WRITE-BACK PIN REGISTERS

  logic                     nwb_in_valid;       // nwb_valid as sampled
  logic [61:0]              nwb_in_data;
  logic                     nwb_ready_last;
  logic                     nwb_taken;
  logic                     nwb_phase;          // 0 header beat next, 1 entry beat next
  logic [24:0]              wb_header;
  logic [61:0]              wb_entry;
  logic                     wb_apply;
  logic                     nbr_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      nwb_in_valid <= 1'b0;
    end else begin
      nwb_in_valid <= nwb_valid;
    end
  end

  always_ff @(posedge clk) begin
    nwb_in_data <= nwb_data[61:0];
  end

  assign nwb_taken = nwb_ready_last && nwb_in_valid;
  assign wb_apply = nwb_taken && nwb_phase;
  assign wb_entry = nwb_in_data;

  // A close holds the port until its carry is done, so the carry copies a
  // bottom row that no later write-back has touched.
  always_ff @(posedge clk) begin
    if (rst) begin
      nwb_ready <= 1'b0;
      nwb_ready_last <= 1'b0;
      nwb_phase <= 1'b0;
    end else begin
      nwb_ready <= !nbr_busy && !(wb_apply && wb_header[24]);
      nwb_ready_last <= nwb_ready;
      if (nwb_taken) begin
        nwb_phase <= !nwb_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nwb_taken && !nwb_phase) begin
      wb_header <= nwb_in_data[24:0];
    end
  end

  // NEIGHBOR READ

  logic                     rd_req;
  logic                     rd_ack;
  logic                     nbr_valid;
  logic [2:0]               nbr_index;
  logic [61:0]              nbr_entry;
  logic [5:0][61:0]         neighbor;           // F, G, C, A, B, D
  logic [2:0]               neighbor_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
    end else if (intake) begin
      rd_req <= 1'b1;
    end else if (rd_ack) begin
      rd_req <= 1'b0;
    end
  end

  sdu_nbr_store u_nbr_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wb_apply(wb_apply),
    .wb_header(wb_header),
    .wb_entry(wb_entry),
    .busy(nbr_busy),
    .rd_req(rd_req),
    .rd_fence(cu_fence),
    .rd_x8(cu_x[11:3]),
    .rd_y8(cu_y[11:3]),
    .rd_size(cu_size),
    .rd_width8(cu_width[11:3]),
    .rd_height8(cu_height[11:3]),
    .rd_ack(rd_ack),
    .nbr_valid(nbr_valid),
    .nbr_index(nbr_index),
    .nbr_entry(nbr_entry)
  );

  always_ff @(posedge clk) begin
    if (nbr_valid) begin
      case (nbr_index)
        3'd0: neighbor[3] <= nbr_entry;
        3'd1: neighbor[4] <= nbr_entry;
        3'd2: neighbor[2] <= nbr_entry;
        3'd3: neighbor[5] <= nbr_entry;
        3'd4: neighbor[0] <= nbr_entry;
        default: neighbor[1] <= nbr_entry;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      neighbor_count <= 3'd0;
    end else if (intake) begin
      neighbor_count <= 3'd0;
    end else if (nbr_valid) begin
      neighbor_count <= neighbor_count + 3'd1;
    end
  end

  // TEMPORAL AND SPATIAL FORMERS

  logic                     col_res_valid;
  logic [1:0]               col_res_quad;
  logic                     col_res_intra;
  logic [63:0]              col_res_mv;
  logic                     med_valid;
  logic [63:0]              med_mv;
  logic                     sym_valid;
  logic [13:0]              sym_x;
  logic [13:0]              sym_y;
  logic                     sym_res_valid;
  logic [31:0]              sym_res_mv;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [MVF_WIDTH-1:0]     col_entry;          // bits 63:62 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  assign col_entry = col_rd_data;

  sdu_temporal u_temporal (
    .clk(clk),
    .rst(rst),
    .load_start(load_start),
    .load_set(want_set),
    .set_dist(set_dist),
    .set_col(set_col),
    .const_ready(const_ready),
    .cu_set(cu_set),
    .cu_b(cu_b),
    .col_valid(col_pipe_valid[1]),
    .col_quad(col_pipe_quad[1]),
    .col_entry(col_entry[61:0]),
    .col_res_valid(col_res_valid),
    .col_res_quad(col_res_quad),
    .col_res_intra(col_res_intra),
    .col_res_mv(col_res_mv),
    .nbr_valid(nbr_valid && !nbr_index[2]),
    .nbr_index(nbr_index[1:0]),
    .nbr_entry(nbr_entry),
    .med_valid(med_valid),
    .med_mv(med_mv),
    .sym_valid(sym_valid),
    .sym_x(sym_x),
    .sym_y(sym_y),
    .sym_res_valid(sym_res_valid),
    .sym_res_mv(sym_res_mv)
  );

  logic [3:0]               search_dual;
  logic [3:0]               search_list0;
  logic [3:0][1:0]          search_ref0;
  logic [3:0]               search_list1;
  logic [3:0][1:0]          search_ref1;
  logic [3:0][63:0]         search_mv;
  logic [13:0]              search_sym_x;
  logic [13:0]              search_sym_y;
  logic [3:0]               spatial_dual;
  logic [3:0]               spatial_list0;
  logic [3:0][1:0]          spatial_ref0;
  logic [3:0]               spatial_list1;
  logic [3:0][1:0]          spatial_ref1;
  logic [3:0][63:0]         spatial_mv;
  logic                     spatial_ready;      // all six neighbors searched

  sdu_spatial u_spatial (
    .cu_b(cu_b),
    .entry(neighbor),
    .cand_dual(search_dual),
    .cand_list0(search_list0),
    .cand_ref0(search_ref0),
    .cand_list1(search_list1),
    .cand_ref1(search_ref1),
    .cand_mv(search_mv),
    .sym_x(search_sym_x),
    .sym_y(search_sym_y)
  );

  // The search result is registered, so the candidate register and the
  // symmetric scaling start from flops.
  always_ff @(posedge clk) begin
    spatial_dual <= search_dual;
    spatial_list0 <= search_list0;
    spatial_ref0 <= search_ref0;
    spatial_list1 <= search_list1;
    spatial_ref1 <= search_ref1;
    spatial_mv <= search_mv;
    sym_x <= search_sym_x;
    sym_y <= search_sym_y;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spatial_ready <= 1'b0;
    end else begin
      spatial_ready <= !intake && neighbor_count == 3'd6;
    end
  end

  // CANDIDATE SEQUENCE

  logic                     results_done;       // every quadrant of candidate 0 scaled
  logic [3:0]               quad_intra;
  logic                     median_seen;
  logic                     sym_issued;
  logic                     sym_done;
  logic [2:0]               next_index;
  logic                     last_quad;
  logic                     temporal_direct;
  logic                     temporal_median;
  logic                     out_free;
  logic                     spatial_load;
  logic [1:0]               spatial_k;

  assign last_quad = (cu_size == 2'd0) || (col_res_quad == 2'd3);
  assign temporal_direct = next_index == 3'd0 && col_res_valid && last_quad && !col_res_intra && quad_intra == 4'd0;
  assign temporal_median = next_index == 3'd0 && results_done && quad_intra != 4'd0 && (med_valid || median_seen);
  assign out_free = !cand_valid || cand_ready;
  assign spatial_k = 2'(next_index - 3'd1);
  assign spatial_load = cu_active && next_index != 3'd0 && next_index <= 3'd4 && out_free
                     && spatial_ready && !(cu_b && next_index == 3'd3 && !sym_done);
  assign sym_valid = cu_active && cu_b && spatial_ready && !sym_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_active <= 1'b0;
      cand_valid <= 1'b0;
      next_index <= 3'd0;
      results_done <= 1'b0;
      quad_intra <= 4'd0;
      median_seen <= 1'b0;
      sym_issued <= 1'b0;
      sym_done <= 1'b0;
    end else begin
      if (intake) begin
        cu_active <= 1'b1;
        next_index <= 3'd0;
        results_done <= 1'b0;
        quad_intra <= 4'd0;
        median_seen <= 1'b0;
        sym_issued <= 1'b0;
        sym_done <= 1'b0;
      end else begin
        if (col_res_valid) begin
          quad_intra[col_res_quad] <= col_res_intra;
          if (last_quad) begin
            results_done <= 1'b1;
          end
        end
        if (med_valid) begin
          median_seen <= 1'b1;
        end
        if (sym_valid) begin
          sym_issued <= 1'b1;
        end
        if (sym_res_valid) begin
          sym_done <= 1'b1;
        end
        if (temporal_direct || temporal_median) begin
          cand_valid <= 1'b1;
          next_index <= 3'd1;
        end else if (spatial_load) begin
          cand_valid <= 1'b1;
          next_index <= next_index + 3'd1;
        end else if (cand_valid && cand_ready) begin
          cand_valid <= 1'b0;
          if (cand_index == 3'd4) begin
            cu_active <= 1'b0;
          end
        end
      end
    end
  end

  // Candidate 0 is built in the output register, which is free from intake
  // until it is presented.
  always_ff @(posedge clk) begin
    if (intake) begin
      cand_index <= 3'd0;
      cand_dual <= set_type[in_set];
      cand_quad <= (in_size != 2'd0);
      cand_list0 <= 1'b0;
      cand_ref0 <= 2'd0;
      cand_list1 <= set_type[in_set];
      cand_ref1 <= 2'd0;
    end else if (spatial_load) begin
      cand_index <= next_index;
      cand_dual <= spatial_dual[spatial_k];
      cand_quad <= 1'b0;
      cand_list0 <= spatial_list0[spatial_k];
      cand_ref0 <= spatial_ref0[spatial_k];
      cand_list1 <= spatial_list1[spatial_k];
      cand_ref1 <= spatial_ref1[spatial_k];
    end
    if (spatial_load) begin
      cand_mv[63:0] <= spatial_mv[spatial_k];
      if (cu_b && next_index == 3'd3) begin
        cand_mv[63:32] <= sym_res_mv;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (next_index == 3'd0 && col_res_valid && !col_res_intra && col_res_quad == 2'(q)) begin
          cand_mv[64 * q +: 64] <= col_res_mv;
        end
        if (temporal_median && quad_intra[q]) begin
          cand_mv[64 * q +: 64] <= med_mv;
        end
      end
    end
  end

  // CU CONTEXT

  assign cand_cu_id = cu_id;
  assign cand_pic_tag = cu_tag;
  assign cand_x = cu_x;
  assign cand_y = cu_y;
  assign cand_size = cu_size;
  assign cand_lambda = cu_lambda;
  assign cand_width = cu_width;
  assign cand_height = cu_height;
  assign cand_et_off = cu_et_off;
  assign cand_src_buf = cu_src;

endmodule
