{
  "top": "l2mc",
  "files": [
    "rtl/l2mc_tables_pkg.sv",
    "rtl/l2mc_pkg.sv",
    "rtl/l2mc_clock_gate.sv",
    "rtl/l2mc_sram.sv",
    "rtl/l2mc_secded_decode.sv",
    "rtl/l2mc_lane_address.sv",
    "rtl/l2mc_lane_match.sv",
    "rtl/l2mc_lane_profiles.sv",
    "rtl/l2mc_lane_select.sv",
    "rtl/l2mc_lane_merge.sv",
    "rtl/l2mc_result_queue.sv",
    "rtl/l2mc_lane.sv",
    "rtl/l2mc_update_home.sv",
    "rtl/l2mc_update_engine.sv",
    "rtl/l2mc_update_slot.sv",
    "rtl/l2mc_update.sv",
    "rtl/l2mc_sync.sv",
    "rtl/l2mc_reset.sv",
    "rtl/l2mc_request_port.sv",
    "rtl/l2mc_result_port.sv",
    "rtl/l2mc_counters.sv",
    "rtl/l2mc_axi_regs.sv",
    "rtl/l2mc_command.sv",
    "rtl/l2mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "axi_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2mc_tb",
    "files": [
      "tb/models/*.sv",
      "tb/l2mc_tb_pkg.sv",
      "tb/l2mc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=relocation",
      "+test=full",
      "+test=backpressure",
      "+test=ecc",
      "+test=alias",
      "+test=vlan",
      "+test=duplicates",
      "+test=resets",
      "+test=slots",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l2mc_model.py",
  "macros": [
    "l2mc_lane",
    "l2mc_update",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2mc/config.mk",
    "sdc": [
      "constraints/l2mc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
