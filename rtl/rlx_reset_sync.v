// Reset synchronizers for both clocks. The noc_clk reset is released only
// after the core_clk reset has been released and seen on noc_clk.

module rlx_reset_sync (
  input  wire core_clk,
  input  wire noc_clk,
  input  wire rst_n,
  output wire core_rst_n,
  output wire noc_rst_n
);

  wire core_release;
  wire noc_input_release;
  wire noc_core_release;
  reg  noc_release;

  // core_clk
  rlx_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_release)
  );

  // noc_clk, from the pin and from the core reset
  rlx_sync #(
    .WIDTH (1)
  ) u_noc_input_sync (
    .clk   (noc_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (noc_input_release)
  );

  rlx_sync #(
    .WIDTH (1)
  ) u_noc_core_sync (
    .clk   (noc_clk),
    .rst_n (1'b1),
    .d     (core_release),
    .q     (noc_core_release)
  );

  always @(posedge noc_clk) begin
    noc_release <= noc_input_release & noc_core_release;
  end

  assign core_rst_n = core_release;
  assign noc_rst_n = noc_release;

endmodule
