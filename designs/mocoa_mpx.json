{
  "top": "mocoa_mpx",
  "files": [
    "rtl/mpx_clock_gate.sv",
    "rtl/mpx_deadtime.sv",
    "rtl/mpx_ambient_counter.sv",
    "rtl/mpx_window.sv",
    "rtl/mpx_group.sv",
    "rtl/mpx_frame_control.sv",
    "rtl/mpx_coincidence.sv",
    "rtl/mpx_capture.sv",
    "rtl/mpx_shot_stats.sv",
    "rtl/mpx_partition_regs.sv",
    "rtl/mpx_macropixel.sv",
    "rtl/mpx_sync.sv",
    "rtl/mpx_fifo_ram.sv",
    "rtl/mpx_event_fifo.sv",
    "rtl/mpx_config_master.sv",
    "rtl/mpx_sequencer.sv",
    "rtl/mpx_merge.sv",
    "rtl/mpx_readout.sv",
    "rtl/mpx_registers.sv",
    "rtl/mpx_ahb_slave.sv",
    "rtl/mpx_bridge_fabric.sv",
    "rtl/mpx_bridge_core.sv",
    "rtl/mpx_bridge.sv",
    "rtl/mocoa_mpx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mocoa_mpx_tb",
    "files": [
      "tb/mocoa_mpx_model.sv",
      "tb/mocoa_mpx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back+config_race",
      "+test=ready_random",
      "+test=backpressure+test_mode",
      "+test=coincidence",
      "+test=limits",
      "+test=ambient",
      "+test=core_reset+reset_release",
      "+test=fabric_reset+bridge_reset",
      "+test=bridge_cut",
      "+test=registers",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mocoa_mpx_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "mpx_macropixel"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/mocoa_mpx/config.mk",
    "sdc": [
      "constraints/mocoa_mpx.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
