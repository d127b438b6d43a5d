{
  "top": "dpt",
  "files": [
    "rtl/dpt.sv",
    "rtl/dpt_banks.sv",
    "rtl/dpt_builder.sv",
    "rtl/dpt_clip.sv",
    "rtl/dpt_clip_interval.sv",
    "rtl/dpt_clock_gate.sv",
    "rtl/dpt_clocking.sv",
    "rtl/dpt_crossing_axis.sv",
    "rtl/dpt_crossing_round.sv",
    "rtl/dpt_crossing_slab.sv",
    "rtl/dpt_engine.sv",
    "rtl/dpt_errors.sv",
    "rtl/dpt_geometry.sv",
    "rtl/dpt_hit_return.sv",
    "rtl/dpt_intake.sv",
    "rtl/dpt_leaf_fifo.sv",
    "rtl/dpt_mul.sv",
    "rtl/dpt_queue.sv",
    "rtl/dpt_ray_table.sv",
    "rtl/dpt_reciprocal.sv",
    "rtl/dpt_regfile.sv",
    "rtl/dpt_regs.sv",
    "rtl/dpt_reset_sync.sv",
    "rtl/dpt_scheduler.sv",
    "rtl/dpt_slot_table.sv",
    "rtl/dpt_sort4.sv",
    "rtl/dpt_sram_bank.sv",
    "rtl/dpt_sram_ray.sv",
    "rtl/dpt_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpt_tb",
    "files": [
      "tb/dpt_csr_master.sv",
      "tb/dpt_stream_source.sv",
      "tb/dpt_tester.sv",
      "tb/dpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=overflow",
      "+test=rebuild",
      "+test=stall",
      "+test=hits",
      "+test=errors",
      "+test=levels",
      "+test=csr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/dpt_func.sdc",
      "flow/constraints/dpt_shift.sdc"
    ]
  },
  "goal": {
    "figure": "node_step_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
