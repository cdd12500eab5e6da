// AXI4 read master in the NoC domain. ARs come from the AR FIFO through an
// output register, R beats go into the R FIFO, and RREADY is registered from
// the FIFO's room for four beats. A count of outstanding reads survives core
// resets: while the core domain is in reset, and afterwards until the count
// is zero, a presented AR is still completed, R beats are taken and dropped,
// and no new AR is issued, so a late beat never meets a reused tag.
module spine_axi
  import spine_pkg::*;
(
  input  logic          clk_noc,
  input  logic          noc_rst_n,
  input  logic          scan_en,
  input  logic          core_up,

  // AR FIFO read side
  input  logic          request_valid,
  input  read_request_t request,
  output logic          request_pop,

  // R FIFO write side
  input  logic          beat_ready,
  output logic          beat_push,
  output read_beat_t    beat,

  // AXI4 read channels
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [47:0]   axi_araddr,
  output logic [8:0]    axi_arid,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [8:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  // EXOKAY is not used, so bit 1 alone tells an error
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          axi_rlast
);

  logic       dropping;
  logic       dropping_next;
  logic [8:0] outstanding;
  logic       ar_transfer;
  logic       r_transfer;
  logic       r_last_transfer;

  assign ar_transfer = axi_arvalid && axi_arready;
  assign r_transfer = axi_rvalid && axi_rready;
  assign r_last_transfer = r_transfer && axi_rlast;

  // outstanding reads, counted a cycle after the handshakes, which come late
  // in the cycle
  logic ar_counted_q;
  logic last_counted_q;

  // Dropping ends only with no read outstanding and no AR presented, since an
  // AR presented in the core reset belongs to a read from before it.
  assign dropping_next = !core_up || dropping && !(outstanding == 9'd0 && !ar_counted_q && !axi_arvalid);

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      ar_counted_q <= 1'b0;
      last_counted_q <= 1'b0;
      outstanding <= '0;
      dropping <= 1'b0;
    end else begin
      ar_counted_q <= ar_transfer;
      last_counted_q <= r_last_transfer;
      outstanding <= outstanding + 9'(ar_counted_q) - 9'(last_counted_q);
      dropping <= dropping_next;
    end
  end

  // AR channel
  logic          ar_clk;
  read_request_t ar_request;

  assign request_pop = request_valid && core_up && !dropping && (!axi_arvalid || axi_arready);

  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (request_pop) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  clock_gate u_ar_gate (
    .clk         (clk_noc),
    .enable      (request_pop || !noc_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (!noc_rst_n) begin
      ar_request <= '0;
    end else begin
      ar_request <= request;
    end
  end

  assign axi_araddr = {ar_request.block, 6'b0};
  assign axi_arid = ar_request.id;
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // R channel
  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= dropping_next || beat_ready;
    end
  end

  assign beat_push = r_transfer && !dropping;
  assign beat = '{id: axi_rid, error: axi_rresp[1], last: axi_rlast, data: axi_rdata};

endmodule
