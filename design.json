{
  "top": "pfe",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/pfe_crc_pkg.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_clock_mux.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sram_2clk_64x64.sv",
    "rtl/pfe_sram_256x128.sv",
    "rtl/pfe_sram_256x64.sv",
    "rtl/pfe_ingress_write.sv",
    "rtl/pfe_ingress_read.sv",
    "rtl/pfe_resync_candidate.sv",
    "rtl/pfe_resync.sv",
    "rtl/pfe_data_digest.sv",
    "rtl/pfe_header.sv",
    "rtl/pfe_aligner.sv",
    "rtl/pfe_context.sv",
    "rtl/pfe_tags.sv",
    "rtl/pfe_framer.sv",
    "rtl/pfe_place.sv",
    "rtl/pfe_ahb.sv",
    "rtl/pfe_control.sv",
    "rtl/pfe_counters.sv",
    "rtl/pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "mac_rx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_model.sv",
      "tb/pfe_tb_pkg.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=credit_15",
      "+test=credits",
      "+test=forwarding",
      "+test=digests",
      "+test=scanner",
      "+test=latency",
      "+test=resets",
      "+test=mac_reset_held",
      "+test=resync",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pfe_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/pfe_settings.tcl",
    "sdc": [
      "constraints/pfe_flow.sdc"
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
