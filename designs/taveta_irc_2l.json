{
  "top": "taveta_irc",
  "files": [
    "rtl/rsqrt_table.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_in.sv",
    "rtl/packet_decode.sv",
    "rtl/cov_store.sv",
    "rtl/cov_accum.sv",
    "rtl/factorize.sv",
    "rtl/factor_store.sv",
    "rtl/factor_fetch.sv",
    "rtl/dispatch.sv",
    "rtl/lane.sv",
    "rtl/merge.sv",
    "rtl/stream_out.sv",
    "rtl_2l/taveta_irc.sv"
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
    "sync": false
  },
  "bench": {
    "top": "taveta_irc_tb",
    "files": [
      "tb/taveta_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 1,
    "plusargs": [
      "+test=workload +seed=1 +rtl=rtl_2l",
      "+test=refresh +seed=2 +rtl=rtl_2l",
      "+test=stalls +seed=3 +rtl=rtl_2l",
      "+test=stalls +seed=12 +rtl=rtl_2l",
      "+test=groupchange +seed=4 +rtl=rtl_2l",
      "+test=config +seed=5 +rtl=rtl_2l",
      "+test=reset +seed=6 +rtl=rtl_2l",
      "+test=framing +seed=7 +rtl=rtl_2l",
      "+test=faults +seed=8 +rtl=rtl_2l",
      "+test=extremes +seed=9 +rtl=rtl_2l",
      "+test=dmrs3 +seed=10 +rtl=rtl_2l",
      "+test=race +seed=11 +rtl=rtl_2l"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/taveta_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Estimating the Interference Covariance Rnn in MMSE Equalization, sections 5 and 6"
    ]
  }
}
