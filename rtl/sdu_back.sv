// Back end: candidate slots, patch sequencer, interpolator, SATD, cost and decision.
module sdu_back (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // candidate bus
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [7:0]   cand_cu_id,
  input  logic [7:0]   cand_pic_tag,
  input  logic [11:0]  cand_x,
  input  logic [11:0]  cand_y,
  input  logic [1:0]   cand_size,
  input  logic [2:0]   cand_index,
  input  logic         cand_dual,
  input  logic         cand_quad,
  input  logic         cand_list0,
  input  logic [1:0]   cand_ref0,
  input  logic         cand_list1,
  input  logic [1:0]   cand_ref1,
  input  logic [255:0] cand_mv,
  input  logic [19:0]  cand_lambda,
  input  logic [11:0]  cand_width,
  input  logic [11:0]  cand_height,
  input  logic         cand_et_off,
  input  logic         cand_src_buf,

  // source store
  output logic         src_cu_done,
  output logic         src_cu_buf,
  output logic         src_rd_en,
  output logic         src_rd_buf,
  output logic [7:0]   src_rd_addr,
  input  logic [127:0] src_rd_data,

  // reference cache
  output logic         ref_req_valid,
  input  logic         ref_req_ready,
  output logic [63:0]  ref_req_data,
  input  logic         ref_rsp0_valid,
  output logic         ref_rsp0_ready,
  input  logic [255:0] ref_rsp0_data,
  input  logic         ref_rsp1_valid,
  output logic         ref_rsp1_ready,
  input  logic [255:0] ref_rsp1_data,

  // decision
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data
);

  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int PENDING = 3;              // CUs between first candidate and decision

  // SLOTS
  // A slot is taken when a candidate is accepted and freed once the cost unit has
  // retired it, no request, buffer or tile refers to it, and it is not the best of a CU
  // still waiting for its decision.
  logic [SLOTS-1:0]     busy;
  logic [SLOTS-1:0]     retired;
  logic [SLOTS-1:0]     held;
  logic [SLOTS-1:0]     slot_used;
  logic                 slot_free;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 seq_active;
  logic                 start;
  logic [1:0]           cu_count;

  logic [SLOTS-1:0]     cancel;
  logic [SLOTS-1:0]     live_lanes;
  logic                 retire;
  logic [SLOT_BITS-1:0] retire_slot;
  logic                 cost_hold;
  logic [SLOT_BITS-1:0] cost_hold_slot;
  logic                 cost_unhold;
  logic [SLOT_BITS-1:0] cost_unhold_slot;
  logic                 decision_unhold;
  logic [SLOT_BITS-1:0] decision_unhold_slot;
  logic                 decision_done;

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        slot_free = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  assign cand_ready = !rst && !seq_active && slot_free && (cand_index != 3'd0 || cu_count < 2'(PENDING));
  assign start = cand_valid && cand_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      retired <= '0;
      held <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (start && free_slot == SLOT_BITS'(s)) begin
          busy[s] <= 1'b1;
          retired[s] <= 1'b0;
          held[s] <= 1'b0;
        end else begin
          if (busy[s] && retired[s] && !held[s] && !slot_used[s]) begin
            busy[s] <= 1'b0;
          end
          if (retire && retire_slot == SLOT_BITS'(s)) begin
            retired[s] <= 1'b1;
          end
          if (cost_hold && cost_hold_slot == SLOT_BITS'(s)) begin
            held[s] <= 1'b1;
          end else if ((cost_unhold && cost_unhold_slot == SLOT_BITS'(s))
                       || (decision_unhold && decision_unhold_slot == SLOT_BITS'(s))) begin
            held[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_count <= 2'd0;
    end else begin
      cu_count <= cu_count + 2'(start && cand_index == 3'd0) - 2'(decision_done);
    end
  end

  // LANE CLOCK
  // The interpolator and the SATD run while any slot is taken.
  logic gclk_lanes;

  sdu_clock_gate u_gate_lanes (
    .clk(clk),
    .en(rst || (|busy)),
    .test_en(scan_en),
    .gclk(gclk_lanes)
  );

  // PATCH SEQUENCER
  logic                 main_load;
  logic                 main_switch;
  logic                 pre_load;
  logic [367:0]         main_row;
  logic [367:0]         pre_row;
  logic                 tok_valid;
  logic [SLOT_BITS-1:0] tok_slot;
  logic [3:0]           tok_row;
  logic                 tok_phase;
  logic                 tok_dual;
  logic [7:0]           tok_frac;
  logic                 tok_first;
  logic                 tok_last;
  logic [3:0]           tok_blk_x;
  logic [3:0]           tok_blk_y;
  logic                 tok_src_buf;
  logic                 tag_error;
  logic [3:0]           buf_read;
  logic [4*SLOT_BITS-1:0] buf_slot;

  sdu_patch_seq #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS)) u_patch_seq (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cancel(cancel),
    .start(start),
    .start_slot(free_slot),
    .cand_x(cand_x),
    .cand_y(cand_y),
    .cand_size(cand_size),
    .cand_dual(cand_dual),
    .cand_quad(cand_quad),
    .cand_list0(cand_list0),
    .cand_ref0(cand_ref0),
    .cand_list1(cand_list1),
    .cand_ref1(cand_ref1),
    .cand_mv(cand_mv),
    .cand_width(cand_width),
    .cand_height(cand_height),
    .cand_src_buf(cand_src_buf),
    .active(seq_active),
    .ref_req_valid(ref_req_valid),
    .ref_req_ready(ref_req_ready),
    .ref_req_data(ref_req_data),
    .ref_rsp0_valid(ref_rsp0_valid),
    .ref_rsp0_ready(ref_rsp0_ready),
    .ref_rsp0_data(ref_rsp0_data),
    .ref_rsp1_valid(ref_rsp1_valid),
    .ref_rsp1_ready(ref_rsp1_ready),
    .ref_rsp1_data(ref_rsp1_data),
    .main_load(main_load),
    .main_switch(main_switch),
    .pre_load(pre_load),
    .main_row(main_row),
    .pre_row(pre_row),
    .tok_valid(tok_valid),
    .tok_slot(tok_slot),
    .tok_row(tok_row),
    .tok_phase(tok_phase),
    .tok_dual(tok_dual),
    .tok_frac(tok_frac),
    .tok_first(tok_first),
    .tok_last(tok_last),
    .tok_blk_x(tok_blk_x),
    .tok_blk_y(tok_blk_y),
    .tok_src_buf(tok_src_buf),
    .slot_used(slot_used),
    .tag_error(tag_error),
    .buf_read(buf_read),
    .buf_slot(buf_slot)
  );

  // INTERPOLATOR
  logic                 pred_valid;
  logic [SLOT_BITS-1:0] pred_slot;
  logic [3:0]           pred_row;
  logic                 pred_phase;
  logic                 pred_full;
  logic                 pred_first;
  logic                 pred_last;
  logic [3:0]           pred_blk_x;
  logic [3:0]           pred_blk_y;
  logic                 pred_src_buf;
  logic [127:0]         pred_data;

  sdu_interp #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS)) u_interp (
    .clk(gclk_lanes),
    .rst(rst),
    .scan_en(scan_en),
    .live(live_lanes),
    .main_load(main_load),
    .main_switch(main_switch),
    .pre_load(pre_load),
    .main_row(main_row),
    .pre_row(pre_row),
    .tok_valid(tok_valid),
    .tok_slot(tok_slot),
    .tok_row(tok_row),
    .tok_phase(tok_phase),
    .tok_dual(tok_dual),
    .tok_frac(tok_frac),
    .tok_first(tok_first),
    .tok_last(tok_last),
    .tok_blk_x(tok_blk_x),
    .tok_blk_y(tok_blk_y),
    .tok_src_buf(tok_src_buf),
    .pred_valid(pred_valid),
    .pred_slot(pred_slot),
    .pred_row(pred_row),
    .pred_phase(pred_phase),
    .pred_full(pred_full),
    .pred_first(pred_first),
    .pred_last(pred_last),
    .pred_blk_x(pred_blk_x),
    .pred_blk_y(pred_blk_y),
    .pred_src_buf(pred_src_buf),
    .pred_data(pred_data)
  );

  // SATD
  logic                 satd_valid;
  logic [SLOT_BITS-1:0] satd_slot;
  logic                 satd_first;
  logic                 satd_last;
  logic [15:0]          satd_value;

  sdu_satd #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS)) u_satd (
    .clk(gclk_lanes),
    .rst(rst),
    .live(live_lanes),
    .pred_valid(pred_valid),
    .pred_slot(pred_slot),
    .pred_row(pred_row),
    .pred_phase(pred_phase),
    .pred_full(pred_full),
    .pred_first(pred_first),
    .pred_last(pred_last),
    .pred_blk_x(pred_blk_x),
    .pred_blk_y(pred_blk_y),
    .pred_src_buf(pred_src_buf),
    .pred_data(pred_data),
    .src_rd_en(src_rd_en),
    .src_rd_buf(src_rd_buf),
    .src_rd_addr(src_rd_addr),
    .src_rd_data(src_rd_data),
    .satd_valid(satd_valid),
    .satd_slot(satd_slot),
    .satd_first(satd_first),
    .satd_last(satd_last),
    .satd_value(satd_value)
  );

  // COST
  logic                 cu_done;
  logic [SLOT_BITS-1:0] cu_slot;
  logic [19:0]          cu_cost;

  sdu_cost #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS)) u_cost (
    .clk(clk),
    .rst(rst),
    .alloc(start),
    .alloc_slot(free_slot),
    .alloc_lambda(cand_lambda),
    .alloc_index(cand_index),
    .alloc_et_off(cand_et_off),
    .alloc_src_buf(cand_src_buf),
    .satd_valid(satd_valid),
    .satd_slot(satd_slot),
    .satd_first(satd_first),
    .satd_last(satd_last),
    .satd_value(satd_value),
    .cancel(cancel),
    .live_lanes(live_lanes),
    .retire(retire),
    .retire_slot(retire_slot),
    .hold(cost_hold),
    .hold_slot(cost_hold_slot),
    .unhold(cost_unhold),
    .unhold_slot(cost_unhold_slot),
    .cu_done(cu_done),
    .cu_slot(cu_slot),
    .cu_cost(cu_cost),
    .src_cu_done(src_cu_done),
    .src_cu_buf(src_cu_buf)
  );

  // DECISION
  sdu_decision #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS), .PENDING(PENDING)) u_decision (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc(start),
    .alloc_slot(free_slot),
    .alloc_cu_id(cand_cu_id),
    .alloc_pic_tag(cand_pic_tag),
    .alloc_index(cand_index),
    .alloc_dual(cand_dual),
    .alloc_quad(cand_quad),
    .alloc_ref0(cand_ref0),
    .alloc_ref1(cand_ref1),
    .alloc_mv(cand_mv),
    .cu_done(cu_done),
    .cu_slot(cu_slot),
    .cu_cost(cu_cost),
    .tag_error(tag_error),
    .unhold(decision_unhold),
    .unhold_slot(decision_unhold_slot),
    .decision_done(decision_done),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data)
  );

  // CANCEL CHECKS
  // The request and lane checks are bound into the sequencer and the interpolator, because
  // synthesis keeps the hierarchy and takes no hierarchical reference across it. Synthesis
  // skips the checks, whose cover logic it would otherwise keep in the interpolator.
`ifndef SYNTHESIS
  sdu_cancel_check #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS), .EVENTS(4), .WHAT("patch buffer read")) u_cancel_check (
    .clk(clk),
    .rst(rst),
    .cancel(cancel),
    .held('0),
    .event_valid(buf_read),
    .event_slot(buf_slot)
  );

  // A request on ref_req is never withdrawn, so only its first cycle counts.
  bind sdu_patch_seq sdu_cancel_check #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS), .FIRST_CYCLE(1), .WHAT("reference request")) u_request_check (
    .clk(clk),
    .rst(rst),
    .cancel(cancel),
    .held(SLOTS'(seq_active) << seq_slot),
    .event_valid(ref_req_valid),
    .event_slot(request_slot)
  );

  // The lanes' copy must be the inverted mask in every cycle, so that the lane check
  // below, which reads the copy, also covers the cancel's arrival at the lanes.
  always @(posedge clk) begin
    if (!rst) begin
      assert (live_lanes == ~cancel)
        else $error("lanes' live mask %b is not the inverted cancel mask %b", live_lanes, cancel);
    end
  end

  // Stages 0 to 6 and the output as stage 7, against the lanes' copy of the mask.
  bind sdu_interp sdu_cancel_check #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS), .EVENTS(8), .WHAT("lane stage")) u_lane_check (
    .clk(clk),
    .rst(rst),
    .cancel(~live),
    .held('0),
    .event_valid({pred_valid, stage_valid}),
    .event_slot({pred_slot, slot_of[6], slot_of[5], slot_of[4], slot_of[3], slot_of[2], slot_of[1], slot_of[0]})
  );

  // The SATD's block issue, which runs from its own registers, its stages and its output,
  // against the lanes' copy of the mask, so that no block of a cancelled candidate is left
  // when the slot is taken again.
  bind sdu_satd sdu_cancel_check #(.SLOTS(SLOTS), .SLOT_BITS(SLOT_BITS), .EVENTS(11), .WHAT("SATD stage")) u_satd_check (
    .clk(clk),
    .rst(rst),
    .cancel(~live),
    .held('0),
    .event_valid({satd_valid, total_valid, magnitude_valid, sum_valid, half_valid, column_valid,
                  difference_valid, residual_valid, fetch_valid, read_valid, issue_left != 2'd0}),
    .event_slot({satd_slot, total_slot, magnitude_slot, sum_slot, half_slot, column_slot,
                 difference_slot, residual_slot, fetch_slot, read_slot, issue_slot})
  );
`endif

endmodule
