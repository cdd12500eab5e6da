`timescale 1ns/1ps

// Test programs of the top-level testbench
package bench_program_pkg;
  import smem_model_pkg::*;
  import bench_pkg::*;
  import ahb_master_pkg::*;

  localparam real FAB_PERIOD_NS = 2.5;

  // A push that ends this soon after rst_core_n falls may be taken before the
  // fab side sees the reset, and then dropped with the descriptor FIFO
  localparam real PUSH_RACE_NS = 3 * FAB_PERIOD_NS;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SRC_LO = 12'h010;
  localparam logic [11:0] REG_SRC_HI = 12'h014;
  localparam logic [11:0] REG_SHAPE = 12'h018;
  localparam logic [11:0] REG_STRIDE = 12'h01C;
  localparam logic [11:0] REG_DEST = 12'h020;
  localparam logic [11:0] REG_PUSH = 12'h024;
  localparam logic [11:0] REG_PUSH_STATUS = 12'h028;
  localparam logic [11:0] REG_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] REG_TILE_STATUS = 12'h040;
  // withdrawn: reads zero and ignores writes
  localparam logic [11:0] REG_TILE_CLEAR = 12'h060;
  localparam logic [11:0] REG_PLL_CTRL = 12'h070;
  localparam logic [11:0] REG_PLL_STATUS = 12'h074;

  localparam logic [31:0] ID_VALUE = 32'h5453_4D31;
  localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_0B01;

  localparam logic [47:0] ACTIVATION_BASE = 48'h0A10_0000_0000;
  localparam logic [47:0] WEIGHT_BASE = 48'h0B20_0000_0000;
  localparam int WEIGHT_BLOCKS = 10;

  class bench_program;
    virtual bench_if vif;
    ahb_master ahb;
    real push_wait_until_ns;
    logic [31:0] staged[5];
    bit staged_known;
    int source_counter;
    bit bursts_running;

    function new(virtual bench_if vif);
      this.vif = vif;
      ahb = new(vif);
    endfunction

    // Main sequence

    // The resets fall just after time 0 so that from a random start every
    // asynchronous reset sees its edge. The tiles' core reset passes the
    // lock registers, which may start at 0, so scan mode holds that gate
    // open until then.
    task run();
      model = new();
      vif.scan_mode = 1'b1;
      vif.rst_core_n = 1'b1;
      vif.rst_noc_n = 1'b1;
      vif.rst_fab_n = 1'b1;
      vif.rst_ref_n = 1'b1;
      #0.1;
      vif.rst_core_n = 1'b0;
      vif.rst_noc_n = 1'b0;
      vif.rst_fab_n = 1'b0;
      vif.rst_ref_n = 1'b0;
      vif.scan_mode = 1'b0;
      ready_timing_armed = 1;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      $display("test %s", test_name);
      power_up();
      case (test_name)
        "workload": run_workload();
        "conflicts": run_conflicts();
        "semaphores": run_semaphores();
        "multicast": run_multicast();
        "errors": run_errors();
        "ahb_map": run_ahb_map();
        "reset_core": run_reset_core();
        "reset_noc": run_reset_noc();
        "reset_fab": run_reset_fab();
        "reset_ref": run_reset_ref();
        "multicast_order": run_multicast_order();
        "scan_clock": run_scan_clock();
        default: report_error($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    // Resets

    task power_up();
      #40.0;
      @(negedge vif.clk_ref) vif.rst_ref_n = 1'b1;
      @(negedge vif.clk_noc) vif.rst_noc_n = 1'b1;
      @(negedge vif.clk_fab) vif.rst_fab_n = 1'b1;
      #5.0 vif.rst_core_n = 1'b1;
      wait_tiles_ready(50000.0, "power-up");
      #20.0;
      checks_armed = 1;
      reg_check(REG_PLL_STATUS, 32'h1, 32'h1, "PLL_STATUS after lock");
    endtask

    task wait_tiles_ready(real timeout_ns, string what);
      real start;
      start = $realtime;
      forever begin
        bit all_ready;
        all_ready = 1;
        for (int t = 0; t < NUM_TILES; t++) begin
          all_ready &= tile_ready[t];
        end
        if (all_ready) begin
          break;
        end
        if ($realtime - start > timeout_ns) begin
          report_error($sformatf("%s: tiles not ready after %0.0f ns", what, timeout_ns));
          verdict();
        end
        #5.0;
      end
    endtask

    task wait_clock_stopped(real timeout_ns);
      real start;
      start = $realtime;
      while ($realtime - last_core_edge_ns < 3.0) begin
        if ($realtime - start > timeout_ns) begin
          report_error($sformatf("cluster clock still running %0.0f ns after the PLL was disabled", timeout_ns));
          break;
        end
        #1.0;
      end
    endtask

    // The core domain's state is gone from here on; the NoC side may still
    // present an AR from the FIFO for a few cycles
    function void core_reset_seen();
      core_reset_ns = $realtime;
      for (int t = 0; t < NUM_TILES; t++) begin
        tile_ready[t] = 0;
      end
      model.core_reset();
      model.core_in_reset = 1;
    endfunction

    // Pushes may wait up to eight fabric cycles after a reset ends
    function void allow_push_waits();
      push_wait_until_ns = $realtime + 8 * FAB_PERIOD_NS;
    endfunction

    // Registers

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      int waits;
      ahb.read(address, data, error, waits);
      if (error || waits != 0) begin
        report_error($sformatf("AHB read of 0x%03h: %s after %0d wait states", address, error ? "ERROR" : "OKAY",
                               waits));
      end
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      bit error;
      int waits;
      ahb.write(address, data, error, waits);
      if (error || waits != 0) begin
        report_error($sformatf("AHB write of 0x%03h: %s after %0d wait states", address, error ? "ERROR" : "OKAY",
                               waits));
      end
    endtask

    task reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                   input string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                               value, expected, mask));
      end
    endtask

    function logic [31:0] expected_status();
      logic [31:0] value;
      value = '0;
      value[0] = model.status_invalid;
      value[1] = model.status_refused;
      value[8] = model.status_full;
      for (int t = 0; t < NUM_TILES; t++) begin
        value[2] |= model.failed_record[t] != '0;
        value[3] |= model.release_error[t];
      end
      return value;
    endfunction

    task check_status(string what);
      bit full_unsure;
      full_unsure = model.status_full_unsure && !model.status_full
                    || $realtime - model.last_full_ns < 4 * FAB_PERIOD_NS;
      reg_check(REG_STATUS, expected_status(), full_unsure ? 32'h0000_000F : 32'h0000_010F, what);
    endtask

    // Queue levels are checked only where the model knows them
    task check_tile_status(int tile, string what);
      logic [31:0] value;
      int level;
      reg_read(REG_TILE_STATUS + 12'(4 * tile), value);
      if (value[7:0] !== model.failed_record[tile] || value[8] !== model.release_error[tile]
          || value[31:24] !== 8'(model.full_count[tile])) begin
        report_error($sformatf("%s: TILE_STATUS[%0d] = 0x%08h, expected failed 0x%02h release error %0d FULL count %0d",
                               what, tile, value, model.failed_record[tile], model.release_error[tile],
                               model.full_count[tile] % 256));
      end
      for (int q = 0; q < 2; q++) begin
        level = q == 0 ? int'(value[18:16]) : int'(value[22:20]);
        if (level < (model.head_blocked(tile, q) ? model.unstarted(tile, q, 1) : 0)
            || level > model.unstarted(tile, q, 0)) begin
          report_error($sformatf("%s: TILE_STATUS[%0d] %s queue level %0d, model holds %0d waiting", what, tile,
                                 q == 0 ? "unicast" : "multicast", level, model.unstarted(tile, q, 0)));
        end
      end
    endtask

    task check_all_status(string what);
      for (int t = 0; t < NUM_TILES; t++) begin
        check_tile_status(t, what);
      end
      check_status(what);
    endtask

    task clear_status(logic [31:0] bits);
      reg_write(REG_STATUS, bits);
      if (bits[0]) model.status_invalid = 0;
      if (bits[1]) model.status_refused = 0;
      if (bits[8]) begin
        model.status_full = 0;
        model.status_full_unsure = 0;
      end
    endtask

    // Software reads TILE_STATUS of each tile and writes back the failed and
    // release error bits it read, which clears them within 16 fabric cycles
    task clear_tiles(logic [7:0] tiles);
      logic [31:0] value;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (tiles[t]) begin
          reg_read(REG_TILE_STATUS + 12'(4 * t), value);
          reg_write(REG_TILE_STATUS + 12'(4 * t), {23'h0, value[8:0]});
          model.tile_status_written(t, {23'h0, value[8:0]});
        end
      end
      #(16 * FAB_PERIOD_NS);
    endtask

    // Descriptors

    function descriptor make(logic [47:0] source, int row_length, int row_count, logic [23:0] stride,
                             int buffer, int offset, int semaphore, bit post, bit multicast, int tile);
      descriptor d;
      d = new(source, row_length, row_count, stride, buffer, offset, semaphore, post, multicast, tile);
      return d;
    endfunction

    // A fresh source for every fill, so that stale data shows, with every
    // address bit from 47 down to 6 set in some fills
    function logic [47:0] next_source();
      logic [47:0] source;
      source_counter++;
      source = {16'($urandom), 32'($urandom)};
      return {source[47:16] ^ 32'(source_counter), source[15:6], 6'b0};
    endfunction

    function descriptor unicast_fill(int tile, int buffer, int blocks, bit post = 1, int offset = 0);
      return make(next_source(), blocks, 1, 24'd0, buffer, offset, buffer, post, 0, tile);
    endfunction

    function descriptor multicast_fill(int buffer, int blocks, bit post = 1);
      return make(next_source(), blocks, 1, 24'd0, buffer, 0, buffer, post, 1, 0);
    endfunction

    task stage(descriptor d);
      logic [31:0] image[5];
      image[0] = d.reg_src_lo();
      image[1] = d.reg_src_hi();
      image[2] = d.reg_shape();
      image[3] = d.reg_stride();
      image[4] = d.reg_dest();
      for (int i = 0; i < 5; i++) begin
        if (!staged_known || staged[i] !== image[i]) begin
          reg_write(REG_SRC_LO + 12'(4 * i), image[i]);
          staged[i] = image[i];
        end
      end
      staged_known = 1;
    endtask

    task push(descriptor d, output int result);
      int expected;
      bit error;
      int waits;
      logic [31:0] status;
      stage(d);
      expected = model.expected_push(d);
      ahb.write(REG_PUSH, 32'h1, error, waits);
      if (!error) begin
        result = PUSH_ACCEPTED;
      end else begin
        reg_read(REG_PUSH_STATUS, status);
        result = int'(status[1:0]);
        if (result == PUSH_ACCEPTED) begin
          report_error($sformatf("push of %s answered ERROR with PUSH_STATUS result 0", d.name()));
        end
      end
      if (waits > 0 && $realtime - 2 * FAB_PERIOD_NS > push_wait_until_ns) begin
        report_error($sformatf("push of %s held %0d wait states", d.name(), waits));
      end
      if (expected == PUSH_ACCEPTED_OR_FULL) begin
        if (!(result inside {PUSH_ACCEPTED, PUSH_QUEUE_FULL})) begin
          report_error($sformatf("push of %s gave result %0d, expected 0 or 2", d.name(), result));
        end
      end else if (expected == PUSH_ACCEPTED_OR_NOT_READY) begin
        if (!(result inside {PUSH_ACCEPTED, PUSH_NOT_READY})) begin
          report_error($sformatf("push of %s gave result %0d, expected 0 or 3", d.name(), result));
        end
      end else if (result != expected) begin
        report_error($sformatf("push of %s gave result %0d, expected %0d", d.name(), result, expected));
      end
      model.push_done(d, result);
    endtask

    task push_expect(descriptor d, int expected);
      int result;
      push(d, result);
      if (result != expected) begin
        report_error($sformatf("push of %s gave result %0d, the test expects %0d", d.name(), result, expected));
      end
    endtask

    // Push until a queue slot is free
    task push_retry(descriptor d);
      int result;
      for (int attempt = 0; attempt < 400; attempt++) begin
        push(d, result);
        if (result == PUSH_ACCEPTED) begin
          return;
        end
        if (result != PUSH_QUEUE_FULL) begin
          report_error($sformatf("push of %s refused with result %0d", d.name(), result));
          return;
        end
        #40.0;
      end
      report_error($sformatf("push of %s still refused after 400 attempts", d.name()));
    endtask

    // MAC jobs

    function void read_job(int tile, int buffer, int words, bit release_after = 1, int delay = 0,
                           int first_word = 0);
      mac_job job;
      if (delay > 0) begin
        job = new(JOB_WAIT);
        job.cycles = delay;
        queue_job(tile, job);
      end
      job = new(JOB_READ_BUFFER);
      job.semaphore = buffer;
      job.buffer = buffer;
      job.first_word = first_word;
      job.word_count = words;
      job.release_after = release_after;
      queue_job(tile, job);
    endfunction

    function void wait_full_job(int tile, int semaphore);
      mac_job job;
      job = new(JOB_WAIT_FULL);
      job.semaphore = semaphore;
      queue_job(tile, job);
    endfunction

    function void release_job(int tile, int semaphore);
      mac_job job;
      job = new(JOB_RELEASE);
      job.semaphore = semaphore;
      queue_job(tile, job);
    endfunction

    function void stream_job(int tile, int buffers[$]);
      mac_job job;
      job = new(JOB_STREAM);
      job.buffers = buffers;
      mac_stop[tile] = 0;
      queue_job(tile, job);
    endfunction

    task wait_macs(real timeout_ns, string what);
      real start;
      start = $realtime;
      while (!macs_idle()) begin
        if ($realtime - start > timeout_ns) begin
          report_error($sformatf("%s: MAC jobs not done after %0.0f ns", what, timeout_ns));
          for (int t = 0; t < NUM_TILES; t++) begin
            mac_jobs[t].delete();
            mac_stop[t] = 1;
          end
          #20.0;
          return;
        end
        #5.0;
      end
    endtask

    task stop_streams();
      for (int t = 0; t < NUM_TILES; t++) begin
        mac_stop[t] = 1;
      end
      wait_macs(2000.0, "stop");
      for (int t = 0; t < NUM_TILES; t++) begin
        mac_stop[t] = 0;
      end
    endtask

    task wait_full(int tile, int semaphore, real timeout_ns = 20000.0);
      real start;
      start = $realtime;
      while (!model.is_full(tile, semaphore)) begin
        if ($realtime - start > timeout_ns) begin
          report_error($sformatf("tile %0d semaphore %0d not FULL after %0.0f ns", tile, semaphore, timeout_ns));
          return;
        end
        #5.0;
      end
    endtask

    task wait_settled(real timeout_ns, string what);
      real start;
      start = $realtime;
      while (!model.settled() || axi_outstanding != 0) begin
        if ($realtime - start > timeout_ns) begin
          report_error($sformatf("%s: reads or fills still open after %0.0f ns", what, timeout_ns));
          return;
        end
        #10.0;
      end
    endtask

    task wait_closed(descriptor d, real timeout_ns = 20000.0);
      real start;
      start = $realtime;
      while (d.closed_reads < d.total_reads()) begin
        if ($realtime - start > timeout_ns) begin
          report_error($sformatf("%s closed %0d of %0d reads after %0.0f ns", d.name(), d.closed_reads,
                                 d.total_reads(), timeout_ns));
          return;
        end
        #5.0;
      end
    endtask

    task wait_started(descriptor d, real timeout_ns = 20000.0, bit may_not_start = 0);
      real start;
      start = $realtime;
      while (!d.started) begin
        if ($realtime - start > timeout_ns) begin
          if (!may_not_start) begin
            report_error($sformatf("%s issued no read after %0.0f ns", d.name(), timeout_ns));
          end
          return;
        end
        #5.0;
      end
    endtask

    // End of run

    task finish_run();
      wait_macs(30000.0, "end of run");
      stop_streams();
      wait_settled(20000.0, "end of run");
      if (axi_error_rules.size() != 0) begin
        report_error($sformatf("%0d error beats were never sent", axi_error_rules.size()));
      end
      #200.0;
      check_all_status("end of run");
      model.final_check();
      verdict();
    endtask

    function void verdict();
      if (latency_max > 0) begin
        if (latency_min != latency_max) begin
          $display("operand latency from %0d to %0d cycles", latency_min, latency_max);
        end
        $display("FIGURE operand_latency_cycles %0d", latency_max);
      end
      $display("FIGURE cycles %0d", core_cycles);
      $display("reads %0d, beats %0d, responses %0d served and %0d retried, %0d conflicts, %0d merges",
               model.reads_issued, model.beats_accepted, responses_served, responses_retried,
               predicted_conflicts, predicted_merges);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // Helpers of the runs

    function void wait_job(int tile, int cycles);
      mac_job job;
      job = new(JOB_WAIT);
      job.cycles = cycles;
      queue_job(tile, job);
    endfunction

    task wait_quiet();
      real last;
      forever begin
        last = -1.0e6;
        for (int t = 0; t < NUM_TILES; t++) begin
          if (model.last_fill_ns[t] > last) begin
            last = model.last_fill_ns[t];
          end
        end
        if ($realtime - last > QUIET_NS + 10.0 && axi_outstanding == 0) begin
          break;
        end
        #10.0;
      end
    endtask

    task wait_reads_issued(int count, real timeout_ns);
      real start;
      start = $realtime;
      while (model.reads_issued < count) begin
        if ($realtime - start > timeout_ns) begin
          report_error($sformatf("only %0d of %0d reads issued after %0.0f ns", model.reads_issued, count,
                                 timeout_ns));
          return;
        end
        #2.0;
      end
    endtask

    // Until no read has been issued for quiet_ns and none is open on AXI
    task wait_reads_quiet(real quiet_ns);
      int issued;
      real since;
      issued = -1;
      since = $realtime;
      while ($realtime - since < quiet_ns || axi_outstanding != 0) begin
        if (model.reads_issued != issued || axi_outstanding != 0) begin
          issued = model.reads_issued;
          since = $realtime;
        end
        #10.0;
      end
    endtask

    task expect_irq(logic level, string what);
      #(4 * FAB_PERIOD_NS);
      if (vif.ahb_irq !== level) begin
        report_error($sformatf("%s: ahb_irq is %b, expected %b", what, vif.ahb_irq, level));
      end
    endtask

    // A release of a buffer that is still full, then a fill of it again
    task expect_first_responses(string what);
      for (int t = 0; t < NUM_TILES; t++) begin
        if (reset_first_responses[t] == 0) begin
          report_error($sformatf("%s: tile %0d made no request in its first cycle out of reset", what, t));
        end
        reset_first_responses[t] = 0;
      end
    endtask

    function void stream_all(int buffer);
      int buffers[$];
      buffers.push_back(buffer);
      for (int t = 0; t < NUM_TILES; t++) begin
        stream_job(t, buffers);
      end
    endfunction

    // Workload: activations resident and unicast, weight blocks multicast into
    // four buffers in turn, each read against three activation blocks

    function descriptor weight_block(int k);
      return make(WEIGHT_BASE + 48'(k) * 48'h8000, 8, 2, 24'd32, 4 + k % 4, 0, 4 + k % 4, 1, 1, 0);
    endfunction

    function descriptor activation_block(int tile, int block);
      return make(ACTIVATION_BASE + 48'(3 * tile + block) * 48'h1_0000, 4, 4, 24'd64, block, 0, block, 1, 0, tile);
    endfunction

    task run_workload();
      mac_job job;
      real sum;
      axi_latency_min = 20;
      axi_latency_max = 60;
      for (int t = 0; t < NUM_TILES; t++) begin
        job = new(JOB_GEMM);
        job.activation_buffers = '{0, 1, 2};
        job.weight_first = 4;
        job.weight_slots = 4;
        job.weight_count = WEIGHT_BLOCKS;
        job.word_count = 64;
        job.measure = 1;
        queue_job(t, job);
      end

      push_retry(weight_block(0));
      push_retry(weight_block(1));
      for (int block = 0; block < 3; block++) begin
        for (int t = 0; t < NUM_TILES; t++) begin
          push_retry(activation_block(t, block));
        end
      end
      for (int k = 2; k < WEIGHT_BLOCKS; k++) begin
        push_retry(weight_block(k));
      end
      wait_macs(40000.0, "workload");

      sum = 0;
      for (int t = 0; t < NUM_TILES; t++) begin
        real share;
        share = issue_window[t] > 0 ? 100.0 * issue_success[t] / issue_window[t] : 0.0;
        $display("tile %0d: both reads issued without retry in %0d of %0d cycles", t, issue_success[t],
                 issue_window[t]);
        sum += share;
      end
      $display("FIGURE operand_issue_pct %0.1f", sum / NUM_TILES);
    endtask

    // Conflicts: merge, bank conflicts with alternating priority, fill at one
    // beat per cycle, and the age limit of a waiting fill word

    function logic [10:0] meeting_address(logic [10:0] address, int buffer);
      for (int word = 0; word < 64; word++) begin
        logic [10:0] other;
        other = operand_address(buffer, word);
        if (other != address && bank_map::reads_meet(address, other)) begin
          return other;
        end
      end
      report_error($sformatf("no read of buffer %0d meets 0x%03h", buffer, address));
      return address;
    endfunction

    function logic [10:0] apart_address(logic [10:0] address, int buffer);
      for (int word = 0; word < 64; word++) begin
        logic [10:0] other;
        other = operand_address(buffer, word);
        if (!bank_map::reads_meet(address, other)) begin
          return other;
        end
      end
      report_error($sformatf("every read of buffer %0d meets 0x%03h", buffer, address));
      return address;
    endfunction

    task run_conflicts();
      mac_job job;
      descriptor fill;
      logic [10:0] first;
      logic [10:0] second;
      logic [15:0] last_banks;
      logic [10:0] hammer[2];
      int found;
      axi_latency_min = 8;
      axi_latency_max = 40;
      for (int buffer = 0; buffer < 8; buffer++) begin
        push_retry(unicast_fill(0, buffer, 16));
      end
      for (int buffer = 0; buffer < 8; buffer++) begin
        wait_full(0, buffer);
      end
      wait_quiet();

      // merges, disjoint reads and a run of conflicts, with no fill anywhere
      first = operand_address(0, 3);
      second = meeting_address(first, 3);
      job = new(JOB_PAIRS);
      job.reissue = 0;
      for (int i = 0; i < 4; i++) begin
        job.add_pair(1, operand_address(1, 5 * i), 1, operand_address(1, 5 * i));
      end
      job.add_pair(1, operand_address(0, 0), 1, operand_address(2, 0));
      for (int i = 0; i < 6; i++) begin
        job.add_pair(1, first, 1, second);
      end
      job.add_pair(1, first, 0, 11'h0);
      job.add_pair(1, first, 1, apart_address(first, 5));
      job.add_pair(1, first, 1, first);
      for (int i = 0; i < 3; i++) begin
        job.add_pair(1, second, 1, first);
        job.add_pair(0, 11'h0, 0, 11'h0);
      end
      queue_job(0, job);
      wait_macs(5000.0, "directed conflicts");

      // random pairs on every tile; tiles other than 0 hold no data yet
      for (int t = 0; t < NUM_TILES; t++) begin
        job = new(JOB_RANDOM);
        job.cycles = 300;
        job.buffers = '{0, 1, 2, 3, 4, 5, 6, 7};
        job.word_count = 64;
        job.reissue = 0;
        queue_job(t, job);
      end
      wait_macs(5000.0, "random pairs");

      // a 4 KB fill at one beat per cycle while both ports stream in step
      axi_latency_min = 6;
      axi_latency_max = 6;
      axi_interleave = 0;
      release_job(0, 7);
      wait_macs(2000.0, "release");
      job = new(JOB_PAIRS);
      job.reissue = 1;
      for (int i = 0; i < 600; i++) begin
        job.add_pair(1, operand_address(0, i % 64), 1, operand_address(2, i % 64));
      end
      queue_job(0, job);
      push_retry(make(next_source(), 64, 1, 24'd0, 7, 0, 7, 1, 0, 0));
      wait_full(0, 7);
      wait_macs(10000.0, "fill at full rate");
      read_job(0, 7, 256, 0);
      wait_macs(5000.0, "read of the new buffer");

      // reads hold the banks of the last fill word until its age limit
      axi_latency_min = 8;
      axi_latency_max = 40;
      axi_interleave = 1;
      release_job(0, 6);
      wait_macs(2000.0, "release");
      fill = make(next_source(), 1, 1, 24'd0, 6, 1, 6, 1, 0, 0);
      last_banks = '0;
      for (int w = 4; w < 8; w++) begin
        last_banks[bank_map::bank_of_word(fill.first_word(0) + w)] = 1'b1;
      end
      found = 0;
      for (int word = 0; word < 64 && found < 2; word++) begin
        logic [10:0] candidate;
        candidate = operand_address(0, word);
        if ((bank_map::read_banks(candidate) & ~last_banks) == '0
            && (found == 0 || (bank_map::read_banks(candidate) & bank_map::read_banks(hammer[0])) == '0)) begin
          hammer[found] = candidate;
          found++;
        end
      end
      if (found < 2 || (bank_map::read_banks(hammer[0]) | bank_map::read_banks(hammer[1])) != last_banks) begin
        report_error("no pair of reads covers the banks of the last fill beat");
      end
      job = new(JOB_HAMMER);
      job.add_pair(1, hammer[0], 1, hammer[1]);
      hammer_retries[0] = 0;
      mac_stop[0] = 0;
      queue_job(0, job);
      #100.0;
      push_retry(fill);
      wait_full(0, 6, 5000.0);
      mac_stop[0] = 1;
      wait_macs(2000.0, "hammer");
      mac_stop[0] = 0;
      $display("age limit: %0d reads withheld while the last fill word waited", hammer_retries[0]);
      if (hammer_retries[0] == 0) begin
        report_error("no read was withheld while the last fill word waited on its bank");
      end
      read_job(0, 6, 4, 0, 0, 4);
      wait_macs(2000.0, "read of the last block");

      lone_word_withhold();
      withhold_each_bank();
    endtask

    // Both ports read one address in every cycle, and a one-block fill puts a
    // single word into one of its two banks (the block's last bank). Once
    // that word has waited 16 cycles the bank is withheld for exactly one
    // cycle, in which the merged read is retried on both ports.
    task lone_word_withhold();
      mac_job job;
      descriptor fill;
      logic [15:0] banks;
      logic [10:0] address;
      int bank;
      axi_latency_min = 8;
      axi_latency_max = 8;
      release_job(0, 6);
      wait_macs(2000.0, "release");
      fill = make(next_source(), 1, 1, 24'd0, 6, 2, 6, 1, 0, 0);
      bank = bank_map::bank_of_word(fill.first_word(0) + BLOCK_WORDS - 1);
      banks = '0;
      banks[bank] = 1'b1;
      banks[(bank + 1) % NUM_BANKS] = 1'b1;
      address = address_on_banks(0, 64, banks);

      job = new(JOB_HAMMER);
      job.add_pair(1, address, 1, address);
      hammer_retries[0] = 0;
      mac_stop[0] = 0;
      queue_job(0, job);
      #100.0;
      push_retry(fill);
      wait_full(0, 6, 5000.0);
      #20.0;
      mac_stop[0] = 1;
      wait_macs(2000.0, "hammer on one address");
      mac_stop[0] = 0;
      if (hammer_retries[0] != 2) begin
        report_error($sformatf({"lone fill word in bank %0d: %0d responses to the merged read 0x%03h retried, ",
                                "expected 2 (one withheld cycle on both ports)"}, bank, hammer_retries[0], address));
      end
      read_job(0, 6, 4, 0, 0, 8);
      wait_macs(2000.0, "read of the lone block");
      axi_latency_min = 8;
      axi_latency_max = 40;
    endtask

    // An operand address among the first words of a buffer whose two banks
    // are exactly the given ones
    function logic [10:0] address_on_banks(int buffer, int words, logic [15:0] banks);
      for (int word = 0; word < words; word++) begin
        if (bank_map::read_banks(operand_address(buffer, word)) == banks) begin
          return operand_address(buffer, word);
        end
      end
      report_error($sformatf("no read of buffer %0d uses banks %b", buffer, banks));
      return operand_address(buffer, 0);
    endfunction

    // Port 0 reads banks b and b+1 in every cycle and port 1 banks b+8 and
    // b+9, while four blocks held back by the memory land at one beat a
    // cycle on banks b+9 to b. So each port holds one bank that has words
    // waiting and one that has none, and only the withhold of the first lets
    // its words in. Every word is read back after FULL.
    task withhold_each_bank();
      mac_job job;
      descriptor fill;
      logic [10:0] hammer[2];
      int blocks[4];
      int issued;
      axi_latency_min = 4;
      axi_latency_max = 4;
      axi_interleave = 0;
      release_job(0, 5);
      wait_macs(2000.0, "release");
      for (int b = 0; b < 16; b++) begin
        for (int p = 0; p < 2; p++) begin
          logic [15:0] banks;
          banks = '0;
          banks[(b + 8 * p) % 16] = 1'b1;
          banks[(b + 8 * p + 1) % 16] = 1'b1;
          hammer[p] = address_on_banks(0, 64, banks);
        end
        job = new(JOB_HAMMER);
        job.add_pair(1, hammer[0], 1, hammer[1]);
        hammer_retries[0] = 0;
        mac_stop[0] = 0;
        queue_job(0, job);

        // blocks of buffer 5 whose first word is in bank b+9
        for (int i = 0; i < 4; i++) begin
          int half;
          int row;
          half = i % 2;
          row = ((b + 9 - 8 * half - 10) % 16 + 16) % 16 + 16 * (i / 2);
          blocks[i] = 2 * row + half;
        end
        issued = model.reads_issued;
        axi_hold_beats = 1;
        for (int i = 0; i < 4; i++) begin
          fill = make(next_source(), 1, 1, 24'd0, 5, blocks[i], 5, i == 3, 0, 0);
          push_retry(fill);
        end
        wait_reads_issued(issued + 4, 2000.0);
        #20.0;
        axi_hold_beats = 0;
        wait_full(0, 5, 1000.0);
        mac_stop[0] = 1;
        wait_macs(2000.0, "hammer");
        mac_stop[0] = 0;
        if (hammer_retries[0] == 0) begin
          report_error($sformatf("banks %0d and %0d: no read was withheld during the fill", b, (b + 9) % 16));
        end
        for (int i = 0; i < 4; i++) begin
          read_job(0, 5, 4, i == 3, 0, 4 * blocks[i]);
        end
        wait_macs(2000.0, "read back after the withheld fill");
      end
      axi_interleave = 1;
    endtask

    // Semaphores: back-to-back refills, non-posting descriptors, failed fills
    // and release errors

    task run_semaphores();
      descriptor first;
      descriptor late;
      mac_job job;
      release_not_full();
      owner_queue_order();
      axi_latency_min = 10;
      axi_latency_max = 120;

      // refill of buffer 0 queued behind its own posting fill
      wait_full_job(3, 0);
      wait_job(3, 300);
      read_job(3, 0, 64);
      read_job(3, 1, 4);
      read_job(3, 0, 64);
      for (int i = 0; i < 6; i++) begin
        read_job(6, i % 2, 32);
      end
      push_retry(unicast_fill(3, 0, 16));
      push_retry(unicast_fill(3, 1, 1));
      push_retry(unicast_fill(3, 0, 16));
      for (int i = 0; i < 6; i++) begin
        push_retry(unicast_fill(6, i % 2, 8));
      end
      wait_macs(20000.0, "refills");

      // two descriptors fill one buffer, only the second posts
      push_retry(make(next_source(), 16, 1, 24'd0, 2, 0, 2, 0, 0, 3));
      push_retry(make(next_source(), 16, 1, 24'd0, 2, 16, 2, 1, 0, 3));
      read_job(3, 2, 128);
      wait_macs(10000.0, "two-part fill");

      // an error beat in the non-posting part fails the posting one
      first = make(next_source(), 4, 1, 24'd0, 3, 0, 3, 0, 0, 3);
      axi_error_rules.push_back('{address: first.read_address(1), beat: 0, response: 2'd2});
      push_retry(first);
      while (first.closed_reads < first.total_reads()) begin
        #10.0;
      end
      late = make(next_source(), 4, 1, 24'd0, 3, 4, 3, 1, 0, 3);
      push_retry(late);
      wait_closed(late);
      wait_settled(10000.0, "failed fill");
      #200.0;
      if (!model.failed_record[3][3]) begin
        report_error("tile 3 semaphore 3 should have ended EMPTY and failed");
      end
      check_tile_status(3, "failed fill");
      check_status("failed fill");
      clear_tiles(8'h08);
      check_tile_status(3, "after the TILE_STATUS clear");
      check_status("after the TILE_STATUS clear");

      push_retry(unicast_fill(3, 3, 8));
      read_job(3, 3, 32);
      wait_macs(10000.0, "fill after failure");

      // error on the last beat, with DECERR
      first = unicast_fill(3, 4, 2);
      axi_error_rules.push_back('{address: first.read_address(0), beat: 1, response: 2'd3});
      push_retry(first);
      wait_closed(first);
      wait_settled(10000.0, "last beat error");
      if (!model.failed_record[3][4]) begin
        report_error("tile 3 semaphore 4 should have ended EMPTY and failed");
      end

      // release of a semaphore that is not FULL
      release_job(3, 5);
      wait_macs(2000.0, "release error");
      #200.0;
      if (!model.release_error[3]) begin
        report_error("the release of an EMPTY semaphore should set the release error");
      end
      check_tile_status(3, "release error");
      check_status("release error");
      clear_tiles(8'h08);
      check_tile_status(3, "after the TILE_STATUS clear");
    endtask

    // A release of a semaphore that is EMPTY, and then of one that is FILLING
    // while the memory holds its beats, sets the release error and nothing
    // else: each fill still goes FULL with its data.
    task release_not_full();
      descriptor fills[8];
      int issued;
      for (int s = 0; s < 8; s++) begin
        release_job(2, s);
        wait_macs(2000.0, "release of an EMPTY semaphore");
        #(4 * FAB_PERIOD_NS);
        check_tile_status(2, $sformatf("release of EMPTY semaphore %0d", s));
        clear_tiles(8'h04);
      end

      axi_latency_min = 10;
      axi_latency_max = 40;
      axi_hold_beats = 1;
      issued = model.reads_issued;
      for (int s = 0; s < 8; s++) begin
        fills[s] = unicast_fill(2, s, 2);
        push_retry(fills[s]);
      end
      wait_reads_issued(issued + 16, 5000.0);
      for (int s = 0; s < 8; s++) begin
        release_job(2, s);
        wait_macs(2000.0, "release of a FILLING semaphore");
        #(4 * FAB_PERIOD_NS);
        check_tile_status(2, $sformatf("release of FILLING semaphore %0d", s));
        clear_tiles(8'h04);
      end
      axi_hold_beats = 0;
      for (int s = 0; s < 8; s++) begin
        read_job(2, s, 8);
      end
      wait_macs(10000.0, "fills after releases that were not FULL");
    endtask

    // The owner queue of a semaphore, on semaphore s of tile s. First the
    // protocol model's case: unicast without post, multicast with post,
    // unicast with post. The multicast waits for EMPTY, so FULL first comes
    // with the unicast data. Then the other way round: a multicast without
    // post holds the semaphore, and a unicast with post waits for its FULL
    // and release.
    task owner_queue_order();
      descriptor first[8];
      descriptor shared[8];
      descriptor closing[8];
      axi_latency_min = 10;
      axi_latency_max = 60;
      for (int half = 0; half < 2; half++) begin
        for (int s = 4 * half; s < 4 * half + 4; s++) begin
          first[s] = make(next_source(), 8, 1, 24'd0, s, 0, s, 0, 0, s);
          push_retry(first[s]);
        end
        for (int s = 4 * half; s < 4 * half + 4; s++) begin
          wait_started(first[s]);
        end
        for (int s = 4 * half; s < 4 * half + 4; s++) begin
          shared[s] = make(next_source(), 16, 1, 24'd0, s, 0, s, 1, 1, 0);
          push_retry(shared[s]);
        end
        for (int s = 4 * half; s < 4 * half + 4; s++) begin
          closing[s] = make(next_source(), 8, 1, 24'd0, s, 8, s, 1, 0, s);
          push_retry(closing[s]);
        end
        for (int t = 0; t < NUM_TILES; t++) begin
          for (int s = 4 * half; s < 4 * half + 4; s++) begin
            read_job(t, s, 64);
            if (t == s) begin
              read_job(t, s, 64);
            end
          end
        end
        wait_macs(20000.0, "unicast, multicast, unicast on one semaphore");
      end

      for (int s = 0; s < 8; s++) begin
        first[s] = make(next_source(), 4, 1, 24'd0, s, 0, s, 0, 1, 0);
        push_retry(first[s]);
      end
      for (int s = 0; s < 8; s++) begin
        wait_started(first[s]);
      end
      for (int s = 0; s < 8; s++) begin
        closing[s] = make(next_source(), 4, 1, 24'd0, s, 0, s, 1, 0, (s + 3) % 8);
        push_retry(closing[s]);
      end
      for (int s = 0; s < 8; s++) begin
        shared[s] = make(next_source(), 4, 1, 24'd0, s, 4, s, 1, 1, 0);
        push_retry(shared[s]);
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int s = 0; s < 8; s++) begin
          read_job(t, s, 32);
          if (t == (s + 3) % 8) begin
            read_job(t, s, 16);
          end
        end
      end
      wait_macs(20000.0, "multicast, unicast, multicast on one semaphore");
    endtask

    // Multicast: joins with tiles at different points, independence from the
    // unicast queue, and a stream of fills on the one multicast ID

    task run_multicast();
      descriptor holder;
      descriptor waiting;
      descriptor unicast;
      axi_latency_min = 10;
      axi_latency_max = 80;

      // tiles release buffer 5 at different times; its next fill joins after
      for (int t = 0; t < NUM_TILES; t++) begin
        wait_full_job(t, 5);
        wait_job(t, 50 + 60 * t);
        read_job(t, 5, 32);
        read_job(t, 5, 32);
      end
      push_retry(multicast_fill(5, 8));
      push_retry(multicast_fill(5, 8));
      wait_macs(20000.0, "staggered release");

      // a unicast descriptor waiting on a FULL buffer holds up no multicast
      holder = unicast_fill(2, 0, 4);
      push_retry(holder);
      wait_full(2, 0);
      waiting = unicast_fill(2, 0, 4);
      push_retry(waiting);
      push_retry(multicast_fill(6, 4));
      for (int t = 0; t < NUM_TILES; t++) begin
        read_job(t, 6, 16);
      end
      wait_macs(20000.0, "multicast past a waiting unicast");
      if (waiting.started) begin
        report_error("the unicast descriptor started while its buffer was FULL");
      end
      read_job(2, 0, 16);
      read_job(2, 0, 16);
      wait_macs(20000.0, "waiting unicast");

      // unicast then multicast on one semaphore of tile 4
      axi_latency_min = 100;
      axi_latency_max = 200;
      unicast = unicast_fill(4, 7, 16);
      push_retry(unicast);
      wait_started(unicast);
      push_retry(multicast_fill(7, 4));
      read_job(4, 7, 64);
      for (int t = 0; t < NUM_TILES; t++) begin
        read_job(t, 7, 16);
      end
      wait_macs(20000.0, "shared semaphore");

      // multicast fills in a row among unicast traffic
      axi_latency_min = 10;
      axi_latency_max = 60;
      for (int buffer = 1; buffer < 4; buffer++) begin
        for (int t = 0; t < NUM_TILES; t++) begin
          read_job(t, buffer, 24);
        end
      end
      read_job(0, 4, 48);
      read_job(5, 4, 48);
      push_retry(unicast_fill(0, 4, 12));
      for (int buffer = 1; buffer < 4; buffer++) begin
        push_retry(multicast_fill(buffer, 6));
      end
      push_retry(unicast_fill(5, 4, 12));
      wait_macs(20000.0, "multicast stream");

      multicast_bursts();
      fill_whole_memory();
    endtask

    // Multicast fills of three blocks each, four in the queue. A descriptor
    // boundary stretches the spacing of multicast reads from six to ten
    // cycles, so with the memory answering in one to three NoC cycles a beat
    // of the read taken two before arrives in the cycle right after a take,
    // while exactly two multicast reads are open.
    task run_multicast_order();
      for (int latency = 1; latency <= 3; latency++) begin
        axi_latency_min = latency;
        axi_latency_max = latency;
        for (int buffer = 0; buffer < 4; buffer++) begin
          push_retry(multicast_fill(buffer, 3));
        end
        for (int t = 0; t < NUM_TILES; t++) begin
          for (int buffer = 0; buffer < 4; buffer++) begin
            read_job(t, buffer, 12);
          end
        end
        wait_macs(20000.0, $sformatf("multicast groups of three, latency %0d", latency));
      end
    endtask

    // Long multicast fills among unicast fills of every tile, with the
    // memory's latency swept and ARREADY random at times, so that multicast
    // reads are taken at uneven spacing and the queue of open multicast reads
    // in each tile runs through its shallow depths while beats arrive back to
    // back. Every word is read back.
    task multicast_bursts();
      bursts_running = 1;
      fork
        for (int step = 0; bursts_running; step = (step + 1) % 16) begin
          axi_latency_min = step;
          axi_latency_max = step;
          axi_arready_mode = step % 2;
          #(100.0);
        end
      join_none
      for (int buffer = 1; buffer < 4; buffer++) begin
        push_retry(multicast_fill(buffer, 64));
        for (int t = 0; t < NUM_TILES; t++) begin
          read_job(t, buffer, 256);
        end
        for (int t = 0; t < NUM_TILES; t++) begin
          push_retry(unicast_fill(t, 3 + buffer, 32));
          read_job(t, 3 + buffer, 128);
        end
      end
      wait_macs(20000.0, "multicast among unicast fills");
      bursts_running = 0;
      #200.0;
      axi_arready_mode = 0;
    endtask

    // Every row of every bank in every tile is written and read back:
    // multicast fills of buffers 0 to 5 and unicast fills of buffers 6 and 7,
    // 64 blocks each. The unicast sources between them set and clear every
    // address bit. The memory is slow enough that every tile runs out of its
    // 32 tags with both queues busy.
    task fill_whole_memory();
      int shapes[6][2];
      int issued;
      int expected_reads;
      descriptor fill;
      shapes = '{'{64, 1}, '{32, 2}, '{16, 4}, '{8, 8}, '{2, 32}, '{1, 64}};
      axi_latency_min = 150;
      axi_latency_max = 250;
      issued = model.reads_issued;
      expected_reads = 0;
      for (int t = 0; t < NUM_TILES; t++) begin
        model.outstanding_peak[t] = 0;
      end

      for (int b = 0; b < 6; b++) begin
        fill = make(next_source(), shapes[b][1], shapes[b][0], 24'(shapes[b][1] + b), b, 0, b, 1, 1, 0);
        push_retry(fill);
        expected_reads += fill.total_reads();
        if (b == 1) begin
          for (int t = 0; t < NUM_TILES; t++) begin
            fill = make(48'hAAAA_AAAA_AA80, 4, 16, 24'd5, 6, 0, 6, 1, 0, t);
            push_retry(fill);
            expected_reads += fill.total_reads();
            fill = make(48'h5555_5555_5540, 64, 1, 24'd0, 7, 0, 7, 1, 0, t);
            push_retry(fill);
            expected_reads += fill.total_reads();
          end
        end
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int b = 0; b < 8; b++) begin
          read_job(t, b, 256);
        end
      end
      wait_macs(30000.0, "whole memory");
      wait_settled(10000.0, "whole memory");

      if (model.reads_issued - issued != expected_reads) begin
        report_error($sformatf("whole memory: %0d reads issued for descriptors of %0d", model.reads_issued - issued,
                               expected_reads));
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        if (model.outstanding_peak[t] != MAX_OUTSTANDING) begin
          report_error($sformatf("whole memory: tile %0d had at most %0d reads open, the test needs %0d", t,
                                 model.outstanding_peak[t], MAX_OUTSTANDING));
        end
      end
    endtask

    // Errors: AXI error responses, invalid descriptors, full queues

    task run_errors();
      descriptor fill;
      logic [47:0] misaligned;
      axi_latency_min = 10;
      axi_latency_max = 60;

      // error beats in a unicast and a multicast fill
      reg_write(REG_IRQ_ENABLE, 32'h0000_0004);
      fill = unicast_fill(1, 0, 4);
      axi_error_rules.push_back('{address: fill.read_address(1), beat: 0, response: 2'd2});
      push_retry(fill);
      fill = multicast_fill(1, 2);
      axi_error_rules.push_back('{address: fill.read_address(0), beat: 1, response: 2'd3});
      push_retry(fill);
      wait_closed(fill);
      wait_settled(10000.0, "error beats");
      #200.0;
      if (!model.failed_record[1][0]) begin
        report_error("tile 1 semaphore 0 should have failed");
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        if (!model.failed_record[t][1]) begin
          report_error($sformatf("tile %0d semaphore 1 should have failed", t));
        end
      end
      check_all_status("error beats");
      expect_irq(1'b1, "failed semaphore");
      clear_tiles(8'hFF);
      check_status("after the TILE_STATUS clear");
      expect_irq(1'b0, "records cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      push_retry(unicast_fill(1, 0, 4));
      push_retry(multicast_fill(1, 2));
      read_job(1, 0, 16);
      for (int t = 0; t < NUM_TILES; t++) begin
        read_job(t, 1, 8);
      end
      wait_macs(10000.0, "fills after errors");

      // invalid descriptors are refused and read nothing
      misaligned = next_source() + 48'h20;
      push_expect(make(misaligned, 1, 1, 24'd0, 0, 0, 0, 1, 0, 2), PUSH_INVALID);
      push_expect(make(next_source(), 0, 1, 24'd0, 0, 0, 0, 1, 0, 2), PUSH_INVALID);
      push_expect(make(next_source(), 1, 0, 24'd0, 0, 0, 0, 1, 0, 2), PUSH_INVALID);
      push_expect(make(next_source(), 3, 2, 24'd4, 0, 60, 0, 1, 0, 2), PUSH_INVALID);
      push_expect(make(next_source(), 2, 1, 24'd0, 0, 63, 0, 1, 0, 2), PUSH_INVALID);
      push_expect(make(misaligned, 2, 1, 24'd0, 0, 0, 0, 1, 1, 0), PUSH_INVALID);
      check_status("invalid pushes");
      clear_status(32'h1);
      check_status("after W1C");

      // limits that are still valid, and strides of any value
      push_expect(make(next_source(), 8, 8, 24'd9, 2, 0, 2, 1, 0, 2), PUSH_ACCEPTED);
      push_expect(make(next_source(), 1, 1, 24'd0, 3, 63, 3, 1, 0, 2), PUSH_ACCEPTED);
      push_expect(make(next_source(), 2, 3, 24'd0, 4, 0, 4, 1, 0, 6), PUSH_ACCEPTED);
      push_expect(make(next_source(), 1, 4, 24'hFF_FFFF, 5, 0, 5, 1, 0, 6), PUSH_ACCEPTED);
      read_job(2, 2, 256);
      read_job(2, 3, 4, 1, 0, 252);
      read_job(6, 4, 24);
      read_job(6, 5, 16);
      wait_macs(20000.0, "limit descriptors");

      // four descriptors wait on FULL buffers of tile 5: the fifth is refused
      for (int s = 0; s < 4; s++) begin
        push_retry(unicast_fill(5, s, 2));
      end
      for (int s = 0; s < 4; s++) begin
        wait_full(5, s);
      end
      for (int s = 0; s < 4; s++) begin
        push_expect(unicast_fill(5, s, 2), PUSH_ACCEPTED);
      end
      #100.0;
      check_tile_status(5, "four descriptors waiting");
      push_expect(unicast_fill(5, 4, 2), PUSH_QUEUE_FULL);
      push_expect(make(misaligned, 1, 1, 24'd0, 4, 0, 4, 1, 0, 5), PUSH_INVALID);
      push_expect(multicast_fill(6, 2), PUSH_ACCEPTED);
      for (int t = 0; t < NUM_TILES; t++) begin
        read_job(t, 6, 8);
      end
      wait_macs(10000.0, "multicast past a full unicast queue");
      check_status("queue full");
      clear_status(32'h3);
      for (int s = 0; s < 4; s++) begin
        read_job(5, s, 8);
        read_job(5, s, 8);
      end
      wait_macs(20000.0, "waiting descriptors");

      // every semaphore of every tile fails, then the records clear by tile
      for (int s = 0; s < 8; s++) begin
        fill = multicast_fill(s, 2);
        axi_error_rules.push_back('{address: fill.read_address(s % 2), beat: s / 4, response: 2'(2 + s % 2)});
        push_retry(fill);
      end
      wait_settled(10000.0, "every semaphore failed");
      #(8 * FAB_PERIOD_NS);
      for (int t = 0; t < NUM_TILES; t++) begin
        if (model.failed_record[t] != 8'hFF) begin
          report_error($sformatf("tile %0d: failed record 0x%02h, every semaphore should have failed", t,
                                 model.failed_record[t]));
        end
      end
      check_all_status("every semaphore failed");
      clear_tiles(8'h5A);
      check_all_status("TILE_STATUS clear of tiles 1, 3, 4 and 6");
      clear_tiles(8'hA5);
      check_all_status("TILE_STATUS clear of the other tiles");

      failure_after_status_read();
    endtask

    // A fill whose data the memory holds back fails after software has read
    // TILE_STATUS. Writing back the bits that were read, none of them set,
    // and writing the withdrawn TILE_CLEAR 200 ns after the read must leave
    // the failure for the next read. Writes of 1 then clear the failed and
    // release error bits one at a time.
    task failure_after_status_read();
      descriptor fill;
      logic [31:0] seen;
      logic [31:0] value;
      real read_ns;
      int issued;
      axi_hold_beats = 1;
      issued = model.reads_issued;
      fill = unicast_fill(2, 7, 1);
      axi_error_rules.push_back('{address: fill.read_address(0), beat: 0, response: 2'd2});
      push_retry(fill);
      wait_reads_issued(issued + 1, 2000.0);
      #20.0;
      reg_read(REG_TILE_STATUS + 12'h8, seen);
      read_ns = $realtime;
      if (seen[8:0] !== 9'h0) begin
        report_error($sformatf("TILE_STATUS[2] = 0x%08h before the held fill could fail", seen));
      end

      #40.0;
      axi_hold_beats = 0;
      #(read_ns + 200.0 - $realtime);
      reg_write(REG_TILE_STATUS + 12'h8, {23'h0, seen[8:0]});
      model.tile_status_written(2, {23'h0, seen[8:0]});
      reg_write(REG_TILE_CLEAR, 32'h0000_0004);
      #(16 * FAB_PERIOD_NS);
      wait_settled(10000.0, "failure after the TILE_STATUS read");
      if (!model.failed_record[2][7]) begin
        report_error("tile 2 semaphore 7 should have failed");
      end
      reg_read(REG_TILE_STATUS + 12'h8, value);
      if (value[7] !== 1'b1) begin
        report_error($sformatf({"TILE_STATUS[2] = 0x%08h: the failure of semaphore 7 ended after TILE_STATUS was read ",
                                "and was lost to the clear of what was read"}, value));
      end
      check_tile_status(2, "failure after the TILE_STATUS read");
      check_status("failure after the TILE_STATUS read");

      // a release error beside it, then one bit cleared at a time
      release_job(2, 7);
      wait_macs(2000.0, "release error");
      #(8 * FAB_PERIOD_NS);
      check_tile_status(2, "failed and release error");
      reg_write(REG_TILE_STATUS + 12'h8, 32'h0000_0080);
      model.tile_status_written(2, 32'h0000_0080);
      #(16 * FAB_PERIOD_NS);
      check_tile_status(2, "W1C of TILE_STATUS[2] bit 7");
      check_status("W1C of TILE_STATUS[2] bit 7");
      reg_write(REG_TILE_STATUS + 12'h8, 32'h0000_0100);
      model.tile_status_written(2, 32'h0000_0100);
      #(16 * FAB_PERIOD_NS);
      check_tile_status(2, "W1C of TILE_STATUS[2] bit 8");
      check_status("W1C of TILE_STATUS[2] bit 8");

      push_retry(unicast_fill(2, 7, 1));
      read_job(2, 7, 4);
      wait_macs(5000.0, "fill after the cleared failure");
    endtask

    // Register map

    task run_ahb_map();
      logic [31:0] value;
      logic [31:0] patterns[4];
      logic [11:0] unmapped[$];
      bit error;
      int waits;
      patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};

      // reset values
      reg_check(REG_ID, ID_VALUE, '1, "reset");
      reg_check(REG_SRC_LO, 32'h0, '1, "reset");
      reg_check(REG_SRC_HI, 32'h0, 32'h0000_FFFF, "reset");
      reg_check(REG_SHAPE, 32'h0, 32'h007F_007F, "reset");
      reg_check(REG_STRIDE, 32'h0, 32'h00FF_FFFF, "reset");
      reg_check(REG_DEST, 32'h0, 32'h7117_3F07, "reset");
      reg_check(REG_PUSH_STATUS, 32'h0, 32'h0000_FF03, "reset");
      reg_check(REG_STATUS, 32'h0, 32'h0000_010F, "reset");
      reg_check(REG_IRQ_ENABLE, 32'h0, 32'h0000_010F, "reset");
      for (int t = 0; t < NUM_TILES; t++) begin
        reg_check(REG_TILE_STATUS + 12'(4 * t), 32'h0, 32'hFF77_01FF, "reset");
      end
      reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, 32'h0000_7F01, "reset");
      reg_check(REG_PLL_STATUS, 32'h1, 32'h1, "reset");

      // read and write
      foreach (patterns[i]) begin
        reg_write(REG_SRC_LO, patterns[i]);
        reg_write(REG_SRC_HI, patterns[i]);
        reg_write(REG_SHAPE, patterns[i]);
        reg_write(REG_STRIDE, patterns[i]);
        reg_write(REG_DEST, patterns[i]);
        reg_write(REG_IRQ_ENABLE, patterns[i]);
        reg_check(REG_SRC_LO, patterns[i], '1, "read back");
        reg_check(REG_SRC_HI, patterns[i], 32'h0000_FFFF, "read back");
        reg_check(REG_SHAPE, patterns[i], 32'h007F_007F, "read back");
        reg_check(REG_STRIDE, patterns[i], 32'h00FF_FFFF, "read back");
        reg_check(REG_DEST, patterns[i], 32'h7117_3F07, "read back");
        reg_check(REG_IRQ_ENABLE, patterns[i], 32'h0000_010F, "read back");
      end
      staged_known = 0;

      // HSIZE is ignored
      ahb.transfer(1, REG_SRC_LO, 32'h1234_5678, 3'd0, value, error, waits);
      reg_check(REG_SRC_LO, 32'h1234_5678, '1, "byte-size write");

      // read-only registers
      reg_write(REG_ID, 32'h0);
      reg_check(REG_ID, ID_VALUE, '1, "write to ID");
      reg_write(REG_PUSH_STATUS, 32'hFFFF_FFFF);
      reg_check(REG_PUSH_STATUS, 32'h0, 32'h0000_FF03, "write to PUSH_STATUS");
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_check(REG_STATUS, 32'h0, 32'h0000_010F, "write to STATUS");
      reg_write(REG_TILE_STATUS + 12'h4, 32'hFFFF_FFFF);
      reg_check(REG_TILE_STATUS + 12'h4, 32'h0, 32'hFF77_01FF, "write to TILE_STATUS");
      reg_write(REG_PLL_STATUS, 32'h0);
      reg_check(REG_PLL_STATUS, 32'h1, 32'h1, "write to PLL_STATUS");

      // unmapped addresses read zero and ignore writes
      unmapped = '{12'h004, 12'h008, 12'h00C, 12'h02C, 12'h038, 12'h03C, REG_TILE_CLEAR, 12'h064, 12'h06C,
                   12'h078, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_check(unmapped[i], 32'h0, '1, "unmapped");
      end
      reg_check(REG_SRC_LO, 32'h1234_5678, '1, "after unmapped writes");
      reg_check(REG_IRQ_ENABLE, 32'h0, 32'h0000_010F, "after unmapped writes");
      reg_check(REG_ID, ID_VALUE, '1, "after unmapped writes");

      // reading the push register pushes nothing
      reg_read(REG_PUSH, value);
      reg_check(REG_PUSH_STATUS, 32'h0, 32'h0000_FF03, "after reading DESC_PUSH");

      // the PLL keeps lock when PLL_CTRL is written with its own value
      reg_write(REG_PLL_CTRL, PLL_CTRL_RESET);
      #200.0;
      reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, 32'h0000_7F01, "PLL_CTRL written");
      reg_check(REG_PLL_STATUS, 32'h1, 32'h1, "PLL_CTRL written");

      // invalid push, STATUS[0] and its interrupt
      push_expect(make(48'h40, 0, 1, 24'd0, 0, 0, 0, 1, 0, 0), PUSH_INVALID);
      reg_check(REG_PUSH_STATUS, 32'h1, 32'h0000_FF03, "invalid push");
      check_status("invalid push");
      expect_irq(1'b0, "STATUS[0] not enabled");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      expect_irq(1'b1, "STATUS[0] enabled");
      reg_write(REG_STATUS, 32'h0000_010E);
      check_status("W1C of other bits");
      expect_irq(1'b1, "STATUS[0] kept");
      clear_status(32'h1);
      check_status("W1C of STATUS[0]");
      expect_irq(1'b0, "STATUS[0] cleared");

      // a FULL semaphore sets STATUS[8]
      reg_write(REG_IRQ_ENABLE, 32'h100);
      push_expect(unicast_fill(0, 0, 2), PUSH_ACCEPTED);
      reg_check(REG_PUSH_STATUS, 32'h100, 32'h0000_FF03, "accepted push");
      wait_full(0, 0);
      #(8 * FAB_PERIOD_NS);
      check_status("FULL");
      check_tile_status(0, "FULL");
      expect_irq(1'b1, "STATUS[8]");
      clear_status(32'h100);
      check_status("W1C of STATUS[8]");
      expect_irq(1'b0, "STATUS[8] cleared");

      // a refused push sets STATUS[1]
      reg_write(REG_IRQ_ENABLE, 32'h2);
      for (int i = 0; i < 4; i++) begin
        push_expect(unicast_fill(0, 0, 2), PUSH_ACCEPTED);
      end
      push_expect(unicast_fill(0, 0, 2), PUSH_QUEUE_FULL);
      reg_check(REG_PUSH_STATUS, 32'h502, 32'h0000_FF03, "refused push");
      check_status("refused push");
      expect_irq(1'b1, "STATUS[1]");
      clear_status(32'h2);
      expect_irq(1'b0, "STATUS[1] cleared");

      // A release error sets STATUS[3] until a 1 is written to its
      // TILE_STATUS bit. Writes to the withdrawn TILE_CLEAR, and of 0 to the
      // bit with 1 in every other, leave it.
      reg_write(REG_IRQ_ENABLE, 32'h8);
      release_job(3, 6);
      wait_macs(2000.0, "release error");
      #(8 * FAB_PERIOD_NS);
      check_tile_status(3, "release error");
      check_status("release error");
      expect_irq(1'b1, "STATUS[3]");
      reg_write(REG_TILE_CLEAR, 32'hFFFF_FFFF);
      reg_write(REG_TILE_STATUS + 12'hC, 32'hFFFF_FEFF);
      model.tile_status_written(3, 32'hFFFF_FEFF);
      #(16 * FAB_PERIOD_NS);
      check_tile_status(3, "TILE_STATUS[3] written with bit 8 clear, and TILE_CLEAR written");
      check_status("TILE_STATUS[3] written with bit 8 clear, and TILE_CLEAR written");
      clear_tiles(8'h08);
      check_tile_status(3, "W1C of TILE_STATUS[3] bit 8");
      check_status("W1C of TILE_STATUS[3] bit 8");
      expect_irq(1'b0, "STATUS[3] cleared");

      // a failed fill sets STATUS[2] until its failed bit is written 1
      reg_write(REG_IRQ_ENABLE, 32'h4);
      begin
        descriptor fill;
        fill = unicast_fill(4, 2, 2);
        axi_error_rules.push_back('{address: fill.read_address(0), beat: 0, response: 2'd2});
        push_retry(fill);
        wait_closed(fill);
      end
      wait_settled(10000.0, "failed fill");
      #(8 * FAB_PERIOD_NS);
      check_tile_status(4, "failed fill");
      check_status("failed fill");
      expect_irq(1'b1, "STATUS[2]");
      reg_write(REG_TILE_CLEAR, 32'h0000_0010);
      reg_write(REG_TILE_STATUS + 12'h10, 32'hFFFF_FFFB);
      model.tile_status_written(4, 32'hFFFF_FFFB);
      #(16 * FAB_PERIOD_NS);
      check_tile_status(4, "TILE_STATUS[4] written with bit 2 clear, and TILE_CLEAR written");
      check_status("TILE_STATUS[4] written with bit 2 clear, and TILE_CLEAR written");
      clear_tiles(8'h10);
      check_tile_status(4, "W1C of TILE_STATUS[4] bit 2");
      check_status("W1C of TILE_STATUS[4] bit 2");
      expect_irq(1'b0, "STATUS[2] cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // let the four waiting fills of tile 0 through
      for (int i = 0; i < 5; i++) begin
        read_job(0, 0, 8);
      end
      wait_macs(10000.0, "waiting fills");
      reg_check(REG_PUSH_STATUS, {16'h0, 8'(model.accepted_pushes), 8'h0}, 32'h0000_FF00, "accepted count");
    endtask

    // Reset of the core domain in mid-traffic

    task run_reset_core();
      axi_latency_min = 10;
      axi_latency_max = 60;
      push_retry(multicast_fill(0, 16));
      for (int t = 0; t < NUM_TILES; t++) begin
        wait_full(t, 0);
      end
      stream_all(0);

      // fills in flight, and an AR held on the bus across the reset
      axi_latency_min = 150;
      axi_latency_max = 250;
      axi_arready_mode = 1;
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 1, 8));
      end
      push_retry(multicast_fill(2, 8));
      axi_arready_mode = 2;
      wait_ar_presented(500.0);
      // releases while the tiles are in reset must be ignored
      for (int t = 0; t < NUM_TILES; t++) begin
        reset_first_responses[t] = 0;
        release_in_reset[t] = 1;
      end
      @(negedge vif.clk_core);
      vif.rst_core_n = 1'b0;
      core_reset_seen();

      #30.0;
      push_expect(unicast_fill(0, 3, 1), PUSH_NOT_READY);
      check_status("push during core reset");
      axi_arready_mode = 0;
      #40.0;
      @(negedge vif.clk_core);
      vif.rst_core_n = 1'b1;

      // a push just after the core domain leaves reset
      repeat (3) @(posedge vif.clk_core);
      model.core_in_reset = 0;
      allow_push_waits();
      push_expect(unicast_fill(0, 3, 2), PUSH_ACCEPTED);
      wait_tiles_ready(2000.0, "after core reset");
      for (int t = 0; t < NUM_TILES; t++) begin
        release_in_reset[t] = 0;
      end
      #100.0;
      expect_first_responses("core reset");
      check_all_status("after core reset");

      // the old reads drain, then every buffer fills again
      axi_latency_min = 10;
      axi_latency_max = 60;
      wait_settled(10000.0, "old reads");
      $display("core reset: %0d reads from before it were returned and dropped", model.orphans_seen);
      if (model.orphans_seen == 0) begin
        report_error("no read was open across the core reset");
      end
      stop_streams();
      push_retry(multicast_fill(0, 16));
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 1, 8));
        read_job(t, 0, 64);
        read_job(t, 1, 32);
      end
      read_job(0, 3, 8);
      wait_macs(20000.0, "refills after the core reset");
      wait_settled(10000.0, "refills after the core reset");

      short_core_resets();
      full_status_across_core_reset();
      queue_levels_across_core_reset();
      core_reset_slow_noc();
      ar_held_after_core_reset();
    endtask

    task measure_core_period(output real period);
      real start;
      @(posedge vif.clk_core);
      start = $realtime;
      @(posedge vif.clk_core);
      period = $realtime - start;
    endtask

    // rst_core_n low for the given time from now, then the tiles ready again
    task core_reset_pulse(real length_ns, string what);
      vif.rst_core_n = 1'b0;
      core_reset_seen();
      #(length_ns);
      vif.rst_core_n = 1'b1;
      repeat (3) @(posedge vif.clk_core);
      model.core_in_reset = 0;
      allow_push_waits();
      wait_tiles_ready(2000.0, what);
      #(8 * FAB_PERIOD_NS);
    endtask

    // Reads of every tile flow, answered in 2 to 20 NoC cycles, when
    // rst_core_n falls for 500 ps. The memory takes one more AR on the next
    // NoC edge, then holds ARREADY low until the reads from before the reset
    // have returned and 125 ns have passed. An AR that the spine presents
    // after the reset may still be completed, but its beats must be dropped,
    // so no new AR may follow it before they are back (the memory checks).
    task ar_held_after_core_reset();
      int issued;
      real start;
      axi_latency_min = 2;
      axi_latency_max = 20;
      axi_arready_mode = 0;
      issued = model.reads_issued;
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 4, 16));
      end
      wait_reads_issued(issued + 40, 5000.0);

      @(negedge vif.clk_core);
      axi_arready_mode = 2;
      start = $realtime;
      core_reset_pulse(0.5, "after a 500 ps core reset");
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 4, 8));
        read_job(t, 4, 32);
      end
      while (axi_outstanding != 0 || $realtime < start + 125.0) begin
        @(posedge vif.clk_noc);
      end
      $display("ARREADY held low from %0.3f to %0.3f ns across a 500 ps core reset", start, $realtime);
      axi_arready_mode = 0;
      wait_macs(20000.0, "fills after the 500 ps core reset");
      wait_settled(10000.0, "fills after the 500 ps core reset");
    endtask

    // Fills go FULL and are released, and software clears STATUS[8]. A core
    // reset of 2 to 40 ns with nothing queued, falling just after a fabric
    // edge, then clears the FULL counts, which is no FULL event: STATUS[8]
    // stays clear and ahb_irq low.
    task full_status_across_core_reset();
      real lengths[3];
      logic [31:0] value;
      bit irq_seen;
      lengths = '{2.0, 13.7, 40.0};
      axi_latency_min = 10;
      axi_latency_max = 60;
      foreach (lengths[i]) begin
        push_retry(multicast_fill(5, 1));
        for (int t = 0; t < NUM_TILES; t++) begin
          read_job(t, 5, 4);
        end
        wait_macs(5000.0, "fill before a core reset");
        wait_settled(5000.0, "fill before a core reset");
        #(8 * FAB_PERIOD_NS);
        reg_write(REG_IRQ_ENABLE, 32'h100);
        clear_status(32'h103);
        reg_check(REG_STATUS, 32'h0, 32'h103, "STATUS cleared before a core reset");

        irq_seen = 0;
        @(posedge vif.clk_fab);
        #0.2;
        fork
          repeat (120) begin
            @(posedge vif.clk_fab);
            irq_seen |= vif.ahb_irq !== 1'b0;
          end
          core_reset_pulse(lengths[i], "after a core reset with nothing queued");
        join
        reg_read(REG_STATUS, value);
        if (value[8] !== 1'b0 || irq_seen) begin
          report_error($sformatf("core reset of %0.1f ns with nothing queued: STATUS = 0x%08h%s, no semaphore went FULL",
                                 lengths[i], value, irq_seen ? " and ahb_irq rose" : ""));
        end
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // Five descriptors delivered and started in the unicast queue of tile 6
    // and in the multicast queues leave the reserved and taken counts at
    // five. Across a core reset of 1 to 2.3 ns TILE_STATUS[6], read in every
    // fabric cycle, must show both queue levels at zero, since nothing waits
    // before, during or after the reset.
    task queue_levels_across_core_reset();
      real lengths[3];
      descriptor fills[$];
      lengths = '{1.0, 1.6, 2.3};
      foreach (lengths[i]) begin
        fills.delete();
        for (int k = 0; k < 5; k++) begin
          fills.push_back(make(next_source(), 1, 1, 24'd0, 0, k, 0, 0, 0, 6));
          fills.push_back(make(next_source(), 1, 1, 24'd0, 5, k, 5, 0, 1, 0));
        end
        foreach (fills[k]) begin
          push_retry(fills[k]);
        end
        foreach (fills[k]) begin
          wait_closed(fills[k], 5000.0);
        end
        #(8 * FAB_PERIOD_NS);
        check_tile_status(6, "five descriptors started in each queue");
        fork
          sample_queue_levels(6, 40, lengths[i]);
          begin
            repeat (12) @(posedge vif.clk_fab);
            #0.3;
            core_reset_pulse(lengths[i], "after a short core reset");
          end
        join
      end
    endtask

    // TILE_STATUS[tile] read back to back, so that its data phase spans every
    // fabric cycle; both queue levels must read zero in each
    task sample_queue_levels(int tile, int cycles, real reset_length_ns);
      logic [31:0] value;
      int wrong;
      wrong = 0;
      while (ahb.busy) begin
        @(posedge vif.clk_fab);
      end
      ahb.busy = 1;
      @(negedge vif.clk_fab);
      vif.ahb_hsel = 1'b1;
      vif.ahb_hwrite = 1'b0;
      vif.ahb_haddr = REG_TILE_STATUS + 12'(4 * tile);
      vif.ahb_htrans = 2'b10;
      @(posedge vif.clk_fab);
      for (int i = 0; i < cycles; i++) begin
        @(negedge vif.clk_fab);
        value = vif.ahb_hrdata;
        if (vif.ahb_hreadyout !== 1'b1 || value[18:16] !== 3'd0 || value[22:20] !== 3'd0) begin
          if (wrong == 0) begin
            report_error($sformatf({"TILE_STATUS[%0d] = 0x%08h (unicast queue level %0d, multicast %0d), HREADYOUT %b, ",
                                    "around a %0.1f ns core reset, with no descriptor waiting"},
                                   tile, value, value[18:16], value[22:20], vif.ahb_hreadyout, reset_length_ns));
          end
          wrong++;
        end
      end
      vif.ahb_hsel = 1'b0;
      vif.ahb_htrans = 2'b00;
      @(posedge vif.clk_fab);
      ahb.busy = 0;
      if (wrong > 1) begin
        report_error($sformatf("TILE_STATUS[%0d] showed a queue level in %0d of %0d fabric cycles around the core reset",
                               tile, wrong, cycles));
      end
    endtask

    // With the NoC clock at 2 ns, slower than the cluster clock, the reads of
    // one tile pass the AR FIFO one at a time when rst_core_n falls just
    // after a NoC edge. No read may be issued twice with the same ID and
    // address (the memory checks).
    task core_reset_slow_noc();
      descriptor fill;
      int issued;
      noc_low_ns = 1.0;
      noc_high_ns = 1.0;
      axi_latency_min = 10;
      axi_latency_max = 30;
      repeat (4) @(posedge vif.clk_noc);
      for (int k = 0; k < 3; k++) begin
        issued = model.reads_issued;
        fill = unicast_fill(k, 4, 32);
        push_retry(fill);
        wait_reads_issued(issued + 6 + 3 * k, 2000.0);
        @(posedge vif.clk_noc);
        #(0.1 + 0.4 * k);
        core_reset_pulse(1.0, "after a core reset with the NoC clock at 2 ns");
        wait_settled(10000.0, "reads open across a core reset with the NoC clock at 2 ns");
      end
      noc_low_ns = 0.416;
      noc_high_ns = 0.417;
      repeat (4) @(posedge vif.clk_noc);
      push_retry(unicast_fill(0, 4, 4));
      read_job(0, 4, 16);
      wait_macs(5000.0, "fill after the NoC clock returned to 1.2 GHz");
    endtask

    // Core resets of one nanosecond while multicast beats stream in, each
    // followed by a push a little later than the last. A pushed descriptor
    // that is accepted must run exactly once, and no beat from before the
    // reset may reach a tile.
    task short_core_resets();
      descriptor pushed;
      descriptor fill;
      int result;
      int beats;
      axi_latency_min = 10;
      axi_latency_max = 40;
      for (int k = 0; k < 6; k++) begin
        push_retry(multicast_fill(5, 32));
        beats = model.beats_accepted;
        while (model.beats_accepted < beats + 12) begin
          @(posedge vif.clk_noc);
        end
        pushed = unicast_fill(k, 6, 4);
        stage(pushed);

        @(negedge vif.clk_core);
        vif.rst_core_n = 1'b0;
        core_reset_seen();
        #1.0;
        vif.rst_core_n = 1'b1;
        model.core_in_reset = 0;
        model.core_leaving_reset = 1;
        allow_push_waits();
        repeat (2 * k) @(posedge vif.clk_fab);
        push(pushed, result);
        $display("push %0d fabric cycles after a short core reset: result %0d", 2 * k, result);
        model.core_leaving_reset = 0;
        if (result == PUSH_ACCEPTED && $realtime - core_reset_ns < PUSH_RACE_NS) begin
          pushed.droppable = 1;
        end
        wait_tiles_ready(2000.0, "after a short core reset");
        if (result == PUSH_ACCEPTED) begin
          wait_started(pushed, pushed.droppable ? 1000.0 : 20000.0, pushed.droppable);
          if (pushed.started) begin
            wait_closed(pushed);
            read_job(k, 6, 16);
          end else begin
            $display("%s was accepted as the core reset began and dropped", pushed.name());
          end
        end

        // A stale multicast beat taken after the reset would leave the count
        // of semaphore 5 short, and FULL would come before the held last beat.
        fill = multicast_fill(5, 2);
        axi_delay_rules.push_back('{address: fill.read_address(1), beat: 1, cycles: 200});
        push_retry(fill);
        for (int t = 0; t < NUM_TILES; t++) begin
          read_job(t, 5, 8);
        end
        wait_macs(10000.0, "after a short core reset");
        wait_settled(10000.0, "after a short core reset");
      end

      // every tag of every tile in use, and every word read back
      axi_latency_min = 150;
      axi_latency_max = 250;
      for (int t = 0; t < NUM_TILES; t++) begin
        model.outstanding_peak[t] = 0;
      end
      push_retry(multicast_fill(2, 64));
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 3, 64));
        read_job(t, 2, 256);
        read_job(t, 3, 256);
      end
      wait_macs(20000.0, "tags after short core resets");
      for (int t = 0; t < NUM_TILES; t++) begin
        if (model.outstanding_peak[t] != MAX_OUTSTANDING) begin
          report_error($sformatf("tile %0d had at most %0d reads open after the short core resets, the test needs %0d",
                                 t, model.outstanding_peak[t], MAX_OUTSTANDING));
        end
      end
    endtask

    task wait_ar_presented(real timeout_ns);
      real start;
      start = $realtime;
      while (vif.axi_arvalid !== 1'b1) begin
        if ($realtime - start > timeout_ns) begin
          report_error("no AR presented to hold across the reset");
          return;
        end
        @(posedge vif.clk_noc);
      end
    endtask

    // Reset of the NoC domain with reads on the bus, a backed-up spine and a
    // multicast fill that some tiles have started and others not

    task run_reset_noc();
      descriptor fills[NUM_TILES];
      descriptor cut;
      int issued;
      axi_latency_min = 10;
      axi_latency_max = 60;
      push_retry(multicast_fill(0, 16));
      for (int t = 0; t < NUM_TILES; t++) begin
        wait_full(t, 0);
      end
      stream_all(0);

      // buffer 2 stays FULL in tiles 0-3 only
      push_retry(multicast_fill(2, 4));
      for (int t = 0; t < NUM_TILES; t++) begin
        wait_full(t, 2);
      end
      for (int t = 4; t < NUM_TILES; t++) begin
        request_release(t, 2);
      end
      #50.0;

      axi_latency_min = 400;
      axi_latency_max = 500;
      issued = model.reads_issued;
      cut = make(next_source(), 32, 1, 24'd0, 3, 0, 3, 1, 1, 0);
      push_retry(cut);
      for (int t = 0; t < NUM_TILES; t++) begin
        fills[t] = make(next_source(), 32, 2, 24'd40, 1, 0, 1, 1, 0, t);
        push_retry(fills[t]);
      end
      push_retry(multicast_fill(2, 8));
      wait_reads_issued(issued + 24, 2000.0);
      while (cut.next_index < 2) begin
        #2.0;
      end
      axi_arready_mode = 2;
      #80.0;

      @(negedge vif.clk_noc);
      vif.rst_noc_n = 1'b0;
      #30.0;
      @(negedge vif.clk_noc);
      vif.rst_noc_n = 1'b1;
      axi_arready_mode = 0;
      axi_latency_min = 10;
      axi_latency_max = 60;

      for (int t = 0; t < 4; t++) begin
        request_release(t, 2);
      end
      wait_settled(20000.0, "after NoC reset");
      stop_streams();
      #200.0;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (!model.failed_record[t][3]) begin
          report_error($sformatf("tile %0d: the multicast fill cut by the NoC reset should have failed", t));
        end
      end
      check_all_status("after NoC reset");
      clear_tiles(8'hFF);

      // everything refills, and buffer 0 still holds its data
      push_retry(multicast_fill(3, 8));
      for (int t = 0; t < NUM_TILES; t++) begin
        read_job(t, 0, 64, 0);
        read_job(t, 2, 32);
        read_job(t, 3, 32);
        if (model.is_full(t, 1)) begin
          read_job(t, 1, 64);
        end
        read_job(t, 1, 32);
        push_retry(unicast_fill(t, 1, 8));
      end
      wait_macs(20000.0, "refills after the NoC reset");
      wait_settled(10000.0, "refills after the NoC reset");

      unicast_only_noc_reset();
    endtask

    // A NoC reset with unicast reads open and no multicast read, so the sweep
    // owes no multicast completion. Multicast fills then run in every tile.
    task unicast_only_noc_reset();
      descriptor fills[NUM_TILES];
      axi_latency_min = 200;
      axi_latency_max = 300;
      for (int t = 0; t < NUM_TILES; t++) begin
        fills[t] = unicast_fill(t, 4, 16);
        push_retry(fills[t]);
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        wait_started(fills[t]);
      end
      #100.0;
      @(negedge vif.clk_noc);
      vif.rst_noc_n = 1'b0;
      #10.0;
      @(negedge vif.clk_noc);
      vif.rst_noc_n = 1'b1;
      axi_latency_min = 10;
      axi_latency_max = 60;
      wait_reads_quiet(1000.0);
      $display("unicast NoC reset: %0d reads lost before reaching AXI", model.lose_missing_reads());
      wait_settled(20000.0, "after the unicast NoC reset");
      #200.0;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (!model.failed_record[t][4]) begin
          report_error($sformatf("tile %0d: the unicast fill cut by the NoC reset should have failed", t));
        end
      end
      check_all_status("after the unicast NoC reset");
      clear_tiles(8'hFF);

      for (int b = 5; b < 8; b++) begin
        push_retry(multicast_fill(b, 8 * (b - 4)));
        for (int t = 0; t < NUM_TILES; t++) begin
          read_job(t, b, 32 * (b - 4));
        end
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 4, 4));
        read_job(t, 4, 16);
      end
      wait_macs(20000.0, "fills after the unicast NoC reset");
      wait_settled(10000.0, "fills after the unicast NoC reset");

      lost_multicast_block();
      first_noc_cycle();
      stale_beat_noc_reset();
    endtask

    // The return FIFO stands empty, its entries holding the beats of a fill
    // of buffer 3, and a three-block multicast fill of buffer 2 waits on the
    // memory, when rst_noc_n falls within 76 ps before a NoC edge with the
    // next core edge late. The core side must not take an old entry for a
    // beat, so the lost reads' blocks keep the data of the fill before. A
    // later two-block fill makes the buffer FULL and every tile reads the old
    // blocks. Three falls sweep the window, by the gap from the core edge
    // before the fall to the NoC edge after it. Each round writes 18 beats
    // into the FIFO after a NoC reset, so its pointers never stand at zero
    // when the next reset falls.
    task stale_beat_noc_reset();
      real windows[3][2];
      real core_period;
      real next_noc;
      real next_core;
      real gap;
      descriptor cut;
      int errors;
      windows = '{'{0.005, 0.025}, '{0.025, 0.045}, '{0.045, 0.070}};
      axi_latency_min = 10;
      axi_latency_max = 10;
      measure_core_period(core_period);
      foreach (windows[i]) begin
        push_retry(multicast_fill(2, 3));
        for (int t = 0; t < NUM_TILES; t++) begin
          wait_full(t, 2);
          release_job(t, 2);
        end
        push_retry(multicast_fill(3, 4));
        for (int t = 0; t < NUM_TILES; t++) begin
          wait_full(t, 3);
          release_job(t, 3);
        end
        wait_macs(2000.0, "releases before the NoC reset");
        axi_hold_beats = 1;
        cut = multicast_fill(2, 3);
        push_retry(cut);
        while (cut.next_index < 3) begin
          #2.0;
        end
        #20.0;

        for (int cycle = 0; cycle < 2000; cycle++) begin
          @(posedge vif.clk_noc);
          next_noc = $realtime + noc_period_ns();
          next_core = last_core_edge_ns + core_period;
          while (next_core <= $realtime) begin
            next_core += core_period;
          end
          gap = next_noc - next_core;
          if (gap >= windows[i][0] && gap < windows[i][1]) begin
            break;
          end
        end
        if (gap < windows[i][0] || gap >= windows[i][1]) begin
          report_error($sformatf("no core edge came %0.3f to %0.3f ns before a NoC edge", windows[i][0],
                                 windows[i][1]));
        end
        #(next_core + gap / 2 - $realtime);
        vif.rst_noc_n = 1'b0;
        #10.0;
        @(negedge vif.clk_noc);
        vif.rst_noc_n = 1'b1;
        axi_hold_beats = 0;
        wait_settled(10000.0, "after the NoC reset with the return FIFO empty");

        // the sweep of open reads ends within 300 cluster cycles
        #(300 * CORE_PERIOD_NS + 16 * FAB_PERIOD_NS);
        for (int t = 0; t < NUM_TILES; t++) begin
          if (!model.failed_record[t][2]) begin
            report_error($sformatf("tile %0d: the multicast fill of buffer 2 lost to the NoC reset should have failed", t));
          end
        end
        for (int index = 0; index < 3; index++) begin
          model.words_kept(cut, index);
        end
        clear_tiles(8'hFF);

        errors = error_count;
        push_retry(make(next_source(), 2, 1, 24'd0, 2, 3, 2, 1, 1, 0));
        for (int t = 0; t < NUM_TILES; t++) begin
          read_job(t, 2, 20);
        end
        wait_macs(10000.0, "old blocks after the NoC reset");
        if (error_count != errors) begin
          report_error($sformatf({"NoC reset %0.3f ns after a core edge and before a NoC edge: ",
                                  "a block of buffer 2 whose read was lost did not keep its old data"}, gap / 2));
        end
      end
    endtask

    // The protocol model's case of a lost multicast read. A two-block
    // multicast fill with post loses block 0 to a NoC reset after its AR is
    // accepted, while block 1 still waits for a tag in tile 0 (31 unicast
    // reads hold the others). Block 1 is then answered at once. Each tile
    // must take the error completion of block 0 before the beats of block 1,
    // so block 1 lands at its own place and the semaphore ends EMPTY and
    // failed. A later fill of block 0 alone makes the buffer readable.
    task lost_multicast_block();
      descriptor starve;
      descriptor pair;
      descriptor refill;
      axi_latency_min = 3000;
      axi_latency_max = 3000;
      starve = make(next_source(), 31, 1, 24'd0, 6, 0, 6, 1, 0, 0);
      push_retry(starve);
      while (starve.next_index < 31) begin
        #2.0;
      end
      pair = make(next_source(), 2, 1, 24'd0, 7, 0, 7, 1, 1, 0);
      push_retry(pair);
      while (pair.next_index < 1) begin
        @(posedge vif.clk_noc);
      end
      #20.0;
      if (pair.next_index != 1) begin
        report_error("block 1 of the multicast fill was issued while tile 0 had no free tag");
      end

      @(negedge vif.clk_noc);
      vif.rst_noc_n = 1'b0;
      #10.0;
      axi_latency_min = 0;
      axi_latency_max = 0;
      @(negedge vif.clk_noc);
      vif.rst_noc_n = 1'b1;
      wait_closed(pair, 5000.0);
      wait_settled(10000.0, "after the lost multicast block");
      #200.0;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (!model.failed_record[t][7]) begin
          report_error($sformatf("tile %0d: the multicast fill that lost block 0 should have failed", t));
        end
      end
      if (!model.failed_record[0][6]) begin
        report_error("tile 0: the unicast fill cut by the NoC reset should have failed");
      end
      check_all_status("after the lost multicast block");
      clear_tiles(8'hFF);

      model.words_landed(pair, 1);
      axi_latency_min = 10;
      axi_latency_max = 60;
      refill = make(next_source(), 1, 1, 24'd0, 7, 0, 7, 1, 1, 0);
      push_retry(refill);
      for (int t = 0; t < NUM_TILES; t++) begin
        read_job(t, 7, 8);
      end
      wait_macs(10000.0, "block 1 after the lost block 0");
    endtask

    // A read that waits while the NoC domain is in reset, with no read lost,
    // is issued as soon as the master leaves reset. The memory accepts it in
    // the cycle it is first presented and offers its first beat in the next,
    // where RREADY must already be high.
    task first_noc_cycle();
      descriptor waiting;
      @(negedge vif.clk_noc);
      vif.rst_noc_n = 1'b0;
      noc_first_read_armed = 1;
      noc_first_beat_taken = 0;
      noc_first_ar_cycle = -1;
      axi_latency_min = 0;
      axi_latency_max = 0;
      waiting = unicast_fill(5, 2, 2);
      push_retry(waiting);
      #100.0;
      @(negedge vif.clk_noc);
      vif.rst_noc_n = 1'b1;
      for (int i = 0; i < 200 && !noc_first_beat_taken; i++) begin
        @(posedge vif.clk_noc);
      end
      noc_first_read_armed = 0;
      if (!noc_first_beat_taken) begin
        report_error("no read was issued after the NoC reset");
      end
      $display("first AR %0d NoC cycles after the NoC reset ended", noc_first_ar_cycle);
      axi_latency_min = 10;
      axi_latency_max = 60;
      read_job(5, 2, 8);
      wait_macs(5000.0, "read after the first NoC cycle");
    endtask

    // Reset of the fabric domain right behind a few pushes

    task run_reset_fab();
      descriptor early[4];
      descriptor late[4];
      logic [31:0] value;
      bit error;
      int waits;
      axi_latency_min = 100;
      axi_latency_max = 200;
      for (int t = 0; t < 4; t++) begin
        early[t] = unicast_fill(t, 1, 8);
        push_retry(early[t]);
      end
      for (int t = 0; t < 4; t++) begin
        wait_started(early[t]);
      end
      reg_write(REG_IRQ_ENABLE, 32'h0000_010F);
      for (int t = 0; t < 4; t++) begin
        late[t] = unicast_fill(4 + t, 1, 8);
        push_retry(late[t]);
      end

      @(negedge vif.clk_fab);
      vif.rst_fab_n = 1'b0;
      model.fab_reset();
      staged_known = 0;
      #20.0;
      @(negedge vif.clk_fab);
      vif.rst_fab_n = 1'b1;
      model.full_events_open_ns = $realtime + 8 * FAB_PERIOD_NS + 10.0;

      // the first cycle after the reset: address phase sampled on edge 3
      @(posedge vif.clk_fab);
      @(posedge vif.clk_fab);
      allow_push_waits();
      reg_check(REG_ID, ID_VALUE, '1, "first cycle after fab reset");
      ahb.write(REG_PUSH, 32'h1, error, waits);
      reg_read(REG_PUSH_STATUS, value);
      if (!error || value[1:0] !== 2'd1 || waits > 8) begin
        report_error($sformatf("push of the reset staging registers: %s, result %0d, %0d wait states",
                               error ? "ERROR" : "OKAY", value[1:0], waits));
      end
      model.status_invalid = 1;
      reg_check(REG_SRC_LO, 32'h0, '1, "after fab reset");
      reg_check(REG_SRC_HI, 32'h0, 32'h0000_FFFF, "after fab reset");
      reg_check(REG_SHAPE, 32'h0, 32'h007F_007F, "after fab reset");
      reg_check(REG_STRIDE, 32'h0, 32'h00FF_FFFF, "after fab reset");
      reg_check(REG_DEST, 32'h0, 32'h7117_3F07, "after fab reset");
      reg_check(REG_IRQ_ENABLE, 32'h0, 32'h0000_010F, "after fab reset");
      check_status("after fab reset");
      clear_status(32'h1);

      push_expect(unicast_fill(4, 2, 4), PUSH_ACCEPTED);
      read_job(4, 2, 16);
      for (int t = 0; t < 4; t++) begin
        read_job(t, 1, 32);
      end
      wait_macs(20000.0, "fills across the fab reset");
      wait_settled(10000.0, "fills across the fab reset");
      for (int t = 0; t < 4; t++) begin
        $display("descriptor pushed just before the fab reset to tile %0d: %s", 4 + t,
                 late[t].started ? "delivered" : "dropped");
        if (late[t].started) begin
          read_job(4 + t, 1, 32);
        end
      end
      wait_macs(20000.0, "late fills");
      wait_settled(10000.0, "late fills");

      fab_reset_drop();
      late_cut_pushes();
    endtask

    // Pushes of one-block fills to tile 3 whose data phase rst_fab_n cuts
    // 1.7, 2.1 and 2.2 ns into its 2.5 ns, for 6 ns. Each is dropped: no read
    // on AXI and no FULL. Pushed again after the reset, each runs once.
    task late_cut_pushes();
      real cuts[3];
      descriptor cut[3];
      bit error;
      int waits;
      int issued;
      real core_period;
      real data_end;
      real next_core;
      cuts = '{1.7, 2.1, 2.2};
      axi_latency_min = 10;
      axi_latency_max = 60;
      wait_settled(10000.0, "before the late cuts");
      measure_core_period(core_period);
      foreach (cuts[i]) begin
        cut[i] = unicast_fill(3, 4 + i, 1);
        stage(cut[i]);
        issued = model.reads_issued;

        // A push slips past the reset when the core side sees its FIFO write
        // before it sees the reset, so the push starts on a fabric edge after
        // which no core edge comes between the cut and the data phase's end.
        for (int cycle = 0; cycle < 1000; cycle++) begin
          @(posedge vif.clk_fab);
          data_end = $realtime + 2 * FAB_PERIOD_NS;
          next_core = last_core_edge_ns + core_period;
          while (next_core <= data_end) begin
            next_core += core_period;
          end
          if (next_core > data_end + 0.01 && next_core < data_end - FAB_PERIOD_NS + cuts[i] + core_period - 0.01) begin
            break;
          end
        end
        fork
          ahb.write(REG_PUSH, 32'h1, error, waits);
          begin
            wait (vif.ahb_hsel === 1'b1 && vif.ahb_htrans === 2'b10 && vif.ahb_haddr === REG_PUSH);
            @(posedge vif.clk_fab);
            #(cuts[i]);
            vif.rst_fab_n = 1'b0;
          end
        join
        model.fab_reset();
        staged_known = 0;
        #6.0;
        vif.rst_fab_n = 1'b1;
        model.full_events_open_ns = $realtime + 8 * FAB_PERIOD_NS + 10.0;
        #300.0;
        if (model.reads_issued != issued || cut[i].started) begin
          report_error($sformatf("push cut %0.1f ns into its data phase by rst_fab_n was delivered: %s issued a read",
                                 cuts[i], cut[i].name()));
        end
      end

      allow_push_waits();
      foreach (cut[i]) begin
        push_expect(cut[i], PUSH_ACCEPTED);
        read_job(3, 4 + i, 4);
      end
      wait_macs(10000.0, "fills pushed again after the cuts");
      wait_settled(10000.0, "fills pushed again after the cuts");
    endtask

    // Pushes to queues that wait on a FULL buffer, the last one cut by a fab
    // reset. Delivery follows push order, so the queue levels read after
    // the reset tell which pushes reached the tiles. Exactly those run once
    // the buffers are released, and the rest never run.
    task fab_reset_drop();
      descriptor pushed[$];
      descriptor d;
      logic [31:0] value;
      bit error;
      int waits;
      int unicast_level[NUM_TILES];
      int multicast_level;
      int delivered;
      int expected_level;
      int fills[NUM_TILES];
      axi_latency_min = 10;
      axi_latency_max = 60;
      push_retry(multicast_fill(3, 4));
      for (int t = 0; t < NUM_TILES; t++) begin
        wait_full(t, 3);
      end

      for (int i = 0; i < 3; i++) begin
        pushed.push_back(make(next_source(), 4, 1, 24'd0, 3, 0, 3, 1, 0, 2));
      end
      pushed.push_back(make(next_source(), 4, 1, 24'd0, 3, 0, 3, 1, 1, 0));
      d = make(next_source(), 4, 1, 24'd0, 3, 0, 3, 1, 0, 6);
      pushed.push_back(d);
      for (int i = 0; i < 3; i++) begin
        d = make(d.source + 48'h40, 4, 1, 24'd0, 3, 0, 3, 1, 0, 6);
        pushed.push_back(d);
      end
      for (int i = 0; i < pushed.size() - 1; i++) begin
        push_expect(pushed[i], PUSH_ACCEPTED);
      end

      // The reset falls 0.5 ns into the data phase of the last push. A reset
      // after the edge that answers the push comes too late to drop it,
      // because the core side reads the descriptor out of the FIFO before
      // it sees the reset. The master is part of the fab domain, so the
      // answer to the cut push is taken as it comes.
      d = pushed[pushed.size() - 1];
      stage(d);
      fork
        ahb.write(REG_PUSH, 32'h1, error, waits);
        begin
          wait (vif.ahb_hsel === 1'b1 && vif.ahb_htrans === 2'b10 && vif.ahb_haddr === REG_PUSH);
          @(posedge vif.clk_fab);
          #0.5;
          vif.rst_fab_n = 1'b0;
        end
      join
      $display("push cut by the fab reset: HRESP %0d", error);
      if (error) begin
        void'(pushed.pop_back());
      end else begin
        model.push_done(d, PUSH_ACCEPTED);
      end
      model.fab_reset();
      staged_known = 0;
      #20.0;
      @(negedge vif.clk_fab);
      vif.rst_fab_n = 1'b1;
      model.full_events_open_ns = $realtime + 8 * FAB_PERIOD_NS + 10.0;
      #(20 * FAB_PERIOD_NS);

      for (int t = 0; t < NUM_TILES; t++) begin
        reg_read(REG_TILE_STATUS + 12'(4 * t), value);
        unicast_level[t] = int'(value[18:16]);
        if (t == 0) begin
          multicast_level = int'(value[22:20]);
        end else if (int'(value[22:20]) != multicast_level) begin
          report_error($sformatf("after the fab reset tile %0d holds %0d multicast descriptors, tile 0 %0d", t,
                                 value[22:20], multicast_level));
        end
      end

      // the delivered pushes are a prefix of the push order
      delivered = 0;
      for (int i = 0; i < pushed.size(); i++) begin
        int count;
        count = 0;
        for (int j = 0; j <= i; j++) begin
          if (pushed[j].tile == pushed[i].tile && !pushed[j].multicast && !pushed[i].multicast) count++;
          if (pushed[j].multicast && pushed[i].multicast) count++;
        end
        if (pushed[i].multicast ? multicast_level >= count : unicast_level[pushed[i].tile] >= count) begin
          if (delivered != i) begin
            report_error($sformatf("%s reached its tile after a later push was dropped", pushed[i].name()));
          end
          delivered = i + 1;
        end
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        expected_level = 0;
        for (int i = 0; i < delivered; i++) begin
          if (!pushed[i].multicast && pushed[i].tile == t) expected_level++;
        end
        if (unicast_level[t] != expected_level) begin
          report_error($sformatf("after the fab reset tile %0d holds %0d unicast descriptors, %0d were pushed",
                                 t, unicast_level[t], expected_level));
        end
      end
      $display("fab reset: %0d of %0d pushes delivered, %0d dropped", delivered, pushed.size(),
               pushed.size() - delivered);
      if (delivered == pushed.size()) begin
        report_note("the fab reset dropped no push: the last one reached its tile first");
      end
      for (int i = 0; i < pushed.size(); i++) begin
        if (i < delivered) begin
          pushed[i].droppable = 0;
        end else begin
          model.drop_descriptor(pushed[i]);
        end
      end

      for (int t = 0; t < NUM_TILES; t++) begin
        fills[t] = 1;
      end
      for (int i = 0; i < delivered; i++) begin
        for (int t = 0; t < NUM_TILES; t++) begin
          if (pushed[i].tile_mask()[t]) fills[t]++;
        end
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int i = 0; i < fills[t]; i++) begin
          read_job(t, 3, 16);
        end
      end
      wait_macs(20000.0, "queued fills after the fab reset");
      wait_settled(10000.0, "queued fills after the fab reset");
      check_all_status("after the queued fills");
    endtask

    // Reset of the reference domain: the PLL stops and relocks, and the core
    // domain restarts; then a change of PLL_CTRL does the same

    task run_reset_ref();
      real start;
      real period;
      axi_latency_min = 10;
      axi_latency_max = 60;
      push_retry(multicast_fill(0, 16));
      for (int t = 0; t < NUM_TILES; t++) begin
        wait_full(t, 0);
      end
      stream_all(0);
      axi_latency_min = 150;
      axi_latency_max = 250;
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 1, 8));
      end
      #100.0;
      for (int t = 0; t < NUM_TILES; t++) begin
        reset_first_responses[t] = 0;
      end

      // The reset is asserted 3 ns after a reference edge. The PLL's model
      // checks that its enable still changes only on a rising edge of clk_ref.
      @(posedge vif.clk_ref);
      #3.0;
      vif.rst_ref_n = 1'b0;
      wait_clock_stopped(5000.0);
      core_reset_seen();
      #20.0;
      reg_check(REG_PLL_STATUS, 32'h0, 32'h1, "lock during the reference reset");
      push_expect(unicast_fill(0, 3, 1), PUSH_NOT_READY);
      #30.0;
      @(negedge vif.clk_ref);
      vif.rst_ref_n = 1'b1;
      wait_tiles_ready(50000.0, "after reference reset");
      model.core_in_reset = 0;
      allow_push_waits();
      #100.0;
      expect_first_responses("reference reset");
      reg_check(REG_PLL_STATUS, 32'h1, 32'h1, "lock after the reference reset");
      reg_check(REG_PLL_CTRL, PLL_CTRL_RESET, 32'h0000_7F01, "PLL_CTRL after the reference reset");

      @(posedge vif.clk_core);
      start = $realtime;
      repeat (110) @(posedge vif.clk_core);
      period = ($realtime - start) / 110.0;
      $display("cluster clock period after relock: %0.4f ns", period);
      if (period < 0.9 || period > 0.918) begin
        report_error($sformatf("cluster clock period %0.4f ns after relock", period));
      end

      // disabling the PLL drops lock and resets the core domain
      wait_settled(10000.0, "old reads");
      reg_write(REG_PLL_CTRL, PLL_CTRL_RESET & ~32'h1);
      wait_clock_stopped(5000.0);
      core_reset_seen();
      #100.0;
      reg_check(REG_PLL_STATUS, 32'h0, 32'h1, "PLL disabled");
      reg_write(REG_PLL_CTRL, PLL_CTRL_RESET);
      wait_tiles_ready(50000.0, "after PLL enable");
      model.core_in_reset = 0;
      allow_push_waits();
      #100.0;
      expect_first_responses("PLL enable");

      axi_latency_min = 10;
      axi_latency_max = 60;
      wait_settled(10000.0, "old reads");
      stop_streams();
      push_retry(multicast_fill(0, 16));
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 1, 8));
        read_job(t, 0, 64);
        read_job(t, 1, 32);
      end
    endtask

    // Scan mode: the cluster clock, seen at clk_mac_t0, follows clk_ref in phase.
    // scan_mode is raised only once the PLL has locked and the cluster is
    // idle, because with scan_mode high from time 0 the two-state simulator
    // does not settle the clock path.
    task run_scan_clock();
      int edges;
      real start;
      real period;
      push_retry(multicast_fill(0, 4));
      for (int t = 0; t < NUM_TILES; t++) begin
        read_job(t, 0, 16);
      end
      wait_macs(20000.0, "fill before scan mode");
      wait_settled(10000.0, "fill before scan mode");

      @(negedge vif.clk_ref);
      vif.scan_mode = 1'b1;
      repeat (2) @(posedge vif.clk_ref);
      #2.5;
      edges = core_cycles;
      for (int cycle = 0; cycle < 8; cycle++) begin
        @(posedge vif.clk_ref);
        #2.5;
        if (vif.clk_core !== 1'b1) begin
          report_error($sformatf("scan mode: clk_mac_t0 %b 2.5 ns after the rising edge of clk_ref", vif.clk_core));
        end
        @(negedge vif.clk_ref);
        #2.5;
        if (vif.clk_core !== 1'b0) begin
          report_error($sformatf("scan mode: clk_mac_t0 %b 2.5 ns after the falling edge of clk_ref", vif.clk_core));
        end
      end
      if (core_cycles - edges != 8) begin
        report_error($sformatf("scan mode: %0d cluster clock edges in 8 reference cycles", core_cycles - edges));
      end

      // back to the PLL output, and a fill to show functional mode runs
      @(negedge vif.clk_ref);
      vif.scan_mode = 1'b0;
      #100.0;
      @(posedge vif.clk_core);
      start = $realtime;
      repeat (110) @(posedge vif.clk_core);
      period = ($realtime - start) / 110.0;
      if (period < 0.9 || period > 0.918) begin
        report_error($sformatf("cluster clock period %0.4f ns after scan mode", period));
      end
      push_retry(multicast_fill(1, 4));
      for (int t = 0; t < NUM_TILES; t++) begin
        push_retry(unicast_fill(t, 2, 4));
        read_job(t, 1, 16);
        read_job(t, 2, 16);
      end
    endtask
  endclass

endpackage
