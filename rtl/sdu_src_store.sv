// Source CTU ping-pong store: source stream pin register, buffer fill and the SATD read port.
module sdu_src_store
  import sdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // source stream
  input  logic                 src_valid,
  output logic                 src_ready,
  input  logic [SRC_WIDTH-1:0] src_data,

  // buffer status and release
  output logic [1:0]           src_full,
  input  logic                 src_release,
  input  logic                 src_release_buf,

  // read port, data two cycles after the request
  input  logic                 src_rd_en,
  input  logic                 src_rd_buf,
  input  logic [7:0]           src_rd_addr,
  output logic [SRC_WIDTH-1:0] src_rd_data
);

  // PIN REGISTERS

  // The pins go straight into flops. The transfer is formed one cycle
  // later from the ready that was presented with it.
  logic                 pin_valid_q;
  logic [SRC_WIDTH-1:0] pin_data_q;
  logic                 offered_ready_q;
  logic                 write_en;

  always_ff @(posedge clk) begin
    pin_valid_q <= src_valid;
    pin_data_q <= src_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_ready_q <= 1'b0;
    end else begin
      offered_ready_q <= src_ready;
    end
  end

  assign write_en = pin_valid_q && offered_ready_q;

  // FILL CONTROL

  logic       fill_buf_q;
  logic [7:0] fill_addr_q;
  logic       fill_last;

  assign fill_last = write_en && (fill_addr_q == 8'(CTU_WORDS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buf_q <= 1'b0;
      fill_addr_q <= '0;
    end else if (write_en) begin
      fill_addr_q <= fill_addr_q + 8'd1;
      if (fill_last) begin
        fill_buf_q <= ~fill_buf_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_last && fill_buf_q == b[0]) begin
          src_full[b] <= 1'b1;
        end else if (src_release && src_release_buf == b[0]) begin
          src_full[b] <= 1'b0;
        end
      end
    end
  end

  // READY

  // Room counts the words left in the buffer being filled and, once that
  // one completes, the whole next buffer if it is free. The word being
  // written and a transfer at the coming edge are both still owed room.
  logic [9:0] room;
  logic [9:0] owed;

  always_comb begin
    room = '0;
    if (!src_full[fill_buf_q]) begin
      room = 10'(CTU_WORDS) - {2'b00, fill_addr_q};
      if (!src_full[~fill_buf_q]) begin
        room = room + 10'(CTU_WORDS);
      end
    end
  end

  assign owed = {9'd0, write_en} + {9'd0, src_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= room > owed;
    end
  end

  // BUFFERS

  logic [1:0]                 buf_ce;
  logic [1:0]                 buf_we;
  logic [1:0][7:0]            buf_addr;
  logic [1:0][SRC_WIDTH-1:0]  buf_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    assign buf_we[b] = write_en && (fill_buf_q == b[0]);
    assign buf_ce[b] = buf_we[b] || (src_rd_en && src_rd_buf == b[0]);
    assign buf_addr[b] = buf_we[b] ? fill_addr_q : src_rd_addr;
  end

  sdu_sram_256x128 u_src_buf0 (
    .clk(clk),
    .ce(buf_ce[0]),
    .we(buf_we[0]),
    .addr(buf_addr[0]),
    .wdata(pin_data_q),
    .rdata(buf_rdata[0])
  );

  sdu_sram_256x128 u_src_buf1 (
    .clk(clk),
    .ce(buf_ce[1]),
    .we(buf_we[1]),
    .addr(buf_addr[1]),
    .wdata(pin_data_q),
    .rdata(buf_rdata[1])
  );

  // Reads only go to a full buffer and the stream only writes one that is not.
  always_ff @(posedge clk) begin
    if (!rst && write_en && src_rd_en) begin
      assert (src_rd_buf != fill_buf_q);
    end
  end

  // READ DATA REGISTER

  logic read_valid_q;
  logic read_buf_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= src_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_buf_q <= src_rd_buf;
    if (read_valid_q) begin
      src_rd_data <= buf_rdata[read_buf_q];
    end
  end

endmodule
