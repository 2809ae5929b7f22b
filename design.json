{
  "top": "luque_ars",
  "files": [
    "rtl/luque_pkg.sv",
    "rtl/abort_vector.sv",
    "rtl/bank_lane.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/cpl_ingress.sv",
    "rtl/cpl_orderer.sv",
    "rtl/event_ingress.sv",
    "rtl/fence_unit.sv",
    "rtl/host_port.sv",
    "rtl/luque_ars.sv",
    "rtl/reset_follow.sv",
    "rtl/reset_sync.sv",
    "rtl/service_scanner.sv",
    "rtl/sram_256x128.sv",
    "rtl/sweep_engine.sv",
    "rtl/update_dispatch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "luque_ars_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/luque_ars_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=ctrl_reset",
      "+test=abort_id_and_races",
      "+test=backpressure",
      "+test=slow_sequencer",
      "+test=axi_regs",
      "+test=host_stall",
      "+test=mutant_probe",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
