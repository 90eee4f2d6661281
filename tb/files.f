rtl/common/sarangi_pkg.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x32.sv
rtl/common/sram_256x64.sv
rtl/common/sync_2ff.sv
rtl/part/bank_arbiter.sv
rtl/part/egress_reader.sv
rtl/part/ingress_buffer.sv
rtl/part/lane.sv
rtl/part/lane_issue.sv
rtl/part/lane_mac.sv
rtl/part/lane_part.sv
rtl/part/lane_regfile.sv
rtl/part/lane_result.sv
rtl/part/lane_shared_unit.sv
rtl/part/link_receiver.sv
rtl/part/link_sender.sv
rtl/part/part_control.sv
rtl/top/ahb_slave.sv
rtl/top/carry_save_tree.sv
rtl/top/context_sequencer.sv
rtl/top/core_regs.sv
rtl/top/egress_gather.sv
rtl/top/egress_queue.sv
rtl/top/ingress_router.sv
rtl/top/part_station.sv
rtl/top/sarangi_top.sv
rtl/top/su_lane_queue.sv
rtl/top/su_pool.sv
rtl/top/su_unit.sv
sim/macros/fakeram_256x64.v
sim/macros/fakeram_256x128.v
sim/macros/fakeram7_256x32.v
sim/cells/ICGx1_ASAP7_75t_R.v
tb/sarangi_model.sv
tb/sarangi_tb.sv
