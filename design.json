{
  "top": "m13_rx",
  "files": [
    "rtl/m13_alarm.sv",
    "rtl/m13_alarm_counter.sv",
    "rtl/m13_alarm_counters.sv",
    "rtl/m13_buffer_stage.sv",
    "rtl/m13_clock_gate.sv",
    "rtl/m13_config.sv",
    "rtl/m13_ds2_engine.sv",
    "rtl/m13_ds3_accum.sv",
    "rtl/m13_ds3_engine.sv",
    "rtl/m13_ds3_hunt.sv",
    "rtl/m13_line_input.sv",
    "rtl/m13_reset_sync.sv",
    "rtl/m13_ring_node.sv",
    "rtl/m13_sram_32x256.sv",
    "rtl/m13_sram_32x512.sv",
    "rtl/m13_sram_8x1024.sv",
    "rtl/m13_sync.sv",
    "rtl/m13_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
    "top": "m13_rx_tb",
    "files": [
      "tb/models/m13_sram_model.v",
      "tb/m13_rx_tb_pkg.sv",
      "tb/m13_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rdi",
      "+test=saturation +rdi",
      "+test=e3_mixed,rdi_lines +rdi",
      "+test=errors +rdi",
      "+test=alarms +rdi",
      "+test=backpressure,queue_drain,e3_hunt_miss,e3_hunt_pairs +rdi",
      "+test=registers,drain_latency +rdi",
      "+test=stopped_clock,ds2_alone,line_restart,ais_periods,ais_entry +rdi",
      "+test=core_reset,ring_reset +rdi",
      "+test=defaults,rdi_entry,rdi_unmapped +rdi",
      "+test=restarts +rdi",
      "+test=restart_traffic,line_entry,rdi_restart,rdi_timing +rdi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/m13_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/m13_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_mbps",
    "claimed": 536.8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
