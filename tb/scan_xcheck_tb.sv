`timescale 1ns/1ps

// Post-reset X check of a routed netlist in functional mode. The netlist
// starts from X with every clock running and every reset asserted; after
// the resets are released and the level has settled, no output may be X
// or Z in any sample of the check window.
module scan_xcheck_tb;

  localparam real SAMPLE_NS = 1.0;

  logic clk_ref = 1'b0;
  logic clk_noc = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_ref_n = 1'b0;
  wire [19:0] scan_out;

  always #5.0 clk_ref = ~clk_ref;

  always begin
    #0.416 clk_noc = 1'b1;
    #0.417 clk_noc = 1'b0;
  end

  always #1.25 clk_fab = ~clk_fab;

  scan_dut dut (
    .clk_ref    (clk_ref),
    .clk_noc    (clk_noc),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_noc_n  (rst_noc_n),
    .rst_fab_n  (rst_fab_n),
    .rst_ref_n  (rst_ref_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  initial begin
    string report_file;
    int report;
    real core_release_ns;
    real settle_ns;
    real window_ns;
    real first_unknown_ns;
    int samples;
    int unknown_samples;
    int unknown_ports;
    first_unknown_ns = -1.0;
    samples = 0;
    unknown_samples = 0;
    unknown_ports = 0;
    if (!$value$plusargs("report=%s", report_file)) report_file = "xcheck_netlist.rpt";
    if (!$value$plusargs("core_release_ns=%f", core_release_ns)) core_release_ns = 60.0;
    if (!$value$plusargs("settle_ns=%f", settle_ns)) settle_ns = 300.0;
    if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 1000.0;
    report = $fopen(report_file, "w");
    $fdisplay(report, "post-reset X check of %s in functional mode, from X", dut.LEVEL);
    $fdisplay(report, "");
    $fdisplay(report, "resets: ref, noc and fab released at 40 ns, core at %.1f ns", core_release_ns);
    dut.describe_outputs(report);
    $fdisplay(report, "");

    // Every reset is released after more than two edges of its own clock.
    // At the top the core reset follows once the PLL has locked.
    // From X: most outputs are unknown until the resets have acted.
    #1.1;
    $fdisplay(report, "unknown outputs at 1.1 ns: %0d", dut.unknown_outputs(0));
    #38.9;
    @(negedge clk_ref) rst_ref_n = 1'b1;
    @(negedge clk_noc) rst_noc_n = 1'b1;
    @(negedge clk_fab) rst_fab_n = 1'b1;
    #(core_release_ns - $realtime);
    @(negedge clk_ref) rst_core_n = 1'b1;
    $display("XCHECK %s: resets released, core at %.1f ns", dut.LEVEL, $realtime);

    // check window, sampled off every clock edge
    #(settle_ns + 0.1);
    while (samples * SAMPLE_NS < window_ns) begin
      int unknown;
      unknown = dut.unknown_outputs(0);
      if (unknown > 0) begin
        if (first_unknown_ns < 0.0) begin
          first_unknown_ns = $realtime;
          $fdisplay(report, "unknown outputs at %.1f ns:", $realtime);
          void'(dut.unknown_outputs(report));
          $fdisplay(report, "");
        end
        unknown_samples++;
        unknown_ports = unknown > unknown_ports ? unknown : unknown_ports;
      end
      samples++;
      #(SAMPLE_NS);
    end

    $fdisplay(report, "window: %0d samples, one a ns, from %.1f ns", samples, core_release_ns + settle_ns);
    $fdisplay(report, "samples with an unknown output: %0d (at most %0d ports at once)", unknown_samples, unknown_ports);
    if (unknown_samples == 0 && samples > 0) begin
      $fdisplay(report, "XCHECK PASS");
      $display("XCHECK PASS");
    end else begin
      $fdisplay(report, "XCHECK FAIL %0d of %0d samples with unknown outputs, first at %.1f ns",
        unknown_samples, samples, first_unknown_ns);
      $display("XCHECK FAIL");
    end
    $fclose(report);
    $finish;
  end

endmodule
