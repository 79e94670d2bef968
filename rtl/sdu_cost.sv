// Cost accumulation, early termination and the best candidate of each CU.
module sdu_cost #(
  parameter int SLOTS     = 8,
  parameter int SLOT_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst,

  // candidate entering a slot
  input  logic                 alloc,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic [19:0]          alloc_lambda,
  input  logic [2:0]           alloc_index,
  input  logic                 alloc_et_off,
  input  logic                 alloc_src_buf,

  // block costs
  input  logic                 satd_valid,
  input  logic [SLOT_BITS-1:0] satd_slot,
  input  logic                 satd_first,
  input  logic                 satd_last,
  input  logic [15:0]          satd_value,

  // cancel mask, and its inverse for the lanes
  output logic [SLOTS-1:0]     cancel,
  output logic [SLOTS-1:0]     live_lanes,

  // slot events, one cycle pulses
  output logic                 retire,
  output logic [SLOT_BITS-1:0] retire_slot,
  output logic                 hold,         // slot becomes the best of its CU
  output logic [SLOT_BITS-1:0] hold_slot,
  output logic                 unhold,       // previous best replaced
  output logic [SLOT_BITS-1:0] unhold_slot,

  // CU result
  output logic                 cu_done,
  output logic [SLOT_BITS-1:0] cu_slot,
  output logic [19:0]          cu_cost,
  output logic                 src_cu_done,
  output logic                 src_cu_buf
);

  localparam logic [19:0] COST_MAX = 20'hfffff;

  // SLOT TABLE
  // The candidate's fields are registered before the table write, so that the multiply
  // starts at a register. No block of a slot arrives within a cycle of its allocation.
  logic [19:0]          start_cost [SLOTS];
  logic                 et_off     [SLOTS];
  logic                 cu_last    [SLOTS];
  logic                 src_buf    [SLOTS];
  logic                 table_write;
  logic [SLOT_BITS-1:0] table_slot;
  logic [19:0]          table_lambda;
  logic [2:0]           table_index;
  logic                 table_et_off;
  logic                 table_src_buf;
  logic [21:0]          lambda_bits;
  logic [2:0]           bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      table_slot <= alloc_slot;
      table_lambda <= alloc_lambda;
      table_index <= alloc_index;
      table_et_off <= alloc_et_off;
      table_src_buf <= alloc_src_buf;
    end
  end

  // estimated bits min(k + 1, 4)
  assign bits = table_index >= 3'd3 ? 3'd4 : table_index + 3'd1;
  assign lambda_bits = table_lambda * bits;

  always_ff @(posedge clk) begin
    if (table_write) begin
      start_cost[table_slot] <= lambda_bits > 22'(COST_MAX) ? COST_MAX : lambda_bits[19:0];
      et_off[table_slot] <= table_et_off;
      cu_last[table_slot] <= table_index == 3'd4;
      src_buf[table_slot] <= table_src_buf;
    end
  end

  // INPUT REGISTER
  logic                 block_valid;
  logic [SLOT_BITS-1:0] block_slot;
  logic                 block_first;
  logic                 block_last;
  logic [15:0]          block_satd;
  logic [20:0]          block_first_sum;
  logic                 block_et_off;
  logic                 block_cu_last;
  logic                 block_src_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= satd_valid && !cancel[satd_slot];
    end
  end

  always_ff @(posedge clk) begin
    block_slot <= satd_slot;
    block_first <= satd_first;
    block_last <= satd_last;
    block_satd <= satd_value;
    block_first_sum <= {1'b0, start_cost[satd_slot]} + {5'd0, satd_value};
    block_et_off <= et_off[satd_slot];
    block_cu_last <= cu_last[satd_slot];
    block_src_buf <= src_buf[satd_slot];
  end

  // COST LOOP
  // The accumulator, the saturating 20-bit add and the compare with the best close at
  // the cancel mask in one cycle. A candidate's first block is added to its start cost
  // one stage earlier, so the loop holds only the accumulator sum. The compare takes the
  // unsaturated sum minus the best as one three-input add, which orders the same way as
  // the saturated sum against a 20-bit best.
  logic [19:0]          accumulator;
  logic [19:0]          best;
  logic                 best_valid;
  logic [SLOT_BITS-1:0] best_slot;

  logic                 live;
  logic [20:0]          sum_next;
  logic [20:0]          sum;
  logic [19:0]          saturated;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]          margin_next;        // sign bit only
  logic [21:0]          margin_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 at_or_above;
  logic                 stop;
  logic                 finish;
  logic                 improve;

  assign live = block_valid && !cancel[block_slot];
  assign sum_next = {1'b0, accumulator} + {5'd0, block_satd};
  assign sum = block_first ? block_first_sum : sum_next;
  assign saturated = sum[20] ? COST_MAX : sum[19:0];
  assign margin_next = {2'b00, accumulator} + {6'd0, block_satd} - {2'b00, best};
  assign margin_first = {1'b0, block_first_sum} - {2'b00, best};
  assign at_or_above = block_first ? !margin_first[21] : !margin_next[21];
  assign stop = live && best_valid && at_or_above && !block_et_off;
  assign finish = live && block_last && !stop;
  assign improve = finish && (!best_valid || !at_or_above);

  always_ff @(posedge clk) begin
    if (live) begin
      accumulator <= saturated;
    end
  end

  // The lanes get their own copy, held inverted so that synthesis cannot merge it with
  // the cancel mask and the two fanouts stay apart.
  (* keep = "true" *) logic [SLOTS-1:0] live_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel <= '0;
      live_copy <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc && alloc_slot == SLOT_BITS'(s)) begin
          cancel[s] <= 1'b0;
          live_copy[s] <= 1'b1;
        end else if (stop && block_slot == SLOT_BITS'(s)) begin
          cancel[s] <= 1'b1;
          live_copy[s] <= 1'b0;
        end
      end
    end
  end

  assign live_lanes = live_copy;

  // BEST OF THE CU
  logic cu_end;

  assign cu_end = live && block_cu_last && (block_last || stop);

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else if (cu_end) begin
      best_valid <= 1'b0;
    end else if (improve) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (improve) begin
      best <= saturated;
      best_slot <= block_slot;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      retire <= 1'b0;
      hold <= 1'b0;
      unhold <= 1'b0;
      cu_done <= 1'b0;
    end else begin
      retire <= live && (block_last || stop);
      hold <= improve;
      unhold <= improve && best_valid;
      cu_done <= cu_end;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot <= block_slot;
    hold_slot <= block_slot;
    unhold_slot <= best_slot;
    cu_slot <= improve ? block_slot : best_slot;
    cu_cost <= improve ? saturated : best;
  end

  // Source release waits two more cycles, after the last source read of a cancelled
  // candidate has certainly left the store.
  logic [1:0] release_delay;
  logic [1:0] release_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_delay <= '0;
      src_cu_done <= 1'b0;
    end else begin
      release_delay <= {release_delay[0], cu_end};
      src_cu_done <= release_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    release_buf <= {release_buf[0], block_src_buf};
    src_cu_buf <= release_buf[1];
  end

endmodule
