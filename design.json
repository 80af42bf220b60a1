{
  "top": "vdcm_edec",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/link_fifo.sv",
    "rtl/ssm_demux.sv",
    "rtl/substream_fifo.sv",
    "rtl/bit_window.sv",
    "rtl/header_lane.sv",
    "rtl/component_lane.sv",
    "rtl/block_sequencer.sv",
    "rtl/output_stage.sv",
    "rtl/reg_port.sv",
    "rtl/vdcm_edec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_link", "period_ns": 10.416, "target_ns": 10.416},
    {"port": "clk_cfg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vdcm_edec_tb",
    "files": ["tb/vdcm_edec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stalls", "+test=dense", "+test=biggroups", "+test=skipped",
                 "+test=headers", "+test=resets", "+test=registers", "+test=fill",
                 "+test=live_resets", "+test=start_resets", "+test=picture_rate"]
  },
  "spec": "doc/spec.rst",
  "model": "model/edec_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/vdcm_edec_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
