{
  "top": "ice_top",
  "files": [
    "build/ice/src/rtl/ice_pkg.sv",
    "build/ice/src/rtl/ice_code_pkg.sv",
    "build/ice/src/rtl/ice_sync.sv",
    "build/ice/src/rtl/ice_reset_sync.sv",
    "build/ice/src/rtl/ice_clock_gate.sv",
    "build/ice/src/rtl/ice_sram_bank.sv",
    "build/ice/src/rtl/ice_sram_decision.sv",
    "build/ice/src/rtl/ice_sram_user.sv",
    "build/ice/src/rtl/ice_front_end.sv",
    "build/ice/src/rtl/ice_job_intake.sv",
    "build/ice/src/rtl/ice_scheduler.sv",
    "build/ice/src/rtl/ice_status_queue.sv",
    "build/ice/src/rtl/ice_config_ring.sv",
    "build/ice/src/rtl/ice_config_sync.sv",
    "build/ice/src/rtl/ice_code_gen.sv",
    "build/ice/src/rtl/ice_chip_mapper.sv",
    "build/ice/src/rtl/ice_pulse_shaper.sv",
    "build/ice/src/rtl/ice_regen_fifo.sv",
    "build/ice/src/rtl/ice_regen.sv",
    "build/ice/src/rtl/ice_subtract.sv",
    "build/ice/src/rtl/ice_residual_lane.sv",
    "build/ice/src/rtl/ice_residual_bank.sv",
    "build/ice/src/rtl/ice_finger_port.sv",
    "build/ice/src/rtl/ice_residual.sv",
    "build/ice/src/rtl/ice_top.sv"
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
      "tb/ice_model.sv",
      "tb/ice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/longcode.hex"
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
      "+test=uncontended +seed=13",
      "+test=uncontended +seed=19 +clocks_per_chip=27"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ice_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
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
