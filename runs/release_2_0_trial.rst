Release 2.0, trial at 140 MHz
=============================

The first trial of release 2.0 took both levels through clock tree synthesis at 140 MHz on release 1.2's floorplans, with the link-silence timeout synthesized from the folded RTL (commit ab0082b, the flow building for ``CORE_GRADE`` 140).
``make PATH_STAGE=cts path-classes`` then listed the worst setup and hold path of each path class (specification, *Release 2.0*) for each level, mode and corner, on the tree as built and wires estimated from placement, timed by the router as the flow times them.
Both levels were then routed, the top with its global-route check set aside (below), and the routed partition and top were timed again, together with the project's flat-timing and clock-balance checks.
The tables below are the output of ``flow/checks/path_summary.py`` for the tree stage; the per-mode and per-corner tables it joins were kept in the build folder.

Baseline against the projections
--------------------------------

======================  ==================  ==================  ========================================
Worst setup, slow       From release 1.2    From release 1.3    Trial at 140 MHz
======================  ==================  ==================  ========================================
partition               -0.54 ns            -0.94 ns            +0.158 ns after the tree, +0.215 ns routed
top                     +0.15 ns            -0.32 ns            +0.297 ns after the tree, +0.328 ns routed
flat                    -0.47 ns            -0.71 ns            +0.215 ns routed (hold +0.070 ns)
======================  ==================  ==================  ========================================

Both projections took release 1.2's or 1.3's cells as they were and moved only the period.
The trial's layouts were repaired against the 140 MHz clock at placement and after the tree, and the tree builder, which spends skew on timing where no bound is set, brought each SRAM's clock 0.65 to 0.79 ns before its read-data flops at slow, so the SRAM read class, the worst of both projections, met before any change.
The routed figures of the partition and top are from the router's timer; the flat figure is the project's flat-timing check (sign-off's timer, every mode at both corners, the extracted parasitics of each corner).

Partition after the tree
------------------------

Worst of every mode and corner; ``at-speed modes`` are func, capture and bist, whose paths are the same, and shift's setup is against its 25 ns period.
``gate_link`` counts every path into a link gate's enable, ``gate_link_internal`` only those from registers; ``macro_early`` is the least earliness of a macro's clock over the four macros (ns, positive when the macro comes first).

::

    class                  check     worst  modes/corners            path
    sram_read              setup     0.158  at-speed modes, slow g_link[2].u_sram.u_macro/B_DOUT[5] -> g_link[2].u_sram.read_data[5]$_DFF_P_/D
    sram_read              hold      1.834  every mode, fast g_link[3].u_sram.u_macro/B_DOUT[27] -> g_link[3].u_sram.read_data[27]$_DFF_P_/D
    sram_enable            setup     3.953  at-speed modes, slow g_link[0].u_link.u_writer.write_enable$_DFF_PN0_/Q -> g_link[0].u_sram.u_macro/A_MEN
    sram_enable            hold      0.242  every mode, fast g_link[2].u_link.u_writer.write_enable$_DFF_PN0_/Q -> g_link[2].u_sram.u_macro/A_WEN
    sram_input             setup     1.953  at-speed modes, slow u_bist.write_value_q$_SDFF_PP0_/Q -> g_link[3].u_sram.u_macro/A_BIST_DIN[31]
    sram_input             hold      0.109  every mode, fast g_link[0].u_link.u_writer.write_data[5]$_DFF_P_/Q -> g_link[0].u_sram.u_macro/A_DIN[5]
    gate_link              setup     0.330  at-speed modes, slow rst_n -> g_link[1].u_link.u_clock_gate.u_cell/GATE
    gate_link              hold      0.755  every mode, fast g_link[3].u_link.u_input.transport_valid$_DFF_PN0_/Q -> g_link[3].u_link.u_clock_gate.u_cell/GATE
    gate_link_internal     setup     1.457  at-speed modes, slow u_config.group_number[0]$_DFF_P_/Q -> g_link[0].u_link.u_clock_gate.u_cell/GATE
    gate_link_internal     hold      0.755  every mode, fast g_link[3].u_link.u_input.transport_valid$_DFF_PN0_/Q -> g_link[3].u_link.u_clock_gate.u_cell/GATE
    gate_bank              setup     0.287  at-speed modes, slow rst_n -> u_compactor.u_clock_gate.u_cell/GATE
    gate_bank              hold      0.389  every mode, fast g_link[1].u_link.u_decoder.marker_valid$_DFF_PN0_/Q -> g_link[1].u_link.u_resync.u_marker_gate.u_cell/GATE
    fill_pointer           setup     0.819  at-speed modes, slow u_compactor.close_first_q$_DFF_P_/Q -> g_link[1].u_link.u_writer.g_entry[1].u_gate.u_cell/GATE
    fill_pointer           hold      0.141  every mode, fast g_link[3].u_link.u_hold.out_payload[8]$_DFF_P_/Q -> g_link[3].u_link.u_writer.write_data[8]$_DFF_P_/D
    band_to_link           setup     0.704  at-speed modes, slow u_compactor.close_first_q$_DFF_P_/Q -> g_link[1].u_link.drop_amount[2]$_DFF_PN0_/D
    band_to_link           hold      0.094  every mode, fast u_compactor.u_packer.g_link[1].g_entry[1].word[23]$_DFF_P_/Q -> g_link[1].u_sram.read_data[4]$_DFF_P_/SCD
    band_from_link         setup     0.995  at-speed modes, slow u_compactor.u_reader.g_link[0].tag_valid[2]$_DFF_PN0_/Q -> u_compactor.u_packer.seg_data[23]$_DFF_P_/D
    band_from_link         hold      0.089  every mode, fast g_link[3].u_link.u_hold.g_entry[2].epoch[6]$_DFF_P_/Q -> u_progress.g_node[24].g_registered.stage_epoch[0]$_DFF_P_/SCD
    boundary_in            setup     0.287  at-speed modes, slow rst_n -> u_compactor.u_clock_gate.u_cell/GATE
    boundary_in            hold      0.091  every mode, fast link_data[19] -> g_link[0].u_link.u_input.input_word[19]$_DFF_P_/D
    boundary_out           setup     0.556  at-speed modes, slow u_compactor.u_packer.drain_epoch[8]$_DFFE_PN0P_/Q -> drain_epoch[8]
    boundary_out           hold      0.095  every mode, fast u_compactor.size_epoch[7]$_DFF_P_/Q -> size_epoch[7]
    all                    setup     0.158  at-speed modes, slow g_link[2].u_sram.u_macro/B_DOUT[5] -> g_link[2].u_sram.read_data[5]$_DFF_P_/D
    all                    hold      0.089  every mode, fast g_link[3].u_link.u_hold.g_entry[2].epoch[6]$_DFF_P_/Q -> u_progress.g_node[24].g_registered.stage_epoch[0]$_DFF_P_/SCD
    macro_early_A          early     0.336  at-speed modes, fast g_link[2].u_sram.u_macro/A_CLK -> g_link[2].u_sram.read_data (32 flops)
    macro_early_B          early     0.336  at-speed modes, fast g_link[2].u_sram.u_macro/B_CLK -> g_link[2].u_sram.read_data (32 flops)

Top after the tree
------------------

::

    class                  check     worst  modes/corners            path
    sram_read              setup     0.334  at-speed modes, slow u_lane1_fifo.u_sram_high.u_macro/B_DOUT[0] -> u_lane1_fifo.u_sram_high.read_data[0]$_DFF_P_/D
    sram_read              hold      1.875  every mode, fast u_lane1_fifo.u_sram_high.u_macro/B_DOUT[24] -> u_lane1_fifo.u_sram_high.read_data[24]$_DFF_P_/D
    sram_enable            setup     4.389  at-speed modes, slow u_lane0_fifo.read_issued$_DFF_PN0_/Q -> u_lane0_fifo.u_sram_low.u_macro/B_MEN
    sram_enable            hold      0.317  every mode, fast u_lane0_fifo.write_enable_q$_DFF_PN0_/Q -> u_lane0_fifo.u_sram_low.u_macro/A_MEN
    sram_input             setup     3.413  at-speed modes, slow u_march_bist.write_enable_q$_DFF_PP0_/Q -> u_lane1_fifo.u_sram_low.u_macro/A_BIST_MEN
    sram_input             hold      0.111  every mode, fast u_lane0_fifo.write_data_q[5]$_DFF_P_/Q -> u_lane0_fifo.u_sram_low.u_macro/A_DIN[5]
    gate_top               setup     1.854  func and bist, slow      u_reset_sync.stage2$_DFF_PN0_/Q -> u_lane1_framer.u_pair_gate.u_cell/GATE
    gate_top               hold      0.351  every mode, fast bist_mode_late_q$_DFF_PP0_/Q -> u_bist_gate.u_cell/GATE
    gate_top_internal      setup     1.854  func and bist, slow      u_reset_sync.stage2$_DFF_PN0_/Q -> u_lane1_framer.u_pair_gate.u_cell/GATE
    gate_top_internal      hold      0.351  every mode, fast bist_mode_late_q$_DFF_PP0_/Q -> u_bist_gate.u_cell/GATE
    boundary_from_group    setup     1.006  shift/slow               u_group0/size_valid -> size_valid_q[0]$_DFF_PN0_/D
    boundary_from_group    hold      0.065  at-speed modes, fast u_group2/size_epoch[1] -> size_slot_q[7]$_DFF_P_/D
    boundary_to_group      setup     0.297  func and bist, slow      u_reset_sync.stage2$_DFF_PN0_/Q -> u_group0/rst_n
    boundary_to_group      hold      0.188  at-speed modes, fast link_data[403] -> u_group3/link_data[19]
    port_in                setup     0.367  at-speed modes, slow link_data[68] -> u_group0/link_data[68]
    port_in                hold      0.188  at-speed modes, fast link_data[403] -> u_group3/link_data[19]
    port_out               setup     0.910  at-speed modes, slow lane_ready_q$_DFF_PP0_/Q -> lane0_ready
    port_out               hold      0.209  every mode, fast u_lane0_fifo.lane_data_q[34]$_DFF_P_/Q -> lane0_data[34]
    all                    setup     0.297  func and bist, slow      u_reset_sync.stage2$_DFF_PN0_/Q -> u_group0/rst_n
    all                    hold      0.065  at-speed modes, fast u_group2/size_epoch[1] -> size_slot_q[7]$_DFF_P_/D
    macro_early_A          early     0.321  at-speed modes, fast u_lane0_fifo.u_sram_high.u_macro/A_CLK -> u_lane0_fifo.u_sram_high.read_data (32 flops)
    macro_early_B          early     0.321  at-speed modes, fast u_lane0_fifo.u_sram_high.u_macro/B_CLK -> u_lane0_fifo.u_sram_high.read_data (32 flops)

Worst path of each level, mode and corner
-----------------------------------------

After the tree, worst setup and hold of each mode at each corner (class ``all``).

::

    link_group bist    fast setup   1.430  u_compactor.u_packer.seg_data[4]$_DFF_P_/Q -> seg_data[4]
    link_group bist    fast hold    0.089  g_link[3].u_link.u_hold.g_entry[2].epoch[6]$_DFF_P_/Q -> u_progress.g_node[24].g_registered.stage_epoch[0]$_DFF_P_/SCD
    link_group bist    slow setup   0.158  g_link[2].u_sram.u_macro/B_DOUT[5] -> g_link[2].u_sram.read_data[5]$_DFF_P_/D
    link_group bist    slow hold    0.218  g_link[0].u_link.u_writer.write_data[19]$_DFF_P_/Q -> g_link[0].u_sram.u_macro/A_DIN[19]
    link_group capture fast setup   1.430  u_compactor.u_packer.seg_data[4]$_DFF_P_/Q -> seg_data[4]
    link_group capture fast hold    0.089  g_link[3].u_link.u_hold.g_entry[2].epoch[6]$_DFF_P_/Q -> u_progress.g_node[24].g_registered.stage_epoch[0]$_DFF_P_/SCD
    link_group capture slow setup   0.158  g_link[2].u_sram.u_macro/B_DOUT[5] -> g_link[2].u_sram.read_data[5]$_DFF_P_/D
    link_group capture slow hold    0.218  g_link[0].u_link.u_writer.write_data[19]$_DFF_P_/Q -> g_link[0].u_sram.u_macro/A_DIN[19]
    link_group func    fast setup   1.430  u_compactor.u_packer.seg_data[4]$_DFF_P_/Q -> seg_data[4]
    link_group func    fast hold    0.089  g_link[3].u_link.u_hold.g_entry[2].epoch[6]$_DFF_P_/Q -> u_progress.g_node[24].g_registered.stage_epoch[0]$_DFF_P_/SCD
    link_group func    slow setup   0.158  g_link[2].u_sram.u_macro/B_DOUT[5] -> g_link[2].u_sram.read_data[5]$_DFF_P_/D
    link_group func    slow hold    0.218  g_link[0].u_link.u_writer.write_data[19]$_DFF_P_/Q -> g_link[0].u_sram.u_macro/A_DIN[19]
    link_group shift   fast setup  18.751  u_compactor.u_packer.seg_data[4]$_DFF_P_/Q -> seg_data[4]
    link_group shift   fast hold    0.089  g_link[3].u_link.u_hold.g_entry[2].epoch[6]$_DFF_P_/Q -> u_progress.g_node[24].g_registered.stage_epoch[0]$_DFF_P_/SCD
    link_group shift   slow setup  17.479  g_link[2].u_sram.u_macro/B_DOUT[5] -> g_link[2].u_sram.read_data[5]$_DFF_P_/D
    link_group shift   slow hold    0.218  g_link[0].u_link.u_writer.write_data[19]$_DFF_P_/Q -> g_link[0].u_sram.u_macro/A_DIN[19]
    tsb_top    bist    fast setup   2.001  u_group3/scan_out[0] -> scan_out[0]
    tsb_top    bist    fast hold    0.065  u_group2/size_epoch[1] -> size_slot_q[7]$_DFF_P_/D
    tsb_top    bist    slow setup   0.297  u_reset_sync.stage2$_DFF_PN0_/Q -> u_group0/rst_n
    tsb_top    bist    slow hold    0.164  u_lane1_fifo.write_data_q[16]$_DFF_P_/Q -> u_lane1_fifo.u_sram_low.u_macro/A_DIN[16]
    tsb_top    capture fast setup   2.001  u_group3/scan_out[0] -> scan_out[0]
    tsb_top    capture fast hold    0.065  u_group2/size_epoch[1] -> size_slot_q[7]$_DFF_P_/D
    tsb_top    capture slow setup   0.334  u_lane1_fifo.u_sram_high.u_macro/B_DOUT[0] -> u_lane1_fifo.u_sram_high.read_data[0]$_DFF_P_/D
    tsb_top    capture slow hold    0.164  u_lane1_fifo.write_data_q[16]$_DFF_P_/Q -> u_lane1_fifo.u_sram_low.u_macro/A_DIN[16]
    tsb_top    func    fast setup   2.001  u_group3/scan_out[0] -> scan_out[0]
    tsb_top    func    fast hold    0.065  u_group2/size_epoch[1] -> size_slot_q[7]$_DFF_P_/D
    tsb_top    func    slow setup   0.297  u_reset_sync.stage2$_DFF_PN0_/Q -> u_group0/rst_n
    tsb_top    func    slow hold    0.164  u_lane1_fifo.write_data_q[16]$_DFF_P_/Q -> u_lane1_fifo.u_sram_low.u_macro/A_DIN[16]
    tsb_top    shift   fast setup   2.452  bist_start_q$_DFF_PP0_/Q -> u_group3/bist_start
    tsb_top    shift   fast hold    0.096  g_buffer[3].u_segment_buffer.g_entry[5].word[53]$_DFF_P_/Q -> g_buffer[3].u_segment_buffer.g_entry[6].word[53]$_DFF_P_/SCD
    tsb_top    shift   slow setup   0.375  bist_start_q$_DFF_PP0_/Q -> u_group3/bist_start
    tsb_top    shift   slow hold    0.164  u_lane1_fifo.write_data_q[16]$_DFF_P_/Q -> u_lane1_fifo.u_sram_low.u_macro/A_DIN[16]

SRAM clock earliness
--------------------

Mean clock arrival at each macro's 32 read-data flops less the arrival at its ``A_CLK`` and ``B_CLK``, midway between early and late, in func; the plan asks for at least 0.55 ns at slow.

======================  =================  =================
Level, stage            Slow (ns)          Fast (ns)
======================  =================  =================
partition, tree         0.649 to 0.735     0.336 to 0.390
partition, routed       0.716 to 0.764     0.311 to 0.341
top, tree               0.751 to 0.790     0.321 to 0.364
top, routed             0.764 to 0.808     0.310 to 0.333
======================  =================  =================

What the trial decided
----------------------

- SRAM read, SRAM enable and SRAM address and data met at both levels with the tree as the builder made it; the plan's early clock (at least 0.55 ns at slow) held for every macro. No step that moves a macro's clock pins was needed.
- The link gates missed their reserve on the reset alone: the worst path into a link gate's enable ran from the partition's ``rst_n`` through the functional reset and the ``!rst_n`` term of ``link_active`` (+0.330 ns after the tree, +0.247 ns routed, against 0.8 ns), while the paths from registers kept +1.30 ns or more. The gate's clock comes 1.06 to 1.28 ns before the mean of its 670 sinks at slow, and the partition's budget gave ``rst_n`` half the period outside. The same term left the compactor's gate at +0.287 ns. The fix, at its cause: the top drives each group's ``rst_n`` from its own copy of the reset synchronizer's last stage beside the pin, and the partition's reset budget becomes 2.0 ns (specification, *Partition port budgets*).
- The fill-pointer loop met (+0.819 ns after the tree, from the compactor's close to a row gate's enable, the path of review finding H3), so the writer keeps its compare; the copy of the closed epoch that the plan allows was not needed.
- Band, boundary and ports met with +0.287 ns or more at slow after the tree; the least hold after the tree was +0.065 ns (top, from group 2's ``size_epoch`` into the top's size table).
- The top's global routing left gcell edges over the derated capacity: the first pass ended with 1 edge over by 1 track, at x 3,096 to 3,103 µm and y 785 to 792 µm, the channel east of the stack, and the incremental passes after repair with up to 3 edges over by 3 tracks. Release 1.2's top had none. Detailed routing of that layout was clean. This stands open until a layout ends with none.
- Timing by the two timers differs: on the same routed partition the router's timer gave hold slacks up to 0.1 ns lower than sign-off's (SRAM data input +0.070 against +0.166 ns). ``make path-classes`` on final layouts therefore runs sign-off's timer, and the tree stage the router's.
