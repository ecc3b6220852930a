{
  "top": "ascoli_rnnt",
  "files": [
    "build/m1/src/rtl/table_sigmoid.v",
    "build/m1/src/rtl/table_tanh.v",
    "build/m1/src/rtl/table_exp.v",
    "build/m1/src/rtl/table_log.v",
    "build/m1/src/rtl/sync_2ff.v",
    "build/m1/src/rtl/reset_sync.v",
    "build/m1/src/rtl/clock_gate.v",
    "build/m1/src/rtl/group_gate.v",
    "build/m1/src/rtl/sram_weight.v",
    "build/m1/src/rtl/sram_frame.v",
    "build/m1/src/rtl/stall_gen.v",
    "build/m1/src/rtl/enc_ingress.v",
    "build/m1/src/rtl/sym_egress.v",
    "build/m1/src/rtl/weight_store.v",
    "build/m1/src/rtl/operand_unit.v",
    "build/m1/src/rtl/mac_lane.v",
    "build/m1/src/rtl/mac_array.v",
    "build/m1/src/rtl/requant_unit.v",
    "build/m1/src/rtl/requant.v",
    "build/m1/src/rtl/lstm_cell.v",
    "build/m1/src/rtl/logit_unit.v",
    "build/m1/src/rtl/seq_ctrl.v",
    "build/m1/src/rtl/cdc_send.v",
    "build/m1/src/rtl/cdc_receive.v",
    "build/m1/src/rtl/ahb_slave.v",
    "build/m1/src/rtl/host_port.v",
    "build/m1/src/rtl/ascoli_rnnt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/m1/src/tb/ascoli_rnnt_tb.sv"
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
  "model": "build/m1/src/model/rnnt_model.py",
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