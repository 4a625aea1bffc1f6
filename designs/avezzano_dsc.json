{
  "top": "avezzano_dsc",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_spur_ram.sv",
    "rtl/dsc_frame_timer.sv",
    "rtl/dsc_channel_regs.sv",
    "rtl/dsc_dither_gen.sv",
    "rtl/dsc_dither_delay.sv",
    "rtl/dsc_term_gen.sv",
    "rtl/dsc_subtractor.sv",
    "rtl/dsc_error_tap.sv",
    "rtl/dsc_correlator.sv",
    "rtl/dsc_coef_bank.sv",
    "rtl/dsc_spur_list.sv",
    "rtl/dsc_channel.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_clock_mux.sv",
    "rtl/dsc_clock_output.sv",
    "rtl/dsc_clock_reset.sv",
    "rtl/dsc_pll.sv",
    "rtl/dsc_apb_slave.sv",
    "rtl/dsc_bridge.sv",
    "rtl/dsc_reg_fanout.sv",
    "rtl/dsc_sine_rom.sv",
    "rtl/dsc_nco.sv",
    "rtl/dsc_nco_bank.sv",
    "rtl/dsc_channel_stage.sv",
    "rtl/avezzano_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avezzano_dsc_tb",
    "files": [
      "tb/dsc_tb_pkg.sv",
      "tb/avezzano_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=plan_reload",
      "+test=resets",
      "+test=lock_drop",
      "+test=spur_list",
      "+test=relock",
      "+test=valid_gaps",
      "+test=registers",
      "+test=delay_sweep",
      "+test=sticky_clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "dsc_channel",
    "dsc_pll",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/avezzano_dsc/config.mk",
    "sdc": [
      "constraints/avezzano_dsc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gsps",
    "claimed": 34.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
