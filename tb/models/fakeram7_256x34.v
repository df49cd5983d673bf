// Behavioural model of the fakeram7_256x34 macro for simulation only

module fakeram7_256x34 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [33:0]  wd_in,
  output reg  [33:0]  rd_out
);

  reg [33:0] memory [0:255];

  // Read data is undefined after a write or an idle cycle, so a user that relies on it holding shows X.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {34{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
