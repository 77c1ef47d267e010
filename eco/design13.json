{
  "top": "rre",
  "files": [
    "build/r13/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rre_tb",
    "files": [
      "build/r13/src/tb/models/fakeram_256x128.sv",
      "build/r13/src/tb/models/fakeregfile_128x64.sv",
      "build/r13/src/tb/models/fakeregfile_64x64.sv",
      "build/r13/src/tb/rre_model.sv",
      "build/r13/src/tb/rre_transport.sv",
      "build/r13/src/tb/rre_dma.sv",
      "build/r13/src/tb/rre_reg_driver.sv",
      "build/r13/src/tb/rre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=chain +seed=3",
      "+test=store +seed=4",
      "+test=credit +seed=5",
      "+test=abort +seed=6",
      "+test=psn +seed=7",
      "+test=regs +seed=8",
      "+test=reset +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r13/src/tb/rre_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
