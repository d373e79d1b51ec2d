Sign-off report excerpts
========================

The verdicts of ``signoff run --release`` on each level, from the release run of commit 2daf893 on a clean checkout
(run record *Release 1.0*). Each check's line gives its items and the time it ended, in seconds from the run's start.

link_group
----------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 16 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  antenna      1 of 1 items passed, 29 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  bench        15 of 15 items passed, 46 s
           note: tested through a level above, as tsb_tb.dut.u_group0, tsb_tb.dut.u_group1, tsb_tb.dut.u_group2, tsb_tb.dut.u_group3
   PASS  macros       7 of 7 items passed, 62 s
   PASS  crossings    6 of 6 items passed, 62 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 65 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 68 s
   PASS  corners      18 of 18 items passed, 71 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  electrical   37 of 37 items passed, 74 s
   PASS  slack        84 of 84 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 84 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  constrained  33 of 33 items passed, 121 s
   PASS  exceptions   3 of 3 items passed, 121 s
   PASS  clocks       20 of 20 items passed, 121 s
   PASS  sdc          38 of 38 items passed, 122 s
   PASS  rtl          6 of 6 items passed, 125 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 189 s
           note: survivor 10 (all): rtl/hit_decoder.v:18: g_link[1].u_link.u_decoder.invalid_word is never reset
           note: survivor 11 (all): rtl/link_input_stage.v:15: g_link[0].u_link.u_input.input_valid is never reset
           note: survivor 23 (all): rtl/segment_packer.v:259: bit 6 of 'remaining[index] - {6'd0, first[index]}' stuck at 0, in the logic of u_compactor.u_packer.remaining (Yosys's $sub, pin Y, bit 6 of 7)
           note: survivor 94 (control): rtl/segment_packer.v:291: 'have_segment || in_segment' stuck at 1 in 'have_segment || in_segment || seg_valid', in the logic of u_compactor.u_packer.active
   PASS  routing      6 of 6 items passed, 197 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 200 s
   PASS  power        3 of 3 items passed, 210 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 3546 to 23931 ns of the run's 28948.1
   PASS  ir           2 of 2 items passed, 245 s
           note: static, with ideal supplies: VDD over its 165 pin shapes on TopMetal1; VSS over its 168 pin shapes on TopMetal1
   PASS  lvs          10 of 10 items passed, 319 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 338 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS link_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

tsb_top
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
           note: cells inside link_group are not counted
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  equiv        6 of 6 items passed, 22 s
           note: compared only with scan_en = 0, u_group0/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  placement    3 of 3 items passed, 45 s
   PASS  bench        20 of 20 items passed, 48 s
           note: no run toggles the clock scan_clk_top
           note: no run toggles the clock scan_clk_g0
           note: no run toggles the clock scan_clk_g1
           note: no run toggles the clock scan_clk_g2
           note: no run toggles the clock scan_clk_g3
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  crossings    8 of 8 items passed, 57 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  electrical   37 of 37 items passed, 115 s
   PASS  slack        90 of 90 items passed, 118 s
           note: timed by the project's Liberty views as given, not flat: link_group
   PASS  corners      18 of 18 items passed, 121 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  coverage     3 of 3 items passed, 123 s
           note: 11 points in constant functions, or in code that constants switch off, are not counted
   PASS  gatesim      24 of 24 items passed, 172 s
   PASS  macros       11 of 11 items passed, 173 s
   PASS  power        3 of 3 items passed, 183 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 3546 to 23931 ns of the run's 28948.1
           note: each link_group counts with the 39.38 mW of its own run
   PASS  constrained  33 of 33 items passed, 252 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  clocks       20 of 20 items passed, 252 s
   PASS  exceptions   3 of 3 items passed, 253 s
   PASS  sdc          43 of 43 items passed, 260 s
   PASS  routing      6 of 6 items passed, 277 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 306 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources
   PASS  rtl          7 of 7 items passed, 313 s
           note: compared only with scan_en = 0, u_group0/scan_in* = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 117 of 16326 compare points rest on 20000 random cycles (u_lane0_framer.crc[0], u_lane0_framer.crc[10], u_lane0_framer.crc[11] and 114 more)
   PASS  mutants      2 of 2 items passed, 474 s
           note: survivor 6 (all): rtl/config_slave.v:25: u_group3.u_config.group_number[0] stuck at 1
           note: survivor 16 (all): rtl/functional_reset.v:12: u_group1.u_reset.bist_ending inverted
           note: survivor 25 (all): rtl/clock_mux.v:9: u_clock_mux_g2.clk_shift stuck at 1 at pin A1 of u_clock_mux_g2.u_cell
           note: survivor 103 (control): rtl/segment_compactor.v:76: '!rst_n' stuck at 0, in the logic of u_group3.u_compactor.compactor_active
   PASS  lvs          11 of 11 items passed, 770 s
           note: black boxes, not checked inside: link_group (passed in build/release/link_group/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 900 s
           note: black boxes, not checked inside: link_group (passed in build/release/link_group/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tsb_top: 31 passed; not applicable: frozen, rebuilt, faults

