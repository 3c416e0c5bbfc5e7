{
  "top": "knn_search",
  "files": [
    "rtl/common/knn_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sram_sp_128x64.sv",
    "rtl/common/sram_sp_256x32.sv",
    "rtl/search/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "knn_engine_tb",
    "files": [
      "build/knn_engine_eco/src/rtl/common/sram_2p_128x64.sv",
      "build/knn_engine_eco/src/rtl/common/sync_2ff.sv",
      "build/knn_engine_eco/src/rtl/common/reset_sync.sv",
      "build/knn_engine_eco/src/rtl/engine/*.sv",
      "build/knn_engine_eco/src/tb/knn_engine_if.sv",
      "build/knn_engine_eco/src/tb/knn_tb_pkg.sv",
      "build/knn_engine_eco/src/tb/knn_bench_pkg.sv",
      "build/knn_engine_eco/src/tb/knn_engine_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_search0",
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
  "model": "build/knn_engine_eco/src/model/knn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/knn_search.tcl",
    "sdc": [
      "constraints/knn_search.sdc"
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
