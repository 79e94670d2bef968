// Power-up and reset of the gate netlist with idle inputs, in four states.
`timescale 1ps/1fs
module reset_tb;

  localparam real CLK_PERIOD = 841.7;
  localparam real RING_PERIOD = 10000.0;
  localparam real RING_PHASE = 3100.0;
  localparam int RESET_CYCLES = 4;      // the interface's minimum in each domain
  localparam int CORE_AFTER = 256;      // clk cycles recorded after the release
  localparam int RING_AFTER = 16;       // ring_clk cycles recorded after the release

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         desc_ready;
  wire         dec_valid;
  wire [63:0]  dec_data;
  wire         nwb_ready;
  wire         src_ready;
  wire         mvf_ready;
  wire         ref_req_valid;
  wire [63:0]  ref_req_data;
  wire         ref_rsp0_ready;
  wire         ref_rsp1_ready;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [7:0]   scan_out;

  teesta_sdu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (64'd0),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b1),
    .dec_data       (dec_data),
    .nwb_valid      (1'b0),
    .nwb_ready      (nwb_ready),
    .nwb_data       (64'd0),
    .src_valid      (1'b0),
    .src_ready      (src_ready),
    .src_data       (128'd0),
    .mvf_valid      (1'b0),
    .mvf_ready      (mvf_ready),
    .mvf_data       (64'd0),
    .ref_req_valid  (ref_req_valid),
    .ref_req_ready  (1'b1),
    .ref_req_data   (ref_req_data),
    .ref_rsp0_valid (1'b0),
    .ref_rsp0_ready (ref_rsp0_ready),
    .ref_rsp0_data  (256'd0),
    .ref_rsp1_valid (1'b0),
    .ref_rsp1_ready (ref_rsp1_ready),
    .ref_rsp1_data  (256'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // RESETS
  // Each reset rises a third of a period after the last of its cycles, away
  // from any edge of its own clock.
  int core_edges = 0;
  int ring_edges = 0;
  logic core_sampled;
  logic ring_sampled;

  always @(posedge clk) begin
    core_edges = core_edges + 1;
    core_sampled = rst_n;
    if (core_edges == RESET_CYCLES) begin
      #(CLK_PERIOD / 3.0) rst_n = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    ring_sampled = ring_rst_n;
    if (ring_edges == RESET_CYCLES) begin
      #(RING_PERIOD / 3.0) ring_rst_n = 1'b1;
    end
  end

  // TRACE
  // One line at every falling edge: the rising edges so far, the reset as
  // sampled at the last of them, and the outputs that edge left.
  int trace;

  initial begin
    string trace_file;
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("reset_tb: needs +trace=");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    $fwrite(trace, "names core desc_ready dec_valid nwb_ready src_ready mvf_ready ref_req_valid ref_rsp0_ready ref_rsp1_ready\n");
    $fwrite(trace, "names ring ring_out_valid\n");
    wait (core_edges >= RESET_CYCLES + CORE_AFTER && ring_edges >= RESET_CYCLES + RING_AFTER);
    $fwrite(trace, "data dec_data %b\n", dec_data);
    $fwrite(trace, "data ref_req_data %b\n", ref_req_data);
    $fwrite(trace, "data ring_out_data %b\n", ring_out_data);
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end

  always @(negedge clk) begin
    $fwrite(trace, "core %0d %b %b%b%b%b%b%b%b%b\n", core_edges, core_sampled, desc_ready, dec_valid, nwb_ready,
            src_ready, mvf_ready, ref_req_valid, ref_rsp0_ready, ref_rsp1_ready);
  end

  always @(negedge ring_clk) begin
    $fwrite(trace, "ring %0d %b %b\n", ring_edges, ring_sampled, ring_out_valid);
  end

endmodule
