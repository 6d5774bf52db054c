{
  "top": "albite_eu",
  "files": [
    "rtl/eu_sync.sv",
    "rtl/eu_reset_sync.sv",
    "rtl/eu_clock_gate.sv",
    "rtl/eu_sram.sv",
    "rtl/eu_tie.sv",
    "rtl/eu_csr.sv",
    "rtl/eu_issue.sv",
    "rtl/eu_scoreboard.sv",
    "rtl/eu_beat_pack.sv",
    "rtl/eu_collector.sv",
    "rtl/eu_bank_arbiter.sv",
    "rtl/eu_bank.sv",
    "rtl/eu_read_xbar.sv",
    "rtl/eu_lane_special.sv",
    "rtl/eu_lane_multiply.sv",
    "rtl/eu_lane_add.sv",
    "rtl/eu_lane_round.sv",
    "rtl/eu_lane.sv",
    "rtl/eu_writeback.sv",
    "rtl/eu_fill.sv",
    "rtl/eu_readout.sv",
    "rtl/albite_eu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "albite_eu_tb",
    "files": ["tb/albite_eu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=convergent",
      "+test=directed",
      "+test=fp_corners",
      "+test=fill_readout",
      "+test=enables",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/albite_eu.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/albite_eu/setup.tcl",
    "sdc": ["constraints/albite_eu_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
