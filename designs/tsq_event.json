{
  "top": "tsq_event",
  "files": [
    "rtl/tsq_pkg.sv",
    "rtl/tsq_clock_gate.sv",
    "rtl/tsq_word_unit.sv",
    "rtl/tsq_range_unit.sv",
    "rtl/tsq_edge_unit.sv",
    "rtl/tsq_event_config.sv",
    "rtl/tsq_event.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 12.2,
      "target_ns": 12.2
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsq_top_tb",
    "files": [
      "rtl/tsq_sync.sv",
      "rtl/tsq_reset_sync.sv",
      "rtl/tsq_sram.sv",
      "rtl/tsq_combine.sv",
      "rtl/tsq_condition.sv",
      "rtl/tsq_seq_step.sv",
      "rtl/tsq_sequencer.sv",
      "rtl/tsq_trigger.sv",
      "rtl/tsq_buffer.sv",
      "rtl/tsq_drain.sv",
      "rtl/tsq_regs.sv",
      "rtl/tsq_config_ctrl.sv",
      "rtl/tsq_ahb.sv",
      "rtl/tsq_top.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "model/tsq_model.sv",
      "tb/tsq_top_tb.sv"
    ],
    "instance": "dut.u_event0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sequencer +seed=1",
      "+test=sequencer +seed=2 +saturate",
      "+test=sequencer_local +seed=3",
      "+test=units +seed=4",
      "+test=latency +seed=5",
      "+test=cascade +seed=6",
      "+test=buffer +seed=7",
      "+test=ahb +seed=8",
      "+test=resets +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsq_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsq_event.func.sdc"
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