// Behavioural model of the fakeregfile_32x46 macro for simulation only

module fakeregfile_32x46 (
  input  wire         rclk,
  input  wire         ren_in,
  input  wire [4:0]   raddr_in,
  output reg  [45:0]  rdata_out,
  input  wire         wclk,
  input  wire         wen_in,
  input  wire [4:0]   waddr_in,
  input  wire [45:0]  wdata_in,
  input  wire [45:0]  wmask_in
);

  reg [45:0] memory [0:31];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
