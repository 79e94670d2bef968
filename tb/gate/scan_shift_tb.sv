// Scan shift of the gate netlist, stepping both clocks from a stimulus file.
`timescale 1ps/1ps
module scan_shift_tb;

  localparam int PERIOD = 10000;        // both clocks at 100 MHz in shift
  localparam int STEPS_MAX = 1 << 16;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       resets = 1'b1;          // level of rst_n and ring_rst_n
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // each line: ring_clk pulse, clk pulse, scan_in[7:0]
  logic [9:0] stimulus [0:STEPS_MAX-1];

  teesta_sdu dut (
    .clk            (clk),
    .rst_n          (resets),
    .ring_clk       (ring_clk),
    .ring_rst_n     (resets),
    .desc_valid     (1'b0),
    .desc_ready     (),
    .desc_data      (64'd0),
    .dec_valid      (),
    .dec_ready      (1'b0),
    .dec_data       (),
    .nwb_valid      (1'b0),
    .nwb_ready      (),
    .nwb_data       (64'd0),
    .src_valid      (1'b0),
    .src_ready      (),
    .src_data       (128'd0),
    .mvf_valid      (1'b0),
    .mvf_ready      (),
    .mvf_data       (64'd0),
    .ref_req_valid  (),
    .ref_req_ready  (1'b0),
    .ref_req_data   (),
    .ref_rsp0_valid (1'b0),
    .ref_rsp0_ready (),
    .ref_rsp0_data  (256'd0),
    .ref_rsp1_valid (1'b0),
    .ref_rsp1_ready (),
    .ref_rsp1_data  (256'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // STEPS
  // Within a step the inputs change first, scan_out is recorded before
  // either edge, and ring_clk rises 2.3 ns after clk so that the two are
  // never in phase.
  initial begin
    string stimulus_file;
    string trace_file;
    int steps;
    int trace;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("steps=%d", steps) || steps > STEPS_MAX) begin
      $display("scan_shift_tb: needs +stimulus=, +trace= and +steps= up to %0d", STEPS_MAX);
      $finish;
    end
    if (!$value$plusargs("resets=%b", resets)) begin
      resets = 1'b1;
    end
    $readmemb(stimulus_file, stimulus, 0, steps - 1);
    trace = $fopen(trace_file, "w");

    for (int step = 0; step < steps; step++) begin
      scan_in = stimulus[step][7:0];
      #2000;
      $fwrite(trace, "%b\n", scan_out);
      #2000;
      clk = stimulus[step][8];
      #2300;
      ring_clk = stimulus[step][9];
      #2000;
      ring_clk = 1'b0;
      #700;
      clk = 1'b0;
      #1000;
    end

    $fclose(trace);
    $finish;
  end

endmodule
