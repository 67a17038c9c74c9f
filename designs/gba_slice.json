{
  "top": "gba_slice",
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
    "rtl/gba_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gba_slice_tb",
    "files": [
      "model/gba_model_pkg.sv",
      "tb/gba_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=sustained",
      "+test=mixed",
      "+test=random +seed=3",
      "+test=eos",
      "+test=ooo",
      "+test=backpressure +seed=5",
      "+test=sleep",
      "+test=reset +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gba_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/gba_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
