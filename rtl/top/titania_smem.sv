// Titania-SMEM cluster top: eight tile partitions, the PLL and the spine
// that connects them to the NoC and the fabric.
module titania_smem
  import spine_pkg::*;
(
  // clocks and resets
  input  logic         clk_ref,
  input  logic         clk_noc,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         rst_fab_n,
  input  logic         rst_ref_n,
  output logic         clk_mac_t0,
  output logic         clk_mac_t1,
  output logic         clk_mac_t2,
  output logic         clk_mac_t3,
  output logic         clk_mac_t4,
  output logic         clk_mac_t5,
  output logic         clk_mac_t6,
  output logic         clk_mac_t7,

  // operand ports, tile 0
  input  logic         op_t0_rd0_req_valid,
  input  logic [10:0]  op_t0_rd0_req_addr,
  output logic         op_t0_rd0_rsp_valid,
  output logic         op_t0_rd0_rsp_retry,
  output logic [127:0] op_t0_rd0_rsp_data,
  input  logic         op_t0_rd1_req_valid,
  input  logic [10:0]  op_t0_rd1_req_addr,
  output logic         op_t0_rd1_rsp_valid,
  output logic         op_t0_rd1_rsp_retry,
  output logic [127:0] op_t0_rd1_rsp_data,
  output logic [7:0]   op_t0_sem_full,
  input  logic         op_t0_sem_release_valid,
  input  logic [2:0]   op_t0_sem_release_id,
  output logic         op_t0_ready,

  // operand ports, tile 1
  input  logic         op_t1_rd0_req_valid,
  input  logic [10:0]  op_t1_rd0_req_addr,
  output logic         op_t1_rd0_rsp_valid,
  output logic         op_t1_rd0_rsp_retry,
  output logic [127:0] op_t1_rd0_rsp_data,
  input  logic         op_t1_rd1_req_valid,
  input  logic [10:0]  op_t1_rd1_req_addr,
  output logic         op_t1_rd1_rsp_valid,
  output logic         op_t1_rd1_rsp_retry,
  output logic [127:0] op_t1_rd1_rsp_data,
  output logic [7:0]   op_t1_sem_full,
  input  logic         op_t1_sem_release_valid,
  input  logic [2:0]   op_t1_sem_release_id,
  output logic         op_t1_ready,

  // operand ports, tile 2
  input  logic         op_t2_rd0_req_valid,
  input  logic [10:0]  op_t2_rd0_req_addr,
  output logic         op_t2_rd0_rsp_valid,
  output logic         op_t2_rd0_rsp_retry,
  output logic [127:0] op_t2_rd0_rsp_data,
  input  logic         op_t2_rd1_req_valid,
  input  logic [10:0]  op_t2_rd1_req_addr,
  output logic         op_t2_rd1_rsp_valid,
  output logic         op_t2_rd1_rsp_retry,
  output logic [127:0] op_t2_rd1_rsp_data,
  output logic [7:0]   op_t2_sem_full,
  input  logic         op_t2_sem_release_valid,
  input  logic [2:0]   op_t2_sem_release_id,
  output logic         op_t2_ready,

  // operand ports, tile 3
  input  logic         op_t3_rd0_req_valid,
  input  logic [10:0]  op_t3_rd0_req_addr,
  output logic         op_t3_rd0_rsp_valid,
  output logic         op_t3_rd0_rsp_retry,
  output logic [127:0] op_t3_rd0_rsp_data,
  input  logic         op_t3_rd1_req_valid,
  input  logic [10:0]  op_t3_rd1_req_addr,
  output logic         op_t3_rd1_rsp_valid,
  output logic         op_t3_rd1_rsp_retry,
  output logic [127:0] op_t3_rd1_rsp_data,
  output logic [7:0]   op_t3_sem_full,
  input  logic         op_t3_sem_release_valid,
  input  logic [2:0]   op_t3_sem_release_id,
  output logic         op_t3_ready,

  // operand ports, tile 4
  input  logic         op_t4_rd0_req_valid,
  input  logic [10:0]  op_t4_rd0_req_addr,
  output logic         op_t4_rd0_rsp_valid,
  output logic         op_t4_rd0_rsp_retry,
  output logic [127:0] op_t4_rd0_rsp_data,
  input  logic         op_t4_rd1_req_valid,
  input  logic [10:0]  op_t4_rd1_req_addr,
  output logic         op_t4_rd1_rsp_valid,
  output logic         op_t4_rd1_rsp_retry,
  output logic [127:0] op_t4_rd1_rsp_data,
  output logic [7:0]   op_t4_sem_full,
  input  logic         op_t4_sem_release_valid,
  input  logic [2:0]   op_t4_sem_release_id,
  output logic         op_t4_ready,

  // operand ports, tile 5
  input  logic         op_t5_rd0_req_valid,
  input  logic [10:0]  op_t5_rd0_req_addr,
  output logic         op_t5_rd0_rsp_valid,
  output logic         op_t5_rd0_rsp_retry,
  output logic [127:0] op_t5_rd0_rsp_data,
  input  logic         op_t5_rd1_req_valid,
  input  logic [10:0]  op_t5_rd1_req_addr,
  output logic         op_t5_rd1_rsp_valid,
  output logic         op_t5_rd1_rsp_retry,
  output logic [127:0] op_t5_rd1_rsp_data,
  output logic [7:0]   op_t5_sem_full,
  input  logic         op_t5_sem_release_valid,
  input  logic [2:0]   op_t5_sem_release_id,
  output logic         op_t5_ready,

  // operand ports, tile 6
  input  logic         op_t6_rd0_req_valid,
  input  logic [10:0]  op_t6_rd0_req_addr,
  output logic         op_t6_rd0_rsp_valid,
  output logic         op_t6_rd0_rsp_retry,
  output logic [127:0] op_t6_rd0_rsp_data,
  input  logic         op_t6_rd1_req_valid,
  input  logic [10:0]  op_t6_rd1_req_addr,
  output logic         op_t6_rd1_rsp_valid,
  output logic         op_t6_rd1_rsp_retry,
  output logic [127:0] op_t6_rd1_rsp_data,
  output logic [7:0]   op_t6_sem_full,
  input  logic         op_t6_sem_release_valid,
  input  logic [2:0]   op_t6_sem_release_id,
  output logic         op_t6_ready,

  // operand ports, tile 7
  input  logic         op_t7_rd0_req_valid,
  input  logic [10:0]  op_t7_rd0_req_addr,
  output logic         op_t7_rd0_rsp_valid,
  output logic         op_t7_rd0_rsp_retry,
  output logic [127:0] op_t7_rd0_rsp_data,
  input  logic         op_t7_rd1_req_valid,
  input  logic [10:0]  op_t7_rd1_req_addr,
  output logic         op_t7_rd1_rsp_valid,
  output logic         op_t7_rd1_rsp_retry,
  output logic [127:0] op_t7_rd1_rsp_data,
  output logic [7:0]   op_t7_sem_full,
  input  logic         op_t7_sem_release_valid,
  input  logic [2:0]   op_t7_sem_release_id,
  output logic         op_t7_ready,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [8:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [8:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AHB-Lite register slave. Every access is a whole word, so HSIZE, the
  // byte address and the SEQ bit of HTRANS are not used.
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // scan; the spine's own chains (bits 16 to 19) are stitched after placement
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // clocks and resets
  logic       clk_core;
  logic       core_rst_n;
  logic       tile_rst_n;
  logic       noc_rst_n;
  logic       fab_rst_n;
  logic       ref_rst_n;
  logic       core_up_fab;
  logic       core_up_noc;
  logic       fab_up_core;
  logic       noc_up_core;
  logic       ref_up_fab;

  // PLL
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_enable;
  logic [6:0] pll_fb_div;
  // lock_q is data to the release register and the clear of the gate's
  // enable synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic       lock_q;
  /* verilator lint_on SYNCASYNCNET */
  logic       lock_release_q;

  cluster_pll u_pll (
    .ref_clk (clk_ref),
    .enable  (pll_enable),
    .fb_div  (pll_fb_div),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  spine_clock_reset u_clock_reset (
    .clk_ref     (clk_ref),
    .clk_noc     (clk_noc),
    .clk_fab     (clk_fab),
    .rst_core_n  (rst_core_n),
    .rst_noc_n   (rst_noc_n),
    .rst_fab_n   (rst_fab_n),
    .rst_ref_n   (rst_ref_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .pll_clk     (pll_clk),
    .lock_q      (lock_q),
    .lock_release_q (lock_release_q),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .tile_rst_n  (tile_rst_n),
    .noc_rst_n   (noc_rst_n),
    .fab_rst_n   (fab_rst_n),
    .ref_rst_n   (ref_rst_n),
    .core_up_fab (core_up_fab),
    .core_up_noc (core_up_noc),
    .fab_up_core (fab_up_core),
    .noc_up_core (noc_up_core),
    .ref_up_fab  (ref_up_fab)
  );

  logic       pll_load;
  logic [7:0] pll_setting;
  logic       pll_busy;

  spine_pll_control u_pll_control (
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .setting_load (pll_load),
    .setting      (pll_setting),
    .setting_busy (pll_busy),
    .clk_ref      (clk_ref),
    .ref_rst_n    (ref_rst_n),
    .pll_lock     (pll_lock),
    .pll_enable   (pll_enable),
    .pll_fb_div   (pll_fb_div),
    .lock_q       (lock_q),
    .lock_release_q (lock_release_q)
  );

  // reset handshakes, fab with core and core with NoC
  logic fab_ack;
  logic fab_link_up;
  logic fab_clear;
  logic core_fab_ack;
  logic core_fab_link_up;
  logic core_fab_clear;
  logic core_noc_ack;
  logic core_noc_link_up;
  logic core_noc_clear;
  logic noc_ack;
  logic noc_link_up;
  logic noc_clear;

  domain_link u_fab_link (
    .clk      (clk_fab),
    .rst_n    (fab_rst_n),
    .peer_up  (core_up_fab),
    .peer_ack (core_fab_ack),
    .ack      (fab_ack),
    .link_up  (fab_link_up),
    .clear    (fab_clear)
  );

  // The core's ack stays low for six core cycles at least, two fabric cycles.
  domain_link #(.ACK_STAGES(4)) u_core_fab_link (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .peer_up  (fab_up_core),
    .peer_ack (fab_ack),
    .ack      (core_fab_ack),
    .link_up  (core_fab_link_up),
    .clear    (core_fab_clear)
  );

  domain_link u_core_noc_link (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .peer_up  (noc_up_core),
    .peer_ack (noc_ack),
    .ack      (core_noc_ack),
    .link_up  (core_noc_link_up),
    .clear    (core_noc_clear)
  );

  domain_link u_noc_link (
    .clk      (clk_noc),
    .rst_n    (noc_rst_n),
    .peer_up  (core_up_noc),
    .peer_ack (core_noc_ack),
    .ack      (noc_ack),
    .link_up  (noc_link_up),
    .clear    (noc_clear)
  );

  // The core's Gray counts restart from zero after a core reset, once the
  // fab side has stopped reading them.
  logic counts_stale;
  logic counts_clear;

  always_ff @(posedge clk_core) begin
    counts_stale <= !core_rst_n || counts_stale && !core_fab_clear;
  end

  assign counts_clear = counts_stale && core_fab_clear;

  // descriptor FIFO, fab to core
  logic        desc_push;
  descriptor_t desc_entry;
  logic        desc_ready;
  logic        desc_fifo_valid;
  descriptor_t desc_fifo_entry;
  logic        desc_fifo_pop;

  async_fifo #(
    .WIDTH      ($bits(descriptor_t)),
    .DEPTH_LOG2 (2)
  ) u_desc_fifo (
    .scan_en    (scan_en),
    .wr_clk     (clk_fab),
    .wr_rst_n   (fab_rst_n),
    .wr_link_up (fab_link_up),
    .wr_clear   (fab_clear),
    .wr_en      (desc_push),
    .wr_data    (desc_entry),
    .wr_ready   (desc_ready),
    .rd_clk     (clk_core),
    .rd_link_up (core_fab_link_up),
    .rd_clear   (core_fab_clear),
    .rd_en      (desc_fifo_pop),
    .rd_valid   (desc_fifo_valid),
    .rd_data    (desc_fifo_entry)
  );

  // AR FIFO, core to NoC
  logic          ar_ready;
  logic          ar_push;
  read_request_t ar_entry;
  logic          ar_fifo_valid;
  read_request_t ar_fifo_entry;
  logic          ar_fifo_pop;

  async_fifo #(
    .WIDTH      ($bits(read_request_t)),
    .DEPTH_LOG2 (2),
    .ROOM       (2)
  ) u_ar_fifo (
    .scan_en    (scan_en),
    .wr_clk     (clk_core),
    .wr_rst_n   (core_rst_n),
    .wr_link_up (core_noc_link_up),
    .wr_clear   (core_noc_clear),
    .wr_en      (ar_push),
    .wr_data    (ar_entry),
    .wr_ready   (ar_ready),
    .rd_clk     (clk_noc),
    .rd_link_up (noc_link_up),
    .rd_clear   (noc_clear),
    .rd_en      (ar_fifo_pop),
    .rd_valid   (ar_fifo_valid),
    .rd_data    (ar_fifo_entry)
  );

  // R FIFO, NoC to core
  logic       r_push;
  read_beat_t r_entry;
  logic       r_ready;
  logic       r_fifo_valid;
  read_beat_t r_fifo_entry;
  logic       r_fifo_pop;

  async_fifo #(
    .WIDTH      ($bits(read_beat_t)),
    .DEPTH_LOG2 (3),
    .ROOM       (4)
  ) u_r_fifo (
    .scan_en    (scan_en),
    .wr_clk     (clk_noc),
    .wr_rst_n   (noc_rst_n),
    .wr_link_up (noc_link_up),
    .wr_clear   (noc_clear),
    .wr_en      (r_push),
    .wr_data    (r_entry),
    .wr_ready   (r_ready),
    .rd_clk     (clk_core),
    .rd_link_up (core_noc_link_up),
    .rd_clear   (core_noc_clear),
    .rd_en      (r_fifo_pop),
    .rd_valid   (r_fifo_valid),
    .rd_data    (r_fifo_entry)
  );

  // tile north ports
  logic [7:0]       tile_desc_valid;
  logic [7:0]       tile_desc_mcast;
  logic [7:0][41:0] tile_desc_src;
  logic [7:0][6:0]  tile_desc_row_len;
  logic [7:0][6:0]  tile_desc_row_count;
  logic [7:0][23:0] tile_desc_stride;
  logic [7:0][2:0]  tile_desc_buffer;
  logic [7:0][2:0]  tile_desc_sem;
  logic [7:0][5:0]  tile_desc_offset;
  logic [7:0]       tile_desc_post;
  logic [7:0]       tile_desc_ready_uni;
  logic [7:0]       tile_desc_ready_mc;
  logic [7:0]       tile_desc_taken_uni;
  logic [7:0]       tile_desc_taken_mc;
  logic [7:0]       tile_rdreq_valid;
  logic [7:0]       tile_rdreq_ready;
  logic [7:0][41:0] tile_rdreq_addr;
  logic [7:0][4:0]  tile_rdreq_tag;
  logic [7:0]       tile_mcreq_valid;
  logic [7:0]       tile_mcreq_ready;
  logic [7:0]       tile_fill_valid;
  fill_t [1:0]      fill_side;
  logic [7:0]       tile_stat_post_valid;
  logic [7:0][2:0]  tile_stat_post_sem;
  logic [7:0]       tile_stat_post_failed;
  logic [7:0]       tile_stat_release_err;
  logic [7:0][1:0]  tile_scan_out;

  // Every tile presents the same multicast address, so the join takes tile
  // 3's copy, the one nearest the AR FIFO. TILE_STATUS counts reserved slots,
  // so the tiles' own queue levels are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][41:0] tile_mcreq_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  // AHB registers
  logic [15:0][2:0] accepted_gray;
  logic [15:0][2:0] taken_gray;
  logic [7:0][7:0]  failed;
  logic [7:0]       release_error;
  logic [7:0][7:0]  full_gray;
  logic             clear_load;
  logic [7:0][8:0]  clear_mask;
  logic             clear_busy;

  spine_ahb u_ahb (
    .clk_fab           (clk_fab),
    .fab_rst_n         (fab_rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .core_up           (core_up_fab),
    .link_up           (fab_link_up),
    .desc_ready        (desc_ready),
    .desc_push         (desc_push),
    .desc_entry        (desc_entry),
    .accepted_gray     (accepted_gray),
    .taken_gray        (taken_gray),
    .failed            (failed),
    .release_error     (release_error),
    .full_gray         (full_gray),
    .clear_load        (clear_load),
    .clear_mask        (clear_mask),
    .clear_busy        (clear_busy),
    .ref_up            (ref_up_fab),
    .lock_q            (lock_q),
    .pll_load          (pll_load),
    .pll_setting       (pll_setting),
    .pll_busy          (pll_busy)
  );

  // descriptor delivery
  spine_descriptors u_descriptors (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .link_up        (core_fab_link_up),
    .counts_clear   (counts_clear),
    .fifo_valid     (desc_fifo_valid),
    .fifo_entry     (desc_fifo_entry),
    .fifo_pop       (desc_fifo_pop),
    .desc_ready_uni (tile_desc_ready_uni),
    .desc_ready_mc  (tile_desc_ready_mc),
    .desc_taken_uni (tile_desc_taken_uni),
    .desc_taken_mc  (tile_desc_taken_mc),
    .desc_valid     (tile_desc_valid),
    .desc_mcast     (tile_desc_mcast),
    .desc_src       (tile_desc_src),
    .desc_row_len   (tile_desc_row_len),
    .desc_row_count (tile_desc_row_count),
    .desc_stride    (tile_desc_stride),
    .desc_buffer    (tile_desc_buffer),
    .desc_sem       (tile_desc_sem),
    .desc_offset    (tile_desc_offset),
    .desc_post      (tile_desc_post),
    .accepted_gray  (accepted_gray),
    .taken_gray     (taken_gray)
  );

  // read requests
  logic       lost_reads_blocked;
  logic       issue_unicast;
  logic       issue_multicast;
  logic [2:0] issue_tile;
  logic [4:0] issue_tag;

  spine_requests u_requests (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .rdreq_valid     (tile_rdreq_valid),
    .rdreq_addr      (tile_rdreq_addr),
    .rdreq_tag       (tile_rdreq_tag),
    .rdreq_ready     (tile_rdreq_ready),
    .mcreq_valid     (tile_mcreq_valid),
    .mcreq_addr      (tile_mcreq_addr[3]),
    .mcreq_ready     (tile_mcreq_ready),
    .ar_room         (ar_ready),
    .ar_blocked      (lost_reads_blocked),
    .ar_push         (ar_push),
    .ar_entry        (ar_entry),
    .issue_unicast   (issue_unicast),
    .issue_multicast (issue_multicast),
    .issue_tile      (issue_tile),
    .issue_tag       (issue_tag)
  );

  // reads lost to a NoC reset
  logic       sweeping;
  logic       completion_valid;
  logic       completion_multicast;
  logic [2:0] completion_tile;
  logic [4:0] completion_tag;
  logic       retire_unicast;
  logic       retire_multicast;
  logic [2:0] retire_tile;
  logic [4:0] retire_tag;

  spine_lost_reads u_lost_reads (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .link_up              (core_noc_link_up),
    .issue_unicast        (issue_unicast),
    .issue_multicast      (issue_multicast),
    .issue_tile           (issue_tile),
    .issue_tag            (issue_tag),
    .retire_unicast       (retire_unicast),
    .retire_multicast     (retire_multicast),
    .retire_tile          (retire_tile),
    .retire_tag           (retire_tag),
    .blocked              (lost_reads_blocked),
    .sweeping             (sweeping),
    .completion_valid     (completion_valid),
    .completion_multicast (completion_multicast),
    .completion_tile      (completion_tile),
    .completion_tag       (completion_tag)
  );

  // return network
  spine_return u_return (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .beat_valid           (r_fifo_valid),
    .beat                 (r_fifo_entry),
    .beat_pop             (r_fifo_pop),
    .sweeping             (sweeping),
    .completion_valid     (completion_valid),
    .completion_multicast (completion_multicast),
    .completion_tile      (completion_tile),
    .completion_tag       (completion_tag),
    .retire_unicast       (retire_unicast),
    .retire_multicast     (retire_multicast),
    .retire_tile          (retire_tile),
    .retire_tag           (retire_tag),
    .fill_valid           (tile_fill_valid),
    .fill_side            (fill_side)
  );

  // AXI4 master
  spine_axi u_axi (
    .clk_noc       (clk_noc),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (scan_en),
    .core_up       (core_up_noc),
    .request_valid (ar_fifo_valid),
    .request       (ar_fifo_entry),
    .request_pop   (ar_fifo_pop),
    .beat_ready    (r_ready),
    .beat_push     (r_push),
    .beat          (r_entry),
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
    .axi_rlast     (axi_rlast)
  );

  // tile status
  spine_tile_status u_tile_status (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .counts_clear     (counts_clear),
    .stat_post_valid  (tile_stat_post_valid),
    .stat_post_sem    (tile_stat_post_sem),
    .stat_post_failed (tile_stat_post_failed),
    .stat_release_err (tile_stat_release_err),
    .clk_fab          (clk_fab),
    .fab_rst_n        (fab_rst_n),
    .clear_load       (clear_load),
    .clear_mask       (clear_mask),
    .clear_busy       (clear_busy),
    .failed           (failed),
    .release_error    (release_error),
    .full_gray        (full_gray)
  );

  // tile 0
  smem_tile u_tile0 (
    .clk_core             (clk_core),
    .rst_core_n           (tile_rst_n),
    .desc_valid           (tile_desc_valid[0]),
    .desc_mcast           (tile_desc_mcast[0]),
    .desc_src             (tile_desc_src[0]),
    .desc_row_len         (tile_desc_row_len[0]),
    .desc_row_count       (tile_desc_row_count[0]),
    .desc_stride          (tile_desc_stride[0]),
    .desc_buffer          (tile_desc_buffer[0]),
    .desc_sem             (tile_desc_sem[0]),
    .desc_offset          (tile_desc_offset[0]),
    .desc_post            (tile_desc_post[0]),
    .desc_ready_uni       (tile_desc_ready_uni[0]),
    .desc_ready_mc        (tile_desc_ready_mc[0]),
    .desc_taken_uni       (tile_desc_taken_uni[0]),
    .desc_taken_mc        (tile_desc_taken_mc[0]),
    .rdreq_valid          (tile_rdreq_valid[0]),
    .rdreq_ready          (tile_rdreq_ready[0]),
    .rdreq_addr           (tile_rdreq_addr[0]),
    .rdreq_tag            (tile_rdreq_tag[0]),
    .mcreq_valid          (tile_mcreq_valid[0]),
    .mcreq_ready          (tile_mcreq_ready[0]),
    .mcreq_addr           (tile_mcreq_addr[0]),
    .fill_valid           (tile_fill_valid[0]),
    .fill_data            (fill_side[0].data),
    .fill_tag             (fill_side[0].tag),
    .fill_mcast           (fill_side[0].multicast),
    .fill_last            (fill_side[0].last),
    .fill_err             (fill_side[0].error),
    .stat_post_valid      (tile_stat_post_valid[0]),
    .stat_post_sem        (tile_stat_post_sem[0]),
    .stat_post_failed     (tile_stat_post_failed[0]),
    .stat_release_err     (tile_stat_release_err[0]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[1:0]),
    .scan_out             (tile_scan_out[0]),
    .op_rd0_req_valid     (op_t0_rd0_req_valid),
    .op_rd0_req_addr      (op_t0_rd0_req_addr),
    .op_rd0_rsp_valid     (op_t0_rd0_rsp_valid),
    .op_rd0_rsp_retry     (op_t0_rd0_rsp_retry),
    .op_rd0_rsp_data      (op_t0_rd0_rsp_data),
    .op_rd1_req_valid     (op_t0_rd1_req_valid),
    .op_rd1_req_addr      (op_t0_rd1_req_addr),
    .op_rd1_rsp_valid     (op_t0_rd1_rsp_valid),
    .op_rd1_rsp_retry     (op_t0_rd1_rsp_retry),
    .op_rd1_rsp_data      (op_t0_rd1_rsp_data),
    .op_sem_full          (op_t0_sem_full),
    .op_sem_release_valid (op_t0_sem_release_valid),
    .op_sem_release_id    (op_t0_sem_release_id),
    .op_ready             (op_t0_ready),
    .clk_mac              (clk_mac_t0)
  );

  // tile 1
  smem_tile u_tile1 (
    .clk_core             (clk_core),
    .rst_core_n           (tile_rst_n),
    .desc_valid           (tile_desc_valid[1]),
    .desc_mcast           (tile_desc_mcast[1]),
    .desc_src             (tile_desc_src[1]),
    .desc_row_len         (tile_desc_row_len[1]),
    .desc_row_count       (tile_desc_row_count[1]),
    .desc_stride          (tile_desc_stride[1]),
    .desc_buffer          (tile_desc_buffer[1]),
    .desc_sem             (tile_desc_sem[1]),
    .desc_offset          (tile_desc_offset[1]),
    .desc_post            (tile_desc_post[1]),
    .desc_ready_uni       (tile_desc_ready_uni[1]),
    .desc_ready_mc        (tile_desc_ready_mc[1]),
    .desc_taken_uni       (tile_desc_taken_uni[1]),
    .desc_taken_mc        (tile_desc_taken_mc[1]),
    .rdreq_valid          (tile_rdreq_valid[1]),
    .rdreq_ready          (tile_rdreq_ready[1]),
    .rdreq_addr           (tile_rdreq_addr[1]),
    .rdreq_tag            (tile_rdreq_tag[1]),
    .mcreq_valid          (tile_mcreq_valid[1]),
    .mcreq_ready          (tile_mcreq_ready[1]),
    .mcreq_addr           (tile_mcreq_addr[1]),
    .fill_valid           (tile_fill_valid[1]),
    .fill_data            (fill_side[0].data),
    .fill_tag             (fill_side[0].tag),
    .fill_mcast           (fill_side[0].multicast),
    .fill_last            (fill_side[0].last),
    .fill_err             (fill_side[0].error),
    .stat_post_valid      (tile_stat_post_valid[1]),
    .stat_post_sem        (tile_stat_post_sem[1]),
    .stat_post_failed     (tile_stat_post_failed[1]),
    .stat_release_err     (tile_stat_release_err[1]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[3:2]),
    .scan_out             (tile_scan_out[1]),
    .op_rd0_req_valid     (op_t1_rd0_req_valid),
    .op_rd0_req_addr      (op_t1_rd0_req_addr),
    .op_rd0_rsp_valid     (op_t1_rd0_rsp_valid),
    .op_rd0_rsp_retry     (op_t1_rd0_rsp_retry),
    .op_rd0_rsp_data      (op_t1_rd0_rsp_data),
    .op_rd1_req_valid     (op_t1_rd1_req_valid),
    .op_rd1_req_addr      (op_t1_rd1_req_addr),
    .op_rd1_rsp_valid     (op_t1_rd1_rsp_valid),
    .op_rd1_rsp_retry     (op_t1_rd1_rsp_retry),
    .op_rd1_rsp_data      (op_t1_rd1_rsp_data),
    .op_sem_full          (op_t1_sem_full),
    .op_sem_release_valid (op_t1_sem_release_valid),
    .op_sem_release_id    (op_t1_sem_release_id),
    .op_ready             (op_t1_ready),
    .clk_mac              (clk_mac_t1)
  );

  // tile 2
  smem_tile u_tile2 (
    .clk_core             (clk_core),
    .rst_core_n           (tile_rst_n),
    .desc_valid           (tile_desc_valid[2]),
    .desc_mcast           (tile_desc_mcast[2]),
    .desc_src             (tile_desc_src[2]),
    .desc_row_len         (tile_desc_row_len[2]),
    .desc_row_count       (tile_desc_row_count[2]),
    .desc_stride          (tile_desc_stride[2]),
    .desc_buffer          (tile_desc_buffer[2]),
    .desc_sem             (tile_desc_sem[2]),
    .desc_offset          (tile_desc_offset[2]),
    .desc_post            (tile_desc_post[2]),
    .desc_ready_uni       (tile_desc_ready_uni[2]),
    .desc_ready_mc        (tile_desc_ready_mc[2]),
    .desc_taken_uni       (tile_desc_taken_uni[2]),
    .desc_taken_mc        (tile_desc_taken_mc[2]),
    .rdreq_valid          (tile_rdreq_valid[2]),
    .rdreq_ready          (tile_rdreq_ready[2]),
    .rdreq_addr           (tile_rdreq_addr[2]),
    .rdreq_tag            (tile_rdreq_tag[2]),
    .mcreq_valid          (tile_mcreq_valid[2]),
    .mcreq_ready          (tile_mcreq_ready[2]),
    .mcreq_addr           (tile_mcreq_addr[2]),
    .fill_valid           (tile_fill_valid[2]),
    .fill_data            (fill_side[0].data),
    .fill_tag             (fill_side[0].tag),
    .fill_mcast           (fill_side[0].multicast),
    .fill_last            (fill_side[0].last),
    .fill_err             (fill_side[0].error),
    .stat_post_valid      (tile_stat_post_valid[2]),
    .stat_post_sem        (tile_stat_post_sem[2]),
    .stat_post_failed     (tile_stat_post_failed[2]),
    .stat_release_err     (tile_stat_release_err[2]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[5:4]),
    .scan_out             (tile_scan_out[2]),
    .op_rd0_req_valid     (op_t2_rd0_req_valid),
    .op_rd0_req_addr      (op_t2_rd0_req_addr),
    .op_rd0_rsp_valid     (op_t2_rd0_rsp_valid),
    .op_rd0_rsp_retry     (op_t2_rd0_rsp_retry),
    .op_rd0_rsp_data      (op_t2_rd0_rsp_data),
    .op_rd1_req_valid     (op_t2_rd1_req_valid),
    .op_rd1_req_addr      (op_t2_rd1_req_addr),
    .op_rd1_rsp_valid     (op_t2_rd1_rsp_valid),
    .op_rd1_rsp_retry     (op_t2_rd1_rsp_retry),
    .op_rd1_rsp_data      (op_t2_rd1_rsp_data),
    .op_sem_full          (op_t2_sem_full),
    .op_sem_release_valid (op_t2_sem_release_valid),
    .op_sem_release_id    (op_t2_sem_release_id),
    .op_ready             (op_t2_ready),
    .clk_mac              (clk_mac_t2)
  );

  // tile 3
  smem_tile u_tile3 (
    .clk_core             (clk_core),
    .rst_core_n           (tile_rst_n),
    .desc_valid           (tile_desc_valid[3]),
    .desc_mcast           (tile_desc_mcast[3]),
    .desc_src             (tile_desc_src[3]),
    .desc_row_len         (tile_desc_row_len[3]),
    .desc_row_count       (tile_desc_row_count[3]),
    .desc_stride          (tile_desc_stride[3]),
    .desc_buffer          (tile_desc_buffer[3]),
    .desc_sem             (tile_desc_sem[3]),
    .desc_offset          (tile_desc_offset[3]),
    .desc_post            (tile_desc_post[3]),
    .desc_ready_uni       (tile_desc_ready_uni[3]),
    .desc_ready_mc        (tile_desc_ready_mc[3]),
    .desc_taken_uni       (tile_desc_taken_uni[3]),
    .desc_taken_mc        (tile_desc_taken_mc[3]),
    .rdreq_valid          (tile_rdreq_valid[3]),
    .rdreq_ready          (tile_rdreq_ready[3]),
    .rdreq_addr           (tile_rdreq_addr[3]),
    .rdreq_tag            (tile_rdreq_tag[3]),
    .mcreq_valid          (tile_mcreq_valid[3]),
    .mcreq_ready          (tile_mcreq_ready[3]),
    .mcreq_addr           (tile_mcreq_addr[3]),
    .fill_valid           (tile_fill_valid[3]),
    .fill_data            (fill_side[0].data),
    .fill_tag             (fill_side[0].tag),
    .fill_mcast           (fill_side[0].multicast),
    .fill_last            (fill_side[0].last),
    .fill_err             (fill_side[0].error),
    .stat_post_valid      (tile_stat_post_valid[3]),
    .stat_post_sem        (tile_stat_post_sem[3]),
    .stat_post_failed     (tile_stat_post_failed[3]),
    .stat_release_err     (tile_stat_release_err[3]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[7:6]),
    .scan_out             (tile_scan_out[3]),
    .op_rd0_req_valid     (op_t3_rd0_req_valid),
    .op_rd0_req_addr      (op_t3_rd0_req_addr),
    .op_rd0_rsp_valid     (op_t3_rd0_rsp_valid),
    .op_rd0_rsp_retry     (op_t3_rd0_rsp_retry),
    .op_rd0_rsp_data      (op_t3_rd0_rsp_data),
    .op_rd1_req_valid     (op_t3_rd1_req_valid),
    .op_rd1_req_addr      (op_t3_rd1_req_addr),
    .op_rd1_rsp_valid     (op_t3_rd1_rsp_valid),
    .op_rd1_rsp_retry     (op_t3_rd1_rsp_retry),
    .op_rd1_rsp_data      (op_t3_rd1_rsp_data),
    .op_sem_full          (op_t3_sem_full),
    .op_sem_release_valid (op_t3_sem_release_valid),
    .op_sem_release_id    (op_t3_sem_release_id),
    .op_ready             (op_t3_ready),
    .clk_mac              (clk_mac_t3)
  );

  // tile 4
  smem_tile u_tile4 (
    .clk_core             (clk_core),
    .rst_core_n           (tile_rst_n),
    .desc_valid           (tile_desc_valid[4]),
    .desc_mcast           (tile_desc_mcast[4]),
    .desc_src             (tile_desc_src[4]),
    .desc_row_len         (tile_desc_row_len[4]),
    .desc_row_count       (tile_desc_row_count[4]),
    .desc_stride          (tile_desc_stride[4]),
    .desc_buffer          (tile_desc_buffer[4]),
    .desc_sem             (tile_desc_sem[4]),
    .desc_offset          (tile_desc_offset[4]),
    .desc_post            (tile_desc_post[4]),
    .desc_ready_uni       (tile_desc_ready_uni[4]),
    .desc_ready_mc        (tile_desc_ready_mc[4]),
    .desc_taken_uni       (tile_desc_taken_uni[4]),
    .desc_taken_mc        (tile_desc_taken_mc[4]),
    .rdreq_valid          (tile_rdreq_valid[4]),
    .rdreq_ready          (tile_rdreq_ready[4]),
    .rdreq_addr           (tile_rdreq_addr[4]),
    .rdreq_tag            (tile_rdreq_tag[4]),
    .mcreq_valid          (tile_mcreq_valid[4]),
    .mcreq_ready          (tile_mcreq_ready[4]),
    .mcreq_addr           (tile_mcreq_addr[4]),
    .fill_valid           (tile_fill_valid[4]),
    .fill_data            (fill_side[1].data),
    .fill_tag             (fill_side[1].tag),
    .fill_mcast           (fill_side[1].multicast),
    .fill_last            (fill_side[1].last),
    .fill_err             (fill_side[1].error),
    .stat_post_valid      (tile_stat_post_valid[4]),
    .stat_post_sem        (tile_stat_post_sem[4]),
    .stat_post_failed     (tile_stat_post_failed[4]),
    .stat_release_err     (tile_stat_release_err[4]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[9:8]),
    .scan_out             (tile_scan_out[4]),
    .op_rd0_req_valid     (op_t4_rd0_req_valid),
    .op_rd0_req_addr      (op_t4_rd0_req_addr),
    .op_rd0_rsp_valid     (op_t4_rd0_rsp_valid),
    .op_rd0_rsp_retry     (op_t4_rd0_rsp_retry),
    .op_rd0_rsp_data      (op_t4_rd0_rsp_data),
    .op_rd1_req_valid     (op_t4_rd1_req_valid),
    .op_rd1_req_addr      (op_t4_rd1_req_addr),
    .op_rd1_rsp_valid     (op_t4_rd1_rsp_valid),
    .op_rd1_rsp_retry     (op_t4_rd1_rsp_retry),
    .op_rd1_rsp_data      (op_t4_rd1_rsp_data),
    .op_sem_full          (op_t4_sem_full),
    .op_sem_release_valid (op_t4_sem_release_valid),
    .op_sem_release_id    (op_t4_sem_release_id),
    .op_ready             (op_t4_ready),
    .clk_mac              (clk_mac_t4)
  );

  // tile 5
  smem_tile u_tile5 (
    .clk_core             (clk_core),
    .rst_core_n           (tile_rst_n),
    .desc_valid           (tile_desc_valid[5]),
    .desc_mcast           (tile_desc_mcast[5]),
    .desc_src             (tile_desc_src[5]),
    .desc_row_len         (tile_desc_row_len[5]),
    .desc_row_count       (tile_desc_row_count[5]),
    .desc_stride          (tile_desc_stride[5]),
    .desc_buffer          (tile_desc_buffer[5]),
    .desc_sem             (tile_desc_sem[5]),
    .desc_offset          (tile_desc_offset[5]),
    .desc_post            (tile_desc_post[5]),
    .desc_ready_uni       (tile_desc_ready_uni[5]),
    .desc_ready_mc        (tile_desc_ready_mc[5]),
    .desc_taken_uni       (tile_desc_taken_uni[5]),
    .desc_taken_mc        (tile_desc_taken_mc[5]),
    .rdreq_valid          (tile_rdreq_valid[5]),
    .rdreq_ready          (tile_rdreq_ready[5]),
    .rdreq_addr           (tile_rdreq_addr[5]),
    .rdreq_tag            (tile_rdreq_tag[5]),
    .mcreq_valid          (tile_mcreq_valid[5]),
    .mcreq_ready          (tile_mcreq_ready[5]),
    .mcreq_addr           (tile_mcreq_addr[5]),
    .fill_valid           (tile_fill_valid[5]),
    .fill_data            (fill_side[1].data),
    .fill_tag             (fill_side[1].tag),
    .fill_mcast           (fill_side[1].multicast),
    .fill_last            (fill_side[1].last),
    .fill_err             (fill_side[1].error),
    .stat_post_valid      (tile_stat_post_valid[5]),
    .stat_post_sem        (tile_stat_post_sem[5]),
    .stat_post_failed     (tile_stat_post_failed[5]),
    .stat_release_err     (tile_stat_release_err[5]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[11:10]),
    .scan_out             (tile_scan_out[5]),
    .op_rd0_req_valid     (op_t5_rd0_req_valid),
    .op_rd0_req_addr      (op_t5_rd0_req_addr),
    .op_rd0_rsp_valid     (op_t5_rd0_rsp_valid),
    .op_rd0_rsp_retry     (op_t5_rd0_rsp_retry),
    .op_rd0_rsp_data      (op_t5_rd0_rsp_data),
    .op_rd1_req_valid     (op_t5_rd1_req_valid),
    .op_rd1_req_addr      (op_t5_rd1_req_addr),
    .op_rd1_rsp_valid     (op_t5_rd1_rsp_valid),
    .op_rd1_rsp_retry     (op_t5_rd1_rsp_retry),
    .op_rd1_rsp_data      (op_t5_rd1_rsp_data),
    .op_sem_full          (op_t5_sem_full),
    .op_sem_release_valid (op_t5_sem_release_valid),
    .op_sem_release_id    (op_t5_sem_release_id),
    .op_ready             (op_t5_ready),
    .clk_mac              (clk_mac_t5)
  );

  // tile 6
  smem_tile u_tile6 (
    .clk_core             (clk_core),
    .rst_core_n           (tile_rst_n),
    .desc_valid           (tile_desc_valid[6]),
    .desc_mcast           (tile_desc_mcast[6]),
    .desc_src             (tile_desc_src[6]),
    .desc_row_len         (tile_desc_row_len[6]),
    .desc_row_count       (tile_desc_row_count[6]),
    .desc_stride          (tile_desc_stride[6]),
    .desc_buffer          (tile_desc_buffer[6]),
    .desc_sem             (tile_desc_sem[6]),
    .desc_offset          (tile_desc_offset[6]),
    .desc_post            (tile_desc_post[6]),
    .desc_ready_uni       (tile_desc_ready_uni[6]),
    .desc_ready_mc        (tile_desc_ready_mc[6]),
    .desc_taken_uni       (tile_desc_taken_uni[6]),
    .desc_taken_mc        (tile_desc_taken_mc[6]),
    .rdreq_valid          (tile_rdreq_valid[6]),
    .rdreq_ready          (tile_rdreq_ready[6]),
    .rdreq_addr           (tile_rdreq_addr[6]),
    .rdreq_tag            (tile_rdreq_tag[6]),
    .mcreq_valid          (tile_mcreq_valid[6]),
    .mcreq_ready          (tile_mcreq_ready[6]),
    .mcreq_addr           (tile_mcreq_addr[6]),
    .fill_valid           (tile_fill_valid[6]),
    .fill_data            (fill_side[1].data),
    .fill_tag             (fill_side[1].tag),
    .fill_mcast           (fill_side[1].multicast),
    .fill_last            (fill_side[1].last),
    .fill_err             (fill_side[1].error),
    .stat_post_valid      (tile_stat_post_valid[6]),
    .stat_post_sem        (tile_stat_post_sem[6]),
    .stat_post_failed     (tile_stat_post_failed[6]),
    .stat_release_err     (tile_stat_release_err[6]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[13:12]),
    .scan_out             (tile_scan_out[6]),
    .op_rd0_req_valid     (op_t6_rd0_req_valid),
    .op_rd0_req_addr      (op_t6_rd0_req_addr),
    .op_rd0_rsp_valid     (op_t6_rd0_rsp_valid),
    .op_rd0_rsp_retry     (op_t6_rd0_rsp_retry),
    .op_rd0_rsp_data      (op_t6_rd0_rsp_data),
    .op_rd1_req_valid     (op_t6_rd1_req_valid),
    .op_rd1_req_addr      (op_t6_rd1_req_addr),
    .op_rd1_rsp_valid     (op_t6_rd1_rsp_valid),
    .op_rd1_rsp_retry     (op_t6_rd1_rsp_retry),
    .op_rd1_rsp_data      (op_t6_rd1_rsp_data),
    .op_sem_full          (op_t6_sem_full),
    .op_sem_release_valid (op_t6_sem_release_valid),
    .op_sem_release_id    (op_t6_sem_release_id),
    .op_ready             (op_t6_ready),
    .clk_mac              (clk_mac_t6)
  );

  // tile 7
  smem_tile u_tile7 (
    .clk_core             (clk_core),
    .rst_core_n           (tile_rst_n),
    .desc_valid           (tile_desc_valid[7]),
    .desc_mcast           (tile_desc_mcast[7]),
    .desc_src             (tile_desc_src[7]),
    .desc_row_len         (tile_desc_row_len[7]),
    .desc_row_count       (tile_desc_row_count[7]),
    .desc_stride          (tile_desc_stride[7]),
    .desc_buffer          (tile_desc_buffer[7]),
    .desc_sem             (tile_desc_sem[7]),
    .desc_offset          (tile_desc_offset[7]),
    .desc_post            (tile_desc_post[7]),
    .desc_ready_uni       (tile_desc_ready_uni[7]),
    .desc_ready_mc        (tile_desc_ready_mc[7]),
    .desc_taken_uni       (tile_desc_taken_uni[7]),
    .desc_taken_mc        (tile_desc_taken_mc[7]),
    .rdreq_valid          (tile_rdreq_valid[7]),
    .rdreq_ready          (tile_rdreq_ready[7]),
    .rdreq_addr           (tile_rdreq_addr[7]),
    .rdreq_tag            (tile_rdreq_tag[7]),
    .mcreq_valid          (tile_mcreq_valid[7]),
    .mcreq_ready          (tile_mcreq_ready[7]),
    .mcreq_addr           (tile_mcreq_addr[7]),
    .fill_valid           (tile_fill_valid[7]),
    .fill_data            (fill_side[1].data),
    .fill_tag             (fill_side[1].tag),
    .fill_mcast           (fill_side[1].multicast),
    .fill_last            (fill_side[1].last),
    .fill_err             (fill_side[1].error),
    .stat_post_valid      (tile_stat_post_valid[7]),
    .stat_post_sem        (tile_stat_post_sem[7]),
    .stat_post_failed     (tile_stat_post_failed[7]),
    .stat_release_err     (tile_stat_release_err[7]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[15:14]),
    .scan_out             (tile_scan_out[7]),
    .op_rd0_req_valid     (op_t7_rd0_req_valid),
    .op_rd0_req_addr      (op_t7_rd0_req_addr),
    .op_rd0_rsp_valid     (op_t7_rd0_rsp_valid),
    .op_rd0_rsp_retry     (op_t7_rd0_rsp_retry),
    .op_rd0_rsp_data      (op_t7_rd0_rsp_data),
    .op_rd1_req_valid     (op_t7_rd1_req_valid),
    .op_rd1_req_addr      (op_t7_rd1_req_addr),
    .op_rd1_rsp_valid     (op_t7_rd1_rsp_valid),
    .op_rd1_rsp_retry     (op_t7_rd1_rsp_retry),
    .op_rd1_rsp_data      (op_t7_rd1_rsp_data),
    .op_sem_full          (op_t7_sem_full),
    .op_sem_release_valid (op_t7_sem_release_valid),
    .op_sem_release_id    (op_t7_sem_release_id),
    .op_ready             (op_t7_ready),
    .clk_mac              (clk_mac_t7)
  );

  assign scan_out = {4'b0, tile_scan_out};

endmodule
