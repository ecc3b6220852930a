{
  "top": "ascoli_rnnt",
  "files": [
    "build/eco/src/rtl/table_sigmoid.v",
    "build/eco/src/rtl/table_tanh.v",
    "build/eco/src/rtl/table_exp.v",
    "build/eco/src/rtl/table_log.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/group_gate.v",
    "build/eco/src/rtl/sram_weight.v",
    "build/eco/src/rtl/sram_frame.v",
    "build/eco/src/rtl/stall_gen.v",
    "build/eco/src/rtl/enc_ingress.v",
    "build/eco/src/rtl/sym_egress.v",
    "build/eco/src/rtl/weight_store.v",
    "build/eco/src/rtl/operand_unit.v",
    "build/eco/src/rtl/mac_lane.v",
    "build/eco/src/rtl/mac_array.v",
    "build/eco/src/rtl/requant_unit.v",
    "build/eco/src/rtl/requant.v",
    "build/eco/src/rtl/lstm_cell.v",
    "build/eco/src/rtl/logit_unit.v",
    "build/eco/src/rtl/seq_ctrl.v",
    "build/eco/src/rtl/cdc_send.v",
    "build/eco/src/rtl/cdc_receive.v",
    "build/eco/src/rtl/ahb_slave.v",
    "build/eco/src/rtl/host_port.v",
    "build/eco/src/rtl/ascoli_rnnt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ascoli_rnnt_tb",
    "files": [
      "build/eco/src/tb/ascoli_rnnt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 18,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=row_reset",
      "+test=dry",
      "+test=ahb",
      "+test=reload",
      "+test=limit",
      "+test=saturation",
      "+test=stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rnnt_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}