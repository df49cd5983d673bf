// Fetch requests and the in-flight list. Each popped vertex becomes a fetch
// request, and its distance is written into a 32-entry list in request order.
// Adjacency words come back in the same order, so the list head gives the
// source distance of every edge word until the word that ends the list.
// Configuration words pass straight through, and an edge word that arrives
// with no fetch in flight is dropped and raises the sticky error.
module rlx_fetch (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [2:0]  tile_id,
  input  wire        clear,

  // popped vertex
  input  wire        pop_valid,
  output wire        pop_ready,
  input  wire [9:0]  pop_vertex,
  input  wire [31:0] pop_dist,

  // fetch request
  output wire        request_valid,
  output wire [63:0] request_data,
  input  wire        request_ready,

  // words from the edge buffer
  input  wire        word_valid,
  input  wire [63:0] word_data,
  output wire        word_ready,

  // configuration word
  output wire        config_valid,
  output wire [63:0] config_data,

  // edge to relax
  output wire        edge_valid,
  output wire [31:0] edge_source_dist,
  output wire [31:0] edge_weight,
  output wire [12:0] edge_vertex,
  input  wire        edge_ready,

  output wire        error,
  output wire        idle
);

  // list pointers
  reg  [5:0] list_count;
  reg  [5:0] write_pointer;
  reg  [5:0] read_pointer;
  wire       list_room = ~list_count[5];
  wire       list_empty = list_count == 6'd0;

  // request and list write
  assign request_valid = pop_valid & list_room;
  assign request_data = {1'b0, 18'd0, tile_id, pop_vertex, pop_dist};
  assign pop_ready = list_room & request_ready;

  wire list_write = pop_valid & pop_ready;

  // head prefetch
  reg         read_issue_q;
  reg         head_valid;
  reg  [31:0] head_dist;
  reg         next_valid;
  reg  [31:0] next_dist;
  wire [45:0] read_data;
  wire        read_issue;
  wire        head_pop;

  rlx_regfile_32x46 list (
    .read_clk      (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[4:0]),
    .read_data     (read_data),
    .write_clk     (clk),
    .write_enable  (list_write),
    .write_address (write_pointer[4:0]),
    .write_data    ({14'd0, pop_dist})
  );

  // An entry is read only after the edge that wrote it, because the read
  // pointer is compared with the registered write pointer.
  wire available = read_pointer != write_pointer;
  wire slot_free = ~(head_valid & (next_valid | read_issue_q)) | head_pop;
  assign read_issue = available & slot_free;

  // word decode
  wire word_config = word_data[63];
  wire word_end = word_data[62] | word_data[61];
  wire word_empty = word_data[61];
  wire stray = ~word_config & list_empty;
  wire paired = ~word_config & head_valid & (word_empty | edge_ready);

  assign word_ready = word_config | stray | paired;

  wire forward = word_valid & paired & ~word_empty;
  wire drop = word_valid & stray;
  assign head_pop = word_valid & paired & word_end;

  assign config_valid = word_valid & word_config;
  assign config_data = word_data;

  // pointers and list state
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      list_count <= 6'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      read_issue_q <= 1'b0;
    end else begin
      list_count <= list_count + {5'd0, list_write} - {5'd0, head_pop};
      write_pointer <= write_pointer + {5'd0, list_write};
      read_pointer <= read_pointer + {5'd0, read_issue};
      read_issue_q <= read_issue;
    end
  end

  // head and next registers
  wire head_load = ~head_valid | head_pop;
  wire head_data_load = head_load & (next_valid | read_issue_q);
  wire next_load = read_issue_q & (next_valid | ~head_load);
  wire head_clk;
  wire next_clk;

  rlx_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_data_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rlx_clock_gate next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always @(posedge head_clk) begin
    head_dist <= next_valid ? next_dist : read_data[31:0];
  end

  always @(posedge next_clk) begin
    next_dist <= read_data[31:0];
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_load ? (next_valid | read_issue_q) : 1'b1;
      next_valid <= head_load ? (next_valid & read_issue_q) : (next_valid | read_issue_q);
    end
  end

  // edge to relax
  assign edge_valid = forward;
  assign edge_source_dist = head_dist;
  assign edge_weight = word_data[31:0];
  assign edge_vertex = word_data[44:32];

  // sticky error
  reg error_q;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      error_q <= 1'b0;
    end else if (drop) begin
      error_q <= 1'b1;
    end
  end

  assign error = error_q;
  assign idle = list_empty;

endmodule
