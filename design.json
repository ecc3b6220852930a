{
  "top": "ascoli_rnnt",
  "files": [
    "rtl/table_sigmoid.v",
    "rtl/table_tanh.v",
    "rtl/table_exp.v",
    "rtl/table_log.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/group_gate.v",
    "rtl/sram_weight.v",
    "rtl/sram_frame.v",
    "rtl/stall_gen.v",
    "rtl/enc_ingress.v",
    "rtl/sym_egress.v",
    "rtl/weight_store.v",
    "rtl/operand_unit.v",
    "rtl/mac_lane.v",
    "rtl/mac_array.v",
    "rtl/requant_unit.v",
    "rtl/requant.v",
    "rtl/lstm_cell.v",
    "rtl/logit_unit.v",
    "rtl/seq_ctrl.v",
    "rtl/cdc_send.v",
    "rtl/cdc_receive.v",
    "rtl/ahb_slave.v",
    "rtl/host_port.v",
    "rtl/ascoli_rnnt.v"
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
      "tb/ascoli_rnnt_tb.sv"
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
  "model": "model/rnnt_model.py",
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