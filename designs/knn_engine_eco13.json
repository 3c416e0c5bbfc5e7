{
  "top": "knn_engine",
  "files": [
    "build/knn_engine_eco13/src/rtl/common/knn_pkg.sv",
    "build/knn_engine_eco13/src/rtl/common/*.sv",
    "build/knn_engine_eco13/src/rtl/search/*.sv",
    "build/knn_engine_eco13/src/rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "knn_engine_tb",
    "files": [
      "build/knn_engine_eco13/src/tb/knn_engine_if.sv",
      "build/knn_engine_eco13/src/tb/knn_tb_pkg.sv",
      "build/knn_engine_eco13/src/tb/knn_bench_pkg.sv",
      "build/knn_engine_eco13/src/tb/knn_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=edges",
      "+test=homecell",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/knn_engine_eco13/src/model/knn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "knn_search"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/knn_engine_eco13.tcl",
    "sdc": [
      "constraints/knn_engine.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
