`timescale 1ns/1ps

// Patterns, unload record and comparison for the at-speed capture benches
package capture_check_pkg;

  localparam int CHAINS = 8;
  localparam int STRIDE = 1 << 13;

  // Why a bit is left out of the comparison
  localparam int SAME_ADDRESS = 1;
  localparam int SELECT = 2;

  // Contents of every macro before the test, a known word at every address, different in every macro
  function automatic logic [31:0] preload_word(int m, int address);
    logic [31:0] x;
    x = (address + 1) * 32'h9e3779b1 ^ (m + 1) * 32'h85ebca77;
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    return x;
  endfunction

  class capture_checker;

    int length [CHAINS];
    int longest;
    int flops;
    real capture_period_ns;
    real scan_en_ns;
    string kind [$];
    int unsigned seed [$];
    string flop_name [int];
    int flop_parity [int];
    int out_parity [int];
    logic unloaded [int];
    int left_out [int];
    bit timed_bit [int];
    int timed_reads [int];
    string reference_in;
    string reference_out;
    int errors;

    function new();
      string patterns;
      string map_file;

      for (int c = 0; c < CHAINS; c++)
        if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 || length[c] >= STRIDE)
          $fatal(1, "BENCH FAIL: no +length%0d=N", c);
      if (!$value$plusargs("flops=%d", flops))
        $fatal(1, "BENCH FAIL: no +flops=N, the scan flop count of the netlists");
      longest = 0;
      foreach (length[c])
        if (length[c] > longest)
          longest = length[c];

      if (!$value$plusargs("capture_period_ns=%f", capture_period_ns) || capture_period_ns <= 0.0)
        $fatal(1, "BENCH FAIL: no +capture_period_ns=T");

      if (!$value$plusargs("scan_en_ns=%f", scan_en_ns) || scan_en_ns <= 0.0)
        $fatal(1, "BENCH FAIL: no +scan_en_ns=T, the longest delay of the scan_en tree in the SDF");

      if (!$value$plusargs("patterns=%s", patterns))
        $fatal(1, "BENCH FAIL: no +patterns=LIST (zeros, ones, random:SEED, comma-separated)");
      read_patterns(patterns);

      if (!$value$plusargs("flop_map=%s", map_file))
        $fatal(1, "BENCH FAIL: no +flop_map=FILE");
      read_map(map_file);

      // The zero-delay run writes the reference and a timed run compares with it
      void'($value$plusargs("reference_out=%s", reference_out));
      void'($value$plusargs("reference_in=%s", reference_in));
      if ((reference_out == "") == (reference_in == ""))
        $fatal(1, "BENCH FAIL: give exactly one of +reference_out=FILE and +reference_in=FILE");
`ifdef FUNCTIONAL
      if (reference_in != "")
        $fatal(1, "BENCH FAIL: a zero-delay build cannot be the timed run");
`else
      if (reference_out != "")
        $fatal(1, "BENCH FAIL: the reference must come from the zero-delay build");
`endif
    endfunction

    // scan_en must reach every SCE pin, and meet its setup there (0.53 ns at most at slow), before the launch
    // edge; 1 ns is allowed for the setup
    function void check_launch_time(real launch_ns);
      $display("scan_en falls %0.1f ns before the launch edge; its tree takes %0.3f ns in the SDF", launch_ns, scan_en_ns);
      if (scan_en_ns + 1.0 > launch_ns)
        $fatal(1, "BENCH FAIL: the scan_en tree (%0.3f ns) leaves too little of the %0.1f ns before the launch edge",
               scan_en_ns, launch_ns);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $error("%s", message);
    endfunction

    function void read_patterns(string list);
      string word;
      list = {list, ","};
      word = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] != ",") begin
          word = {word, list.substr(i, i)};
          continue;
        end
        if (word == "zeros" || word == "ones") begin
          kind.push_back(word);
          seed.push_back(0);
        end else if (word.len() > 7 && word.substr(0, 6) == "random:") begin
          kind.push_back("random");
          seed.push_back(word.substr(7, word.len() - 1).atoi());
        end else begin
          $fatal(1, "BENCH FAIL: unknown pattern '%s'", word);
        end
        word = "";
      end
    endfunction

    // One line a flop: chain, position from scan_in, inversions from scan_in to the flop and from the flop to
    // scan_out (0 or 1), name
    function void read_map(string file);
      int fd;
      int count;
      string line;
      fd = $fopen(file, "r");
      if (fd == 0)
        $fatal(1, "BENCH FAIL: cannot read %s", file);
      count = 0;
      while ($fgets(line, fd)) begin
        int c;
        int position;
        int parity;
        int to_out;
        string name;
        if ($sscanf(line, "%d %d %d %d %s", c, position, parity, to_out, name) != 5 || c < 0 || c >= CHAINS ||
            position < 0 || position >= length[c] || flop_name.exists(key(0, c, position)))
          $fatal(1, "BENCH FAIL: %s: cannot use line '%s'", file, line);
        flop_name[key(0, c, position)] = name;
        flop_parity[key(0, c, position)] = parity;
        out_parity[key(0, c, position)] = to_out;
        count++;
      end
      $fclose(fd);
      if (count != flops)
        $fatal(1, "BENCH FAIL: %s places %0d flops, the netlists hold %0d", file, count, flops);
    endfunction

    function int key(int pattern, int c, int position);
      return (pattern * CHAINS + c) * STRIDE + position;
    endfunction

    function string describe(int pattern);
      return kind[pattern] == "random" ? $sformatf("random fill, seed %0d", seed[pattern]) : $sformatf("all %s", kind[pattern]);
    endfunction

    function bit pattern_bit(int pattern, int c, int position);
      int unsigned x;
      if (kind[pattern] == "zeros")
        return 1'b0;
      if (kind[pattern] == "ones")
        return 1'b1;
      x = seed[pattern] * 32'h9e3779b1 ^ (c + 1) * 32'h85ebca77 ^ (position + 1) * 32'hc2b2ae3d;
      x ^= x >> 15;
      x *= 32'h2c1b3c6d;
      x ^= x >> 12;
      x *= 32'h297a2d39;
      x ^= x >> 15;
      return x[0];
    endfunction

    // What a flop holds once the pattern is in
    function bit loaded(int pattern, int c, int position);
      return pattern_bit(pattern, c, position) ^ flop_parity[key(0, c, position)][0];
    endfunction

    // scan_in for load cycle m; the bit of cycle m ends at position longest-1-m, and past the last pattern
    // zeros follow the unload
    function logic [CHAINS-1:0] load_bits(int pattern, int m);
      logic [CHAINS-1:0] bits;
      int position;
      position = longest - 1 - m;
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = 1'b0;
        if (pattern < kind.size() && position < length[c])
          bits[c] = pattern_bit(pattern, c, position);
      end
      return bits;
    endfunction

    // scan_out before the shift edge of unload cycle m shows position length-1-m
    function void unload(int pattern, int m, logic [CHAINS-1:0] scan_out);
      for (int c = 0; c < CHAINS; c++)
        if (m < length[c])
          unloaded[key(pattern, c, length[c] - 1 - m)] = scan_out[c];
    endfunction

    // Known unloaded bits, and how many of them differ from what the flop held before the capture pulses
    function void activity(int pattern, output int known, output int changed);
      known = 0;
      changed = 0;
      for (int c = 0; c < CHAINS; c++)
        for (int position = 0; position < length[c]; position++) begin
          logic bit_value = unloaded[key(pattern, c, position)];
          if (bit_value === 1'b0 || bit_value === 1'b1) begin
            known++;
            if (bit_value !== (loaded(pattern, c, position) ^ out_parity[key(0, c, position)][0]))
              changed++;
          end
        end
    endfunction

    // The first cause given for a bit stands
    function void leave_out(int pattern, int c, int position, int cause);
      if (!left_out.exists(key(pattern, c, position)))
        left_out[key(pattern, c, position)] = cause;
    endfunction

    function void mark_timed(int pattern, int c, int position);
      timed_bit[key(pattern, c, position)] = 1'b1;
    endfunction

    // Every run must time at least one SRAM read: a macro that reads a known word at a launch edge, so that
    // its read-data flops take that word at the capture edge
    function void check_timed_reads();
      int total = 0;
      foreach (timed_reads[p])
        total += timed_reads[p];
      $display("capture: %0d timed SRAM reads in %0d patterns", total, kind.size());
      if (total == 0)
        fail("no pattern reads a known word from any macro at its launch edge, so no SRAM read is timed");
    endfunction

    function void write_reference();
      int fd;
      fd = $fopen(reference_out, "w");
      if (fd == 0)
        $fatal(1, "BENCH FAIL: cannot write %s", reference_out);
      for (int p = 0; p < kind.size(); p++) begin
        int unknown = 0;
        int paired = 0;
        int selected = 0;
        int known;
        int changed;
        for (int c = 0; c < CHAINS; c++) begin
          string bits = "";
          for (int position = 0; position < length[c]; position++) begin
            logic bit_value = unloaded[key(p, c, position)];
            bits = {bits, bit_value === 1'b0 ? "0" : bit_value === 1'b1 ? "1" : "x"};
            if (left_out.exists(key(p, c, position))) begin
              $fdisplay(fd, "leave %0d %0d %0d %0d", p, c, position, left_out[key(p, c, position)]);
              if (left_out[key(p, c, position)] == SAME_ADDRESS)
                paired++;
              else
                selected++;
            end else if (bit_value !== 1'b0 && bit_value !== 1'b1) begin
              unknown++;
            end
          end
          $fdisplay(fd, "bits %0d %0d %s", p, c, bits);
        end
        activity(p, known, changed);
        $display("pattern %0d (%s): %0d bits unloaded, %0d X, %0d left out by the same-address rule, %0d by the BIST select rule, %0d flops took a new value at capture",
                 p, describe(p), flops, unknown, paired, selected, changed);
      end
      $fclose(fd);
    endfunction

    function void compare();
      int fd;
      string line;
      string reference [int];
      int compared_all = 0;
      int unknown_all = 0;
      int paired_all = 0;
      int selected_all = 0;
      int differ_all = 0;
      int timed_all = 0;

      fd = $fopen(reference_in, "r");
      if (fd == 0)
        $fatal(1, "BENCH FAIL: cannot read the zero-delay reference %s", reference_in);
      while ($fgets(line, fd)) begin
        string bits;
        int p;
        int c;
        int position;
        int cause;
        if ($sscanf(line, "bits %d %d %s", p, c, bits) == 3 && p >= 0 && p < kind.size() && c >= 0 && c < CHAINS &&
            bits.len() == length[c] && !reference.exists(key(p, c, 0)))
          reference[key(p, c, 0)] = bits;
        else if ($sscanf(line, "leave %d %d %d %d", p, c, position, cause) == 4 && p >= 0 && p < kind.size() &&
                 c >= 0 && c < CHAINS && position >= 0 && position < length[c] && (cause == SAME_ADDRESS || cause == SELECT))
          leave_out(p, c, position, cause);
        else
          $fatal(1, "BENCH FAIL: %s: cannot use line '%s'", reference_in, line);
      end
      $fclose(fd);
      if (reference.num() != kind.size() * CHAINS)
        $fatal(1, "BENCH FAIL: %s holds %0d chains, %0d expected", reference_in, reference.num(), kind.size() * CHAINS);

      for (int p = 0; p < kind.size(); p++) begin
        int compared = 0;
        int unknown = 0;
        int paired = 0;
        int selected = 0;
        int differ = 0;
        int differ_timed = 0;
        for (int c = 0; c < CHAINS; c++) begin
          string bits = reference[key(p, c, 0)];
          for (int position = 0; position < length[c]; position++) begin
            logic bit_value = unloaded[key(p, c, position)];
            if (left_out.exists(key(p, c, position))) begin
              if (left_out[key(p, c, position)] == SAME_ADDRESS)
                paired++;
              else
                selected++;
            end else if (bits[position] == "x") begin
              unknown++;
            end else begin
              compared++;
              if (bit_value !== (bits[position] == "1")) begin
                differ++;
                if (timed_bit.exists(key(p, c, position)))
                  differ_timed++;
                fail($sformatf("pattern %0d chain %0d position %0d (%s): %b unloaded, %s in the zero-delay run", p, c,
                               position, flop_name[key(0, c, position)], bit_value, bits.substr(position, position)));
              end
            end
          end
        end
        $display("pattern %0d (%s): %0d bits compared, %0d X in the zero-delay run, %0d left out by the same-address rule, %0d by the BIST select rule, %0d differ, %0d of them at the read-data flops of timed reads",
                 p, describe(p), compared, unknown, paired, selected, differ, differ_timed);
        compared_all += compared;
        unknown_all += unknown;
        paired_all += paired;
        selected_all += selected;
        differ_all += differ;
        timed_all += differ_timed;
      end
      $display("capture: %0d patterns, %0d bits compared, %0d X in the zero-delay run, %0d left out by the same-address rule, %0d by the BIST select rule, %0d differ, %0d of them at the read-data flops of timed reads",
               kind.size(), compared_all, unknown_all, paired_all, selected_all, differ_all, timed_all);
      if (compared_all == 0)
        fail("no bit was compared");
    endfunction

    function void finish();
      $display("%0d shift cycles of 25 ns: %0d loads of %0d cycles and the last unload", (kind.size() + 1) * longest,
               kind.size(), longest);
      check_timed_reads();
      if (reference_out != "")
        write_reference();
      else
        compare();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
        $error("capture check failed");
      end
    endfunction

  endclass

endpackage

// The macros' accesses at every edge, the read-data flops after each load, and which read data the
// comparison leaves out.
//
// The fills are not constrained. Every scan flop takes the fill's bit, so a fill may set the BIST port
// select (bist_en_q, a scan flop), the BIST and functional enables and addresses, and the mode and reset
// registers, and it may switch any macro to its BIST ports. The zero-delay and the timed run shift in the
// same bits and start from the same memory contents, so they see the same accesses unless a rule below
// applies.
//
// A port A write and a port B read of one address at the same edge have no defined order between the two
// clock pins. The zero-delay run reads the old word, while a timed run reads the new one wherever its port A
// clock comes first. The read-data flops of a macro are therefore left out of the comparison when the read
// that they capture at the capture edge was such a pair: the launch edge's read, or the last read before it
// where the launch edge has none. A pair in the last read before the launch edge whose write changed the
// word also reaches the logic behind the read-data flops, which cannot be left out; it is reported.
//
// The BIST port select has no timing arc to the clock. Where it changes at the launch edge, the zero-delay
// run races it against the clock, and the timed model takes the new select at its delayed internal clock, so
// the two runs may read and write through different ports at that edge. That macro's read-data flops are left
// out, and the words that either port would have written are unsure until a later edge writes them again; a
// read of an unsure word at the launch edge is left out in the same way. A select that changes at the last
// shift edge is stable for a whole cycle before the launch edge and is only counted.
module capture_watch;

  import capture_check_pkg::*;

  localparam int MOST = 32;
  localparam int WORDS = 512;

  capture_macros macros ();

  bit read_seen [MOST];
  bit read_paired [MOST];
  bit read_changed [MOST];
  bit read_unsure [MOST];
  string read_when [MOST];
  bit launch_paired [MOST];
  bit launch_timed [MOST];
  logic [31:0] launch_word [MOST];
  logic [31:0] launch_before [MOST];
  logic launch_write [MOST];
  logic [8:0] launch_write_address [MOST];
  logic [1:0] select_shift [MOST];
  logic [1:0] select_launch [MOST];
  logic functional_write [MOST];
  logic [8:0] functional_address [MOST];
  logic bist_write [MOST];
  logic [8:0] bist_address [MOST];
  bit unsure [MOST][WORDS];

  // These words stand for contents that the functional logic or a BIST run wrote before the test. They are
  // put into the model's array by hierarchical name at time zero, in the zero-delay and the timed run alike,
  // so that a read at a launch edge returns a known word.
  initial begin
    if (macros.COUNT > MOST)
      $fatal(1, "BENCH FAIL: %0d macros, at most %0d watched", macros.COUNT, MOST);
    for (int m = 0; m < macros.COUNT; m++)
      for (int address = 0; address < WORDS; address++)
        macros.load(m, address, preload_word(m, address));
    $display("memories: the %0d words of each of the %0d macros preloaded at time zero", WORDS, macros.COUNT);
  end

  // A write and a read of one address at this edge, and whether the write changes the word
  task automatic access(int m, output bit read, output bit paired, output bit changed);
    logic [31:0] old_word;
    read = macros.read(m) === 1'b1;
    paired = read && macros.write(m) === 1'b1 && !$isunknown(macros.write_address(m)) &&
             macros.write_address(m) === macros.read_address(m);
    changed = 1'b0;
    if (paired) begin
      old_word = macros.stored(m, macros.write_address(m));
      changed = macros.write_word(m, old_word) !== old_word;
    end
  endtask

  function automatic int new_bits(logic [31:0] word, logic [31:0] previous);
    int count = 0;
    for (int b = 0; b < 32; b++)
      if (word[b] !== previous[b])
        count++;
    return count;
  endfunction

  function automatic bit unsure_word(int m, logic [8:0] address);
    return !$isunknown(address) && unsure[m][address];
  endfunction

  // Just before an edge of the macros on clock slot (every slot when negative). A write at a settled edge
  // makes its word sure again.
  task automatic edge_of(int slot, string when, bit settled = 1'b1);
    for (int m = 0; m < macros.COUNT; m++) begin
      bit read;
      bit paired;
      bit changed;
      if (slot >= 0 && macros.SLOT[m] != slot)
        continue;
      access(m, read, paired, changed);
      if (read) begin
        read_seen[m] = 1'b1;
        read_paired[m] = paired;
        read_changed[m] = changed;
        read_unsure[m] = unsure_word(m, macros.read_address(m));
        read_when[m] = when;
      end
      select_shift[m] = macros.select(m);
      if (settled && macros.write(m) === 1'b1 && !$isunknown(macros.write_address(m)))
        unsure[m][macros.write_address(m)] = 1'b0;
    end
  endtask

  task automatic leave_read_data(int m, int pattern, capture_checker check, int cause);
    for (int b = 0; b < 32; b++)
      check.leave_out(pattern, macros.READ_CHAIN[m][b], macros.READ_POSITION[m][b], cause);
  endtask

  // Just before the launch edge
  task automatic launch(int pattern, capture_checker check);
    int reads = 0;
    int shift_changes = 0;
    for (int m = 0; m < macros.COUNT; m++) begin
      bit read;
      bit paired;
      bit changed;
      access(m, read, paired, changed);
      launch_paired[m] = paired;
      launch_timed[m] = 1'b0;
      select_launch[m] = macros.select(m);
      if (select_launch[m] !== select_shift[m])
        shift_changes++;
      launch_write[m] = macros.write(m);
      launch_write_address[m] = macros.write_address(m);
      functional_write[m] = macros.functional_write(m);
      functional_address[m] = macros.functional_address(m);
      bist_write[m] = macros.bist_write(m);
      bist_address[m] = macros.bist_address(m);
      if (read && !paired) begin
        logic [8:0] address;
        address = macros.read_address(m);
        launch_word[m] = macros.stored(m, address);
        launch_before[m] = macros.read_output(m);
        reads++;
        if (unsure_word(m, address)) begin
          leave_read_data(m, pattern, check, SELECT);
          $display("pattern %0d: %s reads address %0d at the launch edge, a word left unsure by an earlier select change: its 32 read-data bits are left out",
                   pattern, macros.name(m), address);
        end else begin
          launch_timed[m] = !$isunknown(launch_word[m]) && new_bits(launch_word[m], launch_before[m]) > 0;
          $display("pattern %0d: %s reads address %0d at the launch edge, a word with %0d known bits, %0d of them new on DOUT",
                   pattern, macros.name(m), address, 32 - $countbits(launch_word[m], 1'bx, 1'bz),
                   new_bits(launch_word[m], launch_before[m]));
        end
      end
      if (paired) begin
        leave_read_data(m, pattern, check, SAME_ADDRESS);
        $display("pattern %0d: %s read and wrote one address at the launch edge (the write %s the word): its 32 read-data bits are left out",
                 pattern, macros.name(m), changed ? "changed" : "kept");
      end
      if (read_seen[m] && read_paired[m] && (!read || read_changed[m])) begin
        if (!read)
          leave_read_data(m, pattern, check, SAME_ADDRESS);
        $display("pattern %0d: %s read and wrote one address at %s (the write %s the word)%s%s", pattern, macros.name(m),
                 read_when[m], read_changed[m] ? "changed" : "kept", read ? "" : ": its 32 read-data bits are left out",
                 read_changed[m] ? ", and the launch edge takes that read into the read-data flops, whose logic cannot be left out" : "");
      end
      if (read_seen[m] && read_unsure[m]) begin
        if (!read)
          leave_read_data(m, pattern, check, SELECT);
        $display("pattern %0d: %s read a word left unsure by an earlier select change at %s%s", pattern, macros.name(m),
                 read_when[m], read ? ", and the launch edge takes it into the read-data flops, whose logic cannot be left out" :
                 ": its 32 read-data bits are left out");
      end
    end
    $display("pattern %0d: %0d of %0d macros change their BIST port select at the last shift edge", pattern,
             shift_changes, macros.COUNT);
    $display("pattern %0d: %0d of %0d macros read at the launch edge with no write to the same address", pattern, reads,
             macros.COUNT);
    edge_of(-1, "the launch edge", 1'b0);
    macros.watch_from = $realtime;
  endtask

  // Just before the capture edge: select changes at the launch edge, and the timed reads
  task automatic before_capture(int pattern, capture_checker check);
    int select_changes = 0;
    int timed = 0;
    for (int m = 0; m < macros.COUNT; m++) begin
      if (macros.select(m) !== select_launch[m]) begin
        select_changes++;
        leave_read_data(m, pattern, check, SELECT);
        launch_timed[m] = 1'b0;
        if (functional_write[m] !== 1'b0 && !$isunknown(functional_address[m]))
          unsure[m][functional_address[m]] = 1'b1;
        if (bist_write[m] !== 1'b0 && !$isunknown(bist_address[m]))
          unsure[m][bist_address[m]] = 1'b1;
        $display("pattern %0d: %s changes its BIST port select from %b to %b at the launch edge: its 32 read-data bits are left out",
                 pattern, macros.name(m), select_launch[m], macros.select(m));
      end else if (launch_write[m] === 1'b1 && !$isunknown(launch_write_address[m])) begin
        unsure[m][launch_write_address[m]] = 1'b0;
      end
      if (launch_timed[m]) begin
        timed++;
        for (int b = 0; b < 32; b++)
          check.mark_timed(pattern, macros.READ_CHAIN[m][b], macros.READ_POSITION[m][b]);
      end
    end
    check.timed_reads[pattern] = timed;
    $display("pattern %0d: %0d of %0d macros change their BIST port select at the launch edge", pattern, select_changes,
             macros.COUNT);
    $display("pattern %0d: %0d of %0d macros read a known, new word at the launch edge, so their read-data flops capture a timed read",
             pattern, timed, macros.COUNT);
    launch_order(pattern);
    edge_of(-1, $sformatf("the capture edge of pattern %0d", pattern));
  endtask

  // At the end of the capture cycle, in a timed run: the arrival of each timed read's data at its read-data
  // flops, against their own clock pins and the SDF's D checks. A bit is inside its setup window when it
  // changes after the edge minus the setup and before the edge plus the (negative) hold. The capture period
  // that puts the most changing bits inside their windows is printed for the read setup twin.
  task automatic after_capture(int pattern, capture_checker check, realtime launch_time);
`ifndef FUNCTIONAL
    real lower [$];
    real upper [$];
    real best_period = 0.0;
    int best = 0;
    int changing = 0;
    for (int m = 0; m < macros.COUNT; m++) begin
      int bits = 0;
      real first = 1.0e9;
      real last = -1.0e9;
      real clock_first = 1.0e9;
      real clock_last = -1.0e9;
      real slack_least = 1.0e9;
      real slack_most = -1.0e9;
      if (!launch_timed[m])
        continue;
      for (int b = 0; b < 32; b++) begin
        real arrival;
        real clock;
        real setup;
        real hold;
        real slack;
        if (launch_word[m][b] === launch_before[m][b] || macros.input_change[m][b] <= launch_time)
          continue;
        arrival = macros.input_change[m][b] - launch_time;
        clock = macros.clock_rise[m][b] - launch_time;
        setup = macros.input_value[m][b] ? macros.READ_SETUP_RISE[m][b] : macros.READ_SETUP_FALL[m][b];
        hold = macros.input_value[m][b] ? macros.READ_HOLD_RISE[m][b] : macros.READ_HOLD_FALL[m][b];
        slack = check.capture_period_ns + clock - setup - arrival;
        bits++;
        first = arrival < first ? arrival : first;
        last = arrival > last ? arrival : last;
        clock_first = clock < clock_first ? clock : clock_first;
        clock_last = clock > clock_last ? clock : clock_last;
        slack_least = slack < slack_least ? slack : slack_least;
        slack_most = slack > slack_most ? slack : slack_most;
        lower.push_back(arrival - clock - hold);
        upper.push_back(arrival - clock + setup);
      end
      changing += bits;
      if (bits == 0)
        $display("pattern %0d: %s read timing: no read-data bit changed in the capture cycle",
                 pattern, macros.name(m));
      else
        $display("pattern %0d: %s read timing: %0d bits change at the read-data flops %.3f to %.3f ns after the launch edge at the clk port, whose clock pins rise %.3f to %.3f ns after it; setup slack at the capture edge %.3f to %.3f ns",
                 pattern, macros.name(m), bits, first, last, clock_first, clock_last, slack_least, slack_most);
    end
    // Sweep in 1 ps steps; a bit counts when it lies at least 5 ps inside its window, and the middle of the
    // first best stretch is taken
    if (changing > 0) begin
      real from = lower[0];
      real to = upper[0];
      int run_start = -1;
      int run_end = 0;
      foreach (lower[i]) begin
        from = lower[i] < from ? lower[i] : from;
        to = upper[i] > to ? upper[i] : to;
      end
      for (int step = 0; from + step * 0.001 <= to + 0.0005; step++) begin
        real period = from + step * 0.001;
        int counted = 0;
        foreach (lower[i])
          if (period >= lower[i] + 0.005 && period <= upper[i] - 0.005)
            counted++;
        if (counted > best) begin
          best = counted;
          run_start = step;
          run_end = step;
        end else if (counted == best && best > 0 && run_end == step - 1) begin
          run_end = step;
        end
      end
      if (best == 0) begin
        $display("pattern %0d: read setup windows: no capture period would put a changing read-data bit 5 ps inside its window",
                 pattern);
      end else begin
        best_period = from + 0.001 * ((run_start + run_end) / 2);
        $display("pattern %0d: read setup windows: a capture period of %.3f ns would put %0d of the %0d changing read-data bits inside them",
                 pattern, best_period, best, changing);
      end
    end
`endif
    macros.watch_from = 1.0e18;
  endtask

  // After the launch edge: the skew between the two port clocks inside the model, for every macro once and
  // for a same-address pair at every pattern
  task automatic launch_order(int pattern);
    for (int m = 0; m < macros.COUNT; m++)
      if (pattern == 0 || launch_paired[m])
        $display("pattern %0d: %s%s, port A clock minus port B clock inside the model at the launch edge: %0.0f ps", pattern,
                 macros.name(m), launch_paired[m] ? " (same-address pair)" : "",
                 (macros.write_clock[m] - macros.read_clock[m]) * 1000.0);
  endtask

  // Once a pattern is in, every read-data flop must hold its bit, which proves the flop map
  task automatic check_loaded(int pattern, capture_checker check);
    int wrong = 0;
    for (int m = 0; m < macros.COUNT; m++) begin
      logic [31:0] held;
      held = macros.read_data(m);
      for (int b = 0; b < 32; b++)
        if (held[b] !== check.loaded(pattern, macros.READ_CHAIN[m][b], macros.READ_POSITION[m][b])) begin
          wrong++;
          check.fail($sformatf("pattern %0d: %s.read_data[%0d] holds %b after the load, chain %0d position %0d should have put %b there",
                               pattern, macros.name(m), b, held[b], macros.READ_CHAIN[m][b], macros.READ_POSITION[m][b],
                               check.loaded(pattern, macros.READ_CHAIN[m][b], macros.READ_POSITION[m][b])));
        end
    end
    if (wrong == 0)
      $display("pattern %0d (%s): loaded, the %0d read-data flops hold their bits", pattern, check.describe(pattern),
               32 * macros.COUNT);
  endtask

endmodule
