{
  "top": "luque_ars",
  "files": [
    "build/luque_ars_eco/src/rtl/luque_pkg.sv",
    "build/luque_ars_eco/src/rtl/abort_vector.sv",
    "build/luque_ars_eco/src/rtl/bank_lane.sv",
    "build/luque_ars_eco/src/rtl/cfg_regs.sv",
    "build/luque_ars_eco/src/rtl/clock_gate.sv",
    "build/luque_ars_eco/src/rtl/clock_reset.sv",
    "build/luque_ars_eco/src/rtl/cpl_ingress.sv",
    "build/luque_ars_eco/src/rtl/cpl_orderer.sv",
    "build/luque_ars_eco/src/rtl/event_ingress.sv",
    "build/luque_ars_eco/src/rtl/fence_unit.sv",
    "build/luque_ars_eco/src/rtl/host_port.sv",
    "build/luque_ars_eco/src/rtl/luque_ars.sv",
    "build/luque_ars_eco/src/rtl/reset_sync.sv",
    "build/luque_ars_eco/src/rtl/service_scanner.sv",
    "build/luque_ars_eco/src/rtl/sram_256x128.sv",
    "build/luque_ars_eco/src/rtl/sweep_engine.sv",
    "build/luque_ars_eco/src/rtl/update_dispatch.sv"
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
      "build/luque_ars_eco/src/tb/ref_model.sv",
      "build/luque_ars_eco/src/tb/luque_ars_tb.sv"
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
  "model": "build/luque_ars_eco/src/tb/ref_model.sv",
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
