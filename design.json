{
  "top": "djc_top",
  "files": [
    "rtl/djc_pkg.sv",
    "rtl/djc_sync.sv",
    "rtl/djc_reset_sync.sv",
    "rtl/djc_clock_gate.sv",
    "rtl/djc_sram_512x16.sv",
    "rtl/djc_cfg_port.sv",
    "rtl/djc_jet_count.sv",
    "rtl/djc_regs.sv",
    "rtl/djc_crossing.sv",
    "rtl/djc_lane.sv",
    "rtl/djc_weight.sv",
    "rtl/djc_cone.sv",
    "rtl/djc_region.sv",
    "rtl/djc_rank.sv",
    "rtl/djc_moment.sv",
    "rtl/djc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.316, "target_ns": 8.316},
    {"port": "cfg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "djc_top_tb",
    "files": ["tb/djc_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": {
      "test=workload": "+test=workload",
      "test=sparse,next=jet_mask": "+test=sparse +next=jet_mask",
      "test=ties,next=datapath": "+test=ties +next=datapath",
      "test=saturation": "+test=saturation",
      "test=thresholds": "+test=thresholds",
      "test=markers": "+test=markers",
      "test=load_mode": "+test=load_mode",
      "test=compute_reset": "+test=compute_reset",
      "test=config_reset": "+test=config_reset",
      "test=random": "+test=random",
      "test=withdrawn,next=jet_count": "+test=withdrawn +next=jet_count",
      "test=test_mode": "+test=test_mode"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/djc_model.py",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
