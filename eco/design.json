{
  "top": "taveta_irc",
  "files": [
    "build/eco/src/rtl/rsqrt_table.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/stream_in.sv",
    "build/eco/src/rtl/packet_decode.sv",
    "build/eco/src/rtl/cov_store.sv",
    "build/eco/src/rtl/cov_accum.sv",
    "build/eco/src/rtl/factorize.sv",
    "build/eco/src/rtl/factor_store.sv",
    "build/eco/src/rtl/factor_fetch.sv",
    "build/eco/src/rtl/dispatch.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/merge.sv",
    "build/eco/src/rtl/stream_out.sv",
    "build/eco/src/rtl/taveta_irc.sv"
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
      "build/eco/src/tb/taveta_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 1,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=refresh +seed=2 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=stalls +seed=3 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=stalls +seed=12 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=groupchange +seed=4 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=config +seed=5 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=reset +seed=6 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=framing +seed=7 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=faults +seed=8 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=extremes +seed=9 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=dmrs3 +seed=10 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl",
      "+test=race +seed=11 +cases=build/eco/src/tests/cases +rtl=build/eco/src/rtl"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/taveta_model.py",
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
