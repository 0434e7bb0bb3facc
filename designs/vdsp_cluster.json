{
  "top": "vdsp_cluster",
  "files": [
    "rtl/vdsp_pkg.sv",
    "rtl/vdsp_clock_gate.sv",
    "rtl/vdsp_regbank.sv",
    "rtl/vdsp_cmac.sv",
    "rtl/vdsp_round_saturate.sv",
    "rtl/vdsp_result_buffer.sv",
    "rtl/vdsp_tile.sv",
    "rtl/vdsp_sram.sv",
    "rtl/vdsp_axis_in.sv",
    "rtl/vdsp_config.sv",
    "rtl/vdsp_agu.sv",
    "rtl/vdsp_arbiter.sv",
    "rtl/vdsp_readout.sv",
    "rtl/vdsp_sequencer.sv",
    "rtl/vdsp_bcast.sv",
    "rtl/vdsp_collect.sv",
    "rtl/vdsp_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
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
      "tb/vdsp_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts +seed=3",
      "+test=backpressure +seed=5",
      "+test=config_during_sequence +seed=2",
      "+test=extremes +seed=4",
      "+test=mf_small +seed=6",
      "+test=after_reset_back_to_back",
      "+test=buffers +seed=8",
      "+test=random +seed=11",
      "+test=reset +seed=13",
      "+test=mf_rate",
      "+test=saturation +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vdsp_model.py",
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