// Reference cache model for the request channel and both response channels.
module sdu_ref_cache
  import sdu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  int           width,
  input  int           height,
  input  logic [1:0]   chan1_lists,      // lists allowed on channel 1, one bit each
  input  int           req_stall_pct,    // ref_req_ready low in this share of cycles
  input  int           gap_pct,          // chance of an idle cycle before a beat
  input  int           stall_every [2],  // stall every Nth patch of a channel, 0 for never
  input  int           stall_cycles [2],
  input  int unsigned  seed,
  input  int           inject,           // requests for a beat with a wrong tag, counted up by the bench

  input  logic         ref_req_valid,
  output logic         ref_req_ready,
  input  logic [63:0]  ref_req_data,
  output logic         ref_rsp0_valid,
  input  logic         ref_rsp0_ready,
  output logic [255:0] ref_rsp0_data,
  output logic         ref_rsp1_valid,
  input  logic         ref_rsp1_ready,
  output logic [255:0] ref_rsp1_data,

  output int           requests [2],     // requests taken, per channel
  output int           patches_done [2], // requests fully answered, per channel
  output int           beat_in_patch [2],
  output int           stalls_done [2],
  output int           outstanding,      // requests not yet fully answered
  output int           injected,         // wrong-tag beats taken by the unit
  output longint       injected_cycle
);

  localparam int LATENCY = 18;
  localparam int BEATS = 23;

  typedef struct packed {
    logic signed [12:0] ox;
    logic signed [12:0] oy;
    logic [1:0]         index;
    logic               list;
    logic [7:0]         tag;
    longint             due;              // first edge at which beat 0 may transfer
  } patch_t;

  patch_t pending [2][$];
  int     beat [2];
  int     next_tag [2];
  int     stall_left [2];
  logic   stalled_this [2];
  logic   taken [2];
  logic   wrong_tag [2];                  // the beat on the channel is an injected one
  int     gap_left [2];
  int unsigned random_state [4];

  logic        req_valid_before;
  logic        req_ready_before;
  logic [63:0] req_data_before;

  initial begin
    stalls_done[0] = 0;
    stalls_done[1] = 0;
    injected = 0;
    injected_cycle = -1;
  end

  // Stall points cycle through these beat numbers, so that a cancel meets 0, 1, 9, 13 or 22 beats landed.
  function automatic int stall_beat(int patch);
    int positions [5] = '{13, 1, 22, 9, 0};
    return positions[(patch / 3) % 5];
  endfunction

  function automatic logic [255:0] beat_data(patch_t p, int row);
    logic [255:0] data;
    data = '0;
    for (int i = 0; i < BEATS; i++) begin
      data[8*i +: 8] = ref_pixel(p.list, p.index, p.ox + i, p.oy + row, width, height);
    end
    data[191:184] = p.tag;
    return data;
  endfunction

  // SAMPLE AT THE RISING EDGE
  always @(posedge clk) begin
    logic rsp_valid [2];
    logic rsp_ready [2];

    rsp_valid[0] = ref_rsp0_valid;
    rsp_valid[1] = ref_rsp1_valid;
    rsp_ready[0] = ref_rsp0_ready;
    rsp_ready[1] = ref_rsp1_ready;

    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        random_state[c] = seed_for(seed, 16 + c);
      end
      for (int c = 0; c < 2; c++) begin
        pending[c].delete();
        beat[c] = 0;
        next_tag[c] = 0;
        stall_left[c] = 0;
        stalled_this[c] = 0;
        taken[c] = 0;
        wrong_tag[c] = 0;
        gap_left[c] = 0;
        requests[c] = 0;
        patches_done[c] = 0;
        beat_in_patch[c] = 0;
      end
      req_valid_before = 0;
    end else begin
      // request held until taken
      if (req_valid_before && !req_ready_before) begin
        if (!ref_req_valid) begin
          bench_fail(cycle, "ref_req_valid dropped before the request was taken");
        end else if (ref_req_data != req_data_before) begin
          bench_fail(cycle, $sformatf("ref_req_data changed while waiting: expected %016h got %016h",
                                      req_data_before, ref_req_data));
        end
      end

      // new request
      if (ref_req_valid && ref_req_ready) begin
        patch_t p;
        int chan;
        p.ox = ref_req_data[12:0];
        p.oy = ref_req_data[25:13];
        p.index = ref_req_data[27:26];
        p.list = ref_req_data[28];
        chan = int'(ref_req_data[29]);
        p.tag = ref_req_data[37:30];
        p.due = cycle + LATENCY;
        if (ref_req_data[63:38] != 0) begin
          bench_fail(cycle, $sformatf("request %016h has bits 63:38 set", ref_req_data));
        end
        if (int'(p.ox) < -22 || int'(p.ox) > width - 1 || int'(p.oy) < -22 || int'(p.oy) > height - 1) begin
          bench_fail(cycle, $sformatf("request %016h origin (%0d, %0d) outside [-22, %0d] x [-22, %0d]",
                                      ref_req_data, p.ox, p.oy, width - 1, height - 1));
        end
        if (int'(p.tag) != next_tag[chan]) begin
          bench_fail(cycle, $sformatf("request %0d on channel %0d: expected tag %0d got %0d",
                                      requests[chan], chan, next_tag[chan], p.tag));
        end
        if (chan == 1 && !chan1_lists[p.list]) begin
          bench_fail(cycle, $sformatf("request %016h on channel 1 names list %0d", ref_req_data, p.list));
        end
        next_tag[chan] = (next_tag[chan] + 1) % 256;
        requests[chan] = requests[chan] + 1;
        pending[chan].push_back(p);
      end

      // response beats
      for (int c = 0; c < 2; c++) begin
        taken[c] = rsp_valid[c] && rsp_ready[c];
        if (taken[c] && wrong_tag[c]) begin
          // the unit drops it and the patch goes on at the same row
          wrong_tag[c] = 0;
          injected = injected + 1;
          injected_cycle = cycle;
        end else if (taken[c]) begin
          beat[c] = beat[c] + 1;
          if (beat[c] == BEATS) begin
            beat[c] = 0;
            stalled_this[c] = 0;
            void'(pending[c].pop_front());
            patches_done[c] = patches_done[c] + 1;
          end
          if (gap_pct > 0 && int'(next_random(random_state[c]) % 100) < gap_pct) begin
            gap_left[c] = 1 + int'(next_random(random_state[c]) % 4);
          end
        end
        beat_in_patch[c] = beat[c];
      end

      req_valid_before = ref_req_valid;
      req_ready_before = ref_req_ready;
      req_data_before = ref_req_data;
    end
    outstanding = pending[0].size() + pending[1].size();
  end

  // DRIVE AT THE FALLING EDGE
  always @(negedge clk) begin
    logic         valid [2];
    logic [255:0] data [2];

    valid[0] = ref_rsp0_valid;
    valid[1] = ref_rsp1_valid;
    data[0] = ref_rsp0_data;
    data[1] = ref_rsp1_data;

    if (!rst_n) begin
      ref_req_ready = 0;
      valid[0] = 0;
      valid[1] = 0;
      data[0] = '0;
      data[1] = '0;
    end else begin
      ref_req_ready = req_stall_pct == 0 || int'(next_random(random_state[2]) % 100) >= req_stall_pct;

      for (int c = 0; c < 2; c++) begin
        if (!valid[c] || taken[c]) begin
          valid[c] = 0;
          for (int w = 0; w < 8; w++) begin
            data[c][32*w +: 32] = next_random(random_state[3]);
          end
          if (stall_left[c] > 0) begin
            stall_left[c] = stall_left[c] - 1;
          end else if (gap_left[c] > 0) begin
            gap_left[c] = gap_left[c] - 1;
          end else if (pending[c].size() > 0 && pending[c][0].due <= cycle) begin
            int patch;
            patch = patches_done[c];
            if (stall_every[c] > 0 && !stalled_this[c] && patch % stall_every[c] == stall_every[c] - 1
                && beat[c] == stall_beat(patch)) begin
              stalled_this[c] = 1;
              stall_left[c] = stall_cycles[c] - 1;
              stalls_done[c] = stalls_done[c] + 1;
            end else if (inject > injected && !wrong_tag[0] && !wrong_tag[1]) begin
              valid[c] = 1;
              data[c] = beat_data(pending[c][0], beat[c]);
              data[c][191:184] = pending[c][0].tag ^ 8'h5a;
              wrong_tag[c] = 1;
            end else begin
              valid[c] = 1;
              data[c] = beat_data(pending[c][0], beat[c]);
            end
          end
        end
      end
    end

    ref_rsp0_valid = valid[0];
    ref_rsp1_valid = valid[1];
    ref_rsp0_data = data[0];
    ref_rsp1_data = data[1];
  end

endmodule
