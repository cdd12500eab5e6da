`timescale 1ns/1ps

// State shared by the testbench's agents and its test programs
package bench_pkg;
  import smem_model_pkg::*;

  cluster_model model;

  // NoC clock phases, which a run may stretch for a while
  real noc_low_ns = 0.416;
  real noc_high_ns = 0.417;

  // Run control
  string test_name;
  bit checks_armed = 0;
  real core_reset_ns = -1.0e6;
  int core_cycles = 0;
  real last_core_edge_ns = 0;

  // op_ready timing, in clk_mac edges; the first edge counted is the first
  // after rst_core_n rises, or the first of a restarted clock
  localparam int READY_EDGES_AFTER_RELEASE = 3;
  localparam int READY_EDGES_AFTER_START = 12;
  bit ready_timing_armed = 0;

  // MAC sequencer jobs
  typedef enum int {
    JOB_WAIT,
    JOB_WAIT_FULL,
    JOB_READ_BUFFER,
    JOB_RELEASE,
    JOB_PAIRS,
    JOB_HAMMER,
    JOB_RANDOM,
    JOB_GEMM,
    JOB_STREAM
  } mac_job_kind_e;

  class mac_job;
    mac_job_kind_e kind;
    int cycles = 0;
    int semaphore = 0;
    int buffer = 0;
    int first_word = 0;
    int word_count = 256;
    bit release_after = 1;
    bit reissue = 1;
    bit measure = 0;
    bit pair_valid[2][$];
    logic [10:0] pair_address[2][$];
    int buffers[$];
    int activation_buffers[$];
    int weight_first = 0;
    int weight_slots = 0;
    int weight_count = 0;

    function new(mac_job_kind_e kind);
      this.kind = kind;
    endfunction

    function void add_pair(bit valid0, logic [10:0] address0, bit valid1, logic [10:0] address1);
      pair_valid[0].push_back(valid0);
      pair_address[0].push_back(address0);
      pair_valid[1].push_back(valid1);
      pair_address[1].push_back(address1);
    endfunction
  endclass

  mac_job mac_jobs[NUM_TILES][$];
  int release_requests[NUM_TILES][$];
  bit mac_busy[NUM_TILES] = '{default: 0};
  bit mac_stop[NUM_TILES] = '{default: 0};
  bit tile_ready[NUM_TILES] = '{default: 0};
  // op_ready counts only once it has been seen low, after the reset acted
  bit tile_reset_seen[NUM_TILES] = '{default: 0};
  bit release_in_reset[NUM_TILES] = '{default: 0};

  // Counters kept by the MAC sequencers
  int issue_window[NUM_TILES] = '{default: 0};
  int issue_success[NUM_TILES] = '{default: 0};
  int latency_min = 1000;
  int latency_max = 0;
  int responses_served = 0;
  int responses_retried = 0;
  int hammer_retries[NUM_TILES] = '{default: 0};
  int reset_first_responses[NUM_TILES] = '{default: 0};
  int predicted_conflicts = 0;
  int predicted_merges = 0;

  // AXI memory behaviour
  typedef struct {
    logic [47:0] address;
    int beat;
    logic [1:0] response;
  } error_rule_t;

  // a beat held back for the given number of NoC cycles once it is due
  typedef struct {
    logic [47:0] address;
    int beat;
    int cycles;
  } delay_rule_t;

  int axi_latency_min = 20;
  int axi_latency_max = 60;
  int axi_gap_percent = 0;
  bit axi_interleave = 1;
  int axi_arready_mode;       // 0 always, 1 random, 2 held low
  bit axi_hold_beats = 0;     // no beat is offered while set
  error_rule_t axi_error_rules[$];
  delay_rule_t axi_delay_rules[$];
  int axi_outstanding = 0;

  // The first read accepted after a NoC reset, when armed: the NoC cycle of
  // its AR handshake, counted from the first edge with rst_noc_n high
  bit noc_first_read_armed = 0;
  int noc_first_ar_cycle = -1;
  bit noc_first_beat_taken = 0;

  function automatic void ready_edges_seen(int tile, bit after_release, int edges);
    int expected;
    int latest;
    // After a start from lock the count depends on the phase of the PLL
    // output to the reference edge that takes lock, so one edge either way
    // is allowed; after rst_core_n the clock runs and the count is exact.
    expected = after_release ? READY_EDGES_AFTER_RELEASE : READY_EDGES_AFTER_START - 1;
    latest = after_release ? READY_EDGES_AFTER_RELEASE : READY_EDGES_AFTER_START + 1;
    if (edges < expected || edges > latest) begin
      report_error($sformatf("tile %0d: op_ready rose on edge %0d after %s, expected %0d to %0d", tile, edges,
                             after_release ? "rst_core_n rose" : "the cluster clock started", expected, latest));
    end
  endfunction

  function automatic void queue_job(int tile, mac_job job);
    mac_jobs[tile].push_back(job);
  endfunction

  // A release outside the job sequence, for tiles that stream meanwhile
  function automatic void request_release(int tile, int semaphore);
    release_requests[tile].push_back(semaphore);
  endfunction

  function automatic bit macs_idle();
    for (int t = 0; t < NUM_TILES; t++) begin
      if (mac_busy[t] || mac_jobs[t].size() != 0 || release_requests[t].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic real noc_period_ns();
    return noc_low_ns + noc_high_ns;
  endfunction

  // 16-byte operand address of word w of buffer b
  function automatic logic [10:0] operand_address(int buffer, int word);
    return 11'(buffer * 256 + word);
  endfunction

endpackage
