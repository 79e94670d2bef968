// Spatial skip/direct candidates 1 to 4 of a CU from its six neighbor entries.
module sdu_spatial (
  input  logic                  cu_b,            // B picture
  input  logic [5:0][61:0]      entry,           // F, G, C, A, B, D; dir 0 where unavailable
  output logic [3:0]            cand_dual,       // [k-1] for candidate k
  output logic [3:0]            cand_list0,
  output logic [3:0][1:0]       cand_ref0,
  output logic [3:0]            cand_list1,
  output logic [3:0][1:0]       cand_ref1,
  output logic [3:0][63:0]      cand_mv,         // {mv1y, mv1x, mv0y, mv0x}; SYM leaves mv1 zero
  output logic [13:0]           sym_x,           // SYM mv0, to be scaled for its mv1
  output logic [13:0]           sym_y
);

  // SEARCH MASKS

  // Bit k of a mask is entry k in search order, so the lowest set bit is the first.
  function automatic logic [5:0] first_of(input logic [5:0] mask);
    first_of = mask & (~mask + 6'd1);
  endfunction

  function automatic logic [5:0] second_of(input logic [5:0] mask);
    second_of = first_of(mask & ~first_of(mask));
  endfunction

  function automatic logic [61:0] pick(input logic [5:0] select, input logic [5:0][61:0] entries);
    pick = '0;
    for (int k = 0; k < 6; k++) begin
      pick = pick | (entries[k] & {62{select[k]}});
    end
  endfunction

  function automatic logic [15:0] widen(input logic [13:0] v);
    widen = {{2{v[13]}}, v};
  endfunction

  logic [5:0] dir1;
  logic [5:0] dir2;
  logic [5:0] dir3;

  for (genvar k = 0; k < 6; k++) begin : g_dir
    assign dir1[k] = (entry[k][57:56] == 2'd1);
    assign dir2[k] = (entry[k][57:56] == 2'd2);
    assign dir3[k] = (entry[k][57:56] == 2'd3);
  end

  // SOURCE ENTRIES

  // An empty select picks an all-zero entry, which is the (0, 0) index 0 default.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [61:0] first3;
  logic [61:0] second3;
  logic [61:0] first1;
  logic [61:0] second1;
  logic [61:0] first2;
  logic [61:0] bid0;
  logic [61:0] bid1;
  logic [61:0] bwd;
  logic [61:0] sym;
  logic [61:0] fwd;
  logic [61:0] dual2;
  logic [61:0] single2;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first3 = pick(first_of(dir3), entry);
  assign second3 = pick(second_of(dir3), entry);
  assign first1 = pick(first_of(dir1), entry);
  assign second1 = pick(second_of(dir1), entry);
  assign first2 = pick(first_of(dir2), entry);

  assign bid0 = (|dir3) ? first3 : first1;
  assign bid1 = (|dir3) ? first3 : first2;
  assign bwd = (|dir2) ? first2 : first3;
  assign sym = (|dir3) ? first3 : first1;
  assign fwd = (|dir1) ? first1 : first3;
  assign dual2 = (second_of(dir3) != 6'd0) ? second3 : first3;
  assign single2 = (second_of(dir1) != 6'd0) ? second1 : first1;

  assign sym_x = sym[13:0];
  assign sym_y = sym[27:14];

  // CANDIDATES

  always_comb begin
    cand_mv = '0;
    cand_ref0 = '0;
    cand_ref1 = '0;
    cand_list1 = 4'b0000;
    if (cu_b) begin
      // BID, BWD, SYM, FWD
      cand_dual = 4'b0101;
      cand_list0 = 4'b0010;
      cand_list1 = 4'b0101;
      cand_mv[0] = {widen(bid1[55:42]), widen(bid1[41:28]), widen(bid0[27:14]), widen(bid0[13:0])};
      cand_ref0[0] = bid0[59:58];
      cand_ref1[0] = bid1[61:60];
      cand_mv[1][31:0] = {widen(bwd[55:42]), widen(bwd[41:28])};
      cand_ref0[1] = bwd[61:60];
      cand_mv[2][31:0] = {widen(sym[27:14]), widen(sym[13:0])};
      cand_mv[3][31:0] = {widen(fwd[27:14]), widen(fwd[13:0])};
      cand_ref0[3] = fwd[59:58];
    end else begin
      // DUAL_1ST, DUAL_2ND, SINGLE_1ST, SINGLE_2ND, all on the forward list
      cand_dual = 4'b0011;
      cand_list0 = 4'b0000;
      cand_mv[0] = {widen(first3[55:42]), widen(first3[41:28]), widen(first3[27:14]), widen(first3[13:0])};
      cand_ref0[0] = first3[59:58];
      cand_ref1[0] = (|dir3) ? first3[61:60] : 2'd1;
      cand_mv[1] = {widen(dual2[55:42]), widen(dual2[41:28]), widen(dual2[27:14]), widen(dual2[13:0])};
      cand_ref0[1] = dual2[59:58];
      cand_ref1[1] = (|dir3) ? dual2[61:60] : 2'd1;
      cand_mv[2][31:0] = {widen(first1[27:14]), widen(first1[13:0])};
      cand_ref0[2] = first1[59:58];
      cand_mv[3][31:0] = {widen(single2[27:14]), widen(single2[13:0])};
      cand_ref0[3] = single2[59:58];
    end
  end

endmodule
