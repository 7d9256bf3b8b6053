{
  "top": "mpx_macropixel",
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
    "rtl/mpx_macropixel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mocoa_mpx_tb",
    "files": [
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
      "rtl/mocoa_mpx.sv",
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
    ],
    "instance": "dut.u_mpx0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mocoa_mpx_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/mpx_macropixel/config.mk",
    "sdc": [
      "constraints/mpx_macropixel.sdc"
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
