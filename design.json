{
  "top": "azulite_hle",
  "files": [
    "rtl/hle_pkg.sv",
    "rtl/azulite_hle.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_pkt", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_pkt_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hle_tb",
    "files": ["tb/hle_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/interface.rst",
  "model": "model/hle_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/azulite_hle.func.sdc"]},
  "goal": {"figure": "bench_lookup_mlps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
