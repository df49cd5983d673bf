// Configuration decoder and run sequencer. Words of tile 0's configuration
// stream write DELTA and SOURCE, and START copies both for the run, clears every
// tile, waits for the clearing to finish, seeds the source through crossbar
// source 0, waits for termination and then dumps. A configuration word from
// another tile, a new edge error of any tile and a START that is refused all
// set the sticky error.
module rlx_config (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // tile configuration streams
  input  wire [63:0] cfg_tdata,
  input  wire [7:0]  cfg_tvalid,
  input  wire [7:0]  cfg_error,

  // sequencing
  input  wire        quiet,
  input  wire        dump_last,
  output wire        window_clear,
  output wire        window_dump,
  output wire        restart,
  output wire        seed_valid,
  output wire [45:0] seed_data,
  output wire [31:0] delta,

  // status
  output wire        status_busy,
  output wire        status_done,
  output wire        status_error
);

  localparam [3:0] DELTA_REGISTER = 4'd0;
  localparam [3:0] SOURCE_REGISTER = 4'd1;
  localparam [3:0] START_REGISTER = 4'd2;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] CLEAR = 3'd1;
  localparam [2:0] SEED = 3'd2;
  localparam [2:0] RUN = 3'd3;
  localparam [2:0] DUMP = 3'd4;

  reg  [31:0] delta_value;
  reg  [12:0] source_value;
  reg  [31:0] run_delta;
  reg  [12:0] run_source;
  reg  [2:0]  state;
  reg         clear_pulse;
  reg         dump_pulse;
  reg         seed_pulse;
  reg         busy;
  reg         done;
  reg         error;
  reg  [7:0]  error_seen;
  wire        delta_clk;
  wire        source_clk;
  wire        run_clk;

  // decode
  wire [3:0]  number = cfg_tdata[59:56];
  wire        write_delta = cfg_tvalid[0] & (number == DELTA_REGISTER);
  wire        write_source = cfg_tvalid[0] & (number == SOURCE_REGISTER);
  wire        start = cfg_tvalid[0] & (number == START_REGISTER);
  wire        start_accepted = start & (state == IDLE) & (delta_value != 32'd0);
  wire        start_refused = start & ~start_accepted;
  wire        error_set = start_refused | (|cfg_tvalid[7:1]) | (|(cfg_error & ~error_seen));

  // registers
  rlx_clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (write_delta | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  rlx_clock_gate u_source_gate (
    .clk       (clk),
    .enable    (write_source | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (source_clk)
  );

  rlx_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (start_accepted | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always @(posedge delta_clk) begin
    if (!rst_n) begin
      delta_value <= 32'd0;
    end else begin
      delta_value <= cfg_tdata[31:0];
    end
  end

  always @(posedge source_clk) begin
    if (!rst_n) begin
      source_value <= 13'd0;
    end else begin
      source_value <= cfg_tdata[12:0];
    end
  end

  always @(posedge run_clk) begin
    if (!rst_n) begin
      run_delta <= 32'd0;
      run_source <= 13'd0;
    end else begin
      run_delta <= delta_value;
      run_source <= source_value;
    end
  end

  // sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      clear_pulse <= 1'b0;
      dump_pulse <= 1'b0;
      seed_pulse <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      clear_pulse <= 1'b0;
      dump_pulse <= 1'b0;
      seed_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (start_accepted) begin
            state <= CLEAR;
            clear_pulse <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        CLEAR: begin
          if (quiet) begin
            state <= SEED;
            seed_pulse <= 1'b1;
          end
        end
        SEED: begin
          state <= RUN;
        end
        RUN: begin
          if (quiet) begin
            state <= DUMP;
            dump_pulse <= 1'b1;
          end
        end
        DUMP: begin
          if (dump_last) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sticky error, tile errors counted on their rising edge
  always @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      error_seen <= 8'd0;
    end else begin
      error_seen <= cfg_error;
      if (error_set) begin
        error <= 1'b1;
      end else if (start_accepted) begin
        error <= 1'b0;
      end
    end
  end

  assign window_clear = clear_pulse;
  assign window_dump = dump_pulse;
  assign restart = clear_pulse | seed_pulse | dump_pulse;
  assign seed_valid = seed_pulse;
  assign seed_data = {1'b1, run_source, 32'd0};
  assign delta = run_delta;
  assign status_busy = busy;
  assign status_done = done;
  assign status_error = error;

endmodule
