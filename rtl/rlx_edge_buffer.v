// Edge lane buffer between noc_clk and core_clk. Lane beats are registered at
// the port and written into a 128-word register file on noc_clk, and the core
// side reads them back in order. The write and read pointers cross as Gray
// codes through two-flop synchronizers, so each side sees a stale but safe
// view of the other: the writer may think the buffer fuller than it is, the
// reader emptier.
module rlx_edge_buffer (
  input  wire        noc_clk,
  input  wire        noc_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  // lane, noc_clk
  input  wire [63:0] edge_tdata,
  input  wire        edge_tvalid,
  output wire        edge_tready,

  // words out, core_clk
  output wire        word_valid,
  output wire [63:0] word_data,
  input  wire        word_ready,
  output wire        empty
);

  function [7:0] to_gray;
    input [7:0] binary;
    begin
      to_gray = binary ^ {1'b0, binary[7:1]};
    end
  endfunction

  function [7:0] from_gray;
    input [7:0] gray;
    integer i;
    begin
      from_gray[7] = gray[7];
      for (i = 6; i >= 0; i = i - 1) begin
        from_gray[i] = from_gray[i + 1] ^ gray[i];
      end
    end
  endfunction

  // lane port register
  reg        ready_q;
  reg        stage_valid;
  reg [63:0] stage_data;
  reg [7:0]  accept_pointer;
  reg [7:0]  write_pointer;
  reg [7:0]  write_gray;
  wire       stage_clk;

  wire [7:0] read_gray_noc;
  wire [7:0] read_pointer_noc = from_gray(read_gray_noc);

  // edge_tvalid arrives late in the cycle, so both outcomes of the room
  // check are formed ahead and the accept only selects between them.
  wire       accept = edge_tvalid & ready_q;
  wire [7:0] accept_plus = accept_pointer + 8'd1;
  wire       room_after_accept = (accept_plus - read_pointer_noc) != 8'd128;
  wire       room_after_idle = (accept_pointer - read_pointer_noc) != 8'd128;
  wire [7:0] accept_next = accept ? accept_plus : accept_pointer;
  wire [7:0] write_next = write_pointer + {7'd0, stage_valid};

  rlx_clock_gate stage_gate (
    .clk       (noc_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data <= edge_tdata;
  end

  // noc_rst_n clears ready, and the engine releases it after the core side,
  // so no beat is taken while the reader is still in reset. The port also
  // ANDs ready with noc_rst_n, which falls at once with the engine's rst_n,
  // so no beat is taken at the first edge of a reset either.
  always @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      ready_q <= 1'b0;
      stage_valid <= 1'b0;
      accept_pointer <= 8'd0;
      write_pointer <= 8'd0;
      write_gray <= 8'd0;
    end else begin
      ready_q <= accept ? room_after_accept : room_after_idle;
      stage_valid <= accept;
      accept_pointer <= accept_next;
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  assign edge_tready = ready_q & noc_rst_n;

  // storage
  reg         read_issue_q;
  reg  [7:0]  read_pointer;
  reg  [7:0]  read_gray;
  wire [63:0] read_data;
  wire        read_issue;

  rlx_regfile_128x64 storage (
    .read_clk      (core_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data),
    .write_clk     (noc_clk),
    .write_enable  (stage_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (stage_data)
  );

  // pointer crossings
  wire [7:0] write_gray_core;

  rlx_sync #(.WIDTH(8)) write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  rlx_sync #(.WIDTH(8)) read_sync (
    .clk   (noc_clk),
    .rst_n (noc_rst_n),
    .d     (read_gray),
    .q     (read_gray_noc)
  );

  // core read side
  reg        out_valid;
  reg [63:0] out_data;
  reg        skid_valid;
  reg [63:0] skid_data;

  // Reads are issued ahead so the output never bubbles. A read is issued only
  // when its data will find a free slot in the output or skid register.
  wire available = read_gray != write_gray_core;
  wire pop = out_valid & word_ready;
  wire slot_free = ~(out_valid & (skid_valid | read_issue_q)) | pop;
  assign read_issue = available & slot_free;

  wire [7:0] read_next = read_pointer + {7'd0, read_issue};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_issue_q <= 1'b0;
      read_pointer <= 8'd0;
      read_gray <= 8'd0;
    end else begin
      read_issue_q <= read_issue;
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // output and skid registers
  wire out_load = ~out_valid | pop;
  wire out_data_load = out_load & (skid_valid | read_issue_q);
  wire skid_load = read_issue_q & (skid_valid | ~out_load);
  wire out_clk;
  wire skid_clk;

  rlx_clock_gate out_gate (
    .clk       (core_clk),
    .enable    (out_data_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  rlx_clock_gate skid_gate (
    .clk       (core_clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : read_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= read_data;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_load ? (skid_valid | read_issue_q) : 1'b1;
      skid_valid <= out_load ? (skid_valid & read_issue_q) : (skid_valid | read_issue_q);
    end
  end

  // Assertions for simulation
  wire [7:0] write_step = write_gray ^ to_gray(write_next);
  wire [7:0] read_step = read_gray ^ to_gray(read_next);

  always @(posedge noc_clk) begin
    if (noc_rst_n) begin
      assert ((write_step & (write_step - 8'd1)) == 8'd0) else $error("rlx_edge_buffer: write pointer Gray code steps more than one bit");
      assert ((accept_next - read_pointer_noc) <= 8'd128) else $error("rlx_edge_buffer: more than 128 words stored");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      assert ((read_step & (read_step - 8'd1)) == 8'd0) else $error("rlx_edge_buffer: read pointer Gray code steps more than one bit");
      assert (!(skid_load && skid_valid && !out_load)) else $error("rlx_edge_buffer: skid register overrun");
    end
  end

  assign word_valid = out_valid;
  assign word_data = out_data;
  assign empty = ~available & ~read_issue_q & ~out_valid & ~skid_valid;

endmodule
