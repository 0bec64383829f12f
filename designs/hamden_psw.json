{
  "top": "hamden_psw",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sync_fifo.v",
    "rtl/credit_return.v",
    "rtl/payload_buffer.v",
    "rtl/payload_ring.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/rx_stage.v",
    "rtl/hdr_decode.v",
    "rtl/port_type_decode.v",
    "rtl/id_route.v",
    "rtl/addr_route.v",
    "rtl/xseg_bank_state.v",
    "rtl/xseg_tracker.v",
    "rtl/ingress_buffer.v",
    "rtl/port_sched.v",
    "rtl/egress_fmt.v",
    "rtl/port_cfg.v",
    "rtl/psw_port.v",
    "rtl/switch_request_queue.v",
    "rtl/switch_round_robin.v",
    "rtl/egress_arb.v",
    "rtl/fabric_rx.v",
    "rtl/xbar.v",
    "rtl/psw_switch.v",
    "rtl/axi_regs.v",
    "rtl/cfg_bridge.v",
    "rtl/cfg_stage.v",
    "rtl/psw_counters.v",
    "rtl/fabric_pipe.v",
    "rtl/hamden_psw.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hamden_psw_tb",
    "files": [
      "model/psw_model.sv",
      "tb/hamden_psw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=tracker",
      "+test=ordering",
      "+test=credits",
      "+test=config",
      "+test=messages",
      "+test=remote",
      "+test=short_active",
      "+test=partner_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psw_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "psw_port",
    "psw_switch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hamden_psw/config.mk",
    "sdc": [
      "constraints/hamden_psw.sdc"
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
