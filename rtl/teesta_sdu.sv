// AVS2 skip/direct candidate and decision unit, top level.
module teesta_sdu
  import sdu_pkg::*;
(
  // clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  // CU descriptor
  input  logic                       desc_valid,
  output logic                       desc_ready,
  input  logic [DESC_WIDTH-1:0]      desc_data,

  // decision
  output logic                       dec_valid,
  input  logic                       dec_ready,
  output logic [DEC_WIDTH-1:0]       dec_data,

  // neighbor write-back
  input  logic                       nwb_valid,
  output logic                       nwb_ready,
  input  logic [NWB_WIDTH-1:0]       nwb_data,

  // source pixels
  input  logic                       src_valid,
  output logic                       src_ready,
  input  logic [SRC_WIDTH-1:0]       src_data,

  // collocated motion field
  input  logic                       mvf_valid,
  output logic                       mvf_ready,
  input  logic [MVF_WIDTH-1:0]       mvf_data,

  // reference request
  output logic                       ref_req_valid,
  input  logic                       ref_req_ready,
  output logic [REQ_WIDTH-1:0]       ref_req_data,

  // reference responses
  input  logic                       ref_rsp0_valid,
  output logic                       ref_rsp0_ready,
  input  logic [RSP_WIDTH-1:0]       ref_rsp0_data,
  input  logic                       ref_rsp1_valid,
  output logic                       ref_rsp1_ready,
  input  logic [RSP_WIDTH-1:0]       ref_rsp1_data,

  // register ring
  input  logic                       ring_in_valid,
  input  logic [RING_WIDTH-1:0]      ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_WIDTH-1:0]      ring_out_data,

  // scan
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 scan_in,     // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                 scan_out
);

  assign scan_out = '0;

  // RESET SYNCHRONIZERS

  logic rst;
  logic ring_rst;

  sdu_reset_sync u_core_rst (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  sdu_reset_sync u_ring_rst (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  // RING NODE AND SETTINGS

  logic                  pull_req;
  logic [TAG_WIDTH-1:0]  pull_tag;
  logic [TAG_WIDTH-1:0]  applied_tag;
  logic                  applied_valid;
  logic                  pull_ack;
  logic                  pull_match;
  settings_t             pull_answer;

  sdu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .pull_req(pull_req),
    .pull_tag(pull_tag),
    .applied_tag(applied_tag),
    .applied_valid(applied_valid),
    .pull_ack(pull_ack),
    .pull_match(pull_match),
    .pull_answer(pull_answer)
  );

  logic                                  want_valid;
  logic                                  want_set;
  logic [TAG_WIDTH-1:0]                  want_tag;
  logic [1:0]                            set_held;
  logic [1:0][TAG_WIDTH-1:0]             set_tag;
  logic [1:0]                            set_type;
  logic [1:0][LAMBDA_WIDTH-1:0]          set_lambda;
  logic [1:0][DIM_WIDTH-1:0]             set_width;
  logic [1:0][DIM_WIDTH-1:0]             set_height;
  logic [1:0][REFS-1:0][DIST_WIDTH-1:0]  set_dist;
  logic [1:0][REFS-1:0][DIST_WIDTH-1:0]  set_col;

  sdu_settings u_settings (
    .clk(clk),
    .rst(rst),
    .want_valid(want_valid),
    .want_set(want_set),
    .want_tag(want_tag),
    .set_held(set_held),
    .set_tag(set_tag),
    .set_type(set_type),
    .set_lambda(set_lambda),
    .set_width(set_width),
    .set_height(set_height),
    .set_dist(set_dist),
    .set_col(set_col),
    .pull_req(pull_req),
    .pull_tag(pull_tag),
    .applied_tag(applied_tag),
    .applied_valid(applied_valid),
    .pull_ack(pull_ack),
    .pull_match(pull_match),
    .pull_answer(pull_answer)
  );

  // SOURCE STORE

  logic [1:0]           src_full;
  logic                 src_release;
  logic                 src_release_buf;
  logic                 src_rd_en;
  logic                 src_rd_buf;
  logic [7:0]           src_rd_addr;
  logic [SRC_WIDTH-1:0] src_rd_data;

  sdu_src_store u_src_store (
    .clk(clk),
    .rst(rst),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .src_full(src_full),
    .src_release(src_release),
    .src_release_buf(src_release_buf),
    .src_rd_en(src_rd_en),
    .src_rd_buf(src_rd_buf),
    .src_rd_addr(src_rd_addr),
    .src_rd_data(src_rd_data)
  );

  // COLLOCATED STORE

  logic [1:0]           col_full;
  logic                 col_release;
  logic                 col_release_win;
  logic                 col_rd_en;
  logic                 col_rd_win;
  logic [7:0]           col_rd_addr;
  logic [MVF_WIDTH-1:0] col_rd_data;

  sdu_col_store u_col_store (
    .clk(clk),
    .rst(rst),
    .mvf_valid(mvf_valid),
    .mvf_ready(mvf_ready),
    .mvf_data(mvf_data),
    .col_full(col_full),
    .col_release(col_release),
    .col_release_win(col_release_win),
    .col_rd_en(col_rd_en),
    .col_rd_win(col_rd_win),
    .col_rd_addr(col_rd_addr),
    .col_rd_data(col_rd_data)
  );

  // FRONT END

  logic                     cand_valid;
  logic                     cand_ready;
  logic [TAG_WIDTH-1:0]     cand_cu_id;
  logic [TAG_WIDTH-1:0]     cand_pic_tag;
  logic [DIM_WIDTH-1:0]     cand_x;
  logic [DIM_WIDTH-1:0]     cand_y;
  logic [1:0]               cand_size;
  logic [2:0]               cand_index;
  logic                     cand_dual;
  logic                     cand_quad;
  logic                     cand_list0;
  logic [1:0]               cand_ref0;
  logic                     cand_list1;
  logic [1:0]               cand_ref1;
  logic [CAND_MV_WIDTH-1:0] cand_mv;
  logic [LAMBDA_WIDTH-1:0]  cand_lambda;
  logic [DIM_WIDTH-1:0]     cand_width;
  logic [DIM_WIDTH-1:0]     cand_height;
  logic                     cand_et_off;
  logic                     cand_src_buf;
  logic                     src_cu_done;
  logic                     src_cu_buf;

  sdu_front u_front (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .nwb_valid(nwb_valid),
    .nwb_ready(nwb_ready),
    .nwb_data(nwb_data),
    .set_held(set_held),
    .set_tag(set_tag),
    .set_type(set_type),
    .set_lambda(set_lambda),
    .set_width(set_width),
    .set_height(set_height),
    .set_dist(set_dist),
    .set_col(set_col),
    .want_valid(want_valid),
    .want_set(want_set),
    .want_tag(want_tag),
    .src_full(src_full),
    .src_release(src_release),
    .src_release_buf(src_release_buf),
    .src_cu_done(src_cu_done),
    .src_cu_buf(src_cu_buf),
    .col_full(col_full),
    .col_release(col_release),
    .col_release_win(col_release_win),
    .col_rd_en(col_rd_en),
    .col_rd_win(col_rd_win),
    .col_rd_addr(col_rd_addr),
    .col_rd_data(col_rd_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_cu_id(cand_cu_id),
    .cand_pic_tag(cand_pic_tag),
    .cand_x(cand_x),
    .cand_y(cand_y),
    .cand_size(cand_size),
    .cand_index(cand_index),
    .cand_dual(cand_dual),
    .cand_quad(cand_quad),
    .cand_list0(cand_list0),
    .cand_ref0(cand_ref0),
    .cand_list1(cand_list1),
    .cand_ref1(cand_ref1),
    .cand_mv(cand_mv),
    .cand_lambda(cand_lambda),
    .cand_width(cand_width),
    .cand_height(cand_height),
    .cand_et_off(cand_et_off),
    .cand_src_buf(cand_src_buf)
  );

  // BACK END

  sdu_back u_back (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_cu_id(cand_cu_id),
    .cand_pic_tag(cand_pic_tag),
    .cand_x(cand_x),
    .cand_y(cand_y),
    .cand_size(cand_size),
    .cand_index(cand_index),
    .cand_dual(cand_dual),
    .cand_quad(cand_quad),
    .cand_list0(cand_list0),
    .cand_ref0(cand_ref0),
    .cand_list1(cand_list1),
    .cand_ref1(cand_ref1),
    .cand_mv(cand_mv),
    .cand_lambda(cand_lambda),
    .cand_width(cand_width),
    .cand_height(cand_height),
    .cand_et_off(cand_et_off),
    .cand_src_buf(cand_src_buf),
    .src_cu_done(src_cu_done),
    .src_cu_buf(src_cu_buf),
    .src_rd_en(src_rd_en),
    .src_rd_buf(src_rd_buf),
    .src_rd_addr(src_rd_addr),
    .src_rd_data(src_rd_data),
    .ref_req_valid(ref_req_valid),
    .ref_req_ready(ref_req_ready),
    .ref_req_data(ref_req_data),
    .ref_rsp0_valid(ref_rsp0_valid),
    .ref_rsp0_ready(ref_rsp0_ready),
    .ref_rsp0_data(ref_rsp0_data),
    .ref_rsp1_valid(ref_rsp1_valid),
    .ref_rsp1_ready(ref_rsp1_ready),
    .ref_rsp1_data(ref_rsp1_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data)
  );

endmodule
