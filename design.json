{
  "top": "rhm_engine",
  "files": [
    "rtl/rhm_pkg.sv",
    "rtl/rhm_synchronizer.sv",
    "rtl/rhm_clock_gate.sv",
    "rtl/rhm_tag_ram.sv",
    "rtl/rhm_data_ram.sv",
    "rtl/rhm_intake.sv",
    "rtl/rhm_crossbar.sv",
    "rtl/rhm_hazard_entry.sv",
    "rtl/rhm_hazard_table.sv",
    "rtl/rhm_input_buffer.sv",
    "rtl/rhm_counter_bank.sv",
    "rtl/rhm_fill_writeback.sv",
    "rtl/rhm_mitigation_queue.sv",
    "rtl/rhm_register_port.sv",
    "rtl/rhm_register_file.sv",
    "rtl/rhm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rhm_engine_tb",
    "files": [
      "tb/rhm_tb_pkg.sv",
      "tb/rhm_tb_scheduler.sv",
      "tb/rhm_tb_controller.sv",
      "tb/rhm_tb_register_port.sv",
      "tb/rhm_tb_scoreboard.sv",
      "tb/rhm_tb_protocol.sv",
      "tb/rhm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/misses.hex",
      "tests/cases/merges.hex",
      "tests/cases/rate.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=merges",
      "+test=queue_full",
      "+test=core_reset",
      "+test=registers",
      "+test=rate",
      "+test=random +seed=1 +seeds=3",
      "+test=engine_activates",
      "+test=review_cases,entries_held",
      "+test=hold_victim,hold_engine_misses"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rhm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rhm_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_split_bank_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}