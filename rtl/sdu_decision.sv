// Decision beats in descriptor order, from the slot table of the winning candidate.
module sdu_decision #(
  parameter int SLOTS     = 8,
  parameter int SLOT_BITS = 3,
  parameter int PENDING   = 3                 // CUs that may wait for their decision
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // candidate entering a slot
  input  logic                 alloc,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic [7:0]           alloc_cu_id,
  input  logic [7:0]           alloc_pic_tag,
  input  logic [2:0]           alloc_index,
  input  logic                 alloc_dual,
  input  logic                 alloc_quad,
  input  logic [1:0]           alloc_ref0,
  input  logic [1:0]           alloc_ref1,
  input  logic [255:0]         alloc_mv,

  // CU result
  input  logic                 cu_done,
  input  logic [SLOT_BITS-1:0] cu_slot,
  input  logic [19:0]          cu_cost,
  input  logic                 tag_error,      // a response beat was dropped

  // winner's slot read out
  output logic                 unhold,
  output logic [SLOT_BITS-1:0] unhold_slot,
  output logic                 decision_done,

  // decision port
  output logic                 dec_valid,
  input  logic                 dec_ready,
  output logic [63:0]          dec_data
);

  // SLOT TABLE
  // Each entry is written once per candidate, through its own clock gate.
  localparam int ENTRY = 8 + 8 + 3 + 1 + 1 + 2 + 2 + 256;

  logic [ENTRY-1:0] entry [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    logic             gclk_entry;
    logic [ENTRY-1:0] entry_q;

    sdu_clock_gate u_gate_entry (
      .clk(clk),
      .en(rst || (alloc && alloc_slot == SLOT_BITS'(s))),
      .test_en(scan_en),
      .gclk(gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      entry_q <= {alloc_cu_id, alloc_pic_tag, alloc_index, alloc_dual, alloc_quad, alloc_ref0, alloc_ref1, alloc_mv};
    end

    assign entry[s] = entry_q;
  end

  // RESULT QUEUE
  localparam int POINTER = $clog2(PENDING);

  logic [SLOT_BITS-1:0] result_slot [PENDING];
  logic [19:0]          result_cost [PENDING];
  logic [POINTER-1:0]   write_pointer;
  logic [POINTER-1:0]   read_pointer;
  logic [POINTER:0]     result_count;
  logic                 result_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      result_count <= '0;
    end else begin
      if (cu_done) begin
        write_pointer <= write_pointer == POINTER'(PENDING - 1) ? '0 : write_pointer + 1'b1;
      end
      if (result_pop) begin
        read_pointer <= read_pointer == POINTER'(PENDING - 1) ? '0 : read_pointer + 1'b1;
      end
      result_count <= result_count + (POINTER+1)'(cu_done) - (POINTER+1)'(result_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cu_done) begin
      result_slot[write_pointer] <= cu_slot;
      result_cost[write_pointer] <= cu_cost;
    end
  end

  // BEAT SEQUENCE
  // The output register takes a beat only when empty, so dec_ready reaches nothing but
  // the valid flop.
  logic                 error_seen;
  logic [2:0]           beat;          // 0 header, then vector beats
  logic                 load;
  logic                 last_beat;
  logic [SLOT_BITS-1:0] slot;
  logic [63:0]          header;
  logic [63:0]          vector_beat;
  logic [63:0]          set_bits;
  logic [1:0]           set_index;

  logic [ENTRY-1:0] winner;
  logic [7:0]       cu_id;
  logic [7:0]       pic_tag;
  logic [2:0]       index;
  logic             dual;
  logic             quad;
  logic [1:0]       ref0;
  logic [1:0]       ref1;
  logic [255:0]     vectors;

  // The winner's entry is taken through a one-hot select registered from the next head
  // of the result queue, so that the wide table multiplexer starts at a register.
  logic [POINTER-1:0] read_next;
  logic [SLOTS-1:0]   winner_pick;

  assign read_next = !result_pop ? read_pointer
                     : read_pointer == POINTER'(PENDING - 1) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (cu_done && write_pointer == read_next) begin
      winner_pick <= SLOTS'(1) << cu_slot;
    end else begin
      winner_pick <= SLOTS'(1) << result_slot[read_next];
    end
  end

  always_comb begin
    winner = '0;
    for (int s = 0; s < SLOTS; s++) begin
      winner = winner | ({ENTRY{winner_pick[s]}} & entry[s]);
    end
  end

  assign slot = result_slot[read_pointer];
  assign {cu_id, pic_tag, index, dual, quad, ref0, ref1, vectors} = winner;
  assign load = result_count != '0 && !dec_valid;
  assign last_beat = beat == (quad ? 3'd4 : 3'd1);
  assign result_pop = load && last_beat;

  assign header = {15'd0,
                   pic_tag,
                   result_cost[read_pointer] == 20'hfffff,
                   error_seen,
                   quad ? 3'd4 : 3'd1,
                   dual ? ref1 : 2'd0,
                   ref0,
                   dual,
                   result_cost[read_pointer],
                   index,
                   cu_id};

  assign set_index = beat[1:0] - 2'd1;
  assign set_bits = vectors[64*set_index +: 64];
  assign vector_beat = {dual ? set_bits[63:32] : 32'd0, set_bits[31:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 3'd0;
      dec_valid <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      if (load) begin
        beat <= last_beat ? 3'd0 : beat + 3'd1;
        dec_valid <= 1'b1;
      end else if (dec_ready) begin
        dec_valid <= 1'b0;
      end
      error_seen <= tag_error || (error_seen && !(load && beat == 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dec_data <= beat == 3'd0 ? header : vector_beat;
    end
  end

  // SLOT RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      unhold <= 1'b0;
      decision_done <= 1'b0;
    end else begin
      unhold <= result_pop;
      decision_done <= result_pop;
    end
  end

  always_ff @(posedge clk) begin
    unhold_slot <= slot;
  end

endmodule
