{
  "top": "vdsp_cluster",
  "files": [
    "build/saturation/rtl/vdsp_pkg.sv",
    "build/saturation/rtl/vdsp_clock_gate.sv",
    "build/saturation/rtl/vdsp_regbank.sv",
    "build/saturation/rtl/vdsp_cmac.sv",
    "build/saturation/rtl/vdsp_round_saturate.sv",
    "build/saturation/rtl/vdsp_result_buffer.sv",
    "build/saturation/rtl/vdsp_tile.sv",
    "build/saturation/rtl/vdsp_sram.sv",
    "build/saturation/rtl/vdsp_axis_in.sv",
    "build/saturation/rtl/vdsp_config.sv",
    "build/saturation/rtl/vdsp_agu.sv",
    "build/saturation/rtl/vdsp_arbiter.sv",
    "build/saturation/rtl/vdsp_readout.sv",
    "build/saturation/rtl/vdsp_sequencer.sv",
    "build/saturation/rtl/vdsp_bcast.sv",
    "build/saturation/rtl/vdsp_collect.sv",
    "build/saturation/rtl/vdsp_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vdsp_cluster_tb",
    "files": [
      "build/saturation/tb/vdsp_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/saturation/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/saturation/tests/cases",
      "+test=conflicts +seed=3 +cases=build/saturation/tests/cases",
      "+test=backpressure +seed=5 +cases=build/saturation/tests/cases",
      "+test=config_during_sequence +seed=2 +cases=build/saturation/tests/cases",
      "+test=extremes +seed=4 +cases=build/saturation/tests/cases",
      "+test=mf_small +seed=6 +cases=build/saturation/tests/cases",
      "+test=after_reset_back_to_back +cases=build/saturation/tests/cases",
      "+test=buffers +seed=8 +cases=build/saturation/tests/cases",
      "+test=random +seed=11 +cases=build/saturation/tests/cases",
      "+test=reset +seed=13 +cases=build/saturation/tests/cases",
      "+test=mf_rate +cases=build/saturation/tests/cases",
      "+test=saturation +seed=9 +cases=build/saturation/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/saturation/model/vdsp_model.py",
  "macros": [
    "fakeram_256x64",
    "vdsp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vdsp_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gram_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
