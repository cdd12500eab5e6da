`timescale 1ns/1ps

// Top-level testbench of Titania-SMEM; the run is chosen with +test=NAME
module titania_tb;
  import smem_model_pkg::*;
  import bench_pkg::*;
  import bench_program_pkg::*;

  localparam real WATCHDOG_NS = 60000.0;

  // Clocks
  logic clk_ref = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_fab = 1'b0;

  always #5.0 clk_ref = ~clk_ref;

  always begin
    #(noc_low_ns) clk_noc = 1'b1;
    #(noc_high_ns) clk_noc = 1'b0;
  end

  always #1.25 clk_fab = ~clk_fab;

  bench_if bus ();

  assign bus.clk_ref = clk_ref;
  assign bus.clk_noc = clk_noc;
  assign bus.clk_fab = clk_fab;
  assign bus.clk_core = clk_mac[0];
  assign bus.axi_arvalid = axi_arvalid;

  // Operand interfaces, one per tile
  wire [7:0]         clk_mac;

  // The program sets scan_mode through the interface. The design takes a
  // copy, so that the two-state simulator does not schedule the whole clock
  // network on the interface's member.
  logic scan_mode = 1'b0;
  always @(bus.scan_mode) scan_mode <= bus.scan_mode;
  wire [1:0]         req_valid [NUM_TILES];
  wire [1:0][10:0]   req_addr [NUM_TILES];
  wire [1:0]         rsp_valid [NUM_TILES];
  wire [1:0]         rsp_retry [NUM_TILES];
  wire [1:0][127:0]  rsp_data [NUM_TILES];
  wire [7:0]         sem_full [NUM_TILES];
  wire               release_valid [NUM_TILES];
  wire [2:0]         release_id [NUM_TILES];
  wire               op_ready [NUM_TILES];

  // AXI4 read channel
  wire         axi_arvalid;
  wire         axi_arready;
  wire [47:0]  axi_araddr;
  wire [8:0]   axi_arid;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rvalid;
  wire         axi_rready;
  wire [8:0]   axi_rid;
  wire [255:0] axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rlast;

  wire [19:0]  scan_out;

`define TILE_PORTS(i) \
    .clk_mac_t``i (clk_mac[i]), \
    .op_t``i``_rd0_req_valid (req_valid[i][0]), \
    .op_t``i``_rd0_req_addr (req_addr[i][0]), \
    .op_t``i``_rd0_rsp_valid (rsp_valid[i][0]), \
    .op_t``i``_rd0_rsp_retry (rsp_retry[i][0]), \
    .op_t``i``_rd0_rsp_data (rsp_data[i][0]), \
    .op_t``i``_rd1_req_valid (req_valid[i][1]), \
    .op_t``i``_rd1_req_addr (req_addr[i][1]), \
    .op_t``i``_rd1_rsp_valid (rsp_valid[i][1]), \
    .op_t``i``_rd1_rsp_retry (rsp_retry[i][1]), \
    .op_t``i``_rd1_rsp_data (rsp_data[i][1]), \
    .op_t``i``_sem_full (sem_full[i]), \
    .op_t``i``_sem_release_valid (release_valid[i]), \
    .op_t``i``_sem_release_id (release_id[i]), \
    .op_t``i``_ready (op_ready[i]),

  titania_smem dut (
    .clk_ref       (clk_ref),
    .clk_noc       (clk_noc),
    .clk_fab       (clk_fab),
    .rst_core_n    (bus.rst_core_n),
    .rst_noc_n     (bus.rst_noc_n),
    .rst_fab_n     (bus.rst_fab_n),
    .rst_ref_n     (bus.rst_ref_n),
    `TILE_PORTS(0)
    `TILE_PORTS(1)
    `TILE_PORTS(2)
    `TILE_PORTS(3)
    `TILE_PORTS(4)
    `TILE_PORTS(5)
    `TILE_PORTS(6)
    `TILE_PORTS(7)
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ahb_hsel      (bus.ahb_hsel),
    .ahb_hwrite    (bus.ahb_hwrite),
    .ahb_hready    (bus.ahb_hreadyout),  // the only slave on the bus
    .ahb_haddr     (bus.ahb_haddr),
    .ahb_htrans    (bus.ahb_htrans),
    .ahb_hsize     (bus.ahb_hsize),
    .ahb_hwdata    (bus.ahb_hwdata),
    .ahb_hrdata    (bus.ahb_hrdata),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .ahb_irq       (bus.ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

`undef TILE_PORTS

  // Agents
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    mac_sequencer #(.TILE(t)) u_mac (
      .clk_mac       (clk_mac[t]),
      .req_valid     (req_valid[t]),
      .req_addr      (req_addr[t]),
      .rsp_valid     (rsp_valid[t]),
      .rsp_retry     (rsp_retry[t]),
      .rsp_data      (rsp_data[t]),
      .sem_full      (sem_full[t]),
      .release_valid (release_valid[t]),
      .release_id    (release_id[t]),
      .ready         (op_ready[t])
    );
  end

  axi_read_memory u_memory (
    .clk     (clk_noc),
    .rst_n   (bus.rst_noc_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // Test program, watchdog and deadlines

  bench_program tests;

  initial begin
    tests = new(bus);
    tests.run();
  end

  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: run not finished after %0.0f ns", WATCHDOG_NS));
    tests.verdict();
  end

  always @(posedge clk_mac[0]) begin
    core_cycles++;
    last_core_edge_ns = $realtime;
  end

  always begin
    #10.0;
    if (model != null && checks_armed) begin
      model.check_deadlines();
    end
  end

  // op_ready rises a fixed number of clk_mac edges after rst_core_n rises
  // with the clock running, or after the clock starts when the core reset
  // was held by the PLL. A gap of more than 15 ns counts as a stopped clock.
  real core_release_ns = -1.0e6;

  always @(posedge bus.rst_core_n) begin
    core_release_ns = $realtime;
  end

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_ready_timing
    real last_edge_ns = -1.0e6;
    real start_ns = -1.0e6;
    int edges_since_release = 0;
    int edges_since_start = 0;

    always @(posedge bus.rst_core_n) begin
      edges_since_release = 0;
    end

    always @(posedge clk_mac[t]) begin
      if ($realtime - last_edge_ns > 15.0) begin
        start_ns = $realtime;
        edges_since_start = 0;
      end
      last_edge_ns = $realtime;
      edges_since_start++;
      edges_since_release++;
    end

    always @(posedge op_ready[t]) begin
      if (ready_timing_armed) begin
        if (core_release_ns > start_ns) begin
          ready_edges_seen(t, 1, edges_since_release);
        end else begin
          ready_edges_seen(t, 0, edges_since_start);
        end
      end
    end
  end

endmodule
