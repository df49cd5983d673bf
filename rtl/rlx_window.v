// Window filter and frontier decision for one bank. The bound is registered
// here and both compares use that copy, so an update and a sweep row resolved
// in the same merge stage always see the same bound. An improving update is
// queued below the bound (or with the seed flag) when the next queue has room,
// otherwise flagged; a flagged sweep row below the bound is queued.
module rlx_window (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // bound
  input  wire [32:0] window_bound,
  output wire        bound_changed,

  // operation in the decision stage
  input  wire        update_improves,
  input  wire        update_seed,
  input  wire [31:0] candidate_dist,
  input  wire        sweep_row,
  input  wire [31:0] current_dist,
  input  wire        current_queued,
  input  wire        current_pending,
  input  wire        queue_room,

  // decision
  output wire        push,
  output wire        set_pending,
  output wire        clear_pending,
  output wire        overflow
);

  reg  [32:0] bound;
  reg         changed;
  wire        bound_clk;
  wire        bound_differs;

  // bound register
  assign bound_differs = window_bound != bound;
  wire bound_load = bound_differs | ~rst_n;

  rlx_clock_gate bound_gate (
    .clk       (clk),
    .enable    (bound_load),
    .scan_en   (scan_en),
    .gated_clk (bound_clk)
  );

  always @(posedge bound_clk) begin
    if (!rst_n) begin
      bound <= 33'd0;
    end else begin
      bound <= window_bound;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      changed <= 1'b0;
    end else begin
      changed <= bound_differs;
    end
  end

  assign bound_changed = changed;

  // compares
  wire candidate_below = {1'b0, candidate_dist} < bound;
  wire current_below = {1'b0, current_dist} < bound;

  // update decision
  wire update_open = update_improves & ~current_queued;
  wire update_admit = update_seed | candidate_below;
  wire update_push = update_open & update_admit & queue_room;
  wire update_refused = update_open & update_admit & ~queue_room;

  // sweep decision
  wire sweep_open = sweep_row & current_pending & ~current_queued;
  wire sweep_push = sweep_open & current_below & queue_room;
  wire sweep_refused = sweep_open & current_below & ~queue_room;

  assign push = update_push | sweep_push;
  assign set_pending = update_open & ~update_push;
  assign clear_pending = push & current_pending;
  assign overflow = update_refused | sweep_refused;

endmodule
