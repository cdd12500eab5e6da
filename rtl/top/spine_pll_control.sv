// PLL settings in the reference domain and the lock register
module spine_pll_control (
  input  logic       clk_fab,
  input  logic       fab_rst_n,
  input  logic       setting_load,
  input  logic [7:0] setting,
  output logic       setting_busy,

  input  logic       clk_ref,
  input  logic       ref_rst_n,
  input  logic       pll_lock,
  output logic       pll_enable,
  output logic [6:0] pll_fb_div,
  output logic       lock_q,
  output logic       lock_release_q
);

  // enable 1, divider 11
  localparam logic [7:0] SETTING_RESET = {7'd11, 1'b1};

  logic       ref_load;
  logic [7:0] ref_setting;
  logic [7:0] setting_q;

  qualified_sync #(
    .WIDTH       (8),
    .RESET_VALUE (SETTING_RESET)
  ) u_setting_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_rst_n),
    .src_load  (setting_load),
    .src_data  (setting),
    .src_busy  (setting_busy),
    .dst_clk   (clk_ref),
    .dst_rst_n (ref_rst_n),
    .dst_load  (ref_load),
    .dst_data  (ref_setting)
  );

  // divider inputs change only on a reference edge
  always_ff @(posedge clk_ref) begin
    if (!ref_rst_n) begin
      setting_q <= SETTING_RESET;
    end else if (ref_load) begin
      setting_q <= ref_setting;
    end
  end

  // The enable is registered, so that it changes only on a reference edge
  // even when the reset is asserted between edges.
  always_ff @(posedge clk_ref) begin
    pll_enable <= setting_q[0] && ref_rst_n;
  end

  assign pll_fb_div = setting_q[7:1];

  // lock settles 1.2 ns after a reference edge and is taken on the next one
  always_ff @(posedge clk_ref) begin
    lock_q <= ref_rst_n && pll_lock;
  end

  // The core reset is released one reference cycle after the clock gate
  // opens, so the core domain sees clock edges while its reset is asserted.
  // Without them a flop with an asynchronous clear that was low from the
  // start is never cleared in simulation.
  always_ff @(posedge clk_ref) begin
    lock_release_q <= lock_q && ref_rst_n && pll_lock;
  end

endmodule
