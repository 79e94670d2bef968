// Register ring node 5, its two settings sets and the answer to the core's settings pull.
module sdu_ring_node
  import sdu_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,

  // register ring
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // settings pull, from the core clock domain
  input  logic                  pull_req,        // level, through u_req_sync
  input  logic [TAG_WIDTH-1:0]  pull_tag,        // held while pull_req, taken through u_req_sync
  input  logic [TAG_WIDTH-1:0]  applied_tag,     // changes only as pull_req falls, taken through u_req_sync
  input  logic                  applied_valid,   // level, through u_applied_sync

  // settings pull answer, to the core clock domain
  output logic                  pull_ack,        // level
  output logic                  pull_match,      // held while pull_ack
  output settings_t             pull_answer      // held while pull_ack
);

  localparam logic [2:0] FIELD_CONTROL = 3'd0;
  localparam logic [2:0] FIELD_LAMBDA = 3'd1;
  localparam logic [2:0] FIELD_WIDTH = 3'd2;
  localparam logic [2:0] FIELD_HEIGHT = 3'd3;
  localparam logic [2:0] FIELD_DIST01 = 3'd4;
  localparam logic [2:0] FIELD_DIST23 = 3'd5;
  localparam logic [2:0] FIELD_COL01 = 3'd6;

  typedef enum logic [1:0] {
    PULL_IDLE,
    PULL_LOOKUP,
    PULL_ACK
  } pull_state_t;

  settings_t [1:0] set_q;
  logic [1:0] set_valid_q;
  logic [TAG_WIDTH-1:0] applied_tag_q;

  // SYNCHRONIZERS FROM THE CORE DOMAIN

  logic request_sync;
  logic applied_valid_sync;

  sdu_sync u_req_sync (
    .clk(ring_clk),
    .async_in(pull_req),
    .sync_out(request_sync)
  );

  sdu_sync u_applied_sync (
    .clk(ring_clk),
    .async_in(applied_valid),
    .sync_out(applied_valid_sync)
  );

  // WORD DECODE

  logic [RING_DATA_WIDTH-1:0] word_data;
  logic [RING_ADDR_WIDTH-1:0] word_addr;
  logic word_ours;
  logic word_write;
  logic word_read;
  logic addr_in_set;
  logic word_set;
  logic [2:0] word_field;

  assign word_data = ring_in_data[19:0];
  assign word_addr = ring_in_data[25:20];
  assign word_ours = ring_in_valid && (ring_in_data[29:26] == RING_NODE) && !ring_in_data[31];
  assign word_write = word_ours && ring_in_data[30];
  assign word_read = word_ours && !ring_in_data[30];
  assign addr_in_set = (word_addr[5] == 1'b0) && (word_addr[3] == 1'b0);
  assign word_set = word_addr[4];
  assign word_field = word_addr[2:0];

  // SETTINGS REGISTERS

  // A write to any register of a set clears its valid bit, and a write to
  // the control register sets it again.
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic set_write;

    assign set_write = word_write && addr_in_set && (word_set == s[0]);

    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        set_q[s] <= '0;
        set_valid_q[s] <= 1'b0;
      end else if (set_write) begin
        set_valid_q[s] <= (word_field == FIELD_CONTROL);
        case (word_field)
          FIELD_CONTROL: begin
            set_q[s].tag <= word_data[7:0];
            set_q[s].picture_b <= word_data[8];
          end
          FIELD_LAMBDA: set_q[s].lambda <= word_data[19:0];
          FIELD_WIDTH: set_q[s].width <= word_data[11:0];
          FIELD_HEIGHT: set_q[s].height <= word_data[11:0];
          FIELD_DIST01: set_q[s].distance[1:0] <= word_data[15:0];
          FIELD_DIST23: set_q[s].distance[3:2] <= word_data[15:0];
          FIELD_COL01: set_q[s].col_distance[1:0] <= word_data[15:0];
          default: set_q[s].col_distance[3:2] <= word_data[15:0];
        endcase
      end
    end
  end

  // READ DATA

  settings_t read_set;
  logic [RING_DATA_WIDTH-1:0] read_data;

  assign read_set = set_q[word_set];

  always_comb begin
    read_data = '0;
    if (addr_in_set) begin
      case (word_field)
        FIELD_CONTROL: read_data[9:0] = {set_valid_q[word_set], read_set.picture_b, read_set.tag};
        FIELD_LAMBDA: read_data = read_set.lambda;
        FIELD_WIDTH: read_data[11:0] = read_set.width;
        FIELD_HEIGHT: read_data[11:0] = read_set.height;
        FIELD_DIST01: read_data[15:0] = read_set.distance[1:0];
        FIELD_DIST23: read_data[15:0] = read_set.distance[3:2];
        FIELD_COL01: read_data[15:0] = read_set.col_distance[1:0];
        default: read_data[15:0] = read_set.col_distance[3:2];
      endcase
    end else if (word_addr == APPLIED_ADDR) begin
      read_data[8:0] = {applied_valid_sync, applied_tag_q};
    end
  end

  // RING OUTPUT REGISTER

  // The single register stage is both the pin register and the output
  // register, so a word spends exactly one ring cycle in the node.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (word_read) begin
        ring_out_data <= {1'b1, ring_in_data[30:20], read_data};
      end else if (ring_in_valid) begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // PULL ANSWER

  pull_state_t pull_state;
  logic [TAG_WIDTH-1:0] request_tag_q;
  logic [1:0] set_hit;

  always_ff @(posedge ring_clk) begin
    if (pull_state == PULL_IDLE && request_sync) begin
      request_tag_q <= pull_tag;
    end
  end

  assign set_hit[0] = set_valid_q[0] && (set_q[0].tag == request_tag_q);
  assign set_hit[1] = set_valid_q[1] && (set_q[1].tag == request_tag_q);

  // The requested tag is taken only once the synchronized request is seen,
  // and the answer stays in its own register until the request falls, so
  // a ring write during the pull never reaches the core half-done.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pull_state <= PULL_IDLE;
      pull_ack <= 1'b0;
      pull_match <= 1'b0;
      pull_answer <= '0;
    end else begin
      case (pull_state)
        PULL_IDLE: begin
          if (request_sync) begin
            pull_state <= PULL_LOOKUP;
          end
        end
        PULL_LOOKUP: begin
          pull_match <= |set_hit;
          if (set_hit[0]) begin
            pull_answer <= set_q[0];
          end else if (set_hit[1]) begin
            pull_answer <= set_q[1];
          end else begin
            pull_answer <= '0;
          end
          pull_ack <= 1'b1;
          pull_state <= PULL_ACK;
        end
        default: begin
          if (!request_sync) begin
            pull_ack <= 1'b0;
            pull_state <= PULL_IDLE;
          end
        end
      endcase
    end
  end

  // APPLIED TAG

  // The core changes its applied tag as its request falls. The copy samples
  // it while the synchronized request is low, which refills it after a ring
  // reset alone; after a short core reset it can keep the old tag, or a
  // sample taken as the tag changed, until the sixth edge after rst_n falls.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      applied_tag_q <= '0;
    end else if (!request_sync) begin
      applied_tag_q <= applied_tag;
    end
  end

endmodule
