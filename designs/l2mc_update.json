{
  "top": "l2mc_update",
  "files": [
    "rtl/l2mc_tables_pkg.sv",
    "rtl/l2mc_pkg.sv",
    "rtl/l2mc_clock_gate.sv",
    "rtl/l2mc_sram.sv",
    "rtl/l2mc_update_home.sv",
    "rtl/l2mc_update_engine.sv",
    "rtl/l2mc_update_slot.sv",
    "rtl/l2mc_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2mc_tb",
    "files": [
      "rtl/l2mc_secded_decode.sv",
      "rtl/l2mc_lane_address.sv",
      "rtl/l2mc_lane_match.sv",
      "rtl/l2mc_lane_profiles.sv",
      "rtl/l2mc_lane_select.sv",
      "rtl/l2mc_lane_merge.sv",
      "rtl/l2mc_result_queue.sv",
      "rtl/l2mc_lane.sv",
      "rtl/l2mc_sync.sv",
      "rtl/l2mc_reset.sv",
      "rtl/l2mc_request_port.sv",
      "rtl/l2mc_result_port.sv",
      "rtl/l2mc_counters.sv",
      "rtl/l2mc_axi_regs.sv",
      "rtl/l2mc_command.sv",
      "rtl/l2mc.sv",
      "tb/models/*.sv",
      "tb/l2mc_tb_pkg.sv",
      "tb/l2mc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_update",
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
  "spec": "doc/plan.rst",
  "model": "model/l2mc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2mc_update/config.mk",
    "sdc": [
      "constraints/l2mc_update_func.sdc"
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
