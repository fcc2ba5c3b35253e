{
  "top": "mesolite_spr",
  "files": [
    "rtl/mesolite_pkg.sv",
    "rtl/mesolite_clock_gate.sv",
    "rtl/mesolite_reset.sv",
    "rtl/mesolite_crc32c.sv",
    "rtl/mesolite_saturating_counter.sv",
    "rtl/mesolite_receiver.sv",
    "rtl/mesolite_descriptors.sv",
    "rtl/mesolite_walk_state.sv",
    "rtl/mesolite_event_fifo.sv",
    "rtl/mesolite_hash_stage.sv",
    "rtl/mesolite_sram_256x128.sv",
    "rtl/mesolite_sram_256x64.sv",
    "rtl/mesolite_bank_channel.sv",
    "rtl/mesolite_member_table.sv",
    "rtl/mesolite_clear.sv",
    "rtl/mesolite_addr_stage.sv",
    "rtl/mesolite_newest_copy.sv",
    "rtl/mesolite_row_stamp.sv",
    "rtl/mesolite_lookup_match.sv",
    "rtl/mesolite_cursor_lane.sv",
    "rtl/mesolite_cursor.sv",
    "rtl/mesolite_update.sv",
    "rtl/mesolite_writeback_queue.sv",
    "rtl/mesolite_core.sv",
    "rtl/mesolite_spr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mesolite_tb",
    "files": [
      "tb/mesolite_ref_model.sv",
      "tb/mesolite_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=heavy_write +seed=2",
      "+test=same_set +seed=3",
      "+test=half_space +seed=4",
      "+test=config +seed=5",
      "+test=events +seed=6",
      "+test=reset +seed=7",
      "+test=bubbles +seed=8",
      "+test=mixed +seed=9",
      "+test=mixed +seed=10",
      "+test=stamp_merge +seed=11",
      "+test=hot_bank +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mesolite_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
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
