`timescale 1ns/1ps

// Timed scan shift through the eight channels of the final tsb_top netlist with its four link_group netlists,
// after a reset with every clock stopped
module timed_scan_top_tb;

  import scan_check_pkg::*;

  localparam int CHANNELS = 8;
  localparam real PERIOD_NS = 25.0;
  localparam real HIGH_NS = 12.5;
  localparam int RESET_CYCLES = 4;

  // Tester edges within each shift cycle: the SDC's stagger moved 2 ns later, so that no edge comes at the start
  // of a cycle and the bench can read scan_out and change scan_in at 1 ns
  localparam real G3_RISE_NS = 2.0;
  localparam real G2_RISE_NS = 7.0;
  localparam real G1_RISE_NS = 12.0;
  localparam real G0_RISE_NS = 17.0;
  localparam real TOP_RISE_NS = 22.0;
  localparam real STROBE_NS = 1.0;

  // The reset leaves 0 in the reset flops and X in those without one, so nothing before the fill is compared.
  // From the fill on every bit must be its input's, exactly one chain length later, which a short or crossed
  // chain cannot give.
  class timed_checker #(int CHAINS = 8) extends scan_checker #(CHAINS);

    int before_fill [CHAINS][3];

    function new(string name);
      super.new(name);
    endfunction

    function void sample(int m, logic [CHAINS-1:0] scan_out);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c].push_back(scan_out[c]);
        if (m < length[c])
          before_fill[c][scan_out[c] === 1'b0 ? 0 : scan_out[c] === 1'b1 ? 1 : 2]++;
        else if (scan_out[c] !== sent[c][m - length[c]])
          fail($sformatf("%s %0d: %b after %0d shifts, %b expected from shift %0d", name, c, scan_out[c], m,
                         sent[c][m - length[c]], m - length[c]));
      end
    endfunction

    // Whether scan_out of chain c carries the input of chain source delayed by delay shifts, from then on;
    // with skip_x an X stands for any bit
    function bit fits(int c, int source, int delay, bit skip_x = 0);
      if (delay >= seen[c].size())
        return 0;
      for (int m = delay; m < seen[c].size(); m++)
        if (seen[c][m] !== sent[source][m - delay] && !(skip_x && seen[c][m] === 1'bx))
          return 0;
      return 1;
    endfunction

    function int unknown_after_fill(int c, output int first);
      first = -1;
      unknown_after_fill = 0;
      for (int m = length[c]; m < seen[c].size(); m++)
        if (seen[c][m] !== 1'b0 && seen[c][m] !== 1'b1) begin
          if (first < 0)
            first = m;
          unknown_after_fill++;
        end
    endfunction

    // Where a chain fails, what its output does fit: its own input with X bits, another input or length, or nothing
    function void diagnose(int c);
      int first;
      int unknown = unknown_after_fill(c, first);

      if (unknown > 0 && fits(c, c, length[c], 1)) begin
        $display("%s %0d: %0d of %0d bits X after the fill, the first after %0d shifts; the known bits are scan_in[%0d] after %0d",
                 name, c, unknown, seen[c].size() - length[c], first, c, length[c]);
        return;
      end
      // At least 64 bits compared, so that a fit near the end of the run is not chance
      for (int source = 0; source < CHAINS; source++)
        for (int delay = 1; delay <= seen[c].size() - 64; delay++)
          if (fits(c, source, delay)) begin
            $display("%s %0d: scan_out carries scan_in[%0d] after %0d shifts, %0d from the expected %s",
                     name, c, source, delay, delay - length[c], $sformatf("scan_in[%0d] after %0d", c, length[c]));
            return;
          end
      $display("%s %0d: scan_out matches no scan input at any length, so the chain is broken", name, c);
    endfunction

    function void report(int cycles);
      for (int c = 0; c < CHAINS; c++) begin
        $display("%s %0d: before the fill %0d zeros, %0d ones, %0d X", name, c, before_fill[c][0], before_fill[c][1],
                 before_fill[c][2]);
        if (fits(c, c, length[c]))
          $display("%s %0d: %0d flops, %0d bits through, pass", name, c, length[c], cycles - length[c]);
        else
          diagnose(c);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
        $error("%s check failed", name);
      end
    endfunction

  endclass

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

  // Shift clocks, stopped until the shift begins
  event shift_start;
  realtime shift_from = -1.0;

  task automatic run_clock(ref logic scan_clk, input real rise_ns);
    @(shift_start);
    #(rise_ns);
    forever begin
      scan_clk = 1'b1;
      #(HIGH_NS);
      scan_clk = 1'b0;
      #(PERIOD_NS - HIGH_NS);
    end
  endtask

  initial run_clock(scan_clk_g3, G3_RISE_NS);
  initial run_clock(scan_clk_g2, G2_RISE_NS);
  initial run_clock(scan_clk_g1, G1_RISE_NS);
  initial run_clock(scan_clk_g0, G0_RISE_NS);
  initial run_clock(scan_clk_top, TOP_RISE_NS);

  timed_checker #(.CHAINS(CHANNELS)) channels;

  initial begin
    int cycles;

    channels = new("channel");
    channels.read_lengths();
    cycles = 2 * channels.longest();

    // Reset with every clock stopped; checks in this window settle the netlist from X and are not judged
    $display("start window: 0 ps to %0d ps", $rtoi(RESET_CYCLES * PERIOD_NS * 1000.0));
    #(RESET_CYCLES * PERIOD_NS);
    rst_n = 1'b1;
    #(PERIOD_NS);
    $display("shift from %0d ps, %0d cycles of %0.1f ns", $rtoi($realtime * 1000.0), cycles, PERIOD_NS);
    shift_from = $realtime;
    -> shift_start;

    for (int m = 0; m < cycles; m++) begin
      #(STROBE_NS);
      channels.sample(m, scan_out);
      scan_in = channels.next_bits(m);
      #(PERIOD_NS - STROBE_NS);
    end

    channels.report(cycles);
    $finish;
  end

endmodule
