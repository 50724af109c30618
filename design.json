{
  "top": "rivoli_qrm",
  "files": [
    "rtl/qrm_pkg.sv",
    "rtl/rivoli_qrm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.893, "target_ns": 0.893},
    {"port": "s_axi_aclk", "period_ns": 1.786, "target_ns": 1.786}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rivoli_qrm_tb",
    "files": ["tb/rivoli_qrm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrm_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rivoli_qrm_func.sdc"]},
  "goal": {"figure": "bench_coefficients_per_kilocycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
