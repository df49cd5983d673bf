// Single-port 256 x 34 SRAM wrapper

module rlx_sram_256x34 (
  input  wire        clk,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [33:0] write_data,
  output wire [33:0] read_data
);

  fakeram7_256x34 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
