// Neighbor motion: above-row banks, current CTU registers, left column and corner.
module sdu_nbr_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,           // opens the clock gates in shift

  // write-back, both beats held in the front end's pin registers
  input  logic          wb_apply,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]   wb_header,         // the CTU row bits are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [61:0]   wb_entry,
  output logic          busy,              // CTU close carry

  // neighbor read of one CU, held until rd_ack
  input  logic          rd_req,
  input  logic [7:0]    rd_fence,
  input  logic [8:0]    rd_x8,             // CU position and picture size in 8x8 units
  input  logic [8:0]    rd_y8,
  input  logic [1:0]    rd_size,
  input  logic [8:0]    rd_width8,
  input  logic [8:0]    rd_height8,
  output logic          rd_ack,            // last position issued
  output logic          nbr_valid,
  output logic [2:0]    nbr_index,         // 0 A, 1 B, 2 C, 3 D, 4 F, 5 G
  output logic [61:0]   nbr_entry          // zero where unavailable
);

  typedef enum logic [2:0] {
    SOURCE_NONE,
    SOURCE_CTU,
    SOURCE_LEFT,
    SOURCE_CORNER,
    SOURCE_BANK0,
    SOURCE_BANK1,
    SOURCE_CARRY
  } source_t;

  // WRITE-BACK RECTANGLE

  logic [2:0]       rect_x0;
  logic [3:0]       rect_x1;
  logic [2:0]       rect_y0;
  logic [3:0]       rect_y1;
  logic [7:0]       rect_columns;
  logic [7:0]       rect_rows;
  logic             close;

  assign rect_x0 = wb_header[2:0];
  assign rect_x1 = {1'b0, wb_header[2:0]} + {1'b0, wb_header[20:18]};
  assign rect_y0 = wb_header[11:9];
  assign rect_y1 = {1'b0, wb_header[11:9]} + {1'b0, wb_header[23:21]};
  assign close = wb_apply && wb_header[24];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rect_columns[i] = (3'(i) >= rect_x0) && (4'(i) <= rect_x1);
      rect_rows[i] = (3'(i) >= rect_y0) && (4'(i) <= rect_y1);
    end
  end

  // CURRENT CTU REGISTERS

  // Entry 8 * row + column. Data is kept without reset; the written bits say
  // which entries the current CTU has set since its predecessor closed.
  logic [63:0][61:0] ctu_entry;
  logic [63:0]       ctu_written;
  logic [63:0]       hit;
  logic [7:0]        applied_count;    // modulo 256 from reset

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      hit[e] = wb_apply && rect_rows[e / 8] && rect_columns[e % 8];
    end
  end

  // Each entry has its own clock gate, so the broadcast needs no hold mux on
  // its 62 bits.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic entry_clk;
    logic [61:0] value;

    sdu_clock_gate u_gate (
      .clk(clk),
      .en(hit[e] || rst),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wb_entry;
    end

    assign ctu_entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_written <= '0;
      applied_count <= 8'd0;
    end else begin
      if (close) begin
        ctu_written <= '0;
      end else begin
        ctu_written <= ctu_written | hit;
      end
      if (wb_apply) begin
        applied_count <= applied_count + 8'd1;
      end
    end
  end

  // LEFT COLUMN

  // Taken at the close from column 7 with the closing write-back applied.
  logic [7:0][61:0] left_entry;
  logic [7:0]       left_written;

  always_ff @(posedge clk) begin
    if (close) begin
      for (int r = 0; r < 8; r++) begin
        left_entry[r] <= hit[8 * r + 7] ? wb_entry : ctu_entry[8 * r + 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left_written <= '0;
    end else if (close) begin
      for (int r = 0; r < 8; r++) begin
        left_written[r] <= hit[8 * r + 7] || ctu_written[8 * r + 7];
      end
    end
  end

  // CLOSE CARRY AND BANK CLEAR

  // The carry writes the closed CTU's bottom row into the banks, even columns
  // to bank 0 and odd ones to bank 1. Bank 1 first reads the entry above the
  // CTU's top-right corner, which becomes the next CTU's top-left corner.
  // A neighbor read takes a bank ahead of the carry, which then waits a
  // cycle; a read of a column still owed by the carry is served from the
  // bottom row registers, which hold still because no write-back is accepted
  // until the carry is done. After reset both banks are cleared, ahead of
  // any carry, so that an above entry never written reads as intra.
  logic [2:0]       even_step;          // 0 to 3 write columns 0, 2, 4, 6; 4 done
  logic [2:0]       odd_step;           // 0 reads the corner, 1 to 4 write 1, 3, 5, 7; 5 done
  logic             carry_busy;
  logic             even_go;
  logic             odd_go;
  logic             read_bank0;
  logic             read_bank1;
  logic [5:0]       carry_ctu;          // CTU column of the closed CTU
  logic [7:0]       carry_written;
  logic             sweep_busy;
  logic [7:0]       sweep_address;
  logic [61:0]      corner_entry;

  assign carry_busy = (even_step != 3'd4) || (odd_step != 3'd5);
  assign even_go = (even_step != 3'd4) && !read_bank0 && !sweep_busy;
  assign odd_go = (odd_step != 3'd5) && !read_bank1 && !sweep_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_step <= 3'd4;
      odd_step <= 3'd5;
      sweep_busy <= 1'b1;
      sweep_address <= 8'd0;
    end else begin
      if (close) begin
        even_step <= 3'd0;
        odd_step <= 3'd0;
      end else begin
        if (even_go) begin
          even_step <= even_step + 3'd1;
        end
        if (odd_go) begin
          odd_step <= odd_step + 3'd1;
        end
      end
      if (sweep_busy) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweep_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      carry_ctu <= wb_header[8:3];
      for (int c = 0; c < 8; c++) begin
        carry_written[c] <= hit[56 + c] || ctu_written[56 + c];
      end
    end
  end

  assign busy = carry_busy;

  // Each carry pointer's next column is read from the bottom row a cycle
  // ahead, so the banks' write data come from flops. The close forwards its
  // own write-back into column 0.
  logic [61:0]      carry_even;         // column 2 * even_step
  logic [61:0]      carry_odd;          // column 2 * odd_step - 1
  logic [1:0]       odd_column;
  logic [1:0]       even_next;

  assign odd_column = 2'(odd_step - 3'd1);
  assign even_next = 2'(even_step + 3'd1);

  always_ff @(posedge clk) begin
    if (close) begin
      carry_even <= (hit[56] || ctu_written[56]) ? (hit[56] ? wb_entry : ctu_entry[56]) : '0;
    end else if (even_go) begin
      carry_even <= carry_written[{even_next, 1'b0}] ? ctu_entry[{3'd7, even_next, 1'b0}] : '0;
    end
    if (odd_go) begin
      carry_odd <= carry_written[{odd_step[1:0], 1'b1}] ? ctu_entry[{3'd7, odd_step[1:0], 1'b1}] : '0;
    end
  end

  // READ POSITIONS

  logic [2:0]       rd_pos;
  logic             fence_open;
  logic [8:0]       cu_x8;
  logic [8:0]       cu_y8;
  logic [3:0]       span;               // CU size in 8x8 units
  logic signed [10:0] px8;
  logic signed [10:0] py8;
  source_t          source;
  logic             blocked;
  logic             issue;
  logic signed [10:0] each_px8 [6];
  logic signed [10:0] each_py8 [6];
  source_t          each_source [6];

  assign fence_open = 8'(applied_count - rd_fence) < 8'd128;
  assign cu_x8 = rd_x8;
  assign cu_y8 = rd_y8;
  assign span = 4'd2 << rd_size;

  // All six positions are resolved side by side and rd_pos only picks one,
  // so the position counter does not lead into the adders.
  for (genvar k = 0; k < 6; k++) begin : g_position
    logic signed [10:0] dx;
    logic signed [10:0] dy;
    logic signed [10:0] x;
    logic signed [10:0] y;
    logic             outside;
    logic             above_row;
    logic             left_of_ctu;
    logic             right_of_ctu;

    always_comb begin
      case (k)
        0: begin dx = -11'sd1; dy = 11'sd0; end                         // A
        1: begin dx = 11'sd0; dy = -11'sd1; end                         // B
        2: begin dx = 11'(span); dy = -11'sd1; end                      // C
        3: begin dx = -11'sd1; dy = -11'sd1; end                        // D
        4: begin dx = -11'sd1; dy = 11'(span) - 11'sd1; end             // F
        default: begin dx = 11'(span) - 11'sd1; dy = -11'sd1; end       // G
      endcase
    end

    assign x = $signed({2'b00, cu_x8}) + dx;
    assign y = $signed({2'b00, cu_y8}) + dy;
    assign outside = x[10] || y[10]
                  || (x >= $signed({2'b00, rd_width8}))
                  || (y >= $signed({2'b00, rd_height8}));
    assign above_row = dy[10] && (cu_y8[2:0] == 3'd0);
    assign left_of_ctu = dx[10] && (cu_x8[2:0] == 3'd0);
    assign right_of_ctu = !dx[10] && (({1'b0, cu_x8[2:0]} + dx[3:0]) >= 4'd8);

    always_comb begin
      if (outside || (!above_row && right_of_ctu)) begin
        each_source[k] = SOURCE_NONE;
      end else if (!above_row && left_of_ctu) begin
        each_source[k] = SOURCE_LEFT;
      end else if (!above_row) begin
        each_source[k] = SOURCE_CTU;
      end else if (left_of_ctu) begin
        each_source[k] = SOURCE_CORNER;
      end else if (carry_busy && x[8:3] == carry_ctu) begin
        each_source[k] = SOURCE_CARRY;
      end else if (x[0]) begin
        each_source[k] = SOURCE_BANK1;
      end else begin
        each_source[k] = SOURCE_BANK0;
      end
    end

    assign each_px8[k] = x;
    assign each_py8[k] = y;
  end

  always_comb begin
    case (rd_pos)
      3'd0: begin px8 = each_px8[0]; py8 = each_py8[0]; source = each_source[0]; end
      3'd1: begin px8 = each_px8[1]; py8 = each_py8[1]; source = each_source[1]; end
      3'd2: begin px8 = each_px8[2]; py8 = each_py8[2]; source = each_source[2]; end
      3'd3: begin px8 = each_px8[3]; py8 = each_py8[3]; source = each_source[3]; end
      3'd4: begin px8 = each_px8[4]; py8 = each_py8[4]; source = each_source[4]; end
      default: begin px8 = each_px8[5]; py8 = each_py8[5]; source = each_source[5]; end
    endcase
  end

  // The corner is ready for a read issued after its bank read.
  always_comb begin
    case (source)
      SOURCE_BANK0: blocked = sweep_busy;
      SOURCE_BANK1: blocked = sweep_busy;
      SOURCE_CORNER: blocked = (odd_step == 3'd0);
      default: blocked = 1'b0;
    endcase
  end

  assign issue = rd_req && fence_open && !blocked;
  assign rd_ack = issue && rd_pos == 3'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pos <= 3'd0;
    end else if (issue) begin
      rd_pos <= (rd_pos == 3'd5) ? 3'd0 : rd_pos + 3'd1;
    end
  end

  // BANKS

  logic             bank0_ce;
  logic             bank0_we;
  logic [7:0]       bank0_address;
  logic [63:0]      bank0_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      bank0_rdata;       // bits 63:62 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic             bank1_ce;
  logic             bank1_we;
  logic [7:0]       bank1_address;
  logic [63:0]      bank1_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      bank1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       read_address;

  assign read_address = px8[8:1];
  assign read_bank0 = issue && source == SOURCE_BANK0;
  assign read_bank1 = issue && source == SOURCE_BANK1;

  // Write data does not wait for the read decision, because a read leaves
  // the write enable low.
  assign bank0_wdata = sweep_busy ? 64'd0 : {2'b00, carry_even};
  assign bank1_wdata = sweep_busy ? 64'd0 : {2'b00, carry_odd};

  always_comb begin
    bank0_ce = 1'b0;
    bank0_we = 1'b0;
    bank0_address = read_address;
    if (sweep_busy) begin
      bank0_ce = 1'b1;
      bank0_we = 1'b1;
      bank0_address = sweep_address;
    end else if (read_bank0) begin
      bank0_ce = 1'b1;
    end else if (even_go) begin
      bank0_ce = 1'b1;
      bank0_we = 1'b1;
      bank0_address = {carry_ctu, even_step[1:0]};
    end
  end

  always_comb begin
    bank1_ce = 1'b0;
    bank1_we = 1'b0;
    bank1_address = read_address;
    if (sweep_busy) begin
      bank1_ce = 1'b1;
      bank1_we = 1'b1;
      bank1_address = sweep_address;
    end else if (read_bank1) begin
      bank1_ce = 1'b1;
    end else if (odd_go && odd_step == 3'd0) begin
      bank1_ce = 1'b1;
      bank1_address = {carry_ctu, 2'd3};
    end else if (odd_go) begin
      bank1_ce = 1'b1;
      bank1_we = 1'b1;
      bank1_address = {carry_ctu, odd_column};
    end
  end

  sdu_sram_256x64 u_nbr_bank0 (
    .clk(clk),
    .ce(bank0_ce),
    .we(bank0_we),
    .addr(bank0_address),
    .wdata(bank0_wdata),
    .rdata(bank0_rdata)
  );

  sdu_sram_256x64 u_nbr_bank1 (
    .clk(clk),
    .ce(bank1_ce),
    .we(bank1_we),
    .addr(bank1_address),
    .wdata(bank1_wdata),
    .rdata(bank1_rdata)
  );

  // CORNER

  logic             corner_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_capture <= 1'b0;
    end else begin
      corner_capture <= odd_go && odd_step == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (corner_capture) begin
      corner_entry <= bank1_rdata[61:0];
    end
  end

  // READ DATA

  logic             r1_valid;
  logic [2:0]       r1_pos;
  source_t          r1_source;
  logic [63:0]      r1_ctu_select;      // one-hot entry of a CTU or carry read
  logic [2:0]       r1_row;
  logic [63:0]      ctu_hit;
  logic [61:0]      ctu_read;
  logic [61:0]      read_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    r1_pos <= rd_pos;
    r1_source <= source;
    for (int e = 0; e < 64; e++) begin
      r1_ctu_select[e] <= (source == SOURCE_CARRY) ? (e / 8 == 7 && 3'(e % 8) == px8[2:0])
                                                   : (3'(e / 8) == py8[2:0] && 3'(e % 8) == px8[2:0]);
    end
    r1_row <= py8[2:0];
  end

  // The 64-entry read is decoded at issue and taken as an AND-OR, so the
  // read stage has no wide index fanout. The written bits are checked in the
  // read stage, because a write-back may land between issue and read.
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      ctu_hit[e] = r1_ctu_select[e] && ((r1_source == SOURCE_CARRY) ? carry_written[e % 8] : ctu_written[e]);
    end
    ctu_read = '0;
    for (int e = 0; e < 64; e++) begin
      ctu_read = ctu_read | (ctu_entry[e] & {62{ctu_hit[e]}});
    end
  end

  always_comb begin
    case (r1_source)
      SOURCE_CTU: read_entry = ctu_read;
      SOURCE_CARRY: read_entry = ctu_read;
      SOURCE_LEFT: read_entry = left_written[r1_row] ? left_entry[r1_row] : '0;
      SOURCE_CORNER: read_entry = corner_entry;
      SOURCE_BANK0: read_entry = bank0_rdata[61:0];
      SOURCE_BANK1: read_entry = bank1_rdata[61:0];
      default: read_entry = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nbr_valid <= 1'b0;
    end else begin
      nbr_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    nbr_index <= r1_pos;
    nbr_entry <= read_entry;
  end

endmodule
