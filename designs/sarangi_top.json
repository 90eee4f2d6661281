{
  "top": "sarangi_top",
  "files": [
    "rtl/common/sarangi_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/part/bank_arbiter.sv",
    "rtl/part/egress_reader.sv",
    "rtl/part/ingress_buffer.sv",
    "rtl/part/lane.sv",
    "rtl/part/lane_issue.sv",
    "rtl/part/lane_mac.sv",
    "rtl/part/lane_part.sv",
    "rtl/part/lane_regfile.sv",
    "rtl/part/lane_result.sv",
    "rtl/part/lane_shared_unit.sv",
    "rtl/part/link_receiver.sv",
    "rtl/part/link_sender.sv",
    "rtl/part/part_control.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/carry_save_tree.sv",
    "rtl/top/context_sequencer.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/egress_gather.sv",
    "rtl/top/egress_queue.sv",
    "rtl/top/ingress_router.sv",
    "rtl/top/part_station.sv",
    "rtl/top/sarangi_top.sv",
    "rtl/top/su_lane_queue.sv",
    "rtl/top/su_pool.sv",
    "rtl/top/su_unit.sv"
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
      "period_ns": 2.5,
      "target_ns": 2.5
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
    }
  ],
  "bench": {
    "top": "sarangi_tb",
    "files": [
      "tb/sarangi_model.sv",
      "tb/sarangi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=recip",
      "+test=conflict",
      "+test=eltwise",
      "+test=egress_order",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=links",
      "+test=saturate",
      "+test=ahb",
      "+test=hazards",
      "+test=link_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sarangi_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "lane_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sarangi_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A FFT/IFFT Soft IP Generator for OFDM Communication System (Tsai, Peng, Chen)"
    ]
  }
}
