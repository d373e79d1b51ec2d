`timescale 1ns/1ps

// Back-to-back hits into the link SRAMs of tsb_top, with port A of every SRAM wrapper checked
module port_a_tb;

  localparam int LINKS = 16;
  localparam int EPOCH_EDGES = 128;
  localparam int LOCK_EPOCH = 300;
  localparam int HIT_EPOCHS = 24;
  localparam int TAIL_EPOCHS = 5;
  localparam int BAD_WRITE_EPOCH = 10;

  real period_ns;
  int  seed;

  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ports
  logic         rst_n;
  logic [511:0] link_data;
  logic [15:0]  link_valid;
  logic [15:0]  dl_data;
  logic         dl_valid;
  wire  [63:0]  lane0_data;
  wire          lane0_valid;
  logic         lane0_credit;
  wire          lane0_ready;
  wire  [63:0]  lane1_data;
  wire          lane1_valid;
  logic         lane1_credit;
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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .bist_mode    (1'b0),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  bind sram_2p_512x32 port_a_check u_port_a_check (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .bist_en      (bist_en)
  );

  // Edge count: at a falling edge, `edges` is the number of the rising edge just past
  int edges;

  initial
    edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  bit [31:0] link_plan[LINKS][int];
  int        marker_base[LINKS];
  int        outstanding[2];
  int        lane_words;
  int        hits_planned;
  bit        running;
  int        errors;

  function automatic void fail(string message);
    errors++;
    $display("PROTOCOL FAIL: %s", message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void place_hit(int k, int at, bit [15:0] local_epoch);
    if (!link_plan[k].exists(at)) begin
      link_plan[k][at] = {2'b01, 10'($urandom), 10'($urandom), local_epoch[2:0], 7'($urandom)};
      hits_planned++;
    end
  endfunction

  // In every epoch: link 0 sends 40 hits of its epoch on consecutive edges, link 1 32 hits of its epoch and the
  // next in turn, link 2 20 hits of the previous epoch and its own in turn, and links 4 to 7 24 hits each of
  // their epoch on the same edges. Every other slot of those links, and the other links, carry a hit now and then.
  function automatic void plan_link(int k);
    bit [15:0] local_epoch;
    int start;
    for (int n = 0; n < 2 + HIT_EPOCHS + TAIL_EPOCHS; n++)
      link_plan[k][marker_base[k] + n * EPOCH_EDGES] = {2'b10, 14'h0, 16'(LOCK_EPOCH - 1 + n)};

    for (int n = 2; n < 2 + HIT_EPOCHS; n++) begin
      local_epoch = 16'(LOCK_EPOCH - 1 + n);
      start = marker_base[k] + n * EPOCH_EDGES;
      case (k)
        0: for (int i = 0; i < 40; i++)
             place_hit(k, start + 10 + i, local_epoch);
        1: for (int i = 0; i < 32; i++)
             place_hit(k, start + 10 + i, local_epoch + 16'(i % 2));
        2: for (int i = 0; i < 20; i++)
             place_hit(k, start + 60 + i, local_epoch - 16'(i % 2));
        4, 5, 6, 7: for (int i = 0; i < 24; i++)
             place_hit(k, start + 20 + i, local_epoch);
        default: ;
      endcase
      for (int at = start + 1; at < start + EPOCH_EDGES; at++)
        if (random_range(1, 100) <= 8)
          place_hit(k, at, local_epoch);
    end
  endfunction

  // Inputs for the next edge are driven at each falling edge, and outputs of the edge just past are read there
  always @(negedge clk) begin
    int at;
    if (running) begin
      at = edges + 1;
      outstanding[0] -= (lane0_valid === 1'b1);
      outstanding[1] -= (lane1_valid === 1'b1);
      lane_words += (lane0_valid === 1'b1) + (lane1_valid === 1'b1);
      lane0_credit = (lane0_ready === 1'b1) && outstanding[0] < 255;
      lane1_credit = (lane1_ready === 1'b1) && outstanding[1] < 255;
      outstanding[0] += lane0_credit;
      outstanding[1] += lane1_credit;
      for (int k = 0; k < LINKS; k++) begin
        link_valid[k] = link_plan[k].exists(at);
        link_data[32 * k +: 32] = link_plan[k].exists(at) ? link_plan[k][at] : $urandom;
      end
    end
  end

`ifdef PROTOCOL_BAD_WRITE
  // A bad input for the checker itself: in the middle of link 0's run of hits, one write is sent to the address
  // of the write before it, which has not been read yet
  initial begin
    logic [8:0] address;
    wait (running && edges >= marker_base[0] + (2 + BAD_WRITE_EPOCH) * EPOCH_EDGES + 20);
    @(negedge clk);
    while (dut.u_group0.g_link[0].u_link.u_writer.write_enable !== 1'b1)
      @(negedge clk);
    address = dut.u_group0.g_link[0].u_link.u_writer.write_addr;
    force dut.u_group0.g_link[0].u_link.u_writer.write_addr = address - 9'd1;
    $display("forced a write of link 0 to address %0d at %0.1f ns", address - 9'd1, $realtime);
    @(negedge clk);
    release dut.u_group0.g_link[0].u_link.u_writer.write_addr;
  end
`endif

  initial begin
    int end_edge;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("port A bench, seed %0d", seed);
    errors = 0;
    running = 0;
    lane_words = 0;
    hits_planned = 0;
    rst_n = 1'b0;
    link_valid = 16'h0000;
    link_data = '0;
    dl_valid = 1'b0;
    dl_data = 16'h0000;
    lane0_credit = 1'b0;
    lane1_credit = 1'b0;
    outstanding[0] = 0;
    outstanding[1] = 0;

    // reset, then wait for ready
    repeat (6)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (16) begin
      @(posedge clk);
      if (lane0_ready === 1'b1)
        break;
    end
    if (lane0_ready !== 1'b1)
      fail("lane ready did not rise after reset");

    @(negedge clk);
    for (int k = 0; k < LINKS; k++) begin
      marker_base[k] = edges + 8 + random_range(0, 6);
      plan_link(k);
    end
    end_edge = edges + 8 + EPOCH_EDGES * (2 + HIT_EPOCHS + TAIL_EPOCHS) + 600;
    running = 1;
    while (edges < end_edge)
      @(posedge clk);
    running = 0;

    // Every hit sent is written, since none is late, out of window or held, and every word written must have
    // been read by the end
    $display("port A hits sent %0d, link SRAM writes %0d, all writes %0d, reads %0d, words unread %0d, lane words %0d",
             hits_planned, port_a_totals::link_writes, port_a_totals::writes, port_a_totals::reads,
             port_a_totals::unread, lane_words);
    if (port_a_totals::link_writes != hits_planned)
      fail($sformatf("%0d hits sent and %0d written into the link SRAMs", hits_planned, port_a_totals::link_writes));
    if (port_a_totals::unread != 0)
      fail($sformatf("%0d words written and never read", port_a_totals::unread));
    if (port_a_totals::violations != 0)
      fail($sformatf("%0d writes broke the port A rule", port_a_totals::violations));
    if (errors == 0)
      $display("PROTOCOL PASS");
    else
      $display("PROTOCOL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
