{
  "top": "kiamara_dmm",
  "files": [
    "build/eco1/src/rtl/lib/dmm_clock_gate.v",
    "build/eco1/src/rtl/lib/dmm_regfile_64x64.v",
    "build/eco1/src/rtl/lib/dmm_reset_sync.v",
    "build/eco1/src/rtl/lib/dmm_sram_256x256.v",
    "build/eco1/src/rtl/slice/dmm_credit_counter.v",
    "build/eco1/src/rtl/slice/dmm_lane.v",
    "build/eco1/src/rtl/slice/dmm_level_buffer.v",
    "build/eco1/src/rtl/slice/dmm_position.v",
    "build/eco1/src/rtl/slice/dmm_receive_fifo.v",
    "build/eco1/src/rtl/slice/dmm_sequencer.v",
    "build/eco1/src/rtl/slice/dmm_slice.v",
    "build/eco1/src/rtl/slice/dmm_unpack.v",
    "build/eco1/src/rtl/top/dmm_block_buffer.v",
    "build/eco1/src/rtl/top/dmm_dispatch.v",
    "build/eco1/src/rtl/top/dmm_exchange.v",
    "build/eco1/src/rtl/top/dmm_merge.v",
    "build/eco1/src/rtl/top/dmm_regs.v",
    "build/eco1/src/rtl/top/kiamara_dmm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kiamara_dmm_tb",
    "files": [
      "build/eco1/src/tb/kiamara_dmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=levels",
      "+test=exchange",
      "+test=strip",
      "+test=stalls",
      "+test=fill",
      "+test=formats",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=saturate",
      "+test=cycle_exact"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/dmm_model.py",
  "macros": [
    "dmm_slice",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kiamara_dmm/config.mk",
    "sdc": [
      "constraints/kiamara_dmm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertices_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
