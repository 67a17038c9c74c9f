{
  "top": "gba_cluster",
  "files": [
    "rtl/gba_pkg.sv",
    "rtl/gba_clock_gate.sv",
    "rtl/gba_sync.sv",
    "rtl/gba_sram_128x64.sv",
    "rtl/gba_link_in.sv",
    "rtl/gba_in_fifo.sv",
    "rtl/gba_boundary.sv",
    "rtl/gba_prefix_node.sv",
    "rtl/gba_prefix.sv",
    "rtl/gba_carry.sv",
    "rtl/gba_group_writer.sv",
    "rtl/gba_out_fifo.sv",
    "rtl/gba_slice.sv",
    "rtl/gba_reset_pipe.sv",
    "rtl/gba_gate_bank.sv",
    "rtl/gba_idle_ctrl.sv",
    "rtl/gba_skid.sv",
    "rtl/gba_merge_hop.sv",
    "rtl/gba_axis_out.sv",
    "rtl/gba_apb_if.sv",
    "rtl/gba_cdc_bridge.sv",
    "rtl/gba_regs.sv",
    "rtl/gba_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gba_cluster_tb",
    "files": [
      "model/gba_model_pkg.sv",
      "build/bench/tb/gba_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=sustained",
      "+test=partial",
      "+test=idle",
      "+test=mixed",
      "+test=random +seed=11",
      "+test=ooo",
      "+test=backpressure +seed=13",
      "+test=wake",
      "+test=sleep_race",
      "+test=apb +seed=17",
      "+test=resets +seed=19"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gba_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "gba_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/settings.tcl",
    "sdc": [
      "constraints/gba_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ]
}
