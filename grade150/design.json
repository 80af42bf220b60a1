{
  "top": "vdcm_edec",
  "files": [
    "build/grade150/src/rtl/clock_gate.sv",
    "build/grade150/src/rtl/sync_2ff.sv",
    "build/grade150/src/rtl/reset_sync.sv",
    "build/grade150/src/rtl/sram_2p_256x32.sv",
    "build/grade150/src/rtl/link_fifo.sv",
    "build/grade150/src/rtl/ssm_demux.sv",
    "build/grade150/src/rtl/substream_fifo.sv",
    "build/grade150/src/rtl/bit_window.sv",
    "build/grade150/src/rtl/header_lane.sv",
    "build/grade150/src/rtl/component_lane.sv",
    "build/grade150/src/rtl/block_sequencer.sv",
    "build/grade150/src/rtl/error_request.sv",
    "build/grade150/src/rtl/output_stage.sv",
    "build/grade150/src/rtl/reg_port.sv",
    "build/grade150/src/rtl/vdcm_edec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_link",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdcm_edec_tb",
    "files": [
      "build/eco/stream_error/src/tb/vdcm_edec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/stream_error/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +link_period_ns=8.333",
      "+test=stalls +link_period_ns=8.333",
      "+test=dense +link_period_ns=8.333",
      "+test=biggroups +link_period_ns=8.333",
      "+test=skipped +link_period_ns=8.333",
      "+test=headers +link_period_ns=8.333",
      "+test=resets +link_period_ns=8.333",
      "+test=registers +link_period_ns=8.333",
      "+test=fill +link_period_ns=8.333",
      "+test=live_resets +link_period_ns=8.333",
      "+test=start_resets +link_period_ns=8.333",
      "+test=picture_rate +link_period_ns=8.333"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/edec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "grade150/constraints/vdcm_edec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
