module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      memory[waddr_in] <= 64'bx;
  end

  // read port
  // a read of a word that is written on the same edge gives unknown data in the written bits
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in === 1'b1 && wclk === 1'b1 && waddr_in === raddr_in)
        rdata_out <= (memory[raddr_in] & ~wmask_in) | (64'bx & wmask_in);
      else
        rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= 64'bx;
    end
  end

endmodule
