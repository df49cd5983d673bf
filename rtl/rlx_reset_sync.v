// Reset synchronizers for both clocks. Both enter reset as soon as rst_n
// falls and leave it through two flops, noc_clk after core_clk.

module rlx_reset_sync (
  input  wire core_clk,
  input  wire noc_clk,
  input  wire rst_n,
  output wire core_rst_n,
  output wire noc_rst_n
);

  // These flops map to the kit's flop with asynchronous clear, which has no
  // scan twin, so they stay out of the scan chains.
  reg core_stage1;
  reg core_stage2;
  reg noc_stage1;
  reg noc_stage2;

  // core_clk
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_stage1 <= 1'b0;
      core_stage2 <= 1'b0;
    end else begin
      core_stage1 <= 1'b1;
      core_stage2 <= core_stage1;
    end
  end

  // noc_clk, released by the core_clk release
  always @(posedge noc_clk or negedge rst_n) begin
    if (!rst_n) begin
      noc_stage1 <= 1'b0;
      noc_stage2 <= 1'b0;
    end else begin
      noc_stage1 <= core_stage2;
      noc_stage2 <= noc_stage1;
    end
  end

  assign core_rst_n = core_stage2;
  assign noc_rst_n = noc_stage2;

endmodule
