`timescale 1ns/1ps

// Functional run of tsb_top at 140 MHz: on the RTL it writes the lane outputs of every cycle to a trace
// (+trace_out=FILE), on the timed final netlists it compares its own outputs with that trace (+trace_in=FILE)
module timed_func_top_tb;

  localparam int LINKS = 16;
  localparam int GROUPS = 4;

  // clk starts low and first rises 3.572 ns in, so no edge falls on the initial X
  localparam real LOW_NS = 3.572;
  localparam real HIGH_NS = 3.571;
  localparam int PERIOD_PS = 7143;

  // Port budgets count from the mean clock arrival at the registers, which lies 3.06 ns after the clk pin at
  // slow and 1.31 ns at fast with the SDF's delays. Inputs, rst_n included, therefore change 3.8 ns after each
  // rising edge at the pin, 0.74 ns (slow) and 2.49 ns (fast) after the budgets' reference edge: inside 0 to
  // 3.3 ns on the links, 0 to 4.2 ns on the downlink and 0 to 3.75 ns on the credits at both corners. Changed
  // 1 ns after the pin's edge, they would reach the registers before the same edge does at slow.
  localparam real DRIVE_NS = 3.8;
  // Outputs must settle 3.39 ns after the reference edge, 6.45 ns after the pin's edge at slow
  localparam real SAMPLE_NS = 7.043;

  localparam int RESET_EDGES = 8;
  localparam int WINDOW_CYCLES = 4;

  // Plan, in rising edges of clk. Lane ready rises on edge 11.
  localparam int CONFIG_EDGE = 16;
  localparam int MARKER_EDGE = 160;
  localparam int EPOCH_EDGES = 128;
  localparam bit [15:0] FIRST_EPOCH = 16'hFFFB;
  localparam int MARKERS = 12;
  localparam int HIT_EPOCHS = 6;
  localparam int FULL_CREDIT_EDGE = 1600;
  localparam int END_EDGE = 1900;

  // Credits: half the cycles, at most 16 outstanding, none in each lane's stall window, which holds one
  // microslice with hits back long enough to fill its lane's SRAMs
  localparam int CREDIT_PERCENT = 50;
  localparam int CREDIT_CAP = 16;
  localparam int MAX_LANE_CREDITS = 255;
  localparam int STALL_FROM[2] = '{940, 1070};
  localparam int STALL_TO[2] = '{1120, 1250};

  logic         clk;
  logic         rst_n;
  logic [511:0] link_data;
  logic [15:0]  link_valid;
  logic [15:0]  dl_data;
  logic         dl_valid;
  logic         lane0_credit;
  logic         lane1_credit;
  wire  [63:0]  lane0_data;
  wire          lane0_valid;
  wire          lane0_ready;
  wire  [63:0]  lane1_data;
  wire          lane1_valid;
  wire          lane1_ready;
  wire  [7:0]   scan_out;
  wire          bist_done;
  wire  [19:0]  bist_fail;

  // Shift clocks low and test inputs inactive throughout, as outside test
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

  initial begin
    clk = 1'b0;
    forever begin
      #(LOW_NS) clk = 1'b1;
      #(HIGH_NS) clk = 1'b0;
    end
  end

  int edges = 0;

  always @(posedge clk)
    edges++;

  //------------------------------------------------------------------------------------------------------------
  // Stimulus plan
  //------------------------------------------------------------------------------------------------------------

  int unsigned seed;
  int unsigned random_state;

  // The bench draws its own numbers, so both runs see the same stimulus whatever the simulator's generator does
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  bit [31:0] link_plan[LINKS][int];
  bit [15:0] downlink_plan[int];
  bit [15:0] offset[LINKS];
  int        marker_at[LINKS][MARKERS];
  int        hits_planned[LINKS];

  function automatic int plan_packet(int at, bit [7:0] address, bit [31:0] data, int gap);
    downlink_plan[at] = {4'hC, 4'h0, address};
    downlink_plan[at + 1 + gap] = data[31:16];
    downlink_plan[at + 2 + 2 * gap] = data[15:0];
    return at + 2 + 2 * gap;
  endfunction

  function automatic void plan_config();
    int at;
    bit fresh;
    for (int k = 0; k < LINKS; k++)
      do begin
        offset[k] = 16'(draw());
        fresh = offset[k][2:0] != 3'd0;
        for (int j = 0; j < k; j++)
          if (offset[j] == offset[k])
            fresh = 0;
      end while (!fresh);

    // A word that is no first word, a write outside the map and a write to link 3 that the later one replaces
    at = CONFIG_EDGE;
    downlink_plan[at] = 16'h1234;
    at = plan_packet(at + 1, 8'h40, 32'h0001_5555, 1) + 1;
    at = plan_packet(at, 8'h03, {15'h0, 1'b1, ~offset[3]}, 0) + 2;
    for (int k = 0; k < LINKS; k++)
      at = plan_packet(at, 8'(k), {15'h0, 1'b1, offset[k]}, k % 3) + 1 + k % 2;
    if (at + 8 > MARKER_EDGE)
      $fatal(1, "BENCH FAIL: the configuration plan runs to edge %0d, into the markers", at);
  endfunction

  // A free edge of link k in [from, to]
  function automatic int free_edge(int k, int from, int to);
    int at;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      at = draw_range(from, to);
      if (!link_plan[k].exists(at))
        return at;
    end
    $fatal(1, "BENCH FAIL: no free edge for link %0d between %0d and %0d", k, from, to);
  endfunction

  // Markers one epoch apart with a small lag per link; the second locks the link. Hits of the epochs after
  // lock arrive from shortly before their marker to shortly after the next, all inside the hit window, and
  // each link sends one invalid word.
  function automatic void plan_links();
    int lag;
    int count;
    bit [15:0] local_epoch;
    for (int k = 0; k < LINKS; k++) begin
      lag = draw_range(0, 6);
      for (int n = 0; n < MARKERS; n++) begin
        marker_at[k][n] = MARKER_EDGE + lag + n * EPOCH_EDGES;
        local_epoch = FIRST_EPOCH + 16'(n) - offset[k];
        link_plan[k][marker_at[k][n]] = {2'b10, 14'h0, local_epoch};
      end
      hits_planned[k] = 0;
      for (int n = 2; n < 2 + HIT_EPOCHS; n++) begin
        local_epoch = FIRST_EPOCH + 16'(n) - offset[k];
        count = draw_range(3, 12);
        for (int i = 0; i < count; i++)
          link_plan[k][free_edge(k, marker_at[k][n] - 8, marker_at[k][n] + EPOCH_EDGES + 24)] =
              {2'b01, 20'(draw()), local_epoch[2:0], 7'(draw())};
        hits_planned[k] += count;
      end
      link_plan[k][free_edge(k, marker_at[k][3], marker_at[k][4] - 1)] = {draw_range(0, 1) ? 2'b11 : 2'b00,
                                                                         30'(draw())};
    end
  endfunction

  //------------------------------------------------------------------------------------------------------------
  // Inputs, changed DRIVE_NS after each rising edge for the next one
  //------------------------------------------------------------------------------------------------------------

  bit          reference_ready;
  int          outstanding[2];
  int          credits_given[2];
  bit [31:0]   stimulus_sum;

  function automatic bit [31:0] fold(bit [31:0] sum, bit [31:0] word);
    return (sum ^ word) * 32'h0100_0193;
  endfunction

  initial begin
    rst_n = 1'b0;
    link_valid = '0;
    link_data = '0;
    dl_valid = 1'b0;
    dl_data = '0;
    lane0_credit = 1'b0;
    lane1_credit = 1'b0;
  end

  // Credits are counted against the reference's lane outputs, so both runs grant the same ones
  always @(posedge clk) begin
    int at;
    bit credit[2];
    #(DRIVE_NS);
    at = edges + 1;
    rst_n = at > RESET_EDGES;
    for (int k = 0; k < LINKS; k++)
      if (link_plan[k].exists(at)) begin
        link_valid[k] = 1'b1;
        link_data[32 * k +: 32] = link_plan[k][at];
      end else begin
        link_valid[k] = 1'b0;
        link_data[32 * k +: 32] = draw();
      end
    if (downlink_plan.exists(at)) begin
      dl_valid = 1'b1;
      dl_data = downlink_plan[at];
    end else begin
      dl_valid = 1'b0;
      dl_data = 16'(draw());
    end
    for (int lane = 0; lane < 2; lane++) begin
      credit[lane] = draw_range(1, 100) <= CREDIT_PERCENT;
      if (at >= FULL_CREDIT_EDGE)
        credit[lane] = outstanding[lane] < MAX_LANE_CREDITS;
      else
        credit[lane] = credit[lane] && outstanding[lane] < CREDIT_CAP && !(at >= STALL_FROM[lane] && at < STALL_TO[lane]);
      credit[lane] = credit[lane] && reference_ready;
      outstanding[lane] += credit[lane];
      credits_given[lane] += credit[lane];
    end
    lane0_credit = credit[0];
    lane1_credit = credit[1];

    stimulus_sum = fold(32'h811C_9DC5, {rst_n, dl_valid, lane0_credit, lane1_credit, dl_data, 12'h0});
    stimulus_sum = fold(stimulus_sum, {16'h0, link_valid});
    for (int k = 0; k < LINKS; k++)
      stimulus_sum = fold(stimulus_sum, link_data[32 * k +: 32]);
  end

  //------------------------------------------------------------------------------------------------------------
  // Outputs, read SAMPLE_NS after each rising edge
  //------------------------------------------------------------------------------------------------------------

  int    errors = 0;
  bit    writing;
  int    trace_file;
  string trace_name;
  int    cycles_compared = 0;
  int    valid_cycles[2] = '{0, 0};
  int    ready_cycles = 0;
  int    data_compared[2] = '{0, 0};
  int    data_unknown[2] = '{0, 0};
  int    mismatches = 0;
  int    first_mismatch = -1;
  int    sampled_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", message);
  endfunction

  function automatic string level(logic value);
    return value === 1'b1 ? "1" : value === 1'b0 ? "0" : value === 1'bx ? "x" : "z";
  endfunction

  function automatic string word(logic [63:0] value);
    return $isunknown(value) ? "-" : $sformatf("%016h", value);
  endfunction

  function automatic void mismatch(int cycle, string name, string seen, string expected);
    mismatches++;
    if (first_mismatch < 0)
      first_mismatch = cycle;
    if (mismatches <= 10)
      $display("MISMATCH at cycle %0d (%0d ps): %s %s, expected %s", cycle,
               longint'($realtime * 1000.0 + 0.5), name, seen, expected);
  endfunction

  // Compare one cycle with its trace line; returns the reference's flags
  function automatic string compare_line(int cycle, string flags, string data[2]);
    string line;
    string names[4] = '{"lane0_valid", "lane0_ready", "lane1_valid", "lane1_ready"};
    int    items;
    int    trace_cycle;
    bit [31:0] trace_sum;
    string trace_flags;
    string trace_data[2];

    if ($fgets(line, trace_file) == 0) begin
      fail($sformatf("trace %s ends before cycle %0d", trace_name, cycle));
      return flags;
    end
    items = $sscanf(line, "%d %h %s %s %s", trace_cycle, trace_sum, trace_flags, trace_data[0], trace_data[1]);
    if (items != 5 || trace_cycle != cycle || trace_flags.len() != 4) begin
      fail($sformatf("trace line for cycle %0d does not parse: %s", cycle, line));
      return flags;
    end
    if (trace_sum != stimulus_sum)
      fail($sformatf("stimulus of cycle %0d differs from the trace's (%08h, trace %08h)", cycle, stimulus_sum,
                     trace_sum));

    cycles_compared++;
    for (int i = 0; i < 4; i++)
      if (flags[i] != trace_flags[i])
        mismatch(cycle, names[i], flags.substr(i, i), trace_flags.substr(i, i));
    for (int lane = 0; lane < 2; lane++) begin
      if (trace_data[lane] == "-") begin
        data_unknown[lane]++;
        continue;
      end
      data_compared[lane]++;
      if (data[lane] != trace_data[lane])
        mismatch(cycle, $sformatf("lane%0d_data", lane), data[lane], trace_data[lane]);
    end
    return trace_flags;
  endfunction

  always @(posedge clk) begin
    int cycle;
    string flags;
    string data[2];
    string reference;
    #(SAMPLE_NS);
    cycle = edges;
    flags = {level(lane0_valid), level(lane0_ready), level(lane1_valid), level(lane1_ready)};
    data[0] = word(lane0_data);
    data[1] = word(lane1_data);

    if (writing) begin
      $fdisplay(trace_file, "%0d %08h %s %s %s", cycle, stimulus_sum, flags, data[0], data[1]);
      cycles_compared++;
      reference = flags;
      for (int lane = 0; lane < 2; lane++)
        if (data[lane] == "-")
          data_unknown[lane]++;
        else
          data_compared[lane]++;
    end else begin
      reference = compare_line(cycle, flags, data);
    end

    // Reference bookkeeping for the credits
    for (int lane = 0; lane < 2; lane++)
      if (reference[2 * lane] == "1") begin
        valid_cycles[lane]++;
        outstanding[lane]--;
      end
    reference_ready = reference[1] == "1";
    ready_cycles += reference_ready;

    if (lane0_valid === 1'b1)
      collect(0, lane0_data, cycle);
    if (lane1_valid === 1'b1)
      collect(1, lane1_data, cycle);
    sampled_cycle = cycle;
  end

  //------------------------------------------------------------------------------------------------------------
  // Microslices seen on the lanes, so that the comparison is known to cover real traffic
  //------------------------------------------------------------------------------------------------------------

  bit [63:0] slice[2][$];
  int        slices[2] = '{0, 0};
  int        slices_with_hits[2] = '{0, 0};
  int        hits_found[LINKS];
  int        hit_epochs_seen = 0;

  function automatic bit [31:0] crc_word(bit [31:0] crc, bit [63:0] data);
    for (int i = 63; i >= 0; i--)
      crc = (crc[31] ^ data[i]) ? ((crc << 1) ^ 32'h04C1_1DB7) : (crc << 1);
    return crc;
  endfunction

  function automatic void collect(int lane, logic [63:0] value, int cycle);
    if ($isunknown(value)) begin
      fail($sformatf("lane %0d sends %h at cycle %0d", lane, value, cycle));
      return;
    end
    if (slice[lane].size() == 0 && value[63:60] != 4'hA) begin
      fail($sformatf("lane %0d sends %h at cycle %0d outside a microslice", lane, value, cycle));
      return;
    end
    slice[lane].push_back(value);
    if (slice[lane].size() == int'(slice[lane][0][59:48])) begin
      check_slice(lane, cycle);
      slice[lane].delete();
    end
  endfunction

  function automatic void check_slice(int lane, int cycle);
    bit [63:0] words[$] = slice[lane];
    bit [15:0] epoch = words[0][47:32];
    bit [31:0] crc = 32'hFFFF_FFFF;
    bit [63:0] segment;
    bit [31:0] hit;
    int index = 1;
    int count;
    int total = 0;

    for (int i = 0; i < words.size() - 1; i++)
      crc = crc_word(crc, words[i]);
    if (epoch[0] != 1'(lane))
      fail($sformatf("epoch %h leaves on lane %0d", epoch, lane));
    for (int g = 0; g < GROUPS; g++) begin
      segment = words[index];
      count = segment[56:48];
      if (segment[63:60] != 4'h5 || segment[59:58] != 2'(g) || segment[47:32] != epoch) begin
        fail($sformatf("lane %0d, epoch %h: segment header %h for group %0d", lane, epoch, segment, g));
        return;
      end
      for (int j = 0; j < count; j++) begin
        hit = (j % 2 == 0) ? words[index + 1 + j / 2][63:32] : words[index + 1 + j / 2][31:0];
        hits_found[4 * g + hit[31:30]]++;
      end
      total += count;
      index += 1 + (count + 1) / 2;
    end
    if (index != words.size() - 1 || words[index][63:60] != 4'hE || words[index][47:32] != epoch ||
        words[index][31:0] != crc)
      fail($sformatf("lane %0d, epoch %h: trailer %h at word %0d of %0d, CRC %08h", lane, epoch, words[index], index,
                     words.size(), crc));
    slices[lane]++;
    if (total > 0) begin
      slices_with_hits[lane]++;
      hit_epochs_seen++;
    end
    $display("microslice epoch %h on lane %0d: %0d words, %0d hits, last word at cycle %0d", epoch, lane,
             words.size(), total, cycle);
  endfunction

  //------------------------------------------------------------------------------------------------------------
  // Run
  //------------------------------------------------------------------------------------------------------------

  initial begin
    string line;
    int trace_seed;
    int trace_end;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    if ($value$plusargs("trace_out=%s", trace_name)) begin
      writing = 1;
      trace_file = $fopen(trace_name, "w");
    end else if ($value$plusargs("trace_in=%s", trace_name)) begin
      writing = 0;
      trace_file = $fopen(trace_name, "r");
    end else begin
      $display("BENCH FAIL: neither +trace_out= nor +trace_in= given");
      $error("no trace named");
      $finish;
    end
    if (trace_file == 0) begin
      $display("BENCH FAIL: cannot open trace %s", trace_name);
      $error("no trace");
      $finish;
    end

    if (writing) begin
      $fdisplay(trace_file, "timed_func trace seed %0d end %0d", seed, END_EDGE);
    end else begin
      void'($fgets(line, trace_file));
      if ($sscanf(line, "timed_func trace seed %d end %d", trace_seed, trace_end) != 2 || trace_seed != int'(seed) ||
          trace_end != END_EDGE) begin
        $display("BENCH FAIL: trace %s is not one of seed %0d to edge %0d: %s", trace_name, seed, END_EDGE, line);
        $error("wrong trace");
        $finish;
      end
    end
    $display("functional run, seed %0d, %s trace %s, clk %0d ps, inputs %.3f ns and outputs read %.3f ns after each rising edge",
             seed, writing ? "writing" : "comparing with", trace_name, PERIOD_PS, DRIVE_NS, SAMPLE_NS);

    // clk runs from the start and rst_n is low for the first RESET_EDGES rising edges
    $display("start window: 0 ps to %0d ps", WINDOW_CYCLES * PERIOD_PS);
    plan_config();
    plan_links();
    for (int k = 0; k < LINKS; k++)
      hits_found[k] = 0;

    wait (sampled_cycle == END_EDGE);

    if (writing) begin
      $fdisplay(trace_file, "end %0d", END_EDGE);
    end else if ($fgets(line, trace_file) == 0 || $sscanf(line, "end %d", trace_end) != 1 || trace_end != END_EDGE) begin
      fail($sformatf("trace %s does not end at cycle %0d: %s", trace_name, END_EDGE, line));
    end
    $fclose(trace_file);

    // The traffic itself: every planned hit in a microslice, on both lanes
    for (int lane = 0; lane < 2; lane++) begin
      if (slice[lane].size() != 0)
        fail($sformatf("lane %0d is still inside a microslice at the end", lane));
      if (slices_with_hits[lane] < 2)
        fail($sformatf("lane %0d sent %0d microslices with hits", lane, slices_with_hits[lane]));
    end
    if (hit_epochs_seen != HIT_EPOCHS)
      fail($sformatf("%0d microslices with hits, %0d planned", hit_epochs_seen, HIT_EPOCHS));
    for (int k = 0; k < LINKS; k++)
      if (hits_found[k] != hits_planned[k] || hits_found[k] == 0)
        fail($sformatf("link %0d: %0d hits in microslices, %0d sent", k, hits_found[k], hits_planned[k]));

    for (int k = 0; k < LINKS; k++)
      $display("link %2d: %3d hits sent, %3d in microslices", k, hits_planned[k], hits_found[k]);
    $display("lane 0: %0d microslices (%0d with hits), %0d credits; lane 1: %0d microslices (%0d with hits), %0d credits",
             slices[0], slices_with_hits[0], credits_given[0], slices[1], slices_with_hits[1], credits_given[1]);
    $display("%s %0d cycles (1 to %0d): valid high in %0d (lane 0) and %0d (lane 1), ready high in %0d",
             writing ? "traced" : "compared", cycles_compared, END_EDGE, valid_cycles[0], valid_cycles[1], ready_cycles);
    $display("lane words %s: %0d (lane 0) and %0d (lane 1) cycles with known data, %0d and %0d before the first word",
             writing ? "traced" : "compared", data_compared[0], data_compared[1], data_unknown[0], data_unknown[1]);
    if (!writing)
      $display("outputs that differ from the trace: %0d%s", mismatches,
               first_mismatch < 0 ? "" : $sformatf(", the first at cycle %0d", first_mismatch));

    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      if (mismatches != 0)
        $display("BENCH FAIL: %0d outputs differ from the RTL trace, the first at cycle %0d", mismatches, first_mismatch);
      else
        $display("BENCH FAIL: %0d errors", errors);
      $error("functional comparison failed");
    end
    $finish;
  end

endmodule
