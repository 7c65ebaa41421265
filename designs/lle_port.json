{
  "top": "lle_port",
  "files": [
    "rtl/lle_pkg.sv",
    "rtl/lle_sync.sv",
    "rtl/lle_rst_sync.sv",
    "rtl/lle_clkmux.sv",
    "rtl/lle_rx_deskew.sv",
    "rtl/lle_rx_crc.sv",
    "rtl/lle_rx_unpack.sv",
    "rtl/lle_req_cdc.sv",
    "rtl/lle_req_out.sv",
    "rtl/lle_rsp_cdc.sv",
    "rtl/lle_credit_cdc.sv",
    "rtl/lle_tx_pack.sv",
    "rtl/lle_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk_full",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk_half",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "tx_clk_full",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "tx_clk_half",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lle_tb",
    "files": [
      "rtl/lle_clk_scanmux.sv",
      "rtl/lle_ram_64x64.sv",
      "rtl/lle_ram_128x64.sv",
      "rtl/lle_icg.sv",
      "rtl/lle_ingress.sv",
      "rtl/lle_dispatch.sv",
      "rtl/lle_engine_queue.sv",
      "rtl/lle_result_route.sv",
      "rtl/lle_cfg.sv",
      "rtl/lle_result_merge.sv",
      "rtl/lle_rob.sv",
      "rtl/lle_replay.sv",
      "rtl/lle_top.sv",
      "tb/lle_tb_pkg.sv",
      "tb/lle_engine.sv",
      "tb/lle_host.sv",
      "tb/lle_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=halfrate",
      "+test=crc",
      "+test=config",
      "+test=stalls",
      "+test=resets",
      "+test=replay",
      "+test=latency",
      "+test=deskew",
      "+test=scan",
      "+test=spread"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/lle_ref_model.svh",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lle_port/setup.tcl",
    "sdc": [
      "constraints/lle_port.flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
