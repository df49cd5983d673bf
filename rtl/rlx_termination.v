// Run termination and clearing detector. The count restarts on every window
// pulse and on the seed, and reaches QUIET_CYCLES only after that many cycles
// in a row with both row chains idle, the crossbar and the request stream empty
// and no update sent to any tile. QUIET_CYCLES covers two passes of the chains
// (tile own state to the rows_idle register, eight cycles) with margin for the
// tile's own idle pipeline.
module rlx_termination #(
  parameter QUIET_CYCLES = 32
) (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  input  wire restart,
  input  wire rows_idle,
  input  wire crossbar_empty,
  input  wire crossbar_sending,
  input  wire stream_empty,
  output wire quiet
);

  reg  [5:0] count;
  wire       count_clk;

  wire       qualifying = rows_idle & crossbar_empty & ~crossbar_sending & stream_empty;
  wire       full_count = (count == QUIET_CYCLES);
  wire       clear = ~rst_n | restart | ~qualifying;

  rlx_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (clear | ~full_count),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk) begin
    if (clear) begin
      count <= 6'd0;
    end else begin
      count <= count + 6'd1;
    end
  end

  assign quiet = full_count & ~restart;

endmodule
