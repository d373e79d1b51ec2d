`timescale 1ns/1ps

// Activity dump of the workload run on the final netlists, between +dump_from_ns and +dump_to_ns
module workload_dump;
  string dump_file;
  real   from_ns;
  real   to_ns;
  int    seed;

  // SRAM contents from a seeded random start
  // The four-state run would otherwise read unknown words from buckets that the workload has not yet filled,
  // which then ride the scan path to scan_out. The registers start from random values too (-initreg).
`define FILL_MACRO(path) \
  for (int address = 0; address < 512; address++) path.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom; \
  path.i_SRAM_2P_behavioral_bm_bist.dr_a_r = $urandom; \
  path.i_SRAM_2P_behavioral_bm_bist.dr_b_r = $urandom;
`define FILL_GROUP(group) \
  `FILL_MACRO(group.\g_link[0].u_sram.u_macro ) \
  `FILL_MACRO(group.\g_link[1].u_sram.u_macro ) \
  `FILL_MACRO(group.\g_link[2].u_sram.u_macro ) \
  `FILL_MACRO(group.\g_link[3].u_sram.u_macro )

  initial begin
    if (!$value$plusargs("fill_seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    `FILL_GROUP(tsb_tb.dut.u_group0)
    `FILL_GROUP(tsb_tb.dut.u_group1)
    `FILL_GROUP(tsb_tb.dut.u_group2)
    `FILL_GROUP(tsb_tb.dut.u_group3)
    `FILL_MACRO(tsb_tb.dut.\u_lane0_fifo.u_sram_low.u_macro )
    `FILL_MACRO(tsb_tb.dut.\u_lane0_fifo.u_sram_high.u_macro )
    `FILL_MACRO(tsb_tb.dut.\u_lane1_fifo.u_sram_low.u_macro )
    `FILL_MACRO(tsb_tb.dut.\u_lane1_fifo.u_sram_high.u_macro )
  end

  // The dump stops two levels into the top and into each group: the nets and every cell's pins, but not the
  // inside of the SRAM models, whose real variables OpenROAD's VCD reader takes for value changes
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns) ||
        !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("BENCH FAIL: the activity dump needs +dump_file, +dump_from_ns and +dump_to_ns");
      $finish;
    end
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(2, tsb_tb.dut);
    $dumpvars(2, tsb_tb.dut.u_group0);
    $dumpvars(2, tsb_tb.dut.u_group1);
    $dumpvars(2, tsb_tb.dut.u_group2);
    $dumpvars(2, tsb_tb.dut.u_group3);
    #(to_ns - from_ns);
    $dumpflush;
    $display("activity window: %0.1f ns to %0.1f ns", from_ns, to_ns);
  end

endmodule
