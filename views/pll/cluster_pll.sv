// Behavioural model of the cluster PLL, for simulation only
`timescale 1ps/1ps

module cluster_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [6:0] fb_div,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_EDGES = 16;
  localparam int LOCK_DELAY_PS = 1200;

  // Declaration values, so that a simulation that fills variables with
  // random values or ones before time 0 still starts unlocked and stopped.
  int         stable_edges = 0;
  int         attempt = 0;
  logic [6:0] divider = '0;
  logic       running = 1'b0;
  longint     last_edge_ps = -1;
  longint     ref_period_ps = 0;
  int         high_ps = 1;
  int         low_ps = 1;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
  end

  // Lock falls at once when the PLL is disabled or the divider moves.
  always @(enable or fb_div) begin
    if (!enable || fb_div != divider) begin
      attempt++;
      lock = 1'b0;
      running = 1'b0;
      stable_edges = 0;
    end
  end

  // Lock after 16 reference edges with a steady divider, 1.2 ns after the
  // last one. The output period is the reference period over the divider,
  // split into two halves that differ by at most 1 ps.
  initial forever begin
    @(posedge ref_clk);
    if (last_edge_ps >= 0) begin
      ref_period_ps = longint'($time) - last_edge_ps;
    end
    last_edge_ps = longint'($time);
    if (!enable || fb_div == 7'd0 || fb_div != divider) begin
      divider = fb_div;
      stable_edges = 0;
    end else if (!lock && stable_edges < LOCK_EDGES) begin
      stable_edges++;
      if (stable_edges == LOCK_EDGES && ref_period_ps > 0) begin
        high_ps = int'((ref_period_ps / longint'(divider) + 1) / 2);
        low_ps = int'(ref_period_ps / longint'(divider) / 2);
        fork
          begin : lock_after_delay
            int waiting_for;
            waiting_for = attempt;
            #(LOCK_DELAY_PS);
            if (waiting_for == attempt) begin
              lock = 1'b1;
              running = 1'b1;
            end
          end
        join_none
      end
    end
  end

  // Enable timing. The view gives enable 150 ps of setup and 80 ps of hold
  // to the rising edge of ref_clk. Without delays a register changes on the
  // edge, or a few picoseconds after it in the netlist runs, so a change
  // within the hold time after a rising edge passes and any other fails.
  // The check starts at the first edge that sees enable known, past
  // power-up X and random start values, and holds in scan mode too.
  localparam int ENABLE_HOLD_PS = 80;

  longint rise_ps = -1;
  bit     enable_checked = 1'b0;
  logic   enable_seen = 1'bx;

  always @(posedge ref_clk) begin
    rise_ps = longint'($time);
    if (enable === 1'b0 || enable === 1'b1) begin
      enable_checked = 1'b1;
    end
  end

  always @(enable) begin
    if (enable_checked && (enable_seen === 1'b0 || enable_seen === 1'b1) && (enable === 1'b0 || enable === 1'b1)) begin
      fork
        check_enable_edge(longint'($time), enable);
      join_none
    end
    enable_seen = enable;
  end

  // judged a picosecond later, once every event of the edge has run
  task automatic check_enable_edge(longint changed_ps, logic value);
    #1;
    if (changed_ps - rise_ps > ENABLE_HOLD_PS) begin
      $error("cluster_pll: enable changed to %b at %0d ps, %0d ps after the last rising edge of ref_clk",
             value, changed_ps, changed_ps - rise_ps);
    end
  endtask

  // The output finishes its current high phase when it stops, then stays low.
  /* verilator lint_off ZERODLY */
  always begin
    wait (running);
    clk_out = 1'b1;
    #(high_ps);
    clk_out = 1'b0;
    #(low_ps);
  end
  /* verilator lint_on ZERODLY */

endmodule
