Sign-off report excerpts
========================

The verdicts of ``signoff run --release`` on each level, from the release 1.1 run of commit 93a122d on a clean checkout
(run record *Release 1.1*). Each check's line gives its items and the time it ended, in seconds from the run's start.
Release 1.0's excerpts are in this file as of commit 60a403c.

link_group
----------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  crossings    6 of 6 items passed, 53 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  macros       7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 69 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  bench        15 of 15 items passed, 74 s
           note: tested through a level above, as tsb_tb.dut.u_group0, tsb_tb.dut.u_group1, tsb_tb.dut.u_group2, tsb_tb.dut.u_group3
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  electrical   37 of 37 items passed, 113 s
   PASS  corners      18 of 18 items passed, 120 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        84 of 84 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 126 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  constrained  33 of 33 items passed, 175 s
   PASS  clocks       20 of 20 items passed, 175 s
   PASS  exceptions   3 of 3 items passed, 175 s
   PASS  sdc          38 of 38 items passed, 177 s
   PASS  routing      6 of 6 items passed, 205 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 228 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      24 of 24 items passed, 245 s
   PASS  power        3 of 3 items passed, 261 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 3546 to 23931 ns of the run's 28948.1
   PASS  mutants      2 of 2 items passed, 274 s
           note: survivor 11 (all): rtl/hit_decoder.v:18: g_link[1].u_link.u_decoder.invalid_word is never reset
           note: survivor 12 (all): rtl/link_input_stage.v:15: g_link[0].u_link.u_input.input_valid is never reset
           note: survivor 17 (all): rtl/segment_compactor.v:210: u_compactor.g_kept[2].overflow[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 4)
           note: survivor 26 (all): rtl/segment_packer.v:301: bit 6 of 'remaining[index] - {6'd0, first[index]}' stuck at 0, in the logic of u_compactor.u_packer.remaining (Yosys's $sub, pin Y, bit 6 of 7)
           note: survivor 94 (control): rtl/segment_packer.v:333: 'have_segment || in_segment' stuck at 1 in 'have_segment || in_segment || seg_valid', in the logic of u_compactor.u_packer.active
   PASS  ir           2 of 2 items passed, 313 s
           note: static, with ideal supplies: VDD over its 177 pin shapes on TopMetal1; VSS over its 180 pin shapes on TopMetal1
   PASS  drc          3 of 3 items passed, 342 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 342 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS link_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

tsb_top
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
           note: cells inside link_group are not counted
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 37 s
           note: compared only with scan_en = 0, u_group0/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    8 of 8 items passed, 43 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  placement    3 of 3 items passed, 83 s
   PASS  bench        20 of 20 items passed, 83 s
           note: no run toggles the clock scan_clk_top
           note: no run toggles the clock scan_clk_g0
           note: no run toggles the clock scan_clk_g1
           note: no run toggles the clock scan_clk_g2
           note: no run toggles the clock scan_clk_g3
   PASS  grid         7 of 7 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 107 s
   PASS  electrical   37 of 37 items passed, 109 s
   PASS  slack        90 of 90 items passed, 112 s
           note: timed by the project's Liberty views as given, not flat: link_group
   PASS  corners      18 of 18 items passed, 113 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 140 s
           note: 11 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        3 of 3 items passed, 207 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 3546 to 23931 ns of the run's 28948.1
           note: each link_group counts with the 25.09 mW of its own run
   PASS  gatesim      24 of 24 items passed, 210 s
   PASS  clocks       20 of 20 items passed, 248 s
   PASS  constrained  33 of 33 items passed, 248 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  routing      6 of 6 items passed, 251 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  sdc          43 of 43 items passed, 254 s
   PASS  rtl          7 of 7 items passed, 276 s
           note: compared only with scan_en = 0, u_group0/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 118 of 16326 compare points rest on 20000 random cycles (u_lane0_framer.crc[0], u_lane0_framer.crc[10], u_lane0_framer.crc[11] and 115 more)
   PASS  ir           2 of 2 items passed, 359 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  mutants      2 of 2 items passed, 455 s
           note: survivor 4 (all): rtl/segment_compactor.v:210: u_group0.u_compactor.g_kept[6].overflow[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 4)
           note: survivor 7 (all): rtl/config_slave.v:25: u_group3.u_config.group_number[0] stuck at 1
           note: survivor 18 (all): rtl/functional_reset.v:12: u_group1.u_reset.bist_ending inverted
           note: survivor 25 (all): rtl/clock_mux.v:9: u_clock_mux_g2.clk_shift stuck at 1 at pin A1 of u_clock_mux_g2.u_cell
           note: survivor 97 (control): rtl/holding_fifo.v:130: 'in_valid && !full' stuck at 1 in 'in_valid && !full && (write_pointer == slot)', in the logic of u_group2.g_link[3].u_link.u_hold.g_entry[3].u_gate.enable
           note: survivor 107 (control): rtl/segment_compactor.v:76: '!rst_n' stuck at 0, in the logic of u_group3.u_compactor.compactor_active
   PASS  drc          3 of 3 items passed, 613 s
           note: black boxes, not checked inside: link_group (passed in /var/cache/analcime-tsb/rel11-build/release/link_group/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 636 s
           note: black boxes, not checked inside: link_group (passed in /var/cache/analcime-tsb/rel11-build/release/link_group/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tsb_top: 31 passed; not applicable: frozen, rebuilt, faults
