{
  "top": "wasp_sse",
  "files": [
    "rtl/wasp_sse_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/weight_bank.sv",
    "rtl/state_bank.sv",
    "rtl/mac_lane_adder.sv",
    "rtl/mac_lane.sv",
    "rtl/gate_unit.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_bridge.sv",
    "rtl/csr.sv",
    "rtl/mem_init.sv",
    "rtl/stream_in.sv",
    "rtl/framer.sv",
    "rtl/state_port.sv",
    "rtl/operand_buffer.sv",
    "rtl/mask_decode.sv",
    "rtl/sequencer.sv",
    "rtl/wasp_sse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "wasp_sse_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/wasp_sse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=weights",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=clear",
      "+test=saturate",
      "+test=stop +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=1",
      "+test=reset_apb +seed=2",
      "+test=reset_in_transfer +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wasp_sse_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
