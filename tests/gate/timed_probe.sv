`timescale 1ns/1ps

// Read-data timing of every SRAM macro
// The kit model has its own fixed path from each BIST clock to DOUT, and the wrapper ties the BIST clocks to
// the functional clock, so without the derived SDF a DOUT bit could move 1.0 ns after the clock. Every bit
// must move between the Liberty's least and greatest clock-to-DOUT of the corner after its port's last clock
// edge (+dout_least_ns=, +dout_greatest_ns=).
module timed_dout_check #(
  parameter string MACRO = ""
) (
  input        clock_a,
  input        clock_b,
  input [31:0] dout_a,
  input [31:0] dout_b
);

  real least_ns;
  real greatest_ns;
  realtime edge_a = -1.0e6;
  realtime edge_b = -1.0e6;
  realtime seen_a = 1.0e6;
  realtime seen_b = 1.0e6;
  realtime latest = 0.0;
  int changes = 0;

  initial
    if (!$value$plusargs("dout_least_ns=%f", least_ns) || !$value$plusargs("dout_greatest_ns=%f", greatest_ns))
      $fatal(1, "BENCH FAIL: no +dout_least_ns= or +dout_greatest_ns=, the clock-to-DOUT range of the corner");

  always @(posedge clock_a)
    edge_a = $realtime;

  always @(posedge clock_b)
    edge_b = $realtime;

  always @(dout_a) begin : read_a
    realtime after;
    after = $realtime - edge_a;
    changes++;
    if (after < seen_a)
      seen_a = after;
    if (after > latest && after < 1.0e5)
      latest = after;
    if (after < least_ns - 0.0005)
      $error("DOUT EARLY: %s A_DOUT = %h at %0t, %.4f ns after A_CLK, least %.4f ns", MACRO, dout_a, $realtime, after,
             least_ns);
    if (after > greatest_ns + 0.0005 && after < 1.0e5)
      $error("DOUT LATE: %s A_DOUT = %h at %0t, %.4f ns after A_CLK, greatest %.4f ns", MACRO, dout_a, $realtime,
             after, greatest_ns);
  end

  always @(dout_b) begin : read_b
    realtime after;
    after = $realtime - edge_b;
    changes++;
    if (after < seen_b)
      seen_b = after;
    if (after > latest && after < 1.0e5)
      latest = after;
    if (after < least_ns - 0.0005)
      $error("DOUT EARLY: %s B_DOUT = %h at %0t, %.4f ns after B_CLK, least %.4f ns", MACRO, dout_b, $realtime, after,
             least_ns);
    if (after > greatest_ns + 0.0005 && after < 1.0e5)
      $error("DOUT LATE: %s B_DOUT = %h at %0t, %.4f ns after B_CLK, greatest %.4f ns", MACRO, dout_b, $realtime,
             after, greatest_ns);
  end

  final
    $display("dout check %s: %0d changes, %.4f to %.4f ns after the clock, Liberty %.4f to %.4f ns", MACRO, changes,
             seen_a < seen_b ? seen_a : seen_b, latest, least_ns, greatest_ns);

endmodule

// One annotated arc, clock to output of one flop, measured against the SDF's values
// The probes read the cells' pins by hierarchical name from outside. A module bound into a cell with a specify
// block sees its outputs before their path delays.
module timed_arc_probe #(
  parameter string FLOP = "",
  parameter string ENTRY = "",
  parameter real   RISE_NS = 0.0,
  parameter real   FALL_NS = 0.0
) (
  input clock,
  input out
);

  realtime edge_time = -1.0e6;
  logic last = 1'bx;
  bit shown_rise = 1'b0;
  bit shown_fall = 1'b0;

  always @(posedge clock)
    edge_time = $realtime;

  // Only 0-to-1 and 1-to-0 changes within 3 ns of a clock edge are the clock's, not reset's or X's
  always @(out) begin : change
    realtime delay;
    delay = $realtime - edge_time;
    if (delay < 3.0 && last === 1'b0 && out === 1'b1 && !shown_rise) begin
      shown_rise = 1'b1;
      $display("annotated arc: %s rise %.4f ns after the clock pin, SDF %s %.4f ns", FLOP, delay, ENTRY, RISE_NS);
      if (delay < RISE_NS - 0.0006 || delay > RISE_NS + 0.0006)
        $error("ARC NOT ANNOTATED: %s rises %.4f ns after its clock, SDF %.4f ns", FLOP, delay, RISE_NS);
    end
    if (delay < 3.0 && last === 1'b1 && out === 1'b0 && !shown_fall) begin
      shown_fall = 1'b1;
      $display("annotated arc: %s fall %.4f ns after the clock pin, SDF %s %.4f ns", FLOP, delay, ENTRY, FALL_NS);
      if (delay < FALL_NS - 0.0006 || delay > FALL_NS + 0.0006)
        $error("ARC NOT ANNOTATED: %s falls %.4f ns after its clock, SDF %.4f ns", FLOP, delay, FALL_NS);
    end
    last = out;
  end

  final
    if (!shown_rise || !shown_fall)
      $error("ARC NOT SEEN: %s saw %0s of its clock-to-output changes", FLOP, shown_rise ? "the rise alone" :
             shown_fall ? "the fall alone" : "none");

endmodule

// One negative SRAM limit as the simulator applies it
// A negative setup limit acts through the model's delayed clock and data nets: the data is taken at the delayed
// clock, that is as long after the clock pin as the clock's shift exceeds the data's. Each edge's window runs
// from minus its setup to its hold. The model has one delayed net a pin, so where the rising and falling
// windows do not meet, the simulator takes an offset between them and checks that edge slightly tighter than
// written. With the negative limits dropped the offset would be zero.
module timed_limit_probe #(
  parameter string MACRO = "",
  parameter string PIN = "",
  parameter string CLOCK = "",
  parameter real   SETUP_RISE_NS = 0.0,
  parameter real   HOLD_RISE_NS = 0.0,
  parameter real   SETUP_FALL_NS = 0.0,
  parameter real   HOLD_FALL_NS = 0.0
) (
  input clock,
  input clock_delayed,
  input data,
  input data_delayed
);

  realtime clock_edge = -1.0e6;
  realtime data_change = -1.0e6;
  real clock_shift = -1.0;
  real rise_shift = -1.0;
  real fall_shift = -1.0;
  logic data_value = 1'bx;
  bit shown = 1'b0;

  always @(posedge clock)
    clock_edge = $realtime;

  always @(posedge clock_delayed)
    if (clock_shift < 0.0 && $realtime - clock_edge < 3.0)
      clock_shift = $realtime - clock_edge;

  always @(data) begin
    data_change = $realtime;
    data_value = data;
  end

  always @(data_delayed)
    if (data_delayed === data_value && $realtime - data_change < 3.0) begin
      if (data_value === 1'b1 && rise_shift < 0.0)
        rise_shift = $realtime - data_change;
      if (data_value === 1'b0 && fall_shift < 0.0)
        fall_shift = $realtime - data_change;
      if (!shown && clock_shift >= 0.0 && rise_shift >= 0.0 && fall_shift >= 0.0)
        show();
    end

  function automatic string placed(real offset, real setup, real hold);
    if (offset < -setup - 0.0005)
      return $sformatf("%.4f ns before the window %.4f to %.4f ns", -setup - offset, -setup, hold);
    if (offset > hold + 0.0005)
      return $sformatf("%.4f ns after the window %.4f to %.4f ns", offset - hold, -setup, hold);
    return $sformatf("inside the window %.4f to %.4f ns", -setup, hold);
  endfunction

  task automatic show();
    real rise_offset = clock_shift - rise_shift;
    real fall_offset = clock_shift - fall_shift;
    real earliest = -SETUP_RISE_NS < -SETUP_FALL_NS ? -SETUP_RISE_NS : -SETUP_FALL_NS;
    real latest = HOLD_RISE_NS > HOLD_FALL_NS ? HOLD_RISE_NS : HOLD_FALL_NS;
    shown = 1'b1;
    $display("negative limit: %s %s against %s, SDF setup %.4f and hold %.4f ns rising, %.4f and %.4f ns falling",
             MACRO, PIN, CLOCK, SETUP_RISE_NS, HOLD_RISE_NS, SETUP_FALL_NS, HOLD_FALL_NS);
    $display("negative limit: read as %s delayed %.4f ns, %s %.4f ns rising and %.4f ns falling", CLOCK, clock_shift,
             PIN, rise_shift, fall_shift);
    $display("negative limit: a rising change is taken %.4f ns after the clock edge, %s", rise_offset,
             placed(rise_offset, SETUP_RISE_NS, HOLD_RISE_NS));
    $display("negative limit: a falling change is taken %.4f ns after the clock edge, %s", fall_offset,
             placed(fall_offset, SETUP_FALL_NS, HOLD_FALL_NS));
    if (rise_offset < earliest - 0.0005 || rise_offset > latest + 0.0005 ||
        fall_offset < earliest - 0.0005 || fall_offset > latest + 0.0005)
      $error("LIMIT NOT AS WRITTEN: %s %s is taken %.4f ns (rising) and %.4f ns (falling) after %s, outside %.4f to %.4f ns",
             MACRO, PIN, rise_offset, fall_offset, CLOCK, earliest, latest);
  endtask

  final
    if (!shown)
      $error("LIMIT NOT SEEN: %s %s did not change both ways while its delayed copy could be timed", MACRO, PIN);

endmodule
