{
  "top": "linnet_isf",
  "files": [
    "rtl/isf_sync2.sv",
    "rtl/isf_rst_sync.sv",
    "rtl/isf_clkgate.sv",
    "rtl/isf_sram_256x32.sv",
    "rtl/isf_sram_512x32.sv",
    "rtl/isf_aes_sbox.sv",
    "rtl/isf_aes_round.sv",
    "rtl/isf_aes_key_step.sv",
    "rtl/isf_ccm.sv",
    "rtl/isf_apb.sv",
    "rtl/isf_regs.sv",
    "rtl/isf_ingest.sv",
    "rtl/isf_header.sv",
    "rtl/isf_predictor.sv",
    "rtl/isf_csa2.sv",
    "rtl/isf_aligner.sv",
    "rtl/isf_pool.sv",
    "rtl/isf_readout.sv",
    "rtl/linnet_isf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "linnet_isf_tb",
    "files": [
      "tb/linnet_isf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=cis_bidir +then=lengths,acks,lockstep",
      "+test=cis_retx +then=rooms,parks",
      "+test=bis +then=contexts,ahead",
      "+test=drift +then=edges +sweep=enables",
      "+test=longft +then=shifts,misses,bnmisses",
      "+test=errors +then=flushes,refusals,ackfirst",
      "+test=reconfig +then=reload,catchup,joins",
      "+test=bursts +then=queue",
      "+test=backpressure +scenario=cis_bidir +then=reloads,regroup",
      "+test=backpressure +scenario=workload +then=moves",
      "+test=resets +scenario=bis +cut_scenario=workload",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/follower.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/linnet_isf.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
