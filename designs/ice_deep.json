{
  "top": "ice_top",
  "files": [
    "build/deep/src/rtl/ice_pkg.sv",
    "build/deep/src/rtl/ice_code_pkg.sv",
    "build/deep/src/rtl/ice_sync.sv",
    "build/deep/src/rtl/ice_reset_sync.sv",
    "build/deep/src/rtl/ice_clock_gate.sv",
    "build/deep/src/rtl/ice_sram_bank.sv",
    "build/deep/src/rtl/ice_sram_decision.sv",
    "build/deep/src/rtl/ice_sram_user.sv",
    "build/deep/src/rtl/ice_front_end.sv",
    "build/deep/src/rtl/ice_job_intake.sv",
    "build/deep/src/rtl/ice_scheduler.sv",
    "build/deep/src/rtl/ice_status_queue.sv",
    "build/deep/src/rtl/ice_config_ring.sv",
    "build/deep/src/rtl/ice_config_sync.sv",
    "build/deep/src/rtl/ice_code_gen.sv",
    "build/deep/src/rtl/ice_chip_mapper.sv",
    "build/deep/src/rtl/ice_pulse_shaper.sv",
    "build/deep/src/rtl/ice_regen_fifo.sv",
    "build/deep/src/rtl/ice_regen.sv",
    "build/deep/src/rtl/ice_subtract.sv",
    "build/deep/src/rtl/ice_residual_lane.sv",
    "build/deep/src/rtl/ice_residual_bank.sv",
    "build/deep/src/rtl/ice_finger_port.sv",
    "build/deep/src/rtl/ice_residual.sv",
    "build/deep/src/rtl/ice_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ice_tb",
    "files": [
      "build/deep/src/tb/ice_model.sv",
      "build/deep/src/tb/ice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/longcode.hex"
    ],
    "defines": [
      "ICE_RESIDUAL_WORDS=16384"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2 +clocks_per_chip=27",
      "+test=hazards +seed=3",
      "+test=powerup +seed=5 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=transfer +seed=6",
      "+test=deadlines +seed=8",
      "+test=timebase +seed=9",
      "+test=code +seed=10",
      "+test=fingers +seed=11",
      "+test=config +seed=12",
      "+test=uncontended +seed=19 +clocks_per_chip=27",
      "+test=depth +seed=20 +clocks_per_chip=27"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ice_model.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
