`timescale 1ns/1ps

// Scan shift of a routed netlist from X. Every chain of the list gets its
// own pseudo-random stream at once, and each scan_out must return its
// stream a chain length later, inverted when the length is odd, because
// every SDFH link inverts. The measured length is the first delay at which
// the whole comparison span matches.
module scan_shift_tb;

  localparam int PORTS = 20;
  localparam real PERIOD_NS = 10.0;
  localparam int SPAN_AFTER_FILL = 64;
  localparam int SEARCH_BEYOND = 64;

  logic shift_clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  // The tester runs the three clocks in phase in shift mode, so one clock
  // stands for all of them and every chain shifts on the same edges.
  scan_dut dut (
    .clk_ref    (shift_clock),
    .clk_noc    (shift_clock),
    .clk_fab    (shift_clock),
    .rst_core_n (1'b1),
    .rst_noc_n  (1'b1),
    .rst_fab_n  (1'b1),
    .rst_ref_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain list
  typedef struct {
    int    port;
    string clock;
    int    flops;
    string first;
    string last;
  } chain_entry;

  chain_entry chains[$];
  string chain_file;
  string report_file;
  int report;
  string failures[$];
  int failing_chains;

  function automatic void read_chains();
    int file;
    string line;
    chain_entry entry;
    int fields;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      failures.push_back($sformatf("no chain list %s", chain_file));
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if (line.len() < 2) continue;
      fields = $sscanf(line, "%d %s %d %s %s", entry.port, entry.clock, entry.flops, entry.first, entry.last);
      if (fields != 5) begin
        failures.push_back($sformatf("unreadable chain line: %s", line));
        continue;
      end
      chains.push_back(entry);
    end
    $fclose(file);
  endfunction

  // stimulus and samples, one entry per shift cycle
  logic [PORTS-1:0] driven[];
  logic [PORTS-1:0] seen[];
  int cycles;

  function automatic logic expected_bit(int port, int cycle, int delay);
    return driven[cycle - delay][port] ^ logic'(delay % 2);
  endfunction

  // first delay at which every sample of the span matches, or -1
  function automatic int measure(int port, int from, int longest);
    for (int delay = 0; delay <= longest; delay++) begin
      automatic bit match = 1;
      for (int cycle = from; cycle < cycles && match; cycle++) begin
        if (seen[cycle][port] !== expected_bit(port, cycle, delay)) match = 0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  // table row, columns padded to 11 characters
  function automatic string row(string cells[]);
    string line = "";
    foreach (cells[i]) begin
      line = {line, cells[i]};
      if (i < cells.size() - 1) begin
        for (int pad = cells[i].len(); pad < 11; pad++) line = {line, " "};
      end
    end
    return line;
  endfunction

  function automatic void check_chain(chain_entry chain, int longest);
    int measured = -1;
    int mismatches = 0;
    int unknown = 0;
    int span = 0;
    string result;
    if (chain.port >= 0 && chain.port < dut.SCAN_WIDTH) begin
      measured = measure(chain.port, longest + SEARCH_BEYOND, longest + SEARCH_BEYOND);
      for (int cycle = chain.flops; cycle < cycles; cycle++) begin
        span++;
        if ($isunknown(seen[cycle][chain.port])) unknown++;
        else if (seen[cycle][chain.port] !== expected_bit(chain.port, cycle, chain.flops)) mismatches++;
      end
    end
    result = (measured == chain.flops && mismatches == 0 && unknown == 0) ? "pass" : "FAIL";
    if (result != "pass") begin
      failing_chains++;
      failures.push_back($sformatf("chain %0d (%0d flops): measured %0d, %0d mismatches, %0d unknown",
        chain.port, chain.flops, measured, mismatches, unknown));
    end
    $fdisplay(report, "%s", row('{$sformatf("%0d", chain.port), chain.clock, $sformatf("%0d", chain.flops),
      measured < 0 ? "none" : $sformatf("%0d", measured), $sformatf("%0d", span),
      $sformatf("%0d", mismatches), $sformatf("%0d", unknown), result}));
  endfunction

  initial begin
    int longest;
    int seed;
    if (!$value$plusargs("chains=%s", chain_file)) chain_file = "scan_chains.tsv";
    if (!$value$plusargs("report=%s", report_file)) report_file = "scan_shift.rpt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    report = $fopen(report_file, "w");
    read_chains();

    longest = 0;
    foreach (chains[i]) begin
      if (chains[i].port < 0 || chains[i].port >= dut.SCAN_WIDTH) begin
        failures.push_back($sformatf("port %0d is not a scan port of %s", chains[i].port, dut.LEVEL));
      end
      longest = chains[i].flops > longest ? chains[i].flops : longest;
    end
    for (int port = 0; port < dut.SCAN_WIDTH; port++) begin
      automatic bit listed = 0;
      foreach (chains[i]) listed |= chains[i].port == port;
      if (!listed) failures.push_back($sformatf("scan_out[%0d] has no chain in the list", port));
    end

    // stream, drawn ahead of the run
    cycles = 2 * longest + SPAN_AFTER_FILL + SEARCH_BEYOND + 1;
    driven = new[cycles];
    seen = new[cycles];
    void'($urandom(seed));
    foreach (driven[cycle]) driven[cycle] = PORTS'($urandom);

    // shift: drive and sample at the falling edge, the flops take it at the rising one
    $display("SCAN %s: %0d chains, longest %0d, %0d cycles", dut.LEVEL, chains.size(), longest, cycles);
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = driven[cycle];
      #(PERIOD_NS / 2) shift_clock = 1'b1;
      #(PERIOD_NS / 2) shift_clock = 1'b0;
      if (cycle % 1000 == 0) $display("SCAN cycle %0d at %t", cycle, $realtime);
    end

    // per chain
    $fdisplay(report, "scan shift of %s from X, %0d shift cycles, chain list %s", dut.LEVEL, cycles, chain_file);
    $fdisplay(report, "");
    $fdisplay(report, "%s", row('{"port", "clock", "expected", "measured", "span", "mismatches", "unknown",
      "result"}));
    foreach (chains[i]) check_chain(chains[i], longest);
    $fdisplay(report, "");
    $fdisplay(report, "measured: the first delay from 0 to %0d cycles that matches every sample from cycle %0d on",
      longest + SEARCH_BEYOND, longest + SEARCH_BEYOND);
    $fdisplay(report, "span: samples compared after the chain is full");
    foreach (failures[i]) $fdisplay(report, "error: %s", failures[i]);
    if (failures.size() == 0) begin
      $fdisplay(report, "SCAN PASS");
      $display("SCAN PASS");
    end else begin
      $fdisplay(report, "SCAN FAIL %0d of %0d chains, %0d errors", failing_chains, chains.size(), failures.size());
      $display("SCAN FAIL");
    end
    $fclose(report);
    $finish;
  end

endmodule
