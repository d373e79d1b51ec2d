{
  "top": "link_group",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_2p_512x32.v",
    "rtl/functional_reset.v",
    "rtl/config_slave.v",
    "rtl/link_input_stage.v",
    "rtl/hit_decoder.v",
    "rtl/epoch_resync.v",
    "rtl/holding_fifo.v",
    "rtl/bucket_writer.v",
    "rtl/link_pipeline.v",
    "rtl/progress_minimum.v",
    "rtl/segment_reader.v",
    "rtl/segment_packer.v",
    "rtl/segment_compactor.v",
    "rtl/march_bist.v",
    "rtl/link_group.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsb_tb",
    "files": [
      "rtl/clock_mux.v",
      "rtl/reset_sync.v",
      "rtl/downlink_decoder.v",
      "rtl/watermark_tracker.v",
      "rtl/size_report_table.v",
      "rtl/segment_buffer.v",
      "rtl/crc32_update.v",
      "rtl/lane_framer.v",
      "rtl/lane_fifo.v",
      "rtl/tsb_top.v",
      "model/tsb_model.sv",
      "tb/tsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=sustained",
      "+test=envelope",
      "+test=stall",
      "+test=start",
      "+test=jumps",
      "+test=bist",
      "+test=reset",
      "+test=errors",
      "+test=timeout",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsb_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/link_group/config.mk",
    "sdc": [
      "constraints/link_group_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
