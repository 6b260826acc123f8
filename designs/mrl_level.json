{
  "top": "mrl_level",
  "files": [
    "rtl/mrl_pkg.sv",
    "rtl/mrl_clock_gate.sv",
    "rtl/mrl_sram_64x256.sv",
    "rtl/mrl_sram_256x64.sv",
    "rtl/mrl_bist_engine.sv",
    "rtl/mrl_level_hash.sv",
    "rtl/mrl_level_match.sv",
    "rtl/mrl_level_stash.sv",
    "rtl/mrl_level_update.sv",
    "rtl/mrl_level.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mrl_tb",
    "files": [
      "rtl/mrl_control.sv",
      "rtl/mrl_ctrl_bist.sv",
      "rtl/mrl_ctrl_crc8.sv",
      "rtl/mrl_ctrl_handshake_dst.sv",
      "rtl/mrl_ctrl_handshake_src.sv",
      "rtl/mrl_ctrl_op_queue.sv",
      "rtl/mrl_ctrl_regs.sv",
      "rtl/mrl_ctrl_ring_node.sv",
      "rtl/mrl_ctrl_update.sv",
      "rtl/mrl_reset_sync.sv",
      "rtl/mrl_spine_bist.sv",
      "rtl/mrl_spine_delay.sv",
      "rtl/mrl_spine_input.sv",
      "rtl/mrl_spine_key.sv",
      "rtl/mrl_spine_result.sv",
      "rtl/mrl_sync2.sv",
      "rtl/mrl_top.sv",
      "tb/mrl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_level1",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=bist_stuck +stuck_in=u_level3 +stuck_at=u_subtable2 +stuck_row=41 +stuck_bit=197 +decoder_in=u_level1 +decoder_at=u_subtable1 +decoder_row=4 +decoder_also=2 +stuck_until_ns=12000",
      "+test=bist_stuck +stuck=u_subtable0,u_subtable1,u_subtable2,u_subtable3,u_leaf0,u_leaf1,u_fs0,u_fs1,u_fs2,u_fs3,u_route0,u_route1,u_route2,u_route3 +stuck_row=0 +stuck_bit=255 +stuck_until_ns=12000 +stuck_spread",
      "+test=bist_stuck +stuck=u_subtable1,u_leaf0,u_fs2,u_route1 +stuck_in=u_level2 +stuck_at=u_subtable3 +stuck_row=255 +stuck_bit=128 +stuck_until_ns=12000 +readback",
      "+test=ops",
      "+test=ring",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=1",
      "+test=ring_reset +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mrl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/level/config.mk",
    "sdc": [
      "constraints/mrl_level/func.sdc"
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
