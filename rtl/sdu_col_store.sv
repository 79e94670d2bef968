// Collocated motion ping-pong store: motion stream pin register, window fill and the intake read port.
module sdu_col_store
  import sdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // collocated motion stream
  input  logic                 mvf_valid,
  output logic                 mvf_ready,
  input  logic [MVF_WIDTH-1:0] mvf_data,

  // window status and release
  output logic [1:0]           col_full,
  input  logic                 col_release,
  input  logic                 col_release_win,

  // read port, data two cycles after the request
  input  logic                 col_rd_en,
  input  logic                 col_rd_win,
  input  logic [7:0]           col_rd_addr,
  output logic [MVF_WIDTH-1:0] col_rd_data
);

  // PIN REGISTERS

  // The pins go straight into flops. The transfer is formed one cycle
  // later from the ready that was presented with it.
  logic                 pin_valid_q;
  logic [MVF_WIDTH-1:0] pin_data_q;
  logic                 offered_ready_q;
  logic                 write_en;

  always_ff @(posedge clk) begin
    pin_valid_q <= mvf_valid;
    pin_data_q <= mvf_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_ready_q <= 1'b0;
    end else begin
      offered_ready_q <= mvf_ready;
    end
  end

  assign write_en = pin_valid_q && offered_ready_q;

  // FILL CONTROL

  logic       fill_win_q;
  logic [7:0] fill_addr_q;
  logic       fill_last;

  assign fill_last = write_en && (fill_addr_q == 8'(WINDOW_ENTRIES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_win_q <= 1'b0;
      fill_addr_q <= '0;
    end else if (write_en) begin
      fill_addr_q <= fill_addr_q + 8'd1;
      if (fill_last) begin
        fill_win_q <= ~fill_win_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_full <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (fill_last && fill_win_q == w[0]) begin
          col_full[w] <= 1'b1;
        end else if (col_release && col_release_win == w[0]) begin
          col_full[w] <= 1'b0;
        end
      end
    end
  end

  // READY

  // Room counts the entries left in the window being filled and, once that
  // one completes, the whole next window if it is free. The entry being
  // written and a transfer at the coming edge are both still owed room.
  logic [9:0] room;
  logic [9:0] owed;

  always_comb begin
    room = '0;
    if (!col_full[fill_win_q]) begin
      room = 10'(WINDOW_ENTRIES) - {2'b00, fill_addr_q};
      if (!col_full[~fill_win_q]) begin
        room = room + 10'(WINDOW_ENTRIES);
      end
    end
  end

  assign owed = {9'd0, write_en} + {9'd0, mvf_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      mvf_ready <= 1'b0;
    end else begin
      mvf_ready <= room > owed;
    end
  end

  // WINDOWS

  logic [1:0]                 win_ce;
  logic [1:0]                 win_we;
  logic [1:0][7:0]            win_addr;
  logic [1:0][MVF_WIDTH-1:0]  win_rdata;

  for (genvar w = 0; w < 2; w++) begin : g_win
    assign win_we[w] = write_en && (fill_win_q == w[0]);
    assign win_ce[w] = win_we[w] || (col_rd_en && col_rd_win == w[0]);
    assign win_addr[w] = win_we[w] ? fill_addr_q : col_rd_addr;
  end

  sdu_sram_256x64 u_col_win0 (
    .clk(clk),
    .ce(win_ce[0]),
    .we(win_we[0]),
    .addr(win_addr[0]),
    .wdata(pin_data_q),
    .rdata(win_rdata[0])
  );

  sdu_sram_256x64 u_col_win1 (
    .clk(clk),
    .ce(win_ce[1]),
    .we(win_we[1]),
    .addr(win_addr[1]),
    .wdata(pin_data_q),
    .rdata(win_rdata[1])
  );

  // Reads only go to a full window and the stream only writes one that is not.
  always_ff @(posedge clk) begin
    if (!rst && write_en && col_rd_en) begin
      assert (col_rd_win != fill_win_q);
    end
  end

  // READ DATA REGISTER

  logic read_valid_q;
  logic read_win_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= col_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_win_q <= col_rd_win;
    if (read_valid_q) begin
      col_rd_data <= win_rdata[read_win_q];
    end
  end

endmodule
