// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the kit register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The macro defines no result for a read of the word being written in the
  // same cycle, so the model returns X and flags the collision.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // Enables are unknown until the reset has reached the wrapper, so only a
  // known collision is flagged.
  always_ff @(posedge rclk) begin
    assert (!(ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
      else $error("fakeregfile_128x64: read of word %0d while it is written", raddr_in);
  end

endmodule
