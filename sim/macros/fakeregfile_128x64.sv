// Simulation model of the kit's 128 x 64 register-file macro (one read port, one write port)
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

  logic [63:0] memory [128];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read. The write above lands after this edge, so a read of the row
  // that is written at the same edge returns the old contents.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // The check assumes that both ports run on one clock, as in this design. It
  // starts after the first edge without a read, which every reset of the
  // design gives, so that a random state before reset is not reported.
  logic armed = 1'b0;

  always @(posedge rclk) begin
    if (!ren_in) begin
      armed <= 1'b1;
    end
    assert (!(armed && ren_in && wen_in && raddr_in == waddr_in))
      else $error("fakeregfile_128x64: read and write meet on row %0d", raddr_in);
  end

endmodule
