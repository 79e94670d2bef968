// Reference response channel: skid buffer, outstanding request queue and patch buffer fill.
module sdu_back_channel #(
  parameter int SLOTS     = 8,
  parameter int SLOT_BITS = 3,
  parameter int DEPTH     = 4                   // outstanding requests
) (
  input  logic                   clk,
  input  logic                   data_clk,      // skid data registers
  input  logic                   rst,
  input  logic [SLOTS-1:0]       cancel,

  // request presented on ref_req
  input  logic                   push,
  input  logic [SLOT_BITS-1:0]   push_slot,
  output logic [2:0]             count,

  // response port
  input  logic                   rsp_valid,
  output logic                   rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]           rsp_data,      // zero above the tag
  /* verilator lint_on UNUSEDSIGNAL */

  // patch buffer write
  output logic                   write,
  output logic                   write_buf,
  output logic [5:0]             write_addr,
  output logic [183:0]           write_data,

  // patch buffer state
  input  logic [1:0]             read_out,      // buffer read to its end
  output logic [1:0]             buf_full,
  output logic [15:0]            buf_tag,
  output logic [2*SLOT_BITS-1:0] buf_slot,

  output logic [SLOTS-1:0]       slot_used,
  output logic                   idle,
  output logic                   tag_error
);

  localparam int POINTER = $clog2(DEPTH);

  // SKID BUFFER
  // Entries take the pins directly. Ready is registered. It falls once two beats wait,
  // and while no request is outstanding.
  logic [183:0] entry_pixels [2];
  logic [7:0]   entry_tag    [2];
  logic [1:0]   entry_count;
  logic         entry_write;
  logic         entry_read;
  logic         entry_read_n;        // inverted copy for the pixel select
  logic         beat_in;
  logic         beat_out;
  logic [1:0]   entry_count_next;

  assign beat_in = rsp_valid && rsp_ready;

  always_ff @(posedge data_clk) begin
    if (beat_in) begin
      entry_pixels[entry_write] <= rsp_data[183:0];
      entry_tag[entry_write] <= rsp_data[191:184];
    end
  end

  // REQUEST QUEUE
  // Tags leave in order on each channel, so the tag of the oldest request is the count of
  // requests completed and is not stored.
  logic [7:0]           head_tag;
  logic [SLOT_BITS-1:0] queue_slot    [DEPTH];
  logic [DEPTH-1:0]     queue_discard;
  logic [DEPTH-1:0]     queue_valid;
  logic [POINTER-1:0]   queue_write;
  logic [POINTER-1:0]   queue_read;
  logic                 queue_pop;
  logic [2:0]           count_next;

  // FILL
  logic [1:0]   entry_match;
  logic         match;
  logic         discard;
  logic         first;
  logic         need_buffer;
  logic         free_buffer;
  logic         free_index;
  logic         proceed;
  logic         drop;
  logic         last;
  logic [4:0]   fill_count;
  logic         fill_buf;
  logic         fill_assigned;
  logic [1:0]   busy;
  logic [7:0]   tag_of  [2];
  logic [SLOT_BITS-1:0] slot_of [2];

  assign entry_match[0] = entry_tag[0] == head_tag;
  assign entry_match[1] = entry_tag[1] == head_tag;
  assign match = count != 3'd0 && (entry_read ? entry_match[1] : entry_match[0]);
  assign discard = queue_discard[queue_read] || cancel[queue_slot[queue_read]];
  assign first = fill_count == 5'd0;
  assign need_buffer = first && !discard;
  assign free_buffer = !busy[0] || !busy[1];
  assign free_index = busy[0];
  assign proceed = entry_count != 2'd0 && match && (!need_buffer || free_buffer);
  assign drop = entry_count != 2'd0 && !match;
  assign last = proceed && fill_count == 5'd22;
  assign beat_out = proceed || drop;
  assign queue_pop = last;

  // A cancelled patch is still counted to its last beat, but not written.
  assign write = proceed && !discard && (need_buffer || fill_assigned);
  assign write_buf = first ? free_index : fill_buf;
  assign write_addr = {1'b0, fill_count};
  assign write_data = entry_pixels[!entry_read_n];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= 5'd0;
      fill_assigned <= 1'b0;
    end else if (last) begin
      fill_count <= 5'd0;
      fill_assigned <= 1'b0;
    end else if (proceed) begin
      fill_count <= fill_count + 5'd1;
      fill_assigned <= fill_assigned || need_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (proceed && need_buffer) begin
      fill_buf <= free_index;
    end
  end

  // SKID CONTROL
  assign entry_count_next = entry_count + {1'b0, beat_in} - {1'b0, beat_out};
  assign count_next = count + {2'b0, push} - {2'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_count <= 2'd0;
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      entry_read_n <= 1'b1;
      rsp_ready <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      entry_write <= entry_write ^ beat_in;
      entry_read <= entry_read ^ beat_out;
      entry_read_n <= !(entry_read ^ beat_out);
      rsp_ready <= entry_count_next <= 2'd1 && count_next != 3'd0;
      tag_error <= drop;
    end
  end

  // QUEUE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_write <= '0;
      queue_read <= '0;
      head_tag <= 8'd0;
      count <= 3'd0;
    end else begin
      count <= count_next;
      if (queue_pop) begin
        head_tag <= head_tag + 8'd1;
      end
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && queue_write == POINTER'(i)) begin
          queue_valid[i] <= 1'b1;
        end else if (queue_pop && queue_read == POINTER'(i)) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && queue_write == POINTER'(i)) begin
        queue_slot[i] <= push_slot;
        queue_discard[i] <= 1'b0;
      end else if (queue_valid[i] && cancel[queue_slot[i]]) begin
        queue_discard[i] <= 1'b1;
      end
    end
  end

  // BUFFER STATE
  // A buffer is free again once read to its end, or once its slot is cancelled and
  // every beat of its patch has landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
      buf_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (proceed && need_buffer && free_index == 1'(b)) begin
          busy[b] <= 1'b1;
          buf_full[b] <= 1'b0;
        end else if (last && fill_assigned && fill_buf == 1'(b)) begin
          busy[b] <= !(discard || cancel[slot_of[b]]);
          buf_full[b] <= !(discard || cancel[slot_of[b]]);
        end else if (buf_full[b] && (read_out[b] || cancel[slot_of[b]])) begin
          busy[b] <= 1'b0;
          buf_full[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (proceed && need_buffer && free_index == 1'(b)) begin
        tag_of[b] <= head_tag;
        slot_of[b] <= queue_slot[queue_read];
      end
    end
  end

  assign buf_tag = {tag_of[1], tag_of[0]};
  assign buf_slot = {slot_of[1], slot_of[0]};

  // SLOT REFERENCES
  always_comb begin
    slot_used = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_valid[i]) begin
        slot_used[queue_slot[i]] = 1'b1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (busy[b]) begin
        slot_used[slot_of[b]] = 1'b1;
      end
    end
  end

  assign idle = count == 3'd0 && entry_count == 2'd0 && busy == 2'b00;

endmodule
