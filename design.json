{
  "top": "sdm_lane",
  "files": [
    "rtl/adc_capture.v",
    "rtl/axi_lite_slave.v",
    "rtl/burst_correlator.v",
    "rtl/bus_crossing.v",
    "rtl/clock_gate.v",
    "rtl/clock_control.v",
    "rtl/cordic.v",
    "rtl/equalizer.v",
    "rtl/gain_multiplier.v",
    "rtl/gain_stage.v",
    "rtl/hsiao_encoder.v",
    "rtl/hsiao_decoder.v",
    "rtl/interp_coef_rom.v",
    "rtl/interpolator.v",
    "rtl/log_memory.v",
    "rtl/memory_bridge.v",
    "rtl/pes_unit.v",
    "rtl/register_file.v",
    "rtl/result_fifo.v",
    "rtl/rro_memory.v",
    "rtl/servo_field_decoder.v",
    "rtl/symbol_packer.v",
    "rtl/tap_memory.v",
    "rtl/timing_loop.v",
    "rtl/viterbi_acs.v",
    "rtl/viterbi_detector.v",
    "rtl/wedge_sequencer.v",
    "rtl/sdm_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sdm_lane_tb",
    "files": [
      "tb/sdm_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=axi_handshake",
      "+test=mem_order",
      "+test=rro_errors",
      "+test=fifo_overflow",
      "+test=registers",
      "+test=phase_limit",
      "+test=gain",
      "+test=sequencer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sdm_model/lane.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sdm_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Configurable encryption and decryption hardware design based on adversarial networks",
      "Safe-NEureka"
    ]
  }
}
