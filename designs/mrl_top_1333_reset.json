{
  "top": "mrl_top",
  "files": [
    "build/reset/src/rtl/mrl_pkg.sv",
    "build/reset/src/rtl/mrl_bist_engine.sv",
    "build/reset/src/rtl/mrl_clock_gate.sv",
    "build/reset/src/rtl/mrl_control.sv",
    "build/reset/src/rtl/mrl_ctrl_bist.sv",
    "build/reset/src/rtl/mrl_ctrl_crc8.sv",
    "build/reset/src/rtl/mrl_ctrl_handshake_dst.sv",
    "build/reset/src/rtl/mrl_ctrl_handshake_src.sv",
    "build/reset/src/rtl/mrl_ctrl_op_queue.sv",
    "build/reset/src/rtl/mrl_ctrl_regs.sv",
    "build/reset/src/rtl/mrl_ctrl_ring_node.sv",
    "build/reset/src/rtl/mrl_ctrl_update.sv",
    "build/reset/src/rtl/mrl_level.sv",
    "build/reset/src/rtl/mrl_level_hash.sv",
    "build/reset/src/rtl/mrl_level_match.sv",
    "build/reset/src/rtl/mrl_level_stash.sv",
    "build/reset/src/rtl/mrl_level_update.sv",
    "build/reset/src/rtl/mrl_reset_sync.sv",
    "build/reset/src/rtl/mrl_spine_bist.sv",
    "build/reset/src/rtl/mrl_spine_delay.sv",
    "build/reset/src/rtl/mrl_spine_input.sv",
    "build/reset/src/rtl/mrl_spine_key.sv",
    "build/reset/src/rtl/mrl_spine_result.sv",
    "build/reset/src/rtl/mrl_sram_256x64.sv",
    "build/reset/src/rtl/mrl_sram_64x256.sv",
    "build/reset/src/rtl/mrl_sync2.sv",
    "build/reset/src/rtl/mrl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mrl_tb",
    "files": [
      "build/eco/src/tb/mrl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=latency +cases=build/eco/src/tests/cases",
      "+test=bist +cases=build/eco/src/tests/cases",
      "+test=bist_stuck +stuck_in=u_level3 +stuck_at=u_subtable2 +stuck_row=41 +stuck_bit=197 +decoder_in=u_level1 +decoder_at=u_subtable1 +decoder_row=4 +decoder_also=2 +stuck_until_ns=12000 +cases=build/eco/src/tests/cases",
      "+test=bist_stuck +stuck=u_subtable0,u_subtable1,u_subtable2,u_subtable3,u_leaf0,u_leaf1,u_fs0,u_fs1,u_fs2,u_fs3,u_route0,u_route1,u_route2,u_route3 +stuck_row=0 +stuck_bit=255 +stuck_until_ns=12000 +stuck_spread +cases=build/eco/src/tests/cases",
      "+test=bist_stuck +stuck=u_subtable1,u_leaf0,u_fs2,u_route1 +stuck_in=u_level2 +stuck_at=u_subtable3 +stuck_row=255 +stuck_bit=128 +stuck_until_ns=12000 +readback +cases=build/eco/src/tests/cases",
      "+test=ops +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=core_reset +seed=1 +cases=build/eco/src/tests/cases",
      "+test=core_reset +seed=2 +cases=build/eco/src/tests/cases",
      "+test=ring_reset +seed=1 +cases=build/eco/src/tests/cases",
      "+test=ring_reset +seed=2 +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/mrl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "mrl_level"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_1333/config.mk",
    "sdc": [
      "constraints/mrl_top_1333/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
