`timescale 1ns/1ps

module teesta_sdu_tb;
  import sdu_tb_pkg::*;

  localparam int MAX_RING = 1024;
  localparam int MAX_DESC = 4096;
  localparam int MAX_SRC = 32768;
  localparam int MAX_MVF = 8192;
  localparam int MAX_NWB = 8192;
  localparam int MAX_DEC = 16384;
  localparam int MAX_CTU = 1024;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int STUCK_LIMIT = 10000;
  localparam int IDLE_BEFORE = 40;       // idle cycles ahead of a wait_idle descriptor
  localparam int TAIL_CYCLES = 300;      // quiet cycles checked after the last decision
  localparam int TAG_ERROR_SLACK = 16;   // a header shown this long after a dropped beat must carry tag_error

  // CLOCKS AND RESETS

  real    period_ns = 0.8417;
  logic   clk = 0;
  logic   ring_clk = 0;
  logic   rst_n = 0;
  logic   ring_rst_n = 0;
  longint cycle = 0;                     // number of the coming or current rising edge of clk
  longint ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The ring clock starts at an unrelated phase.
  initial begin
    #3.217;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // PORTS

  logic         desc_valid = 0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         dec_valid;
  logic         dec_ready = 0;
  logic [63:0]  dec_data;
  logic         nwb_valid = 0;
  logic         nwb_ready;
  logic [63:0]  nwb_data = '0;
  logic         src_valid = 0;
  logic         src_ready;
  logic [127:0] src_data = '0;
  logic         mvf_valid = 0;
  logic         mvf_ready;
  logic [63:0]  mvf_data = '0;
  logic         ref_req_valid;
  logic         ref_req_ready;
  logic [63:0]  ref_req_data;
  logic         ref_rsp0_valid;
  logic         ref_rsp0_ready;
  logic [255:0] ref_rsp0_data;
  logic         ref_rsp1_valid;
  logic         ref_rsp1_ready;
  logic [255:0] ref_rsp1_data;
  logic         ring_in_valid = 0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  teesta_sdu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .nwb_valid      (nwb_valid),
    .nwb_ready      (nwb_ready),
    .nwb_data       (nwb_data),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .mvf_valid      (mvf_valid),
    .mvf_ready      (mvf_ready),
    .mvf_data       (mvf_data),
    .ref_req_valid  (ref_req_valid),
    .ref_req_ready  (ref_req_ready),
    .ref_req_data   (ref_req_data),
    .ref_rsp0_valid (ref_rsp0_valid),
    .ref_rsp0_ready (ref_rsp0_ready),
    .ref_rsp0_data  (ref_rsp0_data),
    .ref_rsp1_valid (ref_rsp1_valid),
    .ref_rsp1_ready (ref_rsp1_ready),
    .ref_rsp1_data  (ref_rsp1_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // CASE FILES

  string       case_dir;
  logic [31:0] counts [0:15];
  logic [31:0] ring_mem [0:MAX_RING-1];
  logic [127:0] desc_mem [0:MAX_DESC-1];
  logic [127:0] src_mem [0:MAX_SRC-1];
  logic [63:0] mvf_mem [0:MAX_MVF-1];
  logic [191:0] nwb_mem [0:MAX_NWB-1];
  logic [63:0] dec_mem [0:MAX_DEC-1];
  int          n_ring;
  int          n_desc;
  int          n_src;
  int          n_mvf;
  int          n_nwb;
  int          n_dec;
  int          pic_width;
  int          pic_height;
  int          n_pic;

  // per descriptor
  int          dec_pos [MAX_DESC];       // beat number of its decision header
  int          dec_beats [MAX_DESC];     // header and vector beats
  int          ctu_of [MAX_DESC];
  int          held_wb [MAX_DESC];       // write-back held back for this descriptor, or -1
  logic        pic_is_b [MAX_DESC];
  int          ctu_last [MAX_CTU];
  int          n_ctu;
  int          held_by [MAX_NWB];        // descriptor that releases this write-back, or -1
  int          planned_requests;
  logic        all_et_off;
  logic [1:0]  chan1_lists;
  logic [7:0]  last_tag;
  int          picture_two;              // first descriptor of the second picture, or n_desc

  // settings written on the ring, by tag
  logic        tag_known [256];
  logic        tag_is_b [256];

  // TEST SETTINGS

  int unsigned seed = 1;
  int          gap_pct = 0;              // chance of idle cycles after a stream word
  int          max_gap = 1;
  int          sink_stall_pct = 0;
  int          sink_hold = 0;            // cycles each decision header waits before the sink may take it
  int          sink_wait = 0;
  int          sink_wait_for = 0;
  int          req_stall_pct = 0;
  int          rsp_gap_pct = 0;
  int          stall_every [2] = '{0, 0};
  int          stall_cycles [2] = '{0, 0};

  task automatic configure();
    gap_pct = 0;
    max_gap = 1;
    sink_stall_pct = 0;
    sink_hold = 0;
    req_stall_pct = 0;
    rsp_gap_pct = 0;
    stall_every = '{0, 0};
    stall_cycles = '{0, 0};
    case (test_name)
      "workload", "latency": begin
      end
      "dr5_cancel_owed": begin
        gap_pct = 10;
        max_gap = 3;
        sink_stall_pct = 10;
        req_stall_pct = 10;
        rsp_gap_pct = 5;
        stall_every = '{6, 4};
        stall_cycles = '{40, 200};
      end
      // Each decision header waits 110 to 137 cycles, so that a decided CU keeps its best
      // candidate's slot while the next CU's candidates enter and every slot is taken.
      "slot_reuse": begin
        gap_pct = 10;
        max_gap = 3;
        sink_stall_pct = 20;
        sink_hold = 110;
        req_stall_pct = 30;
      end
      "random1", "random2": begin
        gap_pct = 30;
        max_gap = 6;
        sink_stall_pct = 40;
        req_stall_pct = 30;
        rsp_gap_pct = 15;
        stall_every = '{7, 5};
        stall_cycles = '{60, 120};
      end
      default: begin
        gap_pct = 10;
        max_gap = 3;
        sink_stall_pct = 10;
        req_stall_pct = 10;
        rsp_gap_pct = 5;
      end
    endcase

    // overrides for exploring one run by hand
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("sink_stall_pct=%d", sink_stall_pct));
    void'($value$plusargs("sink_hold=%d", sink_hold));
    void'($value$plusargs("req_stall_pct=%d", req_stall_pct));
    void'($value$plusargs("rsp_gap_pct=%d", rsp_gap_pct));
  endtask

  // REFERENCE CACHE

  int     cache_requests [2];
  int     cache_patches [2];
  int     cache_beat [2];
  int     cache_stalls [2];
  int     cache_outstanding;
  int     inject_count = 0;              // wrong-tag beats asked of the cache model
  int     injected_count;
  longint injected_cycle;
  int     flagged_count = 0;             // injections reported by the decisions
  logic   flag_owed = 0;

  sdu_ref_cache u_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .width          (pic_width),
    .height         (pic_height),
    .chan1_lists    (chan1_lists),
    .req_stall_pct  (req_stall_pct),
    .gap_pct        (rsp_gap_pct),
    .stall_every    (stall_every),
    .stall_cycles   (stall_cycles),
    .seed           (seed),
    .ref_req_valid  (ref_req_valid),
    .ref_req_ready  (ref_req_ready),
    .ref_req_data   (ref_req_data),
    .ref_rsp0_valid (ref_rsp0_valid),
    .ref_rsp0_ready (ref_rsp0_ready),
    .ref_rsp0_data  (ref_rsp0_data),
    .ref_rsp1_valid (ref_rsp1_valid),
    .ref_rsp1_ready (ref_rsp1_ready),
    .ref_rsp1_data  (ref_rsp1_data),
    .requests       (cache_requests),
    .patches_done   (cache_patches),
    .beat_in_patch  (cache_beat),
    .stalls_done    (cache_stalls),
    .outstanding    (cache_outstanding),
    .inject         (inject_count),
    .injected       (injected_count),
    .injected_cycle (injected_cycle)
  );

  // CASE LIST

  string  run_name;
  string  case_list [$];
  logic   list_run = 0;
  int     case_index = 0;
  longint case_start_cycle = 0;
  int     stalls_base [2] = '{0, 0};     // cache counters at the start of the case
  int     injected_base = 0;

  // STREAM STATE

  int     src_sent;
  int     mvf_sent;
  int     desc_sent;
  int     nwb_sent;                      // write-backs with both beats taken
  logic   nwb_second;                    // header taken, motion beat next
  int     dec_recv;                      // decision beats
  int     dec_headers;
  int     cu_done;
  int     src_limit;
  int     mvf_limit;
  int     desc_limit;
  logic   desc_enable = 0;
  logic   src_taken;
  logic   mvf_taken;
  logic   desc_taken;
  logic   nwb_taken;
  logic   pair_launched;
  int     pairs_missed = 0;
  int     src_gap;
  int     mvf_gap;
  int     desc_gap;
  int     nwb_gap;
  int     quiet;                         // cycles since the last decision or reference traffic
  int     stuck;                         // cycles since the last transfer anywhere
  int     requests_total;
  int     requests_after_last;
  int unsigned rand_src;
  int unsigned rand_mvf;
  int unsigned rand_desc;
  int unsigned rand_nwb;
  int unsigned rand_sink;
  int unsigned rand_junk;

  // timing records
  longint desc_cycle [MAX_DESC];
  longint first_desc_cycle;
  longint ctu_end_cycle [MAX_CTU];
  int     measure_queue [$];
  int     latency_of [MAX_DESC];
  int     core_resets = 0;               // core resets alone within the case
  longint release_cycle = 0;             // first edge with rst_n high after a reset
  longint release_valid_cycle = -1;

  // output history for the protocol checks
  logic [3:0]   rst_hist = 4'b1111;      // rst_n at this edge and the three before
  logic         dec_valid_before = 0;
  logic         dec_ready_before = 0;
  logic [63:0]  dec_data_before;
  longint       dec_shown_cycle = 0;     // first edge at which the current decision beat was valid

  function automatic int tiles_of(logic [1:0] size);
    return size == 2 ? 16 : (size == 1 ? 4 : 1);
  endfunction

  // CANCELS SEEN AT THE PORTS
  // Channel 0 requests are split into candidates in issue order. Candidates 1 to 4 use one vector
  // for every tile, so a request that no common offset explains starts the next candidate, and the
  // one before it has stopped early. Candidate 0 is never cancelled and is taken whole.
  int     parse_cu;
  int     parse_cand;
  int     parse_tile;
  int     offset_low [2];
  int     offset_high [2];
  int     stopped_single;
  int     stopped_dual;

  // requests by CU, candidate and tile, {list, index, oy, ox}, per channel
  localparam int LOG_CUS = 1024;
  logic [28:0] request_log [2][LOG_CUS * 80];
  int          chan1_cu;
  int          winner_requests_checked = 0;
  int          chan1_cand;
  int          chan1_tile;

  function automatic logic candidate_dual(int cu, int cand);
    return pic_is_b[cu] ? (cand == 0 || cand == 1 || cand == 3) : (cand == 1 || cand == 2);
  endfunction

  function automatic int tile_origin(int cu, int tile, int axis);
    logic [63:0] d;
    int per_row;
    d = desc_mem[cu][63:0];
    per_row = d[25:24] == 2 ? 4 : (d[25:24] == 1 ? 2 : 1);
    return axis == 0 ? int'(d[11:0]) + 16 * (tile % per_row) : int'(d[23:12]) + 16 * (tile / per_row);
  endfunction

  // Offsets that put a tile's origin, after clipping, at the requested value, as {low, high}.
  function automatic logic [63:0] offset_range(int tile_pos, int value, int high_clip);
    int low;
    int high;
    low = value <= -22 ? -1000000 : value - tile_pos;
    high = value >= high_clip ? 1000000 : value - tile_pos;
    return {low, high};
  endfunction

  task automatic parse_next_candidate();
    parse_cand = parse_cand + 1;
    parse_tile = 0;
    if (parse_cand == 5) begin
      parse_cand = 0;
      parse_cu = parse_cu + 1;
    end
  endtask

  task automatic log_request(int chan, int cu, int cand, int tile, logic [63:0] request);
    if (cu < LOG_CUS && tile < 16) begin
      request_log[chan][cu * 80 + cand * 16 + tile] = request[28:0];
    end
  endtask

  // Channel 1 carries the dual candidates only, so with no cancel its requests follow in order.
  task automatic parse_channel1(logic [63:0] request);
    while (chan1_cu < n_desc && !candidate_dual(chan1_cu, chan1_cand)) begin
      chan1_cand = chan1_cand + 1;
      if (chan1_cand == 5) begin
        chan1_cand = 0;
        chan1_cu = chan1_cu + 1;
      end
    end
    if (chan1_cu >= n_desc) begin
      return;
    end
    log_request(1, chan1_cu, chan1_cand, chan1_tile, request);
    chan1_tile = chan1_tile + 1;
    if (chan1_tile == tiles_of(desc_mem[chan1_cu][25:24])) begin
      chan1_tile = 0;
      chan1_cand = chan1_cand + 1;
      if (chan1_cand == 5) begin
        chan1_cand = 0;
        chan1_cu = chan1_cu + 1;
      end
    end
  endtask

  function automatic int clip_origin(int value, int high);
    return value < -22 ? -22 : (value > high ? high : value);
  endfunction

  // With early termination off, the winner's requests are known exactly: each tile's origin from
  // its vector, clipped, and the list and index of each hypothesis.
  task automatic check_winner_requests(int cu);
    logic [63:0] header;
    int index;
    int beats;
    int tiles;
    int per_row;
    logic dual;
    header = dec_mem[dec_pos[cu]];
    index = int'(header[10:8]);
    beats = int'(header[38:36]);
    dual = header[31];
    tiles = tiles_of(desc_mem[cu][25:24]);
    per_row = tiles == 16 ? 4 : (tiles == 4 ? 2 : 1);
    if (cu >= LOG_CUS) begin
      return;
    end
    for (int tile = 0; tile < tiles; tile++) begin
      int quadrant;
      logic [63:0] vectors;
      quadrant = beats == 4 ? (tiles == 16 ? (tile % 4) / 2 + 2 * ((tile / 4) / 2) : tile) : 0;
      vectors = dec_mem[dec_pos[cu] + 1 + quadrant];
      for (int hyp = 0; hyp < (dual ? 2 : 1); hyp++) begin
        int mvx;
        int mvy;
        logic [28:0] expected;
        logic [28:0] got;
        mvx = int'($signed(vectors[32 * hyp +: 16]));
        mvy = int'($signed(vectors[32 * hyp + 16 +: 16]));
        expected[12:0] = 13'(clip_origin(tile_origin(cu, tile, 0) + (mvx >>> 2) - 3, pic_width - 1));
        expected[25:13] = 13'(clip_origin(tile_origin(cu, tile, 1) + (mvy >>> 2) - 3, pic_height - 1));
        expected[27:26] = hyp == 0 ? header[33:32] : header[35:34];
        expected[28] = pic_is_b[cu] && (hyp == 1 || index == 2);
        got = request_log[hyp][cu * 80 + index * 16 + tile];
        winner_requests_checked = winner_requests_checked + 1;
        if (got != expected) begin
          bench_fail(cycle, $sformatf("CU %0d winner %0d tile %0d hypothesis %0d: expected request origin (%0d, %0d) list %0d index %0d, got (%0d, %0d) list %0d index %0d",
                                      cu, index, tile, hyp, $signed(expected[12:0]), $signed(expected[25:13]), expected[28], expected[27:26],
                                      $signed(got[12:0]), $signed(got[25:13]), got[28], got[27:26]));
        end
      end
    end
  endtask

  task automatic parse_request(logic [63:0] request);
    int ox;
    int oy;
    int low [2];
    int high [2];
    logic [63:0] range [2];
    logic fits;
    ox = int'($signed(request[12:0]));
    oy = int'($signed(request[25:13]));
    if (parse_cu >= n_desc) begin
      parse_cu = n_desc + 1;
      return;
    end
    range[0] = offset_range(tile_origin(parse_cu, parse_tile, 0), ox, pic_width - 1);
    range[1] = offset_range(tile_origin(parse_cu, parse_tile, 1), oy, pic_height - 1);
    if (parse_tile > 0 && parse_cand > 0) begin
      fits = 1;
      for (int axis = 0; axis < 2; axis++) begin
        low[axis] = offset_low[axis] > int'(range[axis][63:32]) ? offset_low[axis] : int'(range[axis][63:32]);
        high[axis] = offset_high[axis] < int'(range[axis][31:0]) ? offset_high[axis] : int'(range[axis][31:0]);
        if (low[axis] > high[axis]) begin
          fits = 0;
        end
      end
      if (!fits) begin
        if (candidate_dual(parse_cu, parse_cand)) begin
          stopped_dual = stopped_dual + 1;
        end else begin
          stopped_single = stopped_single + 1;
        end
        parse_next_candidate();
      end
    end
    if (parse_cu >= n_desc) begin
      parse_cu = n_desc + 1;
      return;
    end
    range[0] = offset_range(tile_origin(parse_cu, parse_tile, 0), ox, pic_width - 1);
    range[1] = offset_range(tile_origin(parse_cu, parse_tile, 1), oy, pic_height - 1);
    if (parse_tile == 0) begin
      offset_low = '{-1000000, -1000000};
      offset_high = '{1000000, 1000000};
    end
    for (int axis = 0; axis < 2; axis++) begin
      if (int'(range[axis][63:32]) > offset_low[axis]) begin
        offset_low[axis] = int'(range[axis][63:32]);
      end
      if (int'(range[axis][31:0]) < offset_high[axis]) begin
        offset_high[axis] = int'(range[axis][31:0]);
      end
    end
    log_request(0, parse_cu, parse_cand, parse_tile, request);
    parse_tile = parse_tile + 1;
    if (parse_tile == tiles_of(desc_mem[parse_cu][25:24])) begin
      parse_next_candidate();
    end
  endtask

  function automatic string status();
    return $sformatf("desc %0d/%0d, src %0d/%0d, mvf %0d/%0d, nwb %0d/%0d, dec beats %0d/%0d, requests %0d+%0d, patches %0d+%0d, beats in patch %0d+%0d",
                     desc_sent, n_desc, src_sent, n_src, mvf_sent, n_mvf, nwb_sent, n_nwb, dec_recv, n_dec,
                     cache_requests[0], cache_requests[1], cache_patches[0], cache_patches[1],
                     cache_beat[0], cache_beat[1]);
  endfunction

  task automatic streams_restart();
    src_sent = 0;
    mvf_sent = 0;
    desc_sent = 0;
    nwb_sent = 0;
    nwb_second = 0;
    dec_recv = 0;
    dec_headers = 0;
    cu_done = 0;
    src_taken = 0;
    mvf_taken = 0;
    desc_taken = 0;
    nwb_taken = 0;
    pair_launched = 0;
    src_gap = 0;
    mvf_gap = 0;
    desc_gap = 0;
    nwb_gap = 0;
    quiet = 0;
    requests_total = 0;
    requests_after_last = 0;
    first_desc_cycle = -1;
    measure_queue.delete();
    dec_valid_before = 0;
    flag_owed = 0;
    flagged_count = injected_count;
    parse_cu = 0;
    parse_cand = 0;
    parse_tile = 0;
    chan1_cu = 0;
    chan1_cand = 0;
    chan1_tile = 0;
    stopped_single = 0;
    stopped_dual = 0;
  endtask

  // SAMPLE AT THE RISING EDGE OF CLK

  always @(posedge clk) begin
    logic rsp_taken;

    cycle <= cycle + 1;
    rst_hist = {rst_hist[2:0], rst_n};

    if (cycle - case_start_cycle > CYCLE_LIMIT) begin
      bench_fail(cycle, $sformatf("watchdog: case exceeds %0d cycles (%s)", CYCLE_LIMIT, status()));
    end

    // ports quiet from the third edge after rst_n is sampled low until two edges after it rises
    if (!rst_hist[3]) begin
      if (desc_ready || nwb_ready || src_ready || mvf_ready || ref_rsp0_ready || ref_rsp1_ready) begin
        bench_fail(cycle, $sformatf("a ready is high during core reset (desc %b nwb %b src %b mvf %b rsp0 %b rsp1 %b)",
                                    desc_ready, nwb_ready, src_ready, mvf_ready, ref_rsp0_ready, ref_rsp1_ready));
      end
      if (dec_valid || ref_req_valid) begin
        bench_fail(cycle, $sformatf("an output is valid during core reset (dec %b ref_req %b)", dec_valid, ref_req_valid));
      end
    end

    if (!rst_n) begin
      streams_restart();
      stuck = 0;
    end else begin
      stuck = stuck + 1;
      quiet = quiet + 1;

      // decision held until taken
      if (rst_hist[3] && dec_valid_before && !dec_ready_before) begin
        if (!dec_valid) begin
          bench_fail(cycle, $sformatf("dec_valid dropped before beat %0d was taken", dec_recv));
        end else if (dec_data != dec_data_before) begin
          bench_fail(cycle, $sformatf("dec_data changed while waiting at beat %0d: expected %016h got %016h",
                                      dec_recv, dec_data_before, dec_data));
        end
      end

      // decision beats against the case
      if (dec_valid && !(dec_valid_before && !dec_ready_before)) begin
        dec_shown_cycle = cycle;
      end
      if (injected_count > flagged_count && !flag_owed) begin
        flag_owed = 1;
      end
      if (dec_valid && dec_ready) begin
        logic [63:0] expected;
        stuck = 0;
        quiet = 0;
        if (dec_recv >= n_dec) begin
          bench_fail(cycle, $sformatf("decision beat %0d beyond the case's %0d: got %016h", dec_recv, n_dec, dec_data));
        end
        expected = dec_mem[dec_recv];

        // a dropped beat sets tag_error in the first header formed after it
        if (dec_recv == dec_pos[cu_done] && flag_owed) begin
          if (dec_data[39] && !expected[39]) begin
            expected[39] = 1;
            flag_owed = 0;
            flagged_count = injected_count;
            $display("tag_error in the header of CU %0d, %0d cycles after the wrong-tag beat", cu_done, cycle - injected_cycle);
          end else if (dec_shown_cycle > injected_cycle + TAG_ERROR_SLACK) begin
            bench_fail(cycle, $sformatf("decision beat %0d (CU %0d, header) shown %0d cycles after a wrong-tag beat was taken: expected tag_error, got %016h",
                                        dec_recv, cu_done, dec_shown_cycle - injected_cycle, dec_data));
          end
        end

        if (dec_data != expected) begin
          bench_fail(cycle, $sformatf("decision beat %0d (CU %0d, %s): expected %016h got %016h",
                                      dec_recv, cu_done, dec_recv == dec_pos[cu_done] ? "header" :
                                      $sformatf("vector %0d", dec_recv - dec_pos[cu_done] - 1),
                                      expected, dec_data));
        end
        if (dec_recv == dec_pos[cu_done]) begin
          dec_headers = dec_headers + 1;
        end
        dec_recv = dec_recv + 1;
        if (dec_recv == dec_pos[cu_done] + dec_beats[cu_done]) begin
          if (ctu_last[ctu_of[cu_done]] == cu_done) begin
            ctu_end_cycle[ctu_of[cu_done]] = cycle;
          end
          if (all_et_off) begin
            check_winner_requests(cu_done);
          end
          cu_done = cu_done + 1;
        end
      end
      dec_valid_before = dec_valid;
      dec_ready_before = dec_ready;
      dec_data_before = dec_data;

      // the first descriptor after a core reset is shown at the first edge after the release
      if (!rst_hist[1]) begin
        release_cycle = cycle;
        release_valid_cycle = -1;
      end
      if (desc_valid && desc_sent == 0 && release_valid_cycle < 0) begin
        release_valid_cycle = cycle;
      end

      // descriptors
      desc_taken = desc_valid && desc_ready;
      if (desc_taken && desc_sent == 0 && core_resets > 0) begin
        $display("after core reset %0d: descriptor 0 valid from edge %0d after the release, taken at edge %0d",
                 core_resets, release_valid_cycle - release_cycle, cycle - release_cycle);
        if (release_valid_cycle != release_cycle && !desc_mem[0][64]) begin
          bench_fail(cycle, "bench: descriptor 0 was not shown at the first edge after the core reset");
        end
      end
      if (desc_taken) begin
        stuck = 0;
        desc_cycle[desc_sent] = cycle;
        if (desc_sent == 0) begin
          first_desc_cycle = cycle;
        end
        if (desc_mem[desc_sent][65]) begin
          measure_queue.push_back(desc_sent);
        end
        desc_sent = desc_sent + 1;
        if (gap_pct > 0 && int'(next_random(rand_desc) % 100) < gap_pct) begin
          desc_gap = 1 + int'(next_random(rand_desc) % max_gap);
        end
      end

      // write-backs
      nwb_taken = nwb_valid && nwb_ready;
      if (pair_launched && !(desc_taken && nwb_taken)) begin
        bench_fail(cycle, $sformatf("held write-back %0d and descriptor %0d were not taken together (desc_ready %b nwb_ready %b)",
                                    nwb_sent, desc_sent, desc_ready, nwb_ready));
      end
      pair_launched = 0;
      if (desc_taken && held_wb[desc_sent - 1] >= 0 && !nwb_taken) begin
        pairs_missed = pairs_missed + 1;
        $display("NOTE descriptor %0d went at cycle %0d without its held write-back %0d, whose port was not ready",
                 desc_sent - 1, cycle, held_wb[desc_sent - 1]);
      end
      if (nwb_taken) begin
        stuck = 0;
        if (nwb_second) begin
          nwb_sent = nwb_sent + 1;
        end
        nwb_second = !nwb_second;
        if (gap_pct > 0 && int'(next_random(rand_nwb) % 100) < gap_pct) begin
          nwb_gap = 1 + int'(next_random(rand_nwb) % max_gap);
        end
      end

      // source and motion streams
      src_taken = src_valid && src_ready;
      if (src_taken) begin
        stuck = 0;
        src_sent = src_sent + 1;
        if (gap_pct > 0 && int'(next_random(rand_src) % 100) < gap_pct) begin
          src_gap = 1 + int'(next_random(rand_src) % max_gap);
        end
      end
      mvf_taken = mvf_valid && mvf_ready;
      if (mvf_taken) begin
        stuck = 0;
        mvf_sent = mvf_sent + 1;
        if (gap_pct > 0 && int'(next_random(rand_mvf) % 100) < gap_pct) begin
          mvf_gap = 1 + int'(next_random(rand_mvf) % max_gap);
        end
      end

      // reference traffic
      rsp_taken = (ref_rsp0_valid && ref_rsp0_ready) || (ref_rsp1_valid && ref_rsp1_ready);
      if (rsp_taken) begin
        stuck = 0;
        quiet = 0;
      end
      if (ref_req_valid && ref_req_ready) begin
        stuck = 0;
        quiet = 0;
        requests_total = requests_total + 1;
        if (!ref_req_data[29]) begin
          parse_request(ref_req_data);
        end else begin
          parse_channel1(ref_req_data);
        end
        if (dec_recv == n_dec) begin
          requests_after_last = requests_after_last + 1;
        end
        while (measure_queue.size() > 0) begin
          int cu;
          cu = measure_queue.pop_front();
          latency_of[cu] = int'(cycle - desc_cycle[cu]);
        end
      end

      if (stuck > STUCK_LIMIT) begin
        bench_fail(cycle, $sformatf("watchdog: no transfer for %0d cycles (%s)", STUCK_LIMIT, status()));
      end
    end
  end

  // DRIVE AT THE FALLING EDGE OF CLK

  // Data lines carry noise whenever valid is low.
  function automatic logic [31:0] junk();
    return next_random(rand_junk);
  endfunction

  function automatic logic desc_may_go(int i);
    if (desc_gap > 0 || !desc_enable || i >= desc_limit || i >= n_desc) begin
      return 0;
    end
    if (desc_mem[i][64]) begin
      if (dec_recv < dec_pos[i] || quiet < IDLE_BEFORE || cache_outstanding != 0) begin
        return 0;
      end
    end
    if (held_wb[i] >= 0 && !(nwb_sent == held_wb[i] && nwb_second && !nwb_valid)) begin
      return 0;
    end
    return 1;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      desc_valid = 0;
      nwb_valid = 0;
      src_valid = 0;
      mvf_valid = 0;
      dec_ready = 1;
    end else begin
      // source pixels
      if (!src_valid || src_taken) begin
        src_valid = 0;
        src_data = {junk(), junk(), junk(), junk()};
        if (src_gap > 0) begin
          src_gap = src_gap - 1;
        end else if (src_sent < src_limit) begin
          src_valid = 1;
          src_data = src_mem[src_sent];
        end
      end

      // motion field
      if (!mvf_valid || mvf_taken) begin
        mvf_valid = 0;
        mvf_data = {junk(), junk()};
        if (mvf_gap > 0) begin
          mvf_gap = mvf_gap - 1;
        end else if (mvf_sent < mvf_limit) begin
          mvf_valid = 1;
          mvf_data = mvf_mem[mvf_sent];
        end
      end

      // descriptors
      if (!desc_valid || desc_taken) begin
        desc_valid = 0;
        desc_data = {junk(), junk()};
        if (desc_gap > 0) begin
          desc_gap = desc_gap - 1;
        end else if (desc_may_go(desc_sent)) begin
          desc_valid = 1;
          desc_data = desc_mem[desc_sent][63:0];
        end
      end

      // write-backs: the header once enough decisions are out, then the motion beat
      if (!nwb_valid || nwb_taken) begin
        nwb_valid = 0;
        nwb_data = {junk(), junk()};
        if (nwb_gap > 0) begin
          nwb_gap = nwb_gap - 1;
        end else if (nwb_sent < n_nwb) begin
          if (!nwb_second) begin
            if (dec_headers >= int'(nwb_mem[nwb_sent][159:128])) begin
              nwb_valid = 1;
              nwb_data = nwb_mem[nwb_sent][127:64];
            end
          end else if (held_by[nwb_sent] < 0 || desc_sent > held_by[nwb_sent]) begin
            nwb_valid = 1;
            nwb_data = nwb_mem[nwb_sent][63:0];
          end else if (desc_valid && desc_sent == held_by[nwb_sent] && desc_ready && nwb_ready) begin
            // both readies are registers, so both words go at the coming edge
            nwb_valid = 1;
            nwb_data = nwb_mem[nwb_sent][63:0];
            pair_launched = 1;
          end
        end
      end

      // decision sink
      dec_ready = sink_stall_pct == 0 || int'(next_random(rand_sink) % 100) >= sink_stall_pct;
      if (sink_hold > 0 && cu_done < n_desc && dec_valid && dec_recv == dec_pos[cu_done]) begin
        if (sink_wait == 0) begin
          sink_wait_for = sink_hold + int'(next_random(rand_sink) % (sink_hold / 4 + 1));
        end
        if (sink_wait < sink_wait_for) begin
          dec_ready = 0;
        end
        sink_wait = sink_wait + 1;
      end else begin
        sink_wait = 0;
      end
    end
  end

  // RESPONSE READIES WHILE A CHANNEL IS IDLE

  // A channel is idle from the edge that takes the last beat of its last request until a request
  // for it is presented. The ready is a register behind the skid buffer, so two cycles are allowed.
  int rsp_idle [2] = '{0, 0};

  always @(negedge clk) begin
    logic ready [2];
    ready[0] = ref_rsp0_ready;
    ready[1] = ref_rsp1_ready;
    for (int c = 0; c < 2; c++) begin
      if (!rst_n || cache_requests[c] != cache_patches[c] || (ref_req_valid && ref_req_data[29] == 1'(c))) begin
        rsp_idle[c] = 0;
      end else begin
        rsp_idle[c] = rsp_idle[c] + 1;
        if (ready[c] && rsp_idle[c] > 2) begin
          bench_fail(cycle, $sformatf("ref_rsp%0d_ready high %0d cycles into an idle channel", c, rsp_idle[c]));
        end
      end
    end
  end

  // RING MASTER

  typedef struct packed {
    logic [31:0] word;
    logic [31:0] expect_word;
    logic [31:0] mask;
  } ring_item_t;

  ring_item_t  ring_queue [$];
  ring_item_t  ring_sent;
  ring_item_t  ring_flight;
  logic        ring_flight_valid = 0;
  logic        ring_flight_lost = 0;
  logic        ring_flight_either = 0;
  logic [3:0]  ring_hist = 4'b1111;
  logic        ring_reset_seen = 0;
  int          ring_after_release = 0;
  logic        ring_force = 0;           // send right after a ring reset, ahead of the four idle cycles
  int          ring_returned = 0;
  int          ring_lost = 0;
  logic [31:0] ring_last_out;

  // the bench's view of the node's registers
  logic [19:0] node_reg [64];
  logic        node_known [64];
  logic        node_set_valid [2];

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid = 0;
      ring_in_data = '0;
      ring_after_release = 0;
    end else begin
      if (ring_after_release < 5) begin
        ring_after_release = ring_after_release + 1;
      end
      ring_in_valid = 0;
      ring_in_data = '0;
      if (ring_queue.size() > 0 && (ring_after_release >= 5 || ring_force)) begin
        ring_sent = ring_queue.pop_front();
        ring_in_valid = 1;
        ring_in_data = ring_sent.word;
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_hist = {ring_hist[2:0], ring_rst_n};
    if (!ring_hist[3]) begin
      ring_reset_seen = 1;
    end

    // no output is judged before the node's reset has acted
    if (ring_reset_seen) begin
      if (!ring_hist[3] && ring_out_valid) begin
        bench_fail(cycle, $sformatf("ring_out_valid high during ring reset (ring cycle %0d, word %08h)", ring_cycle, ring_out_data));
      end

      if (ring_flight_valid) begin
        if (ring_flight_lost) begin
          ring_lost = ring_lost + 1;
          if (ring_out_valid) begin
            bench_fail(cycle, $sformatf("ring word %08h sent inside the node's reset came back as %08h (ring cycle %0d)",
                                        ring_flight.word, ring_out_data, ring_cycle));
          end
        end else if (ring_out_valid) begin
          ring_returned = ring_returned + 1;
          ring_last_out = ring_out_data;
          if ((ring_out_data & ring_flight.mask) != (ring_flight.expect_word & ring_flight.mask)) begin
            bench_fail(cycle, $sformatf("ring word %08h: expected %08h (mask %08h) got %08h (ring cycle %0d)",
                                        ring_flight.word, ring_flight.expect_word, ring_flight.mask, ring_out_data, ring_cycle));
          end
        end else if (!ring_flight_either) begin
          bench_fail(cycle, $sformatf("ring word %08h did not come back after one ring cycle (ring cycle %0d)",
                                      ring_flight.word, ring_cycle));
        end
      end else if (ring_out_valid && ring_hist[3]) begin
        bench_fail(cycle, $sformatf("ring_out_valid with no word in the node: %08h (ring cycle %0d)", ring_out_data, ring_cycle));
      end
    end

    // the word taken now; the node's reset acts at an edge two edges after ring_rst_n is sampled low
    ring_flight_valid = ring_in_valid;
    ring_flight = ring_sent;
    ring_flight_lost = !ring_hist[2];
    ring_flight_either = !ring_hist[1] || !ring_hist[0];
  end

  function automatic logic [31:0] ring_word(logic write, logic [5:0] addr, logic [19:0] data);
    return {1'b0, write, 4'd5, addr, data};
  endfunction

  task automatic node_track_write(logic [5:0] addr, logic [19:0] data);
    int set;
    if (addr < 32 && addr[3] == 0) begin
      set = addr[4];
      node_reg[addr] = data;
      node_known[addr] = 1;
      node_set_valid[set] = addr[2:0] == 0;
    end
  endtask

  task automatic ring_write(logic [5:0] addr, logic [19:0] data);
    ring_item_t item;
    item.word = ring_word(1, addr, data);
    item.expect_word = item.word;
    item.mask = '1;
    ring_queue.push_back(item);
    node_track_write(addr, data);
  endtask

  task automatic ring_send_raw(logic [31:0] word);
    ring_item_t item;
    item.word = word;
    item.expect_word = word;
    item.mask = '1;
    ring_queue.push_back(item);
  endtask

  // A read is checked in the bits that the register defines and the bench has written.
  task automatic ring_read(logic [5:0] addr);
    ring_item_t item;
    logic [19:0] value;
    logic [19:0] field;
    value = '0;
    field = '1;
    if (addr < 32 && addr[3] == 0) begin
      case (addr[2:0])
        3'd0: field = 20'h1ff;
        3'd1: field = 20'hfffff;
        3'd2, 3'd3: field = 20'h00fff;
        default: field = 20'h0ffff;
      endcase
      if (!node_known[addr]) begin
        field = '0;
      end
      value = node_reg[addr] & field;
      if (addr[2:0] == 0) begin
        field[9] = 1;
        value[9] = node_set_valid[addr[4]];
      end
    end else if (addr == 32) begin
      field = '0;
    end
    item.word = ring_word(0, addr, 20'h0);
    item.expect_word = {1'b1, 1'b0, 4'd5, addr, value};
    item.mask = {12'hfff, field};
    ring_queue.push_back(item);
  endtask

  task automatic ring_read_applied(logic held, logic [7:0] tag);
    ring_item_t item;
    item.word = ring_word(0, 6'd32, 20'h0);
    item.expect_word = {1'b1, 1'b0, 4'd5, 6'd32, 11'h0, held, tag};
    item.mask = held ? 32'hfff0_01ff : 32'hfff0_0100;
    ring_queue.push_back(item);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // Every write of the case returns unchanged, then each register is read back.
  task automatic ring_program();
    logic [63:0] written;
    written = '0;
    for (int i = 0; i < n_ring; i++) begin
      if (ring_mem[i][31:30] != 2'b01 || ring_mem[i][29:26] != 4'd5) begin
        bench_fail(cycle, $sformatf("case ring word %0d (%08h) is not a write to node 5", i, ring_mem[i]));
      end
      ring_write(ring_mem[i][25:20], ring_mem[i][19:0]);
      written[ring_mem[i][25:20]] = 1;
    end
    for (int a = 0; a < 64; a++) begin
      if (written[a]) begin
        ring_read(6'(a));
      end
    end
    ring_drain();
  endtask

  // TEST CONTROL

  task automatic load_case();
    int fd;
    string files [7] = '{"counts.hex", "ring.hex", "desc.hex", "src.hex", "mvf.hex", "nwb.hex", "dec.hex"};
    foreach (files[f]) begin
      fd = $fopen({case_dir, files[f]}, "r");
      if (fd == 0) begin
        bench_fail(cycle, $sformatf("case file %s%s is missing", case_dir, files[f]));
      end
      $fclose(fd);
    end
    $readmemh({case_dir, "counts.hex"}, counts);
    n_ring = counts[0];
    n_desc = counts[1];
    n_src = counts[2];
    n_mvf = counts[3];
    n_nwb = counts[4];
    n_dec = counts[5];
    pic_width = counts[6];
    pic_height = counts[7];
    n_pic = counts[8];
    if (n_ring > MAX_RING || n_desc > MAX_DESC || n_src > MAX_SRC || n_mvf > MAX_MVF || n_nwb > MAX_NWB || n_dec > MAX_DEC) begin
      bench_fail(cycle, $sformatf("case %s is larger than the bench's arrays", case_name));
    end
    if (n_ring > 0) $readmemh({case_dir, "ring.hex"}, ring_mem, 0, n_ring - 1);
    if (n_desc > 0) $readmemh({case_dir, "desc.hex"}, desc_mem, 0, n_desc - 1);
    if (n_src > 0) $readmemh({case_dir, "src.hex"}, src_mem, 0, n_src - 1);
    if (n_mvf > 0) $readmemh({case_dir, "mvf.hex"}, mvf_mem, 0, n_mvf - 1);
    if (n_nwb > 0) $readmemh({case_dir, "nwb.hex"}, nwb_mem, 0, n_nwb - 1);
    if (n_dec > 0) $readmemh({case_dir, "dec.hex"}, dec_mem, 0, n_dec - 1);
  endtask

  // Decision positions, CTUs, held write-backs and picture types, from the case files.
  task automatic index_case();
    int pos;
    int fence_abs;
    int fence_prev;
    int delta;
    int set_tag [2];
    logic set_b [2];
    int set_w [2];
    int set_h [2];
    logic any_b;
    logic any_f;

    for (int t = 0; t < 256; t++) begin
      tag_known[t] = 0;
      tag_is_b[t] = 0;
    end
    set_tag = '{0, 0};
    set_b = '{0, 0};
    set_w = '{0, 0};
    set_h = '{0, 0};
    for (int i = 0; i < n_ring; i++) begin
      int s;
      int a;
      a = int'(ring_mem[i][25:20]);
      s = a / 16;
      if (a < 32) begin
        case (a % 16)
          0: begin
            set_tag[s] = int'(ring_mem[i][7:0]);
            set_b[s] = ring_mem[i][8];
            tag_known[set_tag[s]] = 1;
            tag_is_b[set_tag[s]] = set_b[s];
            if (set_w[s] != pic_width || set_h[s] != pic_height) begin
              $display("NOTE picture tag %0d is %0dx%0d, the case's counts say %0dx%0d; the cache model uses the latter",
                       set_tag[s], set_w[s], set_h[s], pic_width, pic_height);
            end
          end
          2: set_w[s] = int'(ring_mem[i][11:0]);
          3: set_h[s] = int'(ring_mem[i][11:0]);
          default: ;
        endcase
      end
    end

    pos = 0;
    n_ctu = 0;
    fence_prev = 0;
    planned_requests = 0;
    all_et_off = 1;
    any_b = 0;
    any_f = 0;
    picture_two = n_desc;
    for (int w = 0; w < n_nwb; w++) begin
      held_by[w] = -1;
    end
    for (int i = 0; i < n_desc; i++) begin
      logic [63:0] d;
      d = desc_mem[i][63:0];
      if (pos >= n_dec) begin
        bench_fail(cycle, $sformatf("case %s: dec.hex ends before the decision of descriptor %0d", case_name, i));
      end
      dec_pos[i] = pos;
      dec_beats[i] = 1 + int'(dec_mem[pos][38:36]);
      pos = pos + dec_beats[i];
      if (d[26] || i == 0) begin
        n_ctu = n_ctu + 1;
      end
      ctu_of[i] = n_ctu - 1;
      ctu_last[n_ctu - 1] = i;
      if (!tag_known[d[36:29]]) begin
        bench_fail(cycle, $sformatf("case %s: descriptor %0d names picture tag %0d that ring.hex never sets", case_name, i, d[36:29]));
      end
      pic_is_b[i] = tag_is_b[d[36:29]];
      if (pic_is_b[i]) begin
        any_b = 1;
      end else begin
        any_f = 1;
      end
      planned_requests = planned_requests + tiles_of(d[25:24]) * (pic_is_b[i] ? 8 : 7);
      if (!d[28]) begin
        all_et_off = 0;
      end
      if (i > 0 && d[36:29] != desc_mem[i - 1][36:29] && picture_two == n_desc) begin
        picture_two = i;
      end
      last_tag = d[36:29];

      // the fence counts write-backs modulo 256, unwrapped here
      delta = (int'(d[44:37]) - fence_prev) & 255;
      if (delta >= 128) begin
        delta = delta - 256;
      end
      fence_abs = fence_prev + delta;
      fence_prev = fence_abs;
      held_wb[i] = -1;
      if (desc_mem[i][66]) begin
        if (fence_abs < 1 || fence_abs > n_nwb) begin
          bench_fail(cycle, $sformatf("case %s: descriptor %0d holds back write-back %0d of %0d", case_name, i, fence_abs - 1, n_nwb));
        end
        held_wb[i] = fence_abs - 1;
        held_by[fence_abs - 1] = i;
      end
    end
    if (pos != n_dec) begin
      bench_fail(cycle, $sformatf("case %s: decisions of %0d descriptors take %0d beats, dec.hex has %0d", case_name, n_desc, pos, n_dec));
    end
    chan1_lists = any_f && any_b ? 2'b11 : (any_b ? 2'b10 : 2'b01);
  endtask

  // Collocated entry kinds of a CU's quadrants, for the latency report.
  function automatic string collocated_path(int i);
    logic [63:0] d;
    int window;
    int ctu_cols;
    int ctu_index;
    int quads;
    int intra;
    d = desc_mem[i][63:0];
    window = -1;
    for (int j = 0; j <= i; j++) begin
      if (desc_mem[j][27] || j == 0) begin
        window = window + 1;
      end
    end
    ctu_cols = (pic_width + 63) / 64;
    ctu_index = int'(d[23:12]) / 64 * ctu_cols + int'(d[11:0]) / 64;
    quads = d[25:24] == 0 ? 1 : 4;
    intra = 0;
    for (int q = 0; q < quads; q++) begin
      int half;
      int x;
      int y;
      int entry;
      half = quads == 1 ? 0 : (16 << d[25:24]) / 2;
      x = int'(d[11:0]) + (q % 2) * half;
      y = int'(d[23:12]) + (q / 2) * half;
      entry = window * 256 + 16 * (ctu_index % 16) + 4 * ((y % 64) / 16) + (x % 64) / 16;
      if (entry < n_mvf && mvf_mem[entry][57:56] == 0) begin
        intra = intra + 1;
      end
    end
    return intra == 0 ? "collocated" : (intra == quads ? "predictor" : "mixed");
  endfunction

  // The ring node keeps both sets through a core reset, so they are read back while it lasts.
  task automatic core_reset(int hold_cycles);
    @(posedge clk);
    #0.2;
    rst_n = 0;
    for (int a = 0; a < 24; a++) begin
      if (a[3] == 0 && node_known[a]) begin
        ring_read(6'(a));
      end
    end
    repeat (hold_cycles) @(posedge clk);
    #0.2;
    rst_n = 1;
    core_resets = core_resets + 1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // DR-6 and DR-7: core reset alone, first before any CU, then with CUs, a window and a patch in flight.
  task automatic run_reset_core();
    string held;
    while (src_sent < src_limit || mvf_sent < mvf_limit) begin
      @(posedge clk);
    end
    wait_cycles(20);
    held = desc_sent > 0 ? "holds descriptor 0" : "is empty";
    $display("core reset 1 at cycle %0d: source word %0d of CTU 0, motion entry %0d of window 0, the input register %s",
             cycle, src_sent, mvf_sent, held);
    core_reset(12);

    src_limit = n_src >= 512 ? 356 : n_src;
    mvf_limit = n_mvf >= 512 ? 326 : n_mvf;
    // a decision out first where CTU 0 has more than one CU
    while (!((dec_headers >= 1 || ctu_last[0] == 0) && src_sent >= src_limit && mvf_sent >= mvf_limit
             && ((cache_beat[0] >= 6 && cache_beat[0] <= 16) || (cache_beat[1] >= 6 && cache_beat[1] <= 16)))) begin
      @(posedge clk);
      if (cu_done >= n_desc) begin
        bench_fail(cycle, "reset_core: the case ended before a patch was seen in flight");
      end
    end
    $display("core reset 2 at cycle %0d: source word %0d, motion entry %0d, patch beats %0d and %0d landed, %0d decisions out, %0d descriptors taken",
             cycle, src_sent, mvf_sent, cache_beat[0], cache_beat[1], cu_done, desc_sent);
    core_reset(10);
    src_limit = n_src;
    mvf_limit = n_mvf;

    // with decisions and write-backs behind it
    while (!(dec_headers >= 4 && nwb_sent >= 1 && cu_done < n_desc - 2
             && ((cache_beat[0] >= 3 && cache_beat[0] <= 20) || (cache_beat[1] >= 3 && cache_beat[1] <= 20)))) begin
      @(posedge clk);
      if (cu_done >= n_desc - 2) begin
        bench_fail(cycle, "reset_core: the case ended before a third reset point was seen");
      end
    end
    $display("core reset 3 at cycle %0d: source word %0d, motion entry %0d, patch beats %0d and %0d landed, %0d decisions out, %0d write-backs, %0d descriptors taken",
             cycle, src_sent, mvf_sent, cache_beat[0], cache_beat[1], cu_done, nwb_sent, desc_sent);
    core_reset(9);
  endtask

  // Beats with a wrong tag, each owed as tag_error in a later decision header.
  task automatic run_injections();
    int after [3];
    after = '{1, n_desc / 3, n_desc / 2};
    for (int k = 0; k < 3; k++) begin
      if (after[k] + 3 < n_desc) begin
        while (dec_headers < after[k]) begin
          @(posedge clk);
        end
        inject_count = inject_count + 1;
        while (injected_count < inject_count) begin
          @(posedge clk);
        end
        $display("wrong-tag beat %0d taken at cycle %0d", k, injected_cycle);
      end
    end
  endtask

  // DR-8: ring reset alone while the core runs CUs, then writes 1 to 4 ring cycles after the release.
  // The second picture's descriptors wait until the node's reset has acted, so that register 32 must
  // still hold the first picture's tag when it is read.
  logic [19:0] probe_value [2] = '{20'h5a5a5, 20'h3c3c3};

  task automatic run_reset_ring();
    int headers_at_reset;
    int waited;
    logic [7:0] applied;

    desc_limit = picture_two;
    applied = desc_mem[0][36:29];
    while (dec_headers < 2) begin
      @(posedge clk);
    end

    // reads in flight when the reset arrives
    for (int i = 0; i < 6; i++) begin
      ring_read(6'd32);
    end
    repeat (3) @(posedge ring_clk);
    #2.3;
    ring_rst_n = 0;
    headers_at_reset = dec_headers;
    $display("ring reset at cycle %0d (ring cycle %0d): %0d decisions out, %0d descriptors taken",
             cycle, ring_cycle, dec_headers, desc_sent);
    ring_queue.delete();
    for (int a = 0; a < 64; a++) begin
      node_known[a] = 0;
    end
    node_set_valid = '{0, 0};

    // the second picture's settings are pulled from a node that holds no valid set
    repeat (4) @(posedge ring_clk);
    desc_limit = n_desc;
    repeat (6) @(posedge ring_clk);

    // words at the first and second edge after the release are lost, the third and fourth applied
    ring_force = 1;
    ring_write(6'd0, {12'h0, 8'h77});
    ring_write(6'd16, {12'h0, 8'h78});
    ring_write(6'd1, probe_value[0]);
    ring_write(6'd17, probe_value[1]);
    node_known[0] = 0;
    node_known[16] = 0;
    node_set_valid = '{0, 0};
    #2.3;
    ring_rst_n = 1;
    ring_drain();
    ring_force = 0;
    if (ring_lost != 2) begin
      bench_fail(cycle, $sformatf("ring reset: %0d words counted as lost, the first two after the release expected", ring_lost));
    end
    ring_read(6'd0);
    ring_read(6'd16);
    ring_read(6'd1);
    ring_read(6'd17);
    ring_read_applied(1, applied);
    ring_drain();
    $display("ring reset checked at cycle %0d: two words lost, two applied, register 32 holds tag %0d", cycle, applied);

    // the core goes on with the sets it holds while the node's are invalid
    waited = 0;
    while (dec_headers == headers_at_reset && cu_done < picture_two) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 8000) begin
        bench_fail(cycle, $sformatf("no decision in %0d cycles after the ring reset while the node holds no valid set; the core has not kept its sets (%s)",
                                    waited, status()));
      end
    end
    // the first picture runs out while the second one's pull finds no valid set
    while (cu_done < picture_two) begin
      @(posedge clk);
    end
    wait_cycles(300);
    $display("core delivered %0d decisions after the ring reset, before the settings were written again",
             dec_headers - headers_at_reset);
    ring_program();
  endtask

  // REPORT

  task automatic print_report(int planned);
    $display("decisions: %0d CUs, %0d beats, all equal to the case", n_desc, n_dec);
    $display("reference: %0d requests on channel 0, %0d on channel 1, %0d stalls on channel 0, %0d on channel 1, %0d requests after the last decision",
             cache_requests[0], cache_requests[1], cache_stalls[0] - stalls_base[0], cache_stalls[1] - stalls_base[1],
             requests_after_last);
    $display("ring: %0d words returned, %0d lost in reset, %0d core resets", ring_returned, ring_lost, core_resets);
    if (inject_count > injected_base) begin
      $display("tag errors: %0d wrong-tag beats dropped, each reported in a decision", injected_count - injected_base);
    end
    if (pairs_missed > 0) begin
      $display("NOTE %0d held write-backs did not go in their descriptor's cycle", pairs_missed);
    end
    if (all_et_off) begin
      $display("winners: %0d requests checked for origin, list and index", winner_requests_checked);
    end
    if (!all_et_off) begin
      $display("cancels: %0d of %0d patch requests not issued because candidates were cancelled",
               planned - requests_total, planned);
      // the last CU's cancelled candidates are followed by no request that shows it
      if (parse_cu == n_desc - 1) begin
        for (int k = parse_cand; k < 5; k++) begin
          if (candidate_dual(parse_cu, k)) begin
            stopped_dual = stopped_dual + 1;
          end else begin
            stopped_single = stopped_single + 1;
          end
        end
        parse_cu = n_desc;
        parse_cand = 0;
        parse_tile = 0;
      end
      if (parse_cu == n_desc && parse_cand == 0 && parse_tile == 0) begin
        $display("cancels: %0d two-hypothesis and %0d one-hypothesis candidates stopped their requests early",
                 stopped_dual, stopped_single);
      end else begin
        $display("cancels: the request stream could not be split into candidates (CU %0d, candidate %0d, tile %0d at the end)",
                 parse_cu, parse_cand, parse_tile);
      end
    end
    for (int i = 0; i < n_desc; i++) begin
      if (desc_mem[i][65]) begin
        string kind;
        string pending;
        kind = pic_is_b[i] ? "B" : "F";
        pending = held_wb[i] >= 0 ? ", write-back pending" : "";
        $display("latency: CU %0d (id %0d, %0dx%0d at %0d,%0d, %s picture, %s path%s) %0d cycles",
                 i, desc_mem[i][52:45], 16 << desc_mem[i][25:24], 16 << desc_mem[i][25:24],
                 desc_mem[i][11:0], desc_mem[i][23:12], kind, collocated_path(i), pending, latency_of[i]);
      end
    end
    if (test_name == "latency") begin
      int worst;
      worst = 0;
      for (int i = 0; i < n_desc; i++) begin
        if (desc_mem[i][65] && latency_of[i] > worst) begin
          worst = latency_of[i];
        end
      end
      $display("FIGURE temporal_latency_cycles %0d", worst);
    end
    if (test_name == "workload") begin
      longint worst;
      longint start;
      worst = 0;
      start = first_desc_cycle;
      for (int c = 0; c < n_ctu; c++) begin
        $display("CTU %0d: %0d cycles", c, ctu_end_cycle[c] - start);
        if (ctu_end_cycle[c] - start > worst) begin
          worst = ctu_end_cycle[c] - start;
        end
        start = ctu_end_cycle[c];
      end
      $display("FIGURE worst_ctu_cycles %0d", worst);
    end
  endtask

  // CASE SEQUENCE

  function automatic void split_list(string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > first) begin
          case_list.push_back(text.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
  endfunction

  // Everything that a run of one case sets up before the resets are released.
  task automatic prepare_case(string test, string folder);
    test_name = test;
    case_name = folder;
    case_dir = {"tests/cases/", case_name, "/"};
    configure();
    rand_src = seed_for(seed, 1);
    rand_mvf = seed_for(seed, 2);
    rand_desc = seed_for(seed, 3);
    rand_nwb = seed_for(seed, 4);
    rand_sink = seed_for(seed, 5);
    rand_junk = seed_for(seed, 6);
    for (int a = 0; a < 64; a++) begin
      node_reg[a] = '0;
      node_known[a] = 0;
    end
    node_set_valid = '{0, 0};
    desc_enable = 0;
    core_resets = 0;
    ring_returned = 0;
    ring_lost = 0;
    pairs_missed = 0;
    winner_requests_checked = 0;
    case_start_cycle = cycle;

    load_case();
    index_case();
    if (list_run) begin
      $display("CASE %0d of %0d in run %s: %s", case_index + 1, case_list.size(), run_name, test_name);
    end
    $display("test %s, case %s, seed %0d: %0d descriptors, %0d CTUs, %0d pictures, %0dx%0d, clk period %0.4f ns",
             test_name, case_name, seed, n_desc, n_ctu, n_pic, pic_width, pic_height, period_ns);

    src_limit = n_src;
    mvf_limit = n_mvf;
    desc_limit = n_desc;
    if (test_name == "reset_core") begin
      src_limit = n_src < 100 ? n_src : 100;
      mvf_limit = n_mvf < 70 ? n_mvf : 70;
    end
    streams_restart();
  endtask

  task automatic run_case();
    int planned;

    // the cache model counts on through every reset
    inject_count = injected_count;
    injected_base = injected_count;
    stalls_base = cache_stalls;

    // settings before the first descriptor
    ring_read_applied(0, 8'h00);
    ring_send_raw({1'b0, 1'b1, 4'd3, 6'd1, 20'h12345});
    ring_send_raw({1'b0, 1'b0, 4'd3, 6'd1, 20'h0});
    ring_send_raw({1'b1, 1'b0, 4'd5, 6'd1, 20'h54321});
    ring_write(6'd40, 20'h1);
    ring_read(6'd40);
    ring_read(6'd12);
    ring_program();
    desc_enable = 1;

    if (test_name == "reset_core") begin
      run_reset_core();
    end else if (test_name == "reset_ring") begin
      run_reset_ring();
    end else if (test_name == "random2") begin
      fork
        run_injections();
      join_none
    end

    // run to the end of the case
    while (!(cu_done == n_desc && desc_sent == n_desc && src_sent == n_src && mvf_sent == n_mvf
             && nwb_sent == n_nwb && cache_outstanding == 0)) begin
      @(posedge clk);
    end
    wait_cycles(TAIL_CYCLES);
    if (dec_recv != n_dec) begin
      bench_fail(cycle, $sformatf("%0d decision beats after the end, %0d expected", dec_recv, n_dec));
    end
    if (cache_outstanding != 0) begin
      bench_fail(cycle, $sformatf("%0d requests issued after the last decision are still unanswered", cache_outstanding));
    end
    if (flag_owed || injected_count != inject_count) begin
      bench_fail(cycle, $sformatf("%0d wrong-tag beats injected, %0d reported as tag_error",
                                  injected_count - injected_base, flagged_count - injected_base));
    end
    ring_read_applied(1, last_tag);
    ring_drain();

    // requests against those of every candidate costed to its end
    planned = planned_requests;
    if (all_et_off && (parse_cu != n_desc || parse_cand != 0 || parse_tile != 0 || stopped_single + stopped_dual != 0)) begin
      bench_fail(cycle, $sformatf("early termination is off in every CU, but the requests split into candidates ends at CU %0d candidate %0d tile %0d with %0d early stops",
                                  parse_cu, parse_cand, parse_tile, stopped_single + stopped_dual));
    end
    if (all_et_off && requests_total != planned) begin
      bench_fail(cycle, $sformatf("early termination is off in every CU: %0d patch requests expected, %0d issued", planned, requests_total));
    end
    if (requests_total > planned) begin
      bench_fail(cycle, $sformatf("%0d patch requests issued, more than the %0d of every candidate in full", requests_total, planned));
    end

    if (fail_cycle < 0) begin
      print_report(planned);
    end
  endtask

  // Every entry of a +cases= list runs as a +test= run of that name would, with the same seed.
  // Both resets are asserted between entries, so that each one starts at a picture start with no
  // settings held in the core or the node.
  initial begin
    string name;
    string list;
    string folder;

    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    run_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cases=%s", list)) begin
      list_run = 1;
      split_list(list);
      if (case_list.size() == 0) begin
        bench_fail(cycle, "+cases= names no case");
      end
      if ($test$plusargs("case=")) begin
        bench_fail(cycle, "+case= applies to a run of one case, not to a +cases= list");
      end
    end else begin
      case_list.push_back(test_name);
    end

    for (int k = 0; k < case_list.size() && fail_cycle < 0; k++) begin
      // both resets held from time zero for the first case, asserted again for every later one
      if (k > 0) begin
        fork
          begin
            @(posedge clk);
            #0.2;
            rst_n = 0;
          end
          begin
            @(posedge ring_clk);
            #2.3;
            ring_rst_n = 0;
          end
        join
      end

      folder = case_list[k];
      if (folder == "reset_core" || folder == "reset_ring") begin
        folder = "random1";
      end
      if (!list_run && $value$plusargs("case=%s", name)) begin
        folder = name;
      end
      case_index = k;
      prepare_case(case_list[k], folder);

      // released at unrelated times
      fork
        begin
          repeat (20) @(posedge clk);
          #0.2;
          rst_n = 1;
        end
        begin
          repeat (10) @(posedge ring_clk);
          #2.3;
          ring_rst_n = 1;
        end
      join

      run_case();
    end

    if (fail_cycle < 0) begin
      if (list_run) begin
        $display("cases: %0d of %0d passed in run %s", case_list.size(), case_list.size(), run_name);
      end
      $display("FIGURE cycles %0d", cycle);
      bench_done = 1;
    end
    $finish;
  end

  final begin
    if (fail_cycle < 0 && bench_done) begin
      $display("BENCH PASS");
    end else begin
      if (list_run && case_name != "") begin
        $display("run %s failed in case %0d of %0d, %s", run_name, case_index + 1, case_list.size(), case_name);
      end
      $display("BENCH FAIL");
    end
  end

endmodule
