`timescale 1ns/1ps

// Memory BIST on the timed final netlists of tsb_top and its four link_group copies
module timed_bist_tb;
  localparam int RESET_EDGES = 8;
  localparam int WINDOW_CYCLES = 4;
  localparam int TIMEOUT_EDGES = 40000;
  localparam int MACROS = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] link_data = '0;
  logic [15:0]  link_valid = '0;
  logic [15:0]  dl_data = '0;
  logic         dl_valid = 1'b0;
  logic         lane0_credit = 1'b0;
  logic         lane1_credit = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  wire  [63:0]  lane0_data;
  wire          lane0_valid;
  wire          lane0_ready;
  wire  [63:0]  lane1_data;
  wire          lane1_valid;
  wire          lane1_ready;
  wire  [7:0]   scan_out;
  wire          bist_done;
  wire  [19:0]  bist_fail;

  tsb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .dl_data      (dl_data),
    .dl_valid     (dl_valid),
    .lane0_data   (lane0_data),
    .lane0_valid  (lane0_valid),
    .lane0_credit (lane0_credit),
    .lane0_ready  (lane0_ready),
    .lane1_data   (lane1_data),
    .lane1_valid  (lane1_valid),
    .lane1_credit (lane1_credit),
    .lane1_ready  (lane1_ready),
    .scan_clk_g0  (1'b0),
    .scan_clk_g1  (1'b0),
    .scan_clk_g2  (1'b0),
    .scan_clk_g3  (1'b0),
    .scan_clk_top (1'b0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Period in whole picoseconds from +period_ns
  function automatic int period_ps();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      return 0;
    return $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  // Clock from time zero, low half first so that no rising edge falls on time zero. The halves are whole
  // picoseconds and add up to the period, so the edges do not drift over the run.
  initial begin
    int low_ps;
    int high_ps;
    if (period_ps() > 0) begin
      low_ps = (period_ps() + 1) / 2;
      high_ps = period_ps() - low_ps;
      forever begin
        #(low_ps * 1ps);
        clk = 1'b1;
        #(high_ps * 1ps);
        clk = 1'b0;
      end
    end
  end

  // Edges so far. The bench samples the outputs at a rising edge, before the netlist responds to it, so a
  // sample sees the result of edge number `edges`.
  int edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  task automatic run_to(int edge_count);
    while (edges < edge_count)
      @(posedge clk);
  endtask

  // Inputs change a fixed time after a rising edge at the clk pin. The port budgets count from the registers'
  // mean clock arrival, 3.06 ns after the pin at slow and 1.31 ns at fast, so 3.8 ns is inside every budget.
  real drive_ns = 3.8;

  task automatic drive_point();
    @(posedge clk);
    #(drive_ns * 1ns);
  endtask

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $error("%s", message);
  endtask

  // Outputs that must be known with no traffic: lane valid, BIST results low, lane ready as given
  task automatic check_idle(string when, logic ready);
    if ({lane0_valid, lane1_valid, bist_done, bist_fail} !== '0 || lane0_ready !== ready || lane1_ready !== ready)
      fail($sformatf("%s: lane valid %b %b, ready %b %b, bist_done %b, bist_fail %05h", when, lane0_valid,
                     lane1_valid, lane0_ready, lane1_ready, bist_done, bist_fail));
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("timed BIST check failed");
    end
    $finish;
  endtask

  initial begin
    logic [19:0] expect_fail;
    int          expect_edges;
    real         reset_after_ns;
    int          start_edge;
    int          done_edge;
    int          mode_edge;
    logic [19:0] unknown_bits;
    int          first_unknown;
    int          last_unknown;

    // Run settings
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = '0;
    if (period_ps() <= 0)
      fail("no +period_ns= given");
    if (!$value$plusargs("expect_edges=%d", expect_edges))
      fail("no +expect_edges= given");
    if ($value$plusargs("drive_ns=%f", drive_ns) && (drive_ns <= 0.0 || drive_ns * 1000.0 >= period_ps()))
      fail($sformatf("+drive_ns=%.3f is not inside the clock period", drive_ns));
    if (!$value$plusargs("reset_after_ns=%f", reset_after_ns))
      reset_after_ns = -1.0;
    if (errors != 0)
      finish_bench();
    $display("inputs change %.3f ns after each rising edge at the clk pin", drive_ns);
    $display("clk period %0d ps, expected bist_done %0d edges after bist_start with bist_fail %05h", period_ps(),
             expect_edges, expect_fail);

    // Checks fire while rst_n clears the X start state, so reports are judged from the end of the first
    // WINDOW_CYCLES cycles of reset on
    $display("start window: 0 ps to %0d ps", WINDOW_CYCLES * period_ps());

    // Reset with the clock running, released between edges
    run_to(RESET_EDGES - 1);
    drive_point();
    rst_n = 1'b1;
    run_to(RESET_EDGES + 4);
    check_idle("4 edges after reset", 1'b1);
    if ($isunknown(scan_out))
      $display("note: scan_out is %b after reset; it is read only in shift", scan_out);

    // BIST mode, then the start pulse 6 edges later
    drive_point();
    bist_mode = 1'b1;
    mode_edge = edges + 1;
    run_to(mode_edge + 5);
    check_idle("6 edges into bist_mode, before bist_start", 1'b0);
    drive_point();
    bist_start = 1'b1;
    start_edge = edges + 1;
    drive_point();
    bist_start = 1'b0;

    // Run to bist_done. An expected fail bit may be unknown before it settles, since a timing check that
    // fires at its read data turns that flop to X; every other bit stays known.
    unknown_bits = '0;
    first_unknown = -1;
    last_unknown = -1;
    while (bist_done !== 1'b1 && edges - start_edge < TIMEOUT_EDGES) begin
      @(posedge clk);
      if ($isunknown(bist_fail)) begin
        for (int bit_index = 0; bit_index < 20; bit_index++)
          unknown_bits[bit_index] |= $isunknown(bist_fail[bit_index]);
        if (first_unknown < 0)
          first_unknown = edges - start_edge;
        last_unknown = edges - start_edge;
      end
      if ($isunknown(bist_done) || $isunknown(bist_fail & ~expect_fail) ||
          {lane0_ready, lane1_ready, lane0_valid, lane1_valid} !== '0) begin
        fail($sformatf("edge %0d of the run: bist_done %b, bist_fail %b, lane ready %b %b, valid %b %b",
                       edges - start_edge, bist_done, bist_fail, lane0_ready, lane1_ready, lane0_valid, lane1_valid));
        break;
      end
    end
    done_edge = edges;
    if (unknown_bits != '0)
      $display("bist_fail unknown on bits %05h from edge %0d to edge %0d of the run", unknown_bits, first_unknown,
               last_unknown);
    if (bist_done !== 1'b1)
      fail($sformatf("bist_done %b after %0d edges", bist_done, edges - start_edge));
    else
      $display("bist_done %0d edges after bist_start, bist_fail %05h, expected %05h", done_edge - start_edge, bist_fail,
               expect_fail);
    if (bist_done === 1'b1 && done_edge - start_edge != expect_edges)
      fail($sformatf("bist_done %0d edges after bist_start, expected %0d", done_edge - start_edge, expect_edges));
    if (bist_fail !== expect_fail)
      fail($sformatf("bist_fail %05h, expected %05h", bist_fail, expect_fail));

    // Both results hold while bist_mode is high, and clear once it falls
    repeat (32) begin
      @(posedge clk);
      if (bist_done !== 1'b1 || bist_fail !== expect_fail) begin
        fail($sformatf("%0d edges after done: bist_done %b, bist_fail %05h", edges - done_edge, bist_done, bist_fail));
        break;
      end
    end
    drive_point();
    bist_mode = 1'b0;
    mode_edge = edges + 1;
    run_to(mode_edge + 5);
    if (bist_done !== 1'b0 || bist_fail !== '0)
      fail($sformatf("6 edges after bist_mode fell: bist_done %b, bist_fail %05h", bist_done, bist_fail));

    // With +reset_after_ns=T a reset follows, asserted T ns after a rising edge at the clk pin. The assertion is
    // asynchronous and reaches logic that is still clocked through the reset synchronizer's clear, which static
    // timing leaves out, so its checks depend on T.
    if (reset_after_ns >= 0.0) begin
      @(posedge clk);
      #(reset_after_ns * 1ns);
      rst_n = 1'b0;
      $display("rst_n asserted %.3f ns after the rising edge at %0d ps", reset_after_ns, $rtoi($realtime * 1000.0));
      mode_edge = edges + 1;
      run_to(mode_edge + RESET_EDGES - 2);
      drive_point();
      rst_n = 1'b1;
      mode_edge = edges + 1;
      run_to(mode_edge + 3);
      check_idle("4 edges after the reset that follows BIST", 1'b1);
    end

    $display("run ended after %0d edges at %0d ps", edges, $rtoi($realtime * 1000.0));
    finish_bench();
  end

endmodule
