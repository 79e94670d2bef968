// Distance scaling of collocated and neighbor vectors for the temporal candidate.
module sdu_temporal (
  input  logic                  clk,
  input  logic                  rst,

  // per-set constants
  input  logic                  load_start,
  input  logic                  load_set,
  input  logic [1:0][3:0][7:0]  set_dist,
  input  logic [1:0][3:0][7:0]  set_col,
  output logic [1:0]            const_ready,

  // CU context
  input  logic                  cu_set,
  input  logic                  cu_b,            // B picture

  // collocated entries, one a cycle
  input  logic                  col_valid,
  input  logic [1:0]            col_quad,
  input  logic [61:0]           col_entry,
  output logic                  col_res_valid,
  output logic [1:0]            col_res_quad,
  output logic                  col_res_intra,
  output logic [63:0]           col_res_mv,      // {mv1y, mv1x, mv0y, mv0x}

  // neighbor entries A, B, C, D of the median predictor
  input  logic                  nbr_valid,
  input  logic [1:0]            nbr_index,       // 0 A, 1 B, 2 C, 3 D
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [61:0]           nbr_entry,       // ref1 is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  med_valid,
  output logic [63:0]           med_mv,

  // symmetric candidate, mv1 = -scale(mv0, dist[1], dist[0])
  input  logic                  sym_valid,
  input  logic [13:0]           sym_x,
  input  logic [13:0]           sym_y,
  output logic                  sym_res_valid,
  output logic [31:0]           sym_res_mv       // {y, x}
);

  // RECIPROCAL TABLE

  // 16384 / d, the standard's table; a distance of 0 is read as 1.
  function automatic logic [14:0] inverse(input logic [7:0] d);
    case (d)
      8'd0: inverse = 15'd16384;
      8'd1: inverse = 15'd16384;
      8'd2: inverse = 15'd8192;
      8'd3: inverse = 15'd5461;
      8'd4: inverse = 15'd4096;
      8'd5: inverse = 15'd3276;
      8'd6: inverse = 15'd2730;
      8'd7: inverse = 15'd2340;
      8'd8: inverse = 15'd2048;
      8'd9: inverse = 15'd1820;
      8'd10: inverse = 15'd1638;
      8'd11: inverse = 15'd1489;
      8'd12: inverse = 15'd1365;
      8'd13: inverse = 15'd1260;
      8'd14: inverse = 15'd1170;
      8'd15: inverse = 15'd1092;
      8'd16: inverse = 15'd1024;
      8'd17: inverse = 15'd963;
      8'd18: inverse = 15'd910;
      8'd19: inverse = 15'd862;
      8'd20: inverse = 15'd819;
      8'd21: inverse = 15'd780;
      8'd22: inverse = 15'd744;
      8'd23: inverse = 15'd712;
      8'd24: inverse = 15'd682;
      8'd25: inverse = 15'd655;
      8'd26: inverse = 15'd630;
      8'd27: inverse = 15'd606;
      8'd28: inverse = 15'd585;
      8'd29: inverse = 15'd564;
      8'd30: inverse = 15'd546;
      8'd31: inverse = 15'd528;
      8'd32: inverse = 15'd512;
      8'd33: inverse = 15'd496;
      8'd34: inverse = 15'd481;
      8'd35: inverse = 15'd468;
      8'd36: inverse = 15'd455;
      8'd37: inverse = 15'd442;
      8'd38: inverse = 15'd431;
      8'd39: inverse = 15'd420;
      8'd40: inverse = 15'd409;
      8'd41: inverse = 15'd399;
      8'd42: inverse = 15'd390;
      8'd43: inverse = 15'd381;
      8'd44: inverse = 15'd372;
      8'd45: inverse = 15'd364;
      8'd46: inverse = 15'd356;
      8'd47: inverse = 15'd348;
      8'd48: inverse = 15'd341;
      8'd49: inverse = 15'd334;
      8'd50: inverse = 15'd327;
      8'd51: inverse = 15'd321;
      8'd52: inverse = 15'd315;
      8'd53: inverse = 15'd309;
      8'd54: inverse = 15'd303;
      8'd55: inverse = 15'd297;
      8'd56: inverse = 15'd292;
      8'd57: inverse = 15'd287;
      8'd58: inverse = 15'd282;
      8'd59: inverse = 15'd277;
      8'd60: inverse = 15'd273;
      8'd61: inverse = 15'd268;
      8'd62: inverse = 15'd264;
      8'd63: inverse = 15'd260;
      8'd64: inverse = 15'd256;
      8'd65: inverse = 15'd252;
      8'd66: inverse = 15'd248;
      8'd67: inverse = 15'd244;
      8'd68: inverse = 15'd240;
      8'd69: inverse = 15'd237;
      8'd70: inverse = 15'd234;
      8'd71: inverse = 15'd230;
      8'd72: inverse = 15'd227;
      8'd73: inverse = 15'd224;
      8'd74: inverse = 15'd221;
      8'd75: inverse = 15'd218;
      8'd76: inverse = 15'd215;
      8'd77: inverse = 15'd212;
      8'd78: inverse = 15'd210;
      8'd79: inverse = 15'd207;
      8'd80: inverse = 15'd204;
      8'd81: inverse = 15'd202;
      8'd82: inverse = 15'd199;
      8'd83: inverse = 15'd197;
      8'd84: inverse = 15'd195;
      8'd85: inverse = 15'd192;
      8'd86: inverse = 15'd190;
      8'd87: inverse = 15'd188;
      8'd88: inverse = 15'd186;
      8'd89: inverse = 15'd184;
      8'd90: inverse = 15'd182;
      8'd91: inverse = 15'd180;
      8'd92: inverse = 15'd178;
      8'd93: inverse = 15'd176;
      8'd94: inverse = 15'd174;
      8'd95: inverse = 15'd172;
      8'd96: inverse = 15'd170;
      8'd97: inverse = 15'd168;
      8'd98: inverse = 15'd167;
      8'd99: inverse = 15'd165;
      8'd100: inverse = 15'd163;
      8'd101: inverse = 15'd162;
      8'd102: inverse = 15'd160;
      8'd103: inverse = 15'd159;
      8'd104: inverse = 15'd157;
      8'd105: inverse = 15'd156;
      8'd106: inverse = 15'd154;
      8'd107: inverse = 15'd153;
      8'd108: inverse = 15'd151;
      8'd109: inverse = 15'd150;
      8'd110: inverse = 15'd148;
      8'd111: inverse = 15'd147;
      8'd112: inverse = 15'd146;
      8'd113: inverse = 15'd144;
      8'd114: inverse = 15'd143;
      8'd115: inverse = 15'd142;
      8'd116: inverse = 15'd141;
      8'd117: inverse = 15'd140;
      8'd118: inverse = 15'd138;
      8'd119: inverse = 15'd137;
      8'd120: inverse = 15'd136;
      8'd121: inverse = 15'd135;
      8'd122: inverse = 15'd134;
      8'd123: inverse = 15'd133;
      8'd124: inverse = 15'd132;
      8'd125: inverse = 15'd131;
      8'd126: inverse = 15'd130;
      8'd127: inverse = 15'd129;
      8'd128: inverse = 15'd128;
      8'd129: inverse = 15'd127;
      8'd130: inverse = 15'd126;
      8'd131: inverse = 15'd125;
      8'd132: inverse = 15'd124;
      8'd133: inverse = 15'd123;
      8'd134: inverse = 15'd122;
      8'd135: inverse = 15'd121;
      8'd136: inverse = 15'd120;
      8'd137: inverse = 15'd119;
      8'd138: inverse = 15'd118;
      8'd139: inverse = 15'd117;
      8'd140: inverse = 15'd117;
      8'd141: inverse = 15'd116;
      8'd142: inverse = 15'd115;
      8'd143: inverse = 15'd114;
      8'd144: inverse = 15'd113;
      8'd145: inverse = 15'd112;
      8'd146: inverse = 15'd112;
      8'd147: inverse = 15'd111;
      8'd148: inverse = 15'd110;
      8'd149: inverse = 15'd109;
      8'd150: inverse = 15'd109;
      8'd151: inverse = 15'd108;
      8'd152: inverse = 15'd107;
      8'd153: inverse = 15'd107;
      8'd154: inverse = 15'd106;
      8'd155: inverse = 15'd105;
      8'd156: inverse = 15'd105;
      8'd157: inverse = 15'd104;
      8'd158: inverse = 15'd103;
      8'd159: inverse = 15'd103;
      8'd160: inverse = 15'd102;
      8'd161: inverse = 15'd101;
      8'd162: inverse = 15'd101;
      8'd163: inverse = 15'd100;
      8'd164: inverse = 15'd99;
      8'd165: inverse = 15'd99;
      8'd166: inverse = 15'd98;
      8'd167: inverse = 15'd98;
      8'd168: inverse = 15'd97;
      8'd169: inverse = 15'd96;
      8'd170: inverse = 15'd96;
      8'd171: inverse = 15'd95;
      8'd172: inverse = 15'd95;
      8'd173: inverse = 15'd94;
      8'd174: inverse = 15'd94;
      8'd175: inverse = 15'd93;
      8'd176: inverse = 15'd93;
      8'd177: inverse = 15'd92;
      8'd178: inverse = 15'd92;
      8'd179: inverse = 15'd91;
      8'd180: inverse = 15'd91;
      8'd181: inverse = 15'd90;
      8'd182: inverse = 15'd90;
      8'd183: inverse = 15'd89;
      8'd184: inverse = 15'd89;
      8'd185: inverse = 15'd88;
      8'd186: inverse = 15'd88;
      8'd187: inverse = 15'd87;
      8'd188: inverse = 15'd87;
      8'd189: inverse = 15'd86;
      8'd190: inverse = 15'd86;
      8'd191: inverse = 15'd85;
      8'd192: inverse = 15'd85;
      8'd193: inverse = 15'd84;
      8'd194: inverse = 15'd84;
      8'd195: inverse = 15'd84;
      8'd196: inverse = 15'd83;
      8'd197: inverse = 15'd83;
      8'd198: inverse = 15'd82;
      8'd199: inverse = 15'd82;
      8'd200: inverse = 15'd81;
      8'd201: inverse = 15'd81;
      8'd202: inverse = 15'd81;
      8'd203: inverse = 15'd80;
      8'd204: inverse = 15'd80;
      8'd205: inverse = 15'd79;
      8'd206: inverse = 15'd79;
      8'd207: inverse = 15'd79;
      8'd208: inverse = 15'd78;
      8'd209: inverse = 15'd78;
      8'd210: inverse = 15'd78;
      8'd211: inverse = 15'd77;
      8'd212: inverse = 15'd77;
      8'd213: inverse = 15'd76;
      8'd214: inverse = 15'd76;
      8'd215: inverse = 15'd76;
      8'd216: inverse = 15'd75;
      8'd217: inverse = 15'd75;
      8'd218: inverse = 15'd75;
      8'd219: inverse = 15'd74;
      8'd220: inverse = 15'd74;
      8'd221: inverse = 15'd74;
      8'd222: inverse = 15'd73;
      8'd223: inverse = 15'd73;
      8'd224: inverse = 15'd73;
      8'd225: inverse = 15'd72;
      8'd226: inverse = 15'd72;
      8'd227: inverse = 15'd72;
      8'd228: inverse = 15'd71;
      8'd229: inverse = 15'd71;
      8'd230: inverse = 15'd71;
      8'd231: inverse = 15'd70;
      8'd232: inverse = 15'd70;
      8'd233: inverse = 15'd70;
      8'd234: inverse = 15'd70;
      8'd235: inverse = 15'd69;
      8'd236: inverse = 15'd69;
      8'd237: inverse = 15'd69;
      8'd238: inverse = 15'd68;
      8'd239: inverse = 15'd68;
      8'd240: inverse = 15'd68;
      8'd241: inverse = 15'd67;
      8'd242: inverse = 15'd67;
      8'd243: inverse = 15'd67;
      8'd244: inverse = 15'd67;
      8'd245: inverse = 15'd66;
      8'd246: inverse = 15'd66;
      8'd247: inverse = 15'd66;
      8'd248: inverse = 15'd66;
      8'd249: inverse = 15'd65;
      8'd250: inverse = 15'd65;
      8'd251: inverse = 15'd65;
      8'd252: inverse = 15'd65;
      8'd253: inverse = 15'd64;
      8'd254: inverse = 15'd64;
      8'd255: inverse = 15'd64;
      default: inverse = 15'd64;
    endcase
  endfunction

  // Saturates a rounded quotient to a 16-bit vector component.
  function automatic logic [15:0] saturate(input logic [21:0] quotient);
    if (quotient[21:15] == {7{quotient[15]}}) begin
      saturate = quotient[15:0];
    end else if (quotient[21]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // -(-32768) is clipped to 32767.
  function automatic logic [15:0] negate(input logic [15:0] v);
    negate = (v == 16'h8000) ? 16'h7fff : (~v + 16'd1);
  endfunction

  // a * b + addend modulo 2^36, left as a sum row and a carry row so that the
  // carry-propagate add falls into the next stage. One row per bit of a, the
  // sign row inverted with its +1 placed in the free bit 0 of row 1, reduced
  // by 3:2 compressors.
  function automatic logic [1:0][35:0] carry_save(input logic [15:0] a, input logic [21:0] b,
                                                  input logic [35:0] addend);
    logic [17*36-1:0] rows;
    logic [17*36-1:0] next;
    int count;
    int kept;
    rows = '0;
    for (int i = 0; i < 15; i++) begin
      rows[36 * i +: 36] = a[i] ? (36'(b) << i) : 36'd0;
    end
    rows[36 * 15 +: 36] = a[15] ? ~(36'(b) << 15) : 36'd0;
    rows[36] = a[15];
    rows[36 * 16 +: 36] = addend;
    count = 17;
    for (int level = 0; level < 7; level++) begin
      next = rows;
      kept = 0;
      for (int g = 0; g < 5; g++) begin
        if (3 * g + 2 < count) begin
          next[36 * kept +: 36] = rows[36 * (3 * g) +: 36] ^ rows[36 * (3 * g + 1) +: 36]
                                ^ rows[36 * (3 * g + 2) +: 36];
          next[36 * (kept + 1) +: 36] = ((rows[36 * (3 * g) +: 36] & rows[36 * (3 * g + 1) +: 36])
                                       | (rows[36 * (3 * g) +: 36] & rows[36 * (3 * g + 2) +: 36])
                                       | (rows[36 * (3 * g + 1) +: 36] & rows[36 * (3 * g + 2) +: 36])) << 1;
          kept = kept + 2;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (3 * (count / 3) + r < count) begin
          next[36 * kept +: 36] = rows[36 * (3 * (count / 3) + r) +: 36];
          kept = kept + 1;
        end
      end
      rows = next;
      count = kept;
    end
    carry_save = {rows[36 +: 36], rows[0 +: 36]};
  endfunction

  // CONSTANT ENGINE

  // For set s: the rounding offsets of inv(col_dist[r]),
  // col_factor[s][h][r] = dist[h] * inv(col_dist[r]) and
  // factor[s][h][r] = dist[h] * inv(dist[r]), one table lookup a cycle.
  logic [14:0]                  round_up [2][4];       // inv(col_dist[r]) - 1
  logic [14:0]                  round_down [2][4];     // 16384 - inv(col_dist[r])
  logic [21:0]                  col_factor [2][2][4];
  logic [21:0]                  factor [2][2][4];
  logic                         load_busy;
  logic                         load_set_q;
  logic [2:0]                   load_step;
  logic                         lookup_valid;
  logic                         lookup_set;
  logic [2:0]                   lookup_step;
  logic [14:0]                  lookup_inverse;
  logic [1:0][7:0]              lookup_scale;          // dist[0] and dist[1]
  logic [7:0]                   lookup_distance;
  logic                         product_valid;
  logic                         product_set;
  logic [2:0]                   product_step;
  logic [14:0]                  product_inverse;
  logic [1:0][35:0]             product_rows [2];
  logic [1:0][21:0]             product;

  logic [3:0][7:0]              load_dist;
  logic [3:0][7:0]              load_col;

  assign load_dist = set_dist[load_set_q];
  assign load_col = set_col[load_set_q];
  assign lookup_distance = load_step[2] ? load_dist[load_step[1:0]] : load_col[load_step[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy <= 1'b0;
      lookup_valid <= 1'b0;
      product_valid <= 1'b0;
      const_ready <= 2'b00;
    end else begin
      if (load_start) begin
        load_busy <= 1'b1;
        load_set_q <= load_set;
        load_step <= 3'd0;
        const_ready[load_set] <= 1'b0;
      end else if (load_busy) begin
        load_step <= load_step + 3'd1;
        if (load_step == 3'd7) begin
          load_busy <= 1'b0;
        end
      end
      lookup_valid <= load_busy && !load_start;
      product_valid <= lookup_valid && !load_start;
      if (product_valid && product_step == 3'd7) begin
        const_ready[product_set] <= 1'b1;
      end
    end
  end

  // The set travels with each step, because a new pull may start while the
  // last steps of the previous one are still in the pipeline.
  always_ff @(posedge clk) begin
    lookup_set <= load_set_q;
    lookup_step <= load_step;
    lookup_inverse <= inverse(lookup_distance);
    lookup_scale <= load_dist[1:0];
    product_set <= lookup_set;
    product_step <= lookup_step;
    product_inverse <= lookup_inverse;
    for (int h = 0; h < 2; h++) begin
      product_rows[h] <= carry_save({1'b0, lookup_inverse}, {14'd0, lookup_scale[h]}, 36'd0);
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      product[h] = 22'(product_rows[h][0] + product_rows[h][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && !product_step[2]) begin
      round_up[product_set][product_step[1:0]] <= product_inverse - 15'd1;
      round_down[product_set][product_step[1:0]] <= 15'd16384 - product_inverse;
      col_factor[product_set][0][product_step[1:0]] <= product[0];
      col_factor[product_set][1][product_step[1:0]] <= product[1];
    end
    if (product_valid && product_step[2]) begin
      factor[product_set][0][product_step[1:0]] <= product[0];
      factor[product_set][1][product_step[1:0]] <= product[1];
    end
  end

  // CU CONSTANTS

  // Copies of the CU's set, refreshed every cycle, so that no select on
  // cu_set reaches an adder tree. The first use is two cycles after intake.
  // The zero flags and e of each set lag its tables by a cycle. That is
  // safe, because intake waits for const_ready, which rises with the last
  // table write.
  logic [3:0]                   set_col_nonzero [2][2];
  logic [3:0]                   set_factor_nonzero [2];
  logic [1:0]                   set_sym_nonzero;
  logic [1:0][7:0]              set_excess;
  logic                         cu_b_q;
  logic [21:0]                  cu_col_factor [2][4];
  logic [3:0]                   cu_col_nonzero [2];
  logic [14:0]                  cu_round_up [4];       // inv(ds) - 1
  logic [14:0]                  cu_round_down [4];     // 16384 - inv(ds)
  logic [21:0]                  cu_factor [4];
  logic [3:0]                   cu_factor_nonzero;
  logic [21:0]                  cu_sym_factor;
  logic                         cu_sym_nonzero;
  logic [7:0]                   cu_excess;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 4; r++) begin
        for (int h = 0; h < 2; h++) begin
          set_col_nonzero[s][h][r] <= (col_factor[s][h][r] != 22'd0);
        end
        set_factor_nonzero[s][r] <= (factor[s][0][r] != 22'd0);
      end
      set_sym_nonzero[s] <= (factor[s][1][0] != 22'd0);
      set_excess[s] <= 8'(22'd16384 - factor[s][1][1]);
    end
  end

  always_ff @(posedge clk) begin
    cu_b_q <= cu_b;
    for (int r = 0; r < 4; r++) begin
      for (int h = 0; h < 2; h++) begin
        cu_col_factor[h][r] <= col_factor[cu_set][h][r];
        cu_col_nonzero[h][r] <= set_col_nonzero[cu_set][h][r];
      end
      cu_round_up[r] <= round_up[cu_set][r];
      cu_round_down[r] <= round_down[cu_set][r];
      cu_factor[r] <= factor[cu_set][0][r];
    end
    cu_factor_nonzero <= set_factor_nonzero[cu_set];
    cu_sym_factor <= factor[cu_set][1][0];
    cu_sym_nonzero <= set_sym_nonzero[cu_set];
    cu_excess <= set_excess[cu_set];
  end

  // COLLOCATED PATH

  // Offset added before the shift, with the product's sign known ahead.
  function automatic logic [35:0] col_offset(input logic negative, input logic picture_b,
                                             input logic [14:0] offset_up, input logic [14:0] offset_down);
    if (!picture_b) begin
      col_offset = 36'd8192;
    end else if (negative) begin
      col_offset = {21'd0, offset_down};
    end else begin
      col_offset = {21'd0, offset_up};
    end
  endfunction

  // stage 0: hypothesis choice, factors and offsets
  logic                         col_hyp0;
  logic [1:0]                   col_ref;
  logic [13:0]                  col_vx;
  logic [13:0]                  col_vy;
  logic                         c0_valid;
  logic [1:0]                   c0_quad;
  logic                         c0_intra;
  logic [13:0]                  c0_vx;
  logic [13:0]                  c0_vy;
  logic [1:0][21:0]             c0_factor;
  logic [1:0][35:0]             c0_offset_x;
  logic [1:0][35:0]             c0_offset_y;

  assign col_hyp0 = col_entry[56];
  assign col_ref = col_hyp0 ? col_entry[59:58] : col_entry[61:60];
  assign col_vx = col_hyp0 ? col_entry[13:0] : col_entry[41:28];
  assign col_vy = col_hyp0 ? col_entry[27:14] : col_entry[55:42];

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    c0_quad <= col_quad;
    c0_intra <= (col_entry[57:56] == 2'd0);
    c0_vx <= col_vx;
    c0_vy <= col_vy;
    for (int h = 0; h < 2; h++) begin
      c0_factor[h] <= cu_col_factor[h][col_ref];
      c0_offset_x[h] <= col_offset(col_vx[13] && cu_col_nonzero[h][col_ref], cu_b_q || h == 1,
                                   cu_round_up[col_ref], cu_round_down[col_ref]);
      c0_offset_y[h] <= col_offset(col_vy[13] && cu_col_nonzero[h][col_ref], cu_b_q || h == 1,
                                   cu_round_up[col_ref], cu_round_down[col_ref]);
    end
  end

  // stage 1: v * dd * inv(ds) + offset in carry-save form
  logic                         c1_valid;
  logic [1:0]                   c1_quad;
  logic                         c1_intra;
  logic [1:0][35:0]             c1_x [2];
  logic [1:0][35:0]             c1_y [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_quad <= c0_quad;
    c1_intra <= c0_intra;
    for (int h = 0; h < 2; h++) begin
      c1_x[h] <= carry_save(16'($signed(c0_vx)), c0_factor[h], c0_offset_x[h]);
      c1_y[h] <= carry_save(16'($signed(c0_vy)), c0_factor[h], c0_offset_y[h]);
    end
  end

  // stage 2: add and shift
  logic                         c2_valid;
  logic [1:0]                   c2_quad;
  logic                         c2_intra;
  logic [1:0][21:0]             c2_qx;
  logic [1:0][21:0]             c2_qy;

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_quad <= c1_quad;
    c2_intra <= c1_intra;
    for (int h = 0; h < 2; h++) begin
      c2_qx[h] <= 22'((c1_x[h][0] + c1_x[h][1]) >> 14);
      c2_qy[h] <= 22'((c1_y[h][0] + c1_y[h][1]) >> 14);
    end
  end

  // stage 3: clipping and the hypothesis 1 sign, into the result register
  always_ff @(posedge clk) begin
    if (rst) begin
      col_res_valid <= 1'b0;
    end else begin
      col_res_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    col_res_quad <= c2_quad;
    col_res_intra <= c2_intra;
    col_res_mv[15:0] <= saturate(c2_qx[0]);
    col_res_mv[31:16] <= saturate(c2_qy[0]);
    col_res_mv[47:32] <= cu_b_q ? negate(saturate(c2_qx[1])) : 16'd0;
    col_res_mv[63:48] <= cu_b_q ? negate(saturate(c2_qy[1])) : 16'd0;
  end

  // PREDICTOR PATH

  // Lane 0 scales hypothesis 0 and the symmetric candidate with a full factor.
  // Lane 1 serves hypothesis 1 of B pictures only, where each list has one
  // reference and the factor is d * inv(d) = 16384 - e with e = 16384 mod d
  // below 256. Its magnitude is then |v| - ((|v| * e + 8191) >> 14), which
  // needs an 8-bit multiplier only and never clips. A missing hypothesis
  // enters as a zero vector, which scales to zero in both lanes.
  function automatic logic [13:0] magnitude(input logic [13:0] v);
    magnitude = v[13] ? (~v + 14'd1) : v;
  endfunction

  // stage 1: factor selection
  logic                         n1_valid;
  logic                         n1_sym;
  logic [1:0]                   n1_index;
  logic [13:0]                  n1_vx0;
  logic [13:0]                  n1_vy0;
  logic [21:0]                  n1_factor0;
  logic                         n1_negative_x0;
  logic                         n1_negative_y0;
  logic [13:0]                  n1_ax1;
  logic [13:0]                  n1_ay1;
  logic                         n1_sx1;
  logic                         n1_sy1;
  logic                         c_present;       // C has motion, else D stands in
  logic                         nbr_has0;
  logic                         nbr_has1;
  logic [1:0]                   nbr_ref;

  assign nbr_has0 = nbr_entry[56];
  assign nbr_has1 = cu_b_q && nbr_entry[57];
  assign nbr_ref = cu_b_q ? 2'd0 : nbr_entry[59:58];

  always_ff @(posedge clk) begin
    if (rst) begin
      n1_valid <= 1'b0;
      n1_sym <= 1'b0;
    end else begin
      n1_valid <= nbr_valid;
      n1_sym <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    n1_index <= nbr_index;
    if (sym_valid) begin
      n1_vx0 <= sym_x;
      n1_vy0 <= sym_y;
      n1_factor0 <= cu_sym_factor;
      n1_negative_x0 <= sym_x[13] && cu_sym_nonzero;
      n1_negative_y0 <= sym_y[13] && cu_sym_nonzero;
    end else begin
      n1_vx0 <= nbr_has0 ? nbr_entry[13:0] : 14'd0;
      n1_vy0 <= nbr_has0 ? nbr_entry[27:14] : 14'd0;
      n1_factor0 <= cu_factor[nbr_ref];
      n1_negative_x0 <= nbr_has0 && nbr_entry[13] && cu_factor_nonzero[nbr_ref];
      n1_negative_y0 <= nbr_has0 && nbr_entry[27] && cu_factor_nonzero[nbr_ref];
    end
    n1_ax1 <= nbr_has1 ? magnitude(nbr_entry[41:28]) : 14'd0;
    n1_ay1 <= nbr_has1 ? magnitude(nbr_entry[55:42]) : 14'd0;
    n1_sx1 <= nbr_entry[41];
    n1_sy1 <= nbr_entry[55];
    if (nbr_valid && nbr_index == 2'd2) begin
      c_present <= (nbr_entry[57:56] != 2'd0);
    end
  end

  // stage 2: products in carry-save form, rounding offsets included
  logic                         n2_valid;
  logic                         n2_sym;
  logic [1:0]                   n2_index;
  logic [1:0][35:0]             n2_x0;
  logic [1:0][35:0]             n2_y0;
  logic [1:0][35:0]             n2_x1;
  logic [1:0][35:0]             n2_y1;
  logic [13:0]                  n2_ax1;
  logic [13:0]                  n2_ay1;
  logic                         n2_sx1;
  logic                         n2_sy1;

  always_ff @(posedge clk) begin
    if (rst) begin
      n2_valid <= 1'b0;
      n2_sym <= 1'b0;
    end else begin
      n2_valid <= n1_valid;
      n2_sym <= n1_sym;
    end
  end

  always_ff @(posedge clk) begin
    n2_index <= n1_index;
    n2_x0 <= carry_save(16'($signed(n1_vx0)), n1_factor0, n1_negative_x0 ? 36'd8191 : 36'd8192);
    n2_y0 <= carry_save(16'($signed(n1_vy0)), n1_factor0, n1_negative_y0 ? 36'd8191 : 36'd8192);
    n2_x1 <= carry_save({2'b00, n1_ax1}, {14'd0, cu_excess}, 36'd8191);
    n2_y1 <= carry_save({2'b00, n1_ay1}, {14'd0, cu_excess}, 36'd8191);
    n2_ax1 <= n1_ax1;
    n2_ay1 <= n1_ay1;
    n2_sx1 <= n1_sx1;
    n2_sy1 <= n1_sy1;
  end

  // stage 3: add and shift
  logic                         n3_valid;
  logic                         n3_sym;
  logic [1:0]                   n3_index;
  logic [21:0]                  n3_qx0;
  logic [21:0]                  n3_qy0;
  logic [7:0]                   n3_tx1;
  logic [7:0]                   n3_ty1;
  logic [13:0]                  n3_ax1;
  logic [13:0]                  n3_ay1;
  logic                         n3_sx1;
  logic                         n3_sy1;

  always_ff @(posedge clk) begin
    if (rst) begin
      n3_valid <= 1'b0;
      n3_sym <= 1'b0;
    end else begin
      n3_valid <= n2_valid;
      n3_sym <= n2_sym;
    end
  end

  // Lane 1's sum stays below 2^22, so its low 22 bits are enough.
  always_ff @(posedge clk) begin
    n3_index <= n2_index;
    n3_qx0 <= 22'((n2_x0[0] + n2_x0[1]) >> 14);
    n3_qy0 <= 22'((n2_y0[0] + n2_y0[1]) >> 14);
    n3_tx1 <= 8'((22'(n2_x1[0]) + 22'(n2_x1[1])) >> 14);
    n3_ty1 <= 8'((22'(n2_y1[0]) + 22'(n2_y1[1])) >> 14);
    n3_ax1 <= n2_ax1;
    n3_ay1 <= n2_ay1;
    n3_sx1 <= n2_sx1;
    n3_sy1 <= n2_sy1;
  end

  // stage 4: clipping into the neighbor slots
  // The correction t is below the magnitude whenever the magnitude is
  // nonzero, so the signed result is t - |v| or |v| - t in one subtraction.
  function automatic logic [15:0] near_identity(input logic [13:0] size, input logic negative,
                                                input logic [7:0] correction);
    near_identity = negative ? ({8'd0, correction} - {2'b00, size})
                             : ({2'b00, size} - {8'd0, correction});
  endfunction

  logic [63:0]                  scaled [2];      // A, B
  logic [63:0]                  third;           // C, or D when C has no motion
  logic                         median_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      median_go <= 1'b0;
      sym_res_valid <= 1'b0;
    end else begin
      median_go <= n3_valid && n3_index == 2'd3;
      sym_res_valid <= n3_sym;
    end
  end

  always_ff @(posedge clk) begin
    if (n3_valid && !n3_index[1]) begin
      scaled[n3_index[0]] <= {near_identity(n3_ay1, n3_sy1, n3_ty1),
                           near_identity(n3_ax1, n3_sx1, n3_tx1),
                           saturate(n3_qy0),
                           saturate(n3_qx0)};
    end
    if (n3_valid && n3_index == (c_present ? 2'd2 : 2'd3)) begin
      third <= {near_identity(n3_ay1, n3_sy1, n3_ty1),
                near_identity(n3_ax1, n3_sx1, n3_tx1),
                saturate(n3_qy0),
                saturate(n3_qx0)};
    end
    if (n3_sym) begin
      sym_res_mv[15:0] <= negate(saturate(n3_qx0));
      sym_res_mv[31:16] <= negate(saturate(n3_qy0));
    end
  end

  // MEDIAN

  // The median of A, B and the third is the third clamped to the range of A
  // and B. The range is registered once B is scaled, ahead of D, so only the
  // clamp is left combinational for the front end's candidate register. The
  // result holds until the next CU's neighbors arrive.
  logic signed [15:0]           pair_low [4];
  logic signed [15:0]           pair_high [4];

  assign med_valid = median_go;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if ($signed(scaled[0][16*k +: 16]) < $signed(scaled[1][16*k +: 16])) begin
        pair_low[k] <= scaled[0][16*k +: 16];
        pair_high[k] <= scaled[1][16*k +: 16];
      end else begin
        pair_low[k] <= scaled[1][16*k +: 16];
        pair_high[k] <= scaled[0][16*k +: 16];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if ($signed(third[16*k +: 16]) < pair_low[k]) begin
        med_mv[16*k +: 16] = pair_low[k];
      end else if ($signed(third[16*k +: 16]) > pair_high[k]) begin
        med_mv[16*k +: 16] = pair_high[k];
      end else begin
        med_mv[16*k +: 16] = third[16*k +: 16];
      end
    end
  end

endmodule
