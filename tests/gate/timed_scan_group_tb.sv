`timescale 1ns/1ps

// Timed scan shift through the eight chains of the final link_group netlist, after a reset with the clock stopped
module timed_scan_group_tb;

  import scan_check_pkg::*;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 25.0;
  localparam real RISE_NS = 10.0;
  localparam real HIGH_NS = 12.5;
  localparam real STROBE_NS = 9.5;
  localparam int RESET_CYCLES = 4;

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

  timed_checker #(.CHAINS(CHAINS)) chains;

  initial begin
    int cycles;

    chains = new("chain");
    chains.read_lengths();
    cycles = 2 * chains.longest();

    // Reset with the clock stopped; checks in this window settle the netlist from X and are not judged
    $display("start window: 0 ps to %0d ps", $rtoi(RESET_CYCLES * PERIOD_NS * 1000.0));
    #(RESET_CYCLES * PERIOD_NS);
    rst_n = 1'b1;
    #(PERIOD_NS);
    $display("shift from %0d ps, %0d cycles of %0.1f ns", $rtoi($realtime * 1000.0), cycles, PERIOD_NS);

    // Shift cycle m: scan_in changes at its start, scan_out is read just before its rising edge
    for (int m = 0; m < cycles; m++) begin
      scan_in = chains.next_bits(m);
      #(STROBE_NS);
      chains.sample(m, scan_out);
      #(RISE_NS - STROBE_NS);
      clk = 1'b1;
      #(HIGH_NS);
      clk = 1'b0;
      #(PERIOD_NS - HIGH_NS - RISE_NS);
    end

    chains.report(cycles);
    $finish;
  end

endmodule
