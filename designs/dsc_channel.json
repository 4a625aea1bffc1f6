{
  "top": "dsc_channel",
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
    "rtl/dsc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "avezzano_dsc_tb",
    "files": [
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
      "rtl/avezzano_dsc.sv",
      "tb/dsc_tb_pkg.sv",
      "tb/avezzano_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 10,
    "instance": "dut.u_ch0",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsc_channel/config.mk",
    "sdc": [
      "constraints/dsc_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
