// Status records of the tiles, kept in the core domain for the AHB
// registers: failed semaphores and release errors, which stay set until
// software writes them as 1 to TILE_STATUS, and a Gray count of FULL posts.
module spine_tile_status (
  input  logic            clk_core,
  input  logic            core_rst_n,
  input  logic            counts_clear,

  // tile status ports
  input  logic [7:0]      stat_post_valid,
  input  logic [7:0][2:0] stat_post_sem,
  input  logic [7:0]      stat_post_failed,
  input  logic [7:0]      stat_release_err,

  // TILE_STATUS clears from the fab domain
  input  logic            clk_fab,
  input  logic            fab_rst_n,
  input  logic            clear_load,
  input  logic [7:0][8:0] clear_mask,
  output logic            clear_busy,

  output logic [7:0][7:0] failed,
  output logic [7:0]      release_error,
  output logic [7:0][7:0] full_gray
);

  // registers at the tile pins
  logic [7:0]      post_valid_q;
  logic [7:0][2:0] post_sem_q;
  logic [7:0]      post_failed_q;
  logic [7:0]      release_err_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      post_valid_q <= '0;
      release_err_q <= '0;
    end else begin
      post_valid_q <= stat_post_valid;
      release_err_q <= stat_release_err;
    end
  end

  always_ff @(posedge clk_core) begin
    post_sem_q <= stat_post_sem;
    post_failed_q <= stat_post_failed;
  end

  // clear request
  logic            clear_now;
  logic [7:0][8:0] clear_bits;

  qualified_sync #(.WIDTH(72)) u_clear_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_rst_n),
    .src_load  (clear_load),
    .src_data  (clear_mask),
    .src_busy  (clear_busy),
    .dst_clk   (clk_core),
    .dst_rst_n (core_rst_n),
    .dst_load  (clear_now),
    .dst_data  (clear_bits)
  );

  // records and counts; an event in the cycle of a clear is kept
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic [8:0] clear_tile;
    logic       post_failed;

    assign clear_tile = clear_now ? clear_bits[t] : 9'd0;
    assign post_failed = post_valid_q[t] && post_failed_q[t];

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        failed[t] <= '0;
        release_error[t] <= 1'b0;
      end else begin
        failed[t] <= failed[t] & ~clear_tile[7:0] | (post_failed ? 8'(1) << post_sem_q[t] : 8'd0);
        release_error[t] <= !clear_tile[8] && release_error[t] || release_err_q[t];
      end
    end

    gray_counter #(.WIDTH(8)) u_full_count (
      .clk       (clk_core),
      .clear     (counts_clear),
      .increment (post_valid_q[t] && !post_failed_q[t]),
      .gray      (full_gray[t])
    );
  end

endmodule
