{
  "top": "rename_unit",
  "files": [
    "build/eco/src/rtl/rename_clock_gate.sv",
    "build/eco/src/rtl/rename_regfile_32x46.sv",
    "build/eco/src/rtl/rename_regfile_64x64.sv",
    "build/eco/src/rtl/rename_input_queue.sv",
    "build/eco/src/rtl/rename_output_queue.sv",
    "build/eco/src/rtl/rename_map_table.sv",
    "build/eco/src/rtl/rename_retire_map.sv",
    "build/eco/src/rtl/rename_free_list.sv",
    "build/eco/src/rtl/rename_rob_rows.sv",
    "build/eco/src/rtl/rename_allocate.sv",
    "build/eco/src/rtl/rename_checkpoint_store.sv",
    "build/eco/src/rtl/rename_history_buffer.sv",
    "build/eco/src/rtl/rename_commit_walk.sv",
    "build/eco/src/rtl/rename_flush_control.sv",
    "build/eco/src/rtl/rename_cap_controller.sv",
    "build/eco/src/rtl/rename_config.sv",
    "build/eco/src/rtl/rename_fill_pipe.sv",
    "build/eco/src/rtl/rename_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rename_unit_tb",
    "files": [
      "build/eco/src/tb/rename_model.sv",
      "build/eco/src/tb/rename_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=flush",
      "+test=caps",
      "+test=config",
      "+test=parity",
      "+test=contention",
      "+test=back_to_back",
      "+test=bank",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/rename_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/rename_unit_900_func.sdc"
    ]
  },
  "goal": {
    "figure": "uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
