// Descriptor delivery in the core domain. A descriptor leaves the FIFO into
// a root register beside it and moves on, when its target queues have room,
// into the delivery registers next to each target tile, which present it for
// one cycle. Deliveries and the tiles' starts are counted per queue in Gray
// code for the fab domain's reservations.
module spine_descriptors
  import spine_pkg::*;
(
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             link_up,
  input  logic             counts_clear,

  // descriptor FIFO read side
  input  logic             fifo_valid,
  input  descriptor_t      fifo_entry,
  output logic             fifo_pop,

  // tiles
  input  logic [7:0]       desc_ready_uni,
  input  logic [7:0]       desc_ready_mc,
  input  logic [7:0]       desc_taken_uni,
  input  logic [7:0]       desc_taken_mc,
  output logic [7:0]       desc_valid,
  output logic [7:0]       desc_mcast,
  output logic [7:0][41:0] desc_src,
  output logic [7:0][6:0]  desc_row_len,
  output logic [7:0][6:0]  desc_row_count,
  output logic [7:0][23:0] desc_stride,
  output logic [7:0][2:0]  desc_buffer,
  output logic [7:0][2:0]  desc_sem,
  output logic [7:0][5:0]  desc_offset,
  output logic [7:0]       desc_post,

  // counts per queue, unicast queues first
  output logic [15:0][2:0] accepted_gray,
  output logic [15:0][2:0] taken_gray
);

  // registers at the tile pins
  logic [7:0] ready_uni_q;
  logic [7:0] ready_mc_q;
  logic [7:0] taken_uni_q;
  logic [7:0] taken_mc_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ready_uni_q <= '0;
      ready_mc_q <= '0;
      taken_uni_q <= '0;
      taken_mc_q <= '0;
    end else begin
      ready_uni_q <= desc_ready_uni;
      ready_mc_q <= desc_ready_mc;
      taken_uni_q <= desc_taken_uni;
      taken_mc_q <= desc_taken_mc;
    end
  end

  // root register
  logic        root_valid;
  descriptor_t root;
  logic        root_clk;
  logic [7:0]  root_targets;
  logic        root_ready;
  logic        deliver;

  assign root_targets = root.multicast ? 8'hFF : 8'(1) << root.tile;
  assign root_ready = root.multicast ? &ready_mc_q : ready_uni_q[root.tile];
  assign deliver = root_valid && root_ready;
  assign fifo_pop = fifo_valid && (!root_valid || deliver);

  // A fab reset drops what has not reached a tile, the root included.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !link_up) begin
      root_valid <= 1'b0;
    end else if (fifo_pop) begin
      root_valid <= 1'b1;
    end else if (deliver) begin
      root_valid <= 1'b0;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root <= fifo_entry;
  end

  // delivery registers, one set per tile
  logic [7:0] deliver_tile;

  assign deliver_tile = deliver ? root_targets : 8'd0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      desc_valid <= '0;
    end else begin
      desc_valid <= deliver_tile;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic        tile_clk;
    logic        mcast_q;
    logic [41:0] src_q;
    logic [6:0]  row_len_q;
    logic [6:0]  row_count_q;
    logic [23:0] stride_q;
    logic [2:0]  buffer_q;
    logic [2:0]  sem_q;
    logic [5:0]  offset_q;
    logic        post_q;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (deliver_tile[t]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      mcast_q <= root.multicast;
      src_q <= root.source;
      row_len_q <= root.row_length;
      row_count_q <= root.row_count;
      stride_q <= root.stride;
      buffer_q <= root.buffer;
      sem_q <= root.semaphore;
      offset_q <= root.offset;
      post_q <= root.post;
    end

    assign desc_mcast[t] = mcast_q;
    assign desc_src[t] = src_q;
    assign desc_row_len[t] = row_len_q;
    assign desc_row_count[t] = row_count_q;
    assign desc_stride[t] = stride_q;
    assign desc_buffer[t] = buffer_q;
    assign desc_sem[t] = sem_q;
    assign desc_offset[t] = offset_q;
    assign desc_post[t] = post_q;

    // queue counts
    gray_counter #(.WIDTH(3)) u_accepted_uni (
      .clk       (clk_core),
      .clear     (counts_clear),
      .increment (deliver_tile[t] && !root.multicast),
      .gray      (accepted_gray[t])
    );

    gray_counter #(.WIDTH(3)) u_accepted_mc (
      .clk       (clk_core),
      .clear     (counts_clear),
      .increment (deliver_tile[t] && root.multicast),
      .gray      (accepted_gray[8 + t])
    );

    gray_counter #(.WIDTH(3)) u_taken_uni (
      .clk       (clk_core),
      .clear     (counts_clear),
      .increment (taken_uni_q[t]),
      .gray      (taken_gray[t])
    );

    gray_counter #(.WIDTH(3)) u_taken_mc (
      .clk       (clk_core),
      .clear     (counts_clear),
      .increment (taken_mc_q[t]),
      .gray      (taken_gray[8 + t])
    );
  end

endmodule
