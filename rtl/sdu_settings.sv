// Core copies of the picture settings and the pull that fetches them from the ring node.
module sdu_settings
  import sdu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,

  // wanted set, from the front end
  input  logic                                     want_valid,
  input  logic                                     want_set,
  input  logic [TAG_WIDTH-1:0]                     want_tag,

  // core sets
  output logic [1:0]                               set_held,
  output logic [1:0][TAG_WIDTH-1:0]                set_tag,
  output logic [1:0]                               set_type,
  output logic [1:0][LAMBDA_WIDTH-1:0]             set_lambda,
  output logic [1:0][DIM_WIDTH-1:0]                set_width,
  output logic [1:0][DIM_WIDTH-1:0]                set_height,
  output logic [1:0][REFS-1:0][DIST_WIDTH-1:0]     set_dist,
  output logic [1:0][REFS-1:0][DIST_WIDTH-1:0]     set_col,

  // pull request, to the ring clock domain
  output logic                                     pull_req,       // level
  output logic [TAG_WIDTH-1:0]                     pull_tag,       // held while pull_req
  output logic [TAG_WIDTH-1:0]                     applied_tag,    // changes only as pull_req falls
  output logic                                     applied_valid,  // level

  // pull answer, from the ring clock domain
  input  logic                                     pull_ack,       // level, through u_ack_sync
  input  logic                                     pull_match,     // held while pull_ack, taken through u_ack_sync
  input  settings_t                                pull_answer     // held while pull_ack, taken through u_ack_sync
);

  typedef enum logic [1:0] {
    PULL_IDLE,
    PULL_WAIT_ACK,
    PULL_CHECK,
    PULL_RELEASE
  } pull_state_t;

  // ACKNOWLEDGE SYNCHRONIZER

  logic ack_sync;

  sdu_sync u_ack_sync (
    .clk(clk),
    .async_in(pull_ack),
    .sync_out(ack_sync)
  );

  // ANSWER CAPTURE

  // The answer is taken straight into its own register, enabled only by the
  // synchronized acknowledge, and checked in the next cycle.
  pull_state_t pull_state;
  logic answer_match_q;
  settings_t answer_q;

  always_ff @(posedge clk) begin
    if (pull_state == PULL_WAIT_ACK && ack_sync) begin
      answer_match_q <= pull_match;
      answer_q <= pull_answer;
    end
  end

  // PULL SEQUENCE

  logic want_satisfied;
  logic pull_start;
  logic pull_set_q;
  logic answer_taken;

  assign want_satisfied = set_held[want_set] && (set_tag[want_set] == want_tag);
  assign pull_start = (pull_state == PULL_IDLE) && want_valid && !want_satisfied && !ack_sync;
  assign answer_taken = answer_match_q && (answer_q.tag == pull_tag);

  // A new request waits for an acknowledge already raised to fall. An answer
  // still owed to a request cut short by a core reset merges with the new
  // request; the answer's own tag is compared again, so a stale answer is
  // never taken for another picture.
  always_ff @(posedge clk) begin
    if (rst) begin
      pull_state <= PULL_IDLE;
      pull_req <= 1'b0;
    end else begin
      case (pull_state)
        PULL_IDLE: begin
          if (pull_start) begin
            pull_req <= 1'b1;
            pull_state <= PULL_WAIT_ACK;
          end
        end
        PULL_WAIT_ACK: begin
          if (ack_sync) begin
            pull_state <= PULL_CHECK;
          end
        end
        PULL_CHECK: begin
          pull_req <= 1'b0;
          pull_state <= PULL_RELEASE;
        end
        default: begin
          if (!ack_sync) begin
            pull_state <= PULL_IDLE;
          end
        end
      endcase
    end
  end

  // The tag is held data for the node and changes only as the request rises.
  always_ff @(posedge clk) begin
    if (pull_start) begin
      pull_tag <= want_tag;
      pull_set_q <= want_set;
    end
  end

  // CORE SETS

  // Distances of 0 are read as 1 here, once, so no user divides by zero.
  function automatic logic [REFS-1:0][DIST_WIDTH-1:0] at_least_one(input logic [REFS-1:0][DIST_WIDTH-1:0] distance);
    for (int i = 0; i < REFS; i++) begin
      at_least_one[i] = (distance[i] == '0) ? DIST_WIDTH'(1) : distance[i];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      set_held <= '0;
    end else if (pull_start) begin
      set_held[want_set] <= 1'b0;
    end else if (pull_state == PULL_CHECK && answer_taken) begin
      set_held[pull_set_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_state == PULL_CHECK && answer_taken) begin
      set_tag[pull_set_q] <= answer_q.tag;
      set_type[pull_set_q] <= answer_q.picture_b;
      set_lambda[pull_set_q] <= answer_q.lambda;
      set_width[pull_set_q] <= answer_q.width;
      set_height[pull_set_q] <= answer_q.height;
      set_dist[pull_set_q] <= at_least_one(answer_q.distance);
      set_col[pull_set_q] <= at_least_one(answer_q.col_distance);
    end
  end

  // APPLIED TAG FOR THE NODE

  // The tag moves on the edge that drops the request, never later, so the
  // node can sample it whenever it sees the request low.
  always_ff @(posedge clk) begin
    if (rst) begin
      applied_tag <= '0;
    end else if (pull_state == PULL_CHECK && answer_taken) begin
      applied_tag <= answer_q.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      applied_valid <= 1'b0;
    end else begin
      applied_valid <= |set_held;
    end
  end

endmodule
