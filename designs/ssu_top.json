{
  "top": "ssu_top",
  "files": [
    "rtl/ssu_sync.sv",
    "rtl/ssu_clock_gate.sv",
    "rtl/ssu_test_mux.sv",
    "rtl/ssu_regfile_128x64.sv",
    "rtl/ssu_chan_ingest.sv",
    "rtl/ssu_queue_ram.sv",
    "rtl/ssu_refill.sv",
    "rtl/ssu_window.sv",
    "rtl/ssu_open_rows.sv",
    "rtl/ssu_merge.sv",
    "rtl/ssu_line_buffers.sv",
    "rtl/ssu_egress.sv",
    "rtl/ssu_channel.sv",
    "rtl/ssu_hash.sv",
    "rtl/ssu_ingress.sv",
    "rtl/ssu_xbar.sv",
    "rtl/ssu_transport.sv",
    "rtl/ssu_regs.sv",
    "rtl/ssu_reg_cdc.sv",
    "rtl/ssu_reset.sv",
    "rtl/ssu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssu_tb",
    "files": [
      "tb/ssu_ref_model.sv",
      "tb/ssu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=collisions +seed=1",
      "+test=scheduling +seed=1",
      "+test=streams +seed=1",
      "+test=backpressure +seed=1",
      "+test=credits +seed=1",
      "+test=stall +seed=1",
      "+test=badaddr +seed=1",
      "+test=registers +seed=1",
      "+test=resets +seed=1",
      "+test=regsweep +seed=1",
      "+test=hash +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ssu_ref_model.sv",
  "macros": [
    "ssu_channel",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssu_top/settings.tcl",
    "sdc": [
      "constraints/ssu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
