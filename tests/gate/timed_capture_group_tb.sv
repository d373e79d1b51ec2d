`timescale 1ns/1ps

// At-speed capture on the final link_group netlist: each pattern is shifted in on clk at 25 ns, then one
// launch and one capture pulse of clk in capture mode, and the result is shifted out under the next pattern
module timed_capture_group_tb;

  import capture_check_pkg::*;

  localparam real PERIOD_NS = 25.0;
  localparam real RISE_NS = 10.0;
  localparam real FALL_NS = 22.5;
  localparam real STROBE_NS = 9.5;
  localparam int RESET_CYCLES = 4;

  // scan_en falls at the start of the capture cycle and the launch edge comes where the shift edge would,
  // 10 ns later. Its buffer tree takes 1.81 ns at slow to the last SCE pin, so every scan flop and clock gate
  // is in capture mode well before the launch edge, setup included. It rises again at the end of the cycle,
  // 10 ns before the next shift edge.
  localparam real LAUNCH_NS = 10.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire          bist_done;
  wire  [3:0]   bist_fail;
  wire          prog_valid;
  wire  [15:0]  prog_epoch;
  wire          size_valid;
  wire  [15:0]  size_epoch;
  wire  [8:0]   size_count;
  wire  [3:0]   size_drop;
  wire  [3:0]   size_ovf;
  wire  [15:0]  drain_epoch;
  wire  [63:0]  seg_data;
  wire          seg_valid;

  link_group dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .group_id    (2'd0),
    .link_data   (128'd0),
    .link_valid  (4'd0),
    .cfg_valid   (1'b0),
    .cfg_addr    (4'd0),
    .cfg_data    (17'd0),
    .prog_valid  (prog_valid),
    .prog_epoch  (prog_epoch),
    .close_valid (1'b0),
    .close_first (1'b0),
    .close_epoch (16'd0),
    .size_valid  (size_valid),
    .size_epoch  (size_epoch),
    .size_count  (size_count),
    .size_drop   (size_drop),
    .size_ovf    (size_ovf),
    .drain_epoch (drain_epoch),
    .seg_data    (seg_data),
    .seg_valid   (seg_valid),
    .seg_credit  (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_mode   (1'b0),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  capture_watch watch ();

  capture_checker check;

  // One shift cycle: scan_in at its start, scan_out and the macros' pins just before the edge
  task automatic shift_cycle(int load_pattern, int unload_pattern, int m);
    scan_in = check.load_bits(load_pattern, m);
    #(STROBE_NS);
    if (unload_pattern >= 0)
      check.unload(unload_pattern, m, scan_out);
    watch.edge_of(0, $sformatf("load cycle %0d of pattern %0d", m, load_pattern));
    #(RISE_NS - STROBE_NS);
    clk = 1'b1;
    #(FALL_NS - RISE_NS);
    clk = 1'b0;
    #(PERIOD_NS - FALL_NS);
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
      watch.check_loaded(p, check);
      capture_cycle(p);
    end

    check.finish();
    $finish;
  end

endmodule
