// Cancel check on the patch buffer reads, assertions only.
module sdu_cancel_check #(
  parameter SLOTS     = 4,
  parameter SLOT_BITS = 2
) (
  input                    clk,
  input                    rst,
  input  [SLOTS-1:0]       cancel,    // cost unit's cancel mask
  input  [3:0]             buf_read,  // read strobe of buffers 00, 01, 10, 11
  input  [4*SLOT_BITS-1:0] buf_slot   // slot served by each buffer's read
);

  reg [SLOTS-1:0] cancel_before;

  always @(posedge clk) begin
    cancel_before <= cancel;
  end

  // A slot whose cancel bit was already set at the previous edge must not be read.
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!rst && cancel_before[s] && cancel[s] && buf_read[b]) begin
          assert (buf_slot[b*SLOT_BITS +: SLOT_BITS] != SLOT_BITS'(s))
            else $error("patch buffer %0d read for slot %0d after its cancel", b, s);
        end
      end
    end
  end

endmodule
