// Gray-pointer FIFO between two clock domains. While its link is down a side
// shows the FIFO as full (writer) or empty (reader) and holds its pointer,
// which it clears only when its link says that the other side has stopped
// reading it. A reset of either domain so empties the FIFO as a whole, and
// no side ever sees a pointer jump while it uses the crossing.
// wr_ready asks for room for ROOM entries; a write is taken whenever there is
// room for one.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2,
  parameter int ROOM = 1
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_link_up,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_link_up,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_pointer;
  logic [POINTER_BITS-1:0] rd_gray;

  // write side
  logic [POINTER_BITS-1:0] rd_gray_sync;
  logic [POINTER_BITS-1:0] rd_pointer_seen;
  logic [POINTER_BITS-1:0] wr_level;
  logic [POINTER_BITS-1:0] wr_pointer_next;
  logic                    wr_full;
  logic                    wr_accept;

  bit_sync #(.WIDTH(POINTER_BITS)) u_rd_gray_sync (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < POINTER_BITS; i++) begin
      rd_pointer_seen[i] = ^(rd_gray_sync >> i);
    end
  end

  assign wr_level = wr_pointer - rd_pointer_seen;
  assign wr_full = wr_level[POINTER_BITS-1];
  // The write side's own reset stops a write on its first edge, before the
  // link has fallen.
  assign wr_accept = wr_en && wr_rst_n && wr_link_up && !wr_full;
  assign wr_ready = wr_link_up && int'(wr_level) <= DEPTH - ROOM;
  assign wr_pointer_next = wr_pointer + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  // storage, one clock gate per entry
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_accept && wr_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // read side
  logic [POINTER_BITS-1:0] wr_gray_sync;
  logic [POINTER_BITS-1:0] rd_pointer_next;

  bit_sync #(.WIDTH(POINTER_BITS)) u_wr_gray_sync (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

  assign rd_valid = rd_link_up && rd_gray != wr_gray_sync;
  assign rd_data = storage[rd_pointer[DEPTH_LOG2-1:0]];
  assign rd_pointer_next = rd_pointer + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
    end
  end

endmodule
