{
  "top": "hopak_mmt",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_adc", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "adc_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hopak_mmt_tb",
    "files": ["tb/ahb_master.sv", "tb/ahb_monitor.sv", "tb/adc_source.sv", "tb/hopak_mmt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=gain_one",
      "+test=bin64",
      "+test=zero",
      "+test=single_tone",
      "+test=folded",
      "+test=reset_adc",
      "+test=reset_ahb",
      "+test=errors",
      "+test=valid_gaps",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hopak_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": "frame_interval_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
