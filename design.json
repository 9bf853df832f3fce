{
  "top": "lomnica_pucch",
  "files": [
    "rtl/pucch_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/round_mac.sv",
    "rtl/re_ingest.sv",
    "rtl/ce_ingest.sv",
    "rtl/pucch_seq.sv",
    "rtl/cmac_lane.sv",
    "rtl/filter_lanes.sv",
    "rtl/gram_norm.sv",
    "rtl/recip_unit.sv",
    "rtl/ldl_inv.sv",
    "rtl/mmse_apply.sv",
    "rtl/deprecode_buf.sv",
    "rtl/idft12.sv",
    "rtl/out_framer.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_sync.sv",
    "rtl/lomnica_pucch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.90422, "target_ns": 0.90422},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lomnica_pucch_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/lomnica_pucch_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=framing +seed=1",
      "+test=settings +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pucch_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_prb_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
