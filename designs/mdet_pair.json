{
  "top": "mdet_pair",
  "files": [
    "rtl/mdet_sync.sv",
    "rtl/mdet_icg.sv",
    "rtl/mdet_sram_r.sv",
    "rtl/mdet_sram_s.sv",
    "rtl/mdet_ring.sv",
    "rtl/mdet_rbuf.sv",
    "rtl/mdet_sbuf.sv",
    "rtl/mdet_seq.sv",
    "rtl/mdet_bm.sv",
    "rtl/mdet_acs.sv",
    "rtl/mdet_resid.sv",
    "rtl/mdet_llr.sv",
    "rtl/mdet.sv",
    "rtl/mdet_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.694,
      "target_ns": 0.694
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_pair_tb",
    "files": [
      "tb/mdet_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=strobe_window",
      "+test=ring",
      "+test=ring_reset",
      "+test=workload",
      "+test=restart",
      "+test=tag_gap",
      "+test=copy_window",
      "+test=core_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "mdet",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mdet_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mtones_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Suboptimal MIMO Detector based on Viterbi Algorithm (Lee and Park), Section 3"
    ]
  }
}
