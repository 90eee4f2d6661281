{
  "top": "lane_part",
  "files": [
    "build/eco/src/rtl/common/sarangi_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/part/bank_arbiter.sv",
    "build/eco/src/rtl/part/egress_reader.sv",
    "build/eco/src/rtl/part/ingress_buffer.sv",
    "build/eco/src/rtl/part/lane.sv",
    "build/eco/src/rtl/part/lane_issue.sv",
    "build/eco/src/rtl/part/lane_mac.sv",
    "build/eco/src/rtl/part/lane_part.sv",
    "build/eco/src/rtl/part/lane_regfile.sv",
    "build/eco/src/rtl/part/lane_result.sv",
    "build/eco/src/rtl/part/lane_shared_unit.sv",
    "build/eco/src/rtl/part/link_receiver.sv",
    "build/eco/src/rtl/part/link_sender.sv",
    "build/eco/src/rtl/part/part_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sarangi_tb",
    "files": [
      "build/eco/src/rtl/common/reset_sync.sv",
      "build/eco/src/rtl/common/sram_256x128.sv",
      "build/eco/src/rtl/common/sram_256x32.sv",
      "build/eco/src/rtl/common/sync_2ff.sv",
      "build/eco/src/rtl/top/ahb_slave.sv",
      "build/eco/src/rtl/top/carry_save_tree.sv",
      "build/eco/src/rtl/top/context_sequencer.sv",
      "build/eco/src/rtl/top/core_regs.sv",
      "build/eco/src/rtl/top/egress_gather.sv",
      "build/eco/src/rtl/top/egress_queue.sv",
      "build/eco/src/rtl/top/ingress_router.sv",
      "build/eco/src/rtl/top/part_station.sv",
      "build/eco/src/rtl/top/sarangi_top.sv",
      "build/eco/src/rtl/top/su_lane_queue.sv",
      "build/eco/src/rtl/top/su_pool.sv",
      "build/eco/src/rtl/top/su_unit.sv",
      "build/eco/src/tb/sarangi_model.sv",
      "build/eco/src/tb/sarangi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload+round_toggle",
      "+test=recip",
      "+test=conflict",
      "+test=eltwise",
      "+test=egress_order",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=links",
      "+test=saturate+rounding",
      "+test=ahb",
      "+test=hazards",
      "+test=link_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/sarangi_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane_part.sdc"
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
