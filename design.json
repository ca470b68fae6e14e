{
  "top": "rename_unit",
  "files": [
    "rtl/rename_clock_gate.sv",
    "rtl/rename_regfile_32x46.sv",
    "rtl/rename_regfile_64x64.sv",
    "rtl/rename_input_queue.sv",
    "rtl/rename_output_queue.sv",
    "rtl/rename_map_table.sv",
    "rtl/rename_retire_map.sv",
    "rtl/rename_free_list.sv",
    "rtl/rename_rob_rows.sv",
    "rtl/rename_allocate.sv",
    "rtl/rename_checkpoint_store.sv",
    "rtl/rename_history_buffer.sv",
    "rtl/rename_commit_walk.sv",
    "rtl/rename_flush_control.sv",
    "rtl/rename_cap_controller.sv",
    "rtl/rename_config.sv",
    "rtl/rename_fill_pipe.sv",
    "rtl/rename_unit.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "rename_unit_tb", "files": ["tb/rename_model.sv", "tb/rename_unit_tb.sv"], "inc": [], "data": [],
            "seconds": 40, "plusargs": ["+test=workload", "+test=reset", "+test=flush", "+test=caps", "+test=config", "+test=parity",
                         "+test=contention", "+test=back_to_back", "+test=bank", "+test=random +seed=1",
                         "+test=random +seed=2", "+test=random +seed=3"]},
  "spec": "doc/interface.rst",
  "model": "tb/rename_model.sv",
  "macros": ["fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/rename_unit_func.sdc"]},
  "goal": {"figure": "uops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
