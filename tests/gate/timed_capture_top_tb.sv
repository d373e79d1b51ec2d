`timescale 1ns/1ps

// At-speed capture on the final tsb_top netlist with its four link_group netlists: each pattern is shifted in
// on the five staggered tester clocks, then one launch and one capture pulse of clk in capture mode, and the
// result is shifted out under the next pattern
module timed_capture_top_tb;

  import capture_check_pkg::*;

  localparam real PERIOD_NS = 25.0;
  localparam real HIGH_NS = 12.5;
  localparam real STROBE_NS = 1.0;
  localparam int RESET_CYCLES = 4;

  // Tester edges within each shift cycle as in the shift bench, with the macros of each clock watched 0.5 ns
  // before its edge (slots 0 to 3 are the groups, 4 the top)
  localparam real G3_RISE_NS = 2.0;
  localparam real G2_RISE_NS = 7.0;
  localparam real G1_RISE_NS = 12.0;
  localparam real G0_RISE_NS = 17.0;
  localparam real TOP_RISE_NS = 22.0;

  // The top and g0 clocks are still high at the end of the last load cycle, so a cycle without edges follows
  // before scan_en falls and the clock multiplexers switch to clk. scan_en falls at the start of the capture
  // cycle and the launch edge comes 10 ns later: its tree takes 4.76 ns at slow to the last SCE pin and
  // 3.57 ns to the multiplexers. It rises at the end of the capture cycle, and the next cycle has no edges,
  // because the first g3 edge would otherwise come 2 ns after the rise, before the tree has switched.
  localparam real LAUNCH_NS = 10.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] link_data = '0;
  logic [15:0]  link_valid = '0;
  logic [15:0]  dl_data = '0;
  logic         dl_valid = 1'b0;
  logic         lane0_credit = 1'b0;
  logic         lane1_credit = 1'b0;
  logic         scan_clk_g0 = 1'b0;
  logic         scan_clk_g1 = 1'b0;
  logic         scan_clk_g2 = 1'b0;
  logic         scan_clk_g3 = 1'b0;
  logic         scan_clk_top = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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
    .scan_clk_g0  (scan_clk_g0),
    .scan_clk_g1  (scan_clk_g1),
    .scan_clk_g2  (scan_clk_g2),
    .scan_clk_g3  (scan_clk_g3),
    .scan_clk_top (scan_clk_top),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  capture_watch watch ();

  capture_checker check;

  // One shift cycle: every tester clock pulses once, scan_out is read and scan_in changes at 1 ns
  task automatic shift_cycle(int load_pattern, int unload_pattern, int m);
    string when;
    when = $sformatf("load cycle %0d of pattern %0d", m, load_pattern);
    fork
      begin #(G3_RISE_NS) scan_clk_g3 = 1'b1; #(HIGH_NS) scan_clk_g3 = 1'b0; end
      begin #(G2_RISE_NS) scan_clk_g2 = 1'b1; #(HIGH_NS) scan_clk_g2 = 1'b0; end
      begin #(G1_RISE_NS) scan_clk_g1 = 1'b1; #(HIGH_NS) scan_clk_g1 = 1'b0; end
      begin #(G0_RISE_NS) scan_clk_g0 = 1'b1; #(HIGH_NS) scan_clk_g0 = 1'b0; end
      begin #(TOP_RISE_NS) scan_clk_top = 1'b1; #(HIGH_NS) scan_clk_top = 1'b0; end
    join_none
    #(STROBE_NS);
    if (unload_pattern >= 0)
      check.unload(unload_pattern, m, scan_out);
    scan_in = check.load_bits(load_pattern, m);
    #(G3_RISE_NS - 0.5 - STROBE_NS);
    watch.edge_of(3, when);
    #(G2_RISE_NS - G3_RISE_NS);
    watch.edge_of(2, when);
    #(G1_RISE_NS - G2_RISE_NS);
    watch.edge_of(1, when);
    #(G0_RISE_NS - G1_RISE_NS);
    watch.edge_of(0, when);
    #(TOP_RISE_NS - G0_RISE_NS);
    watch.edge_of(4, when);
    #(PERIOD_NS - TOP_RISE_NS + 0.5);
  endtask

  // Capture cycle: scan_en low from its start, launch and capture pulses, scan_en high again at its end
  task automatic capture_cycle(int pattern);
    real half;
    realtime launch_time;
    half = check.capture_period_ns / 2.0;
    scan_en = 1'b0;
    #(LAUNCH_NS - 0.5);
    watch.launch(pattern, check);
    #(0.5);
    launch_time = $realtime;
    clk = 1'b1;
    #(half);
    clk = 1'b0;
    #(check.capture_period_ns - half - 0.5);
    watch.before_capture(pattern, check);
    #(0.5);
    clk = 1'b1;
    #(half);
    clk = 1'b0;
    #(PERIOD_NS - LAUNCH_NS - check.capture_period_ns - half);
    watch.after_capture(pattern, check, launch_time);
    scan_en = 1'b1;
  endtask

  initial begin
    check = new();
    check.check_launch_time(LAUNCH_NS);
    if (LAUNCH_NS + 1.5 * check.capture_period_ns >= PERIOD_NS)
      $fatal(1, "BENCH FAIL: the capture pulses do not fit into one %0.1f ns cycle", PERIOD_NS);

    // Reset with every clock stopped, then one idle cycle
    $display("start window: 0 ps to %0d ps", $rtoi(RESET_CYCLES * PERIOD_NS * 1000.0));
    #(RESET_CYCLES * PERIOD_NS);
    rst_n = 1'b1;
    #(PERIOD_NS);

    for (int p = 0; p <= check.kind.size(); p++) begin
      for (int m = 0; m < check.longest; m++)
        shift_cycle(p, p - 1, m);
      if (p == check.kind.size())
        break;
      #(PERIOD_NS);
      watch.check_loaded(p, check);
      capture_cycle(p);
      #(PERIOD_NS);
    end

    check.finish();
    $finish;
  end

endmodule
