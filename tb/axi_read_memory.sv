`timescale 1ns/1ps

// AXI4 read-only memory on the NoC side. Data is a function of the address.
// Reads return after a random latency, out of order across IDs and with their
// beats interleaved, and chosen beats carry an error response. The memory is
// reset with the NoC, so it loses its reads together with the cluster.
module axi_read_memory
  import smem_model_pkg::*;
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [8:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [8:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // The NoC side learns of a core reset through a synchronizer, so an AR
  // taken from the FIFO in the two NoC cycles after rst_core_n falls may
  // still be presented, and is first seen here on the third edge at most.
  localparam int CORE_RESET_SKEW_CYCLES = 3;

  typedef struct {
    fill_read read;
    int ready_cycle;
    int next_beat;
    logic [8:0] id;
    logic [47:0] address;
    bit first_after_reset;
  } memory_read_t;

  memory_read_t reads[$];
  int cycle = 0;
  logic arready_q = 0;
  logic rvalid_q = 0;
  int current = 0;
  bit held_ar = 0;
  logic [47:0] held_address = 0;
  logic [8:0] held_id = 0;
  real ar_first_ns = 0;
  int reset_edges = 0;
  int cycles_since_release = 0;
  bit flushed = 0;
  bit first_read_open = 0;

  // last acceptance of each ID and address, so that a read issued again
  // after a core reset shows
  real accepted_ns[logic [56:0]];

  assign arready = arready_q & rst_n;
  assign rvalid = rvalid_q & rst_n;

  initial begin
    arready_q = 1'b0;
    rvalid_q = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    current = -1;
    cycles_since_release = 1000;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      in_reset();
    end else begin
      cycle++;
      cycles_since_release++;
      reset_edges = 0;
      flushed = 0;
      check_reset_exit();
      take_address();
      take_beat();
      offer_beat();
      arready_q <= next_arready();
    end
  end

  function automatic void in_reset();
    if (!flushed) begin
      if (checks_armed) begin
        model.noc_reset();
      end
      reads.delete();
      axi_outstanding = 0;
      current = -1;
      held_ar = 0;
      flushed = 1;
    end
    arready_q <= 1'b0;
    rvalid_q <= 1'b0;
    rlast <= 1'b0;
    rdata <= '0;
    if (checks_armed) begin
      reset_edges++;
      // the first edge may still see the flops of the last cycle
      if (reset_edges >= 2 && (arvalid === 1'b1 || rready === 1'b1)) begin
        report_error($sformatf("NoC domain in reset: ARVALID %b RREADY %b", arvalid, rready));
      end
    end
    cycles_since_release = 0;
    first_read_open = noc_first_read_armed;
  endfunction

  // After the NoC reset ends (two edges after the port) the master waits for
  // the core side to see the reset end, 12 NoC cycles at most, and the return
  // FIFO is then empty, so RREADY must be high by then
  function automatic void check_reset_exit();
    if (checks_armed && cycles_since_release == 14 && rready !== 1'b1) begin
      report_error("RREADY still low 12 NoC cycles after the NoC reset");
    end
  endfunction

  function automatic bit presented_before_core_reset();
    return core_reset_ns >= 0 && ar_first_ns <= core_reset_ns + CORE_RESET_SKEW_CYCLES * noc_period_ns() + 0.001;
  endfunction

  function automatic void take_address();
    if (!checks_armed) begin
      held_ar = 0;
      return;
    end
    if (arvalid !== 1'b1 && arvalid !== 1'b0) begin
      report_error($sformatf("ARVALID is %b", arvalid));
      return;
    end
    if (held_ar && (arvalid !== 1'b1 || araddr !== held_address || arid !== held_id)) begin
      report_error("AR dropped or changed before ARREADY");
      held_ar = 0;
    end
    if (arvalid !== 1'b1) begin
      return;
    end
    if (!held_ar) begin
      ar_first_ns = $realtime;
      if (!presented_before_core_reset() && model.orphan_reads > 0) begin
        report_error($sformatf("new AR 0x%012h ID 0x%03h %0.3f ns after rst_core_n fell, while %0d reads %s",
                               araddr, arid, $realtime - core_reset_ns, model.orphan_reads,
                               "from before the core reset are open"));
      end
    end
    if (arready_q !== 1'b1) begin
      held_ar = 1;
      held_address = araddr;
      held_id = arid;
      return;
    end
    held_ar = 0;
    accept_address();
  endfunction

  function automatic void accept_address();
    memory_read_t entry;
    if (arlen !== 8'd1 || arsize !== 3'd5 || arburst !== 2'd1) begin
      report_error($sformatf("AR 0x%012h: ARLEN %0d ARSIZE %0d ARBURST %0d", araddr, arlen, arsize, arburst));
    end
    if (araddr[5:0] !== 6'd0) begin
      report_error($sformatf("AR 0x%012h is not 64-byte aligned", araddr));
    end
    foreach (reads[i]) begin
      if (reads[i].id == arid && arid != MULTICAST_ID) begin
        report_error($sformatf("AR ID 0x%03h reused while its read is outstanding", arid));
      end
    end
    if (accepted_ns.exists({arid, araddr}) && accepted_ns[{arid, araddr}] < core_reset_ns) begin
      report_error($sformatf("AR ID 0x%03h address 0x%012h issued again after the core reset at %0.3f ns, %s %0.3f ns",
                             arid, araddr, core_reset_ns, "first accepted at", accepted_ns[{arid, araddr}]));
    end
    accepted_ns[{arid, araddr}] = $realtime;
    if (presented_before_core_reset()) begin
      entry.read = model.orphan_issued(arid, araddr);
    end else begin
      entry.read = model.read_issued(arid, araddr);
    end
    entry.ready_cycle = cycle + $urandom_range(axi_latency_max, axi_latency_min);
    entry.next_beat = 0;
    entry.id = arid;
    entry.address = araddr;
    entry.first_after_reset = first_read_open;
    if (first_read_open) begin
      first_read_open = 0;
      noc_first_ar_cycle = cycles_since_release;
      if ($realtime != ar_first_ns) begin
        report_error("the first AR after the NoC reset waited for ARREADY");
      end
    end
    reads.push_back(entry);
    axi_outstanding = reads.size();
  endfunction

  function automatic void take_beat();
    memory_read_t entry;
    if (rvalid_q === 1'b1 && current >= 0 && reads[current].first_after_reset && reads[current].next_beat == 0) begin
      if (rready !== 1'b1) begin
        report_error("RREADY low when the first beat after the NoC reset was offered");
      end
      noc_first_beat_taken = 1;
      reads[current].first_after_reset = 0;
    end
    if (!(rvalid_q === 1'b1 && rready === 1'b1)) begin
      if (checks_armed && rready !== 1'b1 && rready !== 1'b0) begin
        report_error($sformatf("RREADY is %b", rready));
      end
      return;
    end
    entry = reads[current];
    model.beat_accepted(entry.read, entry.next_beat, rresp);
    reads[current].next_beat++;
    if (reads[current].next_beat == 2) begin
      reads.delete(current);
    end
    axi_outstanding = reads.size();
    current = -1;
    rvalid_q <= 1'b0;
  endfunction

  // One beat at a time; the oldest read of each ID is eligible, and with
  // interleaving any eligible read may send its next beat
  function automatic void offer_beat();
    int eligible[$];
    bit seen_id[logic [8:0]];
    logic [47:0] beat_address = 0;
    if (current >= 0 || axi_hold_beats) begin
      return;
    end
    if ($urandom_range(99) < axi_gap_percent) begin
      return;
    end
    foreach (reads[i]) begin
      if (seen_id.exists(reads[i].id)) begin
        continue;
      end
      seen_id[reads[i].id] = 1;
      if (reads[i].ready_cycle <= cycle) begin
        reads[i].ready_cycle = cycle + beat_delay(reads[i].address, reads[i].next_beat);
      end
      if (reads[i].ready_cycle <= cycle) begin
        if (!axi_interleave && reads[i].next_beat == 1) begin
          eligible.delete();
          eligible.push_back(i);
          break;
        end
        eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) begin
      return;
    end
    current = eligible[$urandom_range(eligible.size() - 1)];
    beat_address = reads[current].address + 48'(32 * reads[current].next_beat);
    rvalid_q <= 1'b1;
    rid <= reads[current].id;
    rdata <= noc_beat(beat_address);
    rlast <= reads[current].next_beat == 1;
    rresp <= beat_response(reads[current].address, reads[current].next_beat);
  endfunction

  // A matching rule is used once
  function automatic int beat_delay(logic [47:0] address, int beat);
    foreach (axi_delay_rules[i]) begin
      if (axi_delay_rules[i].address == address && axi_delay_rules[i].beat == beat) begin
        int cycles;
        cycles = axi_delay_rules[i].cycles;
        axi_delay_rules.delete(i);
        return cycles;
      end
    end
    return 0;
  endfunction

  function automatic logic [1:0] beat_response(logic [47:0] address, int beat);
    foreach (axi_error_rules[i]) begin
      if (axi_error_rules[i].address == address && axi_error_rules[i].beat == beat) begin
        logic [1:0] response;
        response = axi_error_rules[i].response;
        axi_error_rules.delete(i);
        return response;
      end
    end
    return 2'd0;
  endfunction

  function automatic logic next_arready();
    case (axi_arready_mode)
      1: return 1'($urandom_range(1));
      2: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

endmodule
