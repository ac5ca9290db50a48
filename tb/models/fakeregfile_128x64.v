// Behavioural model of the fakeregfile_128x64 two-port macro (one read port, one masked write port)
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg        collision_unknown;
  reg [63:0] noise;
  integer    seed;

  // Same-edge collision option
  // The macro's views leave a read of the word being written undefined, so with
  // +regfile_collision_unknown the written bits of such a read are replaced. The bench is
  // two-state (Verilator), so they come from a generator seeded by +seed instead of x.
  initial begin
    collision_unknown = $test$plusargs("regfile_collision_unknown");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    noise = {32'h9E37_79B9 ^ seed, 32'h7F4A_7C15 + seed};
  end

  // Both ports update with nonblocking assignments, so by default a read of the word
  // written at the same edge returns the old data. The collision check takes rclk and
  // wclk as one clock, as they are in every bank of this design.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (collision_unknown && wen_in && waddr_in == raddr_in) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | (noise & wmask_in);
        noise <= noise * 64'd6364136223846793005 + 64'd1442695040888963407;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
