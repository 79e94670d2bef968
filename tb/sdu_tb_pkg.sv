package sdu_tb_pkg;

  string test_name = "workload";
  string case_name = "";
  longint fail_cycle = -1;
  bit bench_done = 0;                   // every check of the run has been made

  // FAILURE REPORT
  // The first mismatch ends the run. The verdict is printed by the bench's final block, because
  // statements of the same time step still run after $finish.
  task automatic bench_fail(longint cycle, string what);
    if (fail_cycle < 0) begin
      fail_cycle = cycle;
      $display("MISMATCH test=%s case=%s cycle=%0d: %s", test_name, case_name, cycle, what);
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // A private xorshift per stream keeps every run repeatable from its seed alone.
  function automatic int unsigned next_random(ref int unsigned state);
    int unsigned x;
    x = state;
    if (x == 0) begin
      x = 32'h9e3779b9;
    end
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  function automatic int unsigned seed_for(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = seed * 32'h2545f491 + stream * 32'h9e3779b9 + 1;
    void'(next_random(state));
    void'(next_random(state));
    return state;
  endfunction

  // REFERENCE PICTURE CONTENT
  function automatic logic [7:0] ref_pixel(int list, int index, int x, int y, int width, int height);
    int xc;
    int yc;
    int value;
    xc = x < 0 ? 0 : (x > width - 1 ? width - 1 : x);
    yc = y < 0 ? 0 : (y > height - 1 ? height - 1 : y);
    value = ((xc * 5 + yc * 3) >> 1) + ((xc * yc) >> 6) + ((xc ^ (yc * 3)) & 31) + 40 * list + 20 * index;
    return value[7:0];
  endfunction

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

endpackage
