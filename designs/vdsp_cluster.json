{
  "top": "vdsp_cluster",
  "files": [
    "rtl/vdsp_pkg.sv",
    "rtl/vdsp_clock_gate.sv",
    "rtl/vdsp_cluster.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.9042, "target_ns": 0.9042}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vdsp_cluster_tb",
    "files": ["tb/vdsp_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdsp_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vdsp_cluster_func.sdc"]},
  "goal": {"figure": "bench_gram_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
