include = "signoff/sarangi_top.limits.toml"
design = "designs/sarangi_top.json"

[files]
synth = "build/sarangi_top/synth.v"
def = "build/sarangi_top/final.def"
gds = "build/sarangi_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sarangi_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarangi_top_shift.sdc"]

# POWER
# Supply bumps stand 50 um apart on each rail under 16 um pads, and feed the
# M9 straps below them. The points are written by flow/common/bump_sources.py
# from the routed DEF (make build/sarangi_top/bump_sources.toml).
[power]
sources.VDD = [
  ["M9", 20.660, 17.000],
  ["M9", 20.660, 21.000],
  ["M9", 20.660, 25.000],
  ["M9", 20.660, 29.000],
  ["M9", 20.660, 33.000],
  ["M9", 70.660, 17.000],
  ["M9", 70.660, 21.000],
  ["M9", 70.660, 25.000],
  ["M9", 70.660, 29.000],
  ["M9", 70.660, 33.000],
  ["M9", 120.660, 17.000],
  ["M9", 120.660, 21.000],
  ["M9", 120.660, 25.000],
  ["M9", 120.660, 29.000],
  ["M9", 120.660, 33.000],
  ["M9", 170.660, 17.000],
  ["M9", 170.660, 21.000],
  ["M9", 170.660, 25.000],
  ["M9", 170.660, 29.000],
  ["M9", 170.660, 33.000],
  ["M9", 220.660, 17.000],
  ["M9", 220.660, 21.000],
  ["M9", 220.660, 25.000],
  ["M9", 220.660, 29.000],
  ["M9", 220.660, 33.000],
  ["M9", 270.660, 17.000],
  ["M9", 270.660, 21.000],
  ["M9", 270.660, 25.000],
  ["M9", 270.660, 29.000],
  ["M9", 270.660, 33.000],
  ["M9", 320.660, 17.000],
  ["M9", 320.660, 21.000],
  ["M9", 320.660, 25.000],
  ["M9", 320.660, 29.000],
  ["M9", 320.660, 33.000],
  ["M9", 370.660, 17.000],
  ["M9", 370.660, 21.000],
  ["M9", 370.660, 25.000],
  ["M9", 370.660, 29.000],
  ["M9", 370.660, 33.000],
  ["M9", 420.660, 17.000],
  ["M9", 420.660, 21.000],
  ["M9", 420.660, 25.000],
  ["M9", 420.660, 29.000],
  ["M9", 420.660, 33.000],
  ["M9", 20.660, 67.000],
  ["M9", 20.660, 71.000],
  ["M9", 20.660, 75.000],
  ["M9", 20.660, 79.000],
  ["M9", 20.660, 83.000],
  ["M9", 70.660, 67.000],
  ["M9", 70.660, 71.000],
  ["M9", 70.660, 75.000],
  ["M9", 70.660, 79.000],
  ["M9", 70.660, 83.000],
  ["M9", 120.660, 67.000],
  ["M9", 120.660, 71.000],
  ["M9", 120.660, 75.000],
  ["M9", 120.660, 79.000],
  ["M9", 120.660, 83.000],
  ["M9", 170.660, 67.000],
  ["M9", 170.660, 71.000],
  ["M9", 170.660, 75.000],
  ["M9", 170.660, 79.000],
  ["M9", 170.660, 83.000],
  ["M9", 220.660, 67.000],
  ["M9", 220.660, 71.000],
  ["M9", 220.660, 75.000],
  ["M9", 220.660, 79.000],
  ["M9", 220.660, 83.000],
  ["M9", 270.660, 67.000],
  ["M9", 270.660, 71.000],
  ["M9", 270.660, 75.000],
  ["M9", 270.660, 79.000],
  ["M9", 270.660, 83.000],
  ["M9", 320.660, 67.000],
  ["M9", 320.660, 71.000],
  ["M9", 320.660, 75.000],
  ["M9", 320.660, 79.000],
  ["M9", 320.660, 83.000],
  ["M9", 370.660, 67.000],
  ["M9", 370.660, 71.000],
  ["M9", 370.660, 75.000],
  ["M9", 370.660, 79.000],
  ["M9", 370.660, 83.000],
  ["M9", 420.660, 67.000],
  ["M9", 420.660, 71.000],
  ["M9", 420.660, 75.000],
  ["M9", 420.660, 79.000],
  ["M9", 420.660, 83.000],
  ["M9", 20.660, 117.000],
  ["M9", 20.660, 121.000],
  ["M9", 20.660, 125.000],
  ["M9", 20.660, 129.000],
  ["M9", 20.660, 133.000],
  ["M9", 70.660, 117.000],
  ["M9", 70.660, 121.000],
  ["M9", 70.660, 125.000],
  ["M9", 70.660, 129.000],
  ["M9", 70.660, 133.000],
  ["M9", 120.660, 117.000],
  ["M9", 120.660, 121.000],
  ["M9", 120.660, 125.000],
  ["M9", 120.660, 129.000],
  ["M9", 120.660, 133.000],
  ["M9", 170.660, 117.000],
  ["M9", 170.660, 121.000],
  ["M9", 170.660, 125.000],
  ["M9", 170.660, 129.000],
  ["M9", 170.660, 133.000],
  ["M9", 220.660, 117.000],
  ["M9", 220.660, 121.000],
  ["M9", 220.660, 125.000],
  ["M9", 220.660, 129.000],
  ["M9", 220.660, 133.000],
  ["M9", 270.660, 117.000],
  ["M9", 270.660, 121.000],
  ["M9", 270.660, 125.000],
  ["M9", 270.660, 129.000],
  ["M9", 270.660, 133.000],
  ["M9", 320.660, 117.000],
  ["M9", 320.660, 121.000],
  ["M9", 320.660, 125.000],
  ["M9", 320.660, 129.000],
  ["M9", 320.660, 133.000],
  ["M9", 370.660, 117.000],
  ["M9", 370.660, 121.000],
  ["M9", 370.660, 125.000],
  ["M9", 370.660, 129.000],
  ["M9", 370.660, 133.000],
  ["M9", 420.660, 117.000],
  ["M9", 420.660, 121.000],
  ["M9", 420.660, 125.000],
  ["M9", 420.660, 129.000],
  ["M9", 420.660, 133.000],
  ["M9", 20.660, 167.000],
  ["M9", 20.660, 171.000],
  ["M9", 20.660, 175.000],
  ["M9", 20.660, 179.000],
  ["M9", 20.660, 183.000],
  ["M9", 70.660, 167.000],
  ["M9", 70.660, 171.000],
  ["M9", 70.660, 175.000],
  ["M9", 70.660, 179.000],
  ["M9", 70.660, 183.000],
  ["M9", 120.660, 167.000],
  ["M9", 120.660, 171.000],
  ["M9", 120.660, 175.000],
  ["M9", 120.660, 179.000],
  ["M9", 120.660, 183.000],
  ["M9", 170.660, 167.000],
  ["M9", 170.660, 171.000],
  ["M9", 170.660, 175.000],
  ["M9", 170.660, 179.000],
  ["M9", 170.660, 183.000],
  ["M9", 220.660, 167.000],
  ["M9", 220.660, 171.000],
  ["M9", 220.660, 175.000],
  ["M9", 220.660, 179.000],
  ["M9", 220.660, 183.000],
  ["M9", 270.660, 167.000],
  ["M9", 270.660, 171.000],
  ["M9", 270.660, 175.000],
  ["M9", 270.660, 179.000],
  ["M9", 270.660, 183.000],
  ["M9", 320.660, 167.000],
  ["M9", 320.660, 171.000],
  ["M9", 320.660, 175.000],
  ["M9", 320.660, 179.000],
  ["M9", 320.660, 183.000],
  ["M9", 370.660, 167.000],
  ["M9", 370.660, 171.000],
  ["M9", 370.660, 175.000],
  ["M9", 370.660, 179.000],
  ["M9", 370.660, 183.000],
  ["M9", 420.660, 167.000],
  ["M9", 420.660, 171.000],
  ["M9", 420.660, 175.000],
  ["M9", 420.660, 179.000],
  ["M9", 420.660, 183.000],
]
sources.VSS = [
  ["M9", 16.660, 42.000],
  ["M9", 16.660, 46.000],
  ["M9", 16.660, 50.000],
  ["M9", 16.660, 54.000],
  ["M9", 16.660, 58.000],
  ["M9", 66.660, 42.000],
  ["M9", 66.660, 46.000],
  ["M9", 66.660, 50.000],
  ["M9", 66.660, 54.000],
  ["M9", 66.660, 58.000],
  ["M9", 116.660, 42.000],
  ["M9", 116.660, 46.000],
  ["M9", 116.660, 50.000],
  ["M9", 116.660, 54.000],
  ["M9", 116.660, 58.000],
  ["M9", 166.660, 42.000],
  ["M9", 166.660, 46.000],
  ["M9", 166.660, 50.000],
  ["M9", 166.660, 54.000],
  ["M9", 166.660, 58.000],
  ["M9", 216.660, 42.000],
  ["M9", 216.660, 46.000],
  ["M9", 216.660, 50.000],
  ["M9", 216.660, 54.000],
  ["M9", 216.660, 58.000],
  ["M9", 266.660, 42.000],
  ["M9", 266.660, 46.000],
  ["M9", 266.660, 50.000],
  ["M9", 266.660, 54.000],
  ["M9", 266.660, 58.000],
  ["M9", 316.660, 42.000],
  ["M9", 316.660, 46.000],
  ["M9", 316.660, 50.000],
  ["M9", 316.660, 54.000],
  ["M9", 316.660, 58.000],
  ["M9", 366.660, 42.000],
  ["M9", 366.660, 46.000],
  ["M9", 366.660, 50.000],
  ["M9", 366.660, 54.000],
  ["M9", 366.660, 58.000],
  ["M9", 416.660, 42.000],
  ["M9", 416.660, 46.000],
  ["M9", 416.660, 50.000],
  ["M9", 416.660, 54.000],
  ["M9", 416.660, 58.000],
  ["M9", 16.660, 92.000],
  ["M9", 16.660, 96.000],
  ["M9", 16.660, 100.000],
  ["M9", 16.660, 104.000],
  ["M9", 16.660, 108.000],
  ["M9", 66.660, 92.000],
  ["M9", 66.660, 96.000],
  ["M9", 66.660, 100.000],
  ["M9", 66.660, 104.000],
  ["M9", 66.660, 108.000],
  ["M9", 116.660, 92.000],
  ["M9", 116.660, 96.000],
  ["M9", 116.660, 100.000],
  ["M9", 116.660, 104.000],
  ["M9", 116.660, 108.000],
  ["M9", 166.660, 92.000],
  ["M9", 166.660, 96.000],
  ["M9", 166.660, 100.000],
  ["M9", 166.660, 104.000],
  ["M9", 166.660, 108.000],
  ["M9", 216.660, 92.000],
  ["M9", 216.660, 96.000],
  ["M9", 216.660, 100.000],
  ["M9", 216.660, 104.000],
  ["M9", 216.660, 108.000],
  ["M9", 266.660, 92.000],
  ["M9", 266.660, 96.000],
  ["M9", 266.660, 100.000],
  ["M9", 266.660, 104.000],
  ["M9", 266.660, 108.000],
  ["M9", 316.660, 92.000],
  ["M9", 316.660, 96.000],
  ["M9", 316.660, 100.000],
  ["M9", 316.660, 104.000],
  ["M9", 316.660, 108.000],
  ["M9", 366.660, 92.000],
  ["M9", 366.660, 96.000],
  ["M9", 366.660, 100.000],
  ["M9", 366.660, 104.000],
  ["M9", 366.660, 108.000],
  ["M9", 416.660, 92.000],
  ["M9", 416.660, 96.000],
  ["M9", 416.660, 100.000],
  ["M9", 416.660, 104.000],
  ["M9", 416.660, 108.000],
  ["M9", 16.660, 142.000],
  ["M9", 16.660, 146.000],
  ["M9", 16.660, 150.000],
  ["M9", 16.660, 154.000],
  ["M9", 16.660, 158.000],
  ["M9", 66.660, 142.000],
  ["M9", 66.660, 146.000],
  ["M9", 66.660, 150.000],
  ["M9", 66.660, 154.000],
  ["M9", 66.660, 158.000],
  ["M9", 116.660, 142.000],
  ["M9", 116.660, 146.000],
  ["M9", 116.660, 150.000],
  ["M9", 116.660, 154.000],
  ["M9", 116.660, 158.000],
  ["M9", 166.660, 142.000],
  ["M9", 166.660, 146.000],
  ["M9", 166.660, 150.000],
  ["M9", 166.660, 154.000],
  ["M9", 166.660, 158.000],
  ["M9", 216.660, 142.000],
  ["M9", 216.660, 146.000],
  ["M9", 216.660, 150.000],
  ["M9", 216.660, 154.000],
  ["M9", 216.660, 158.000],
  ["M9", 266.660, 142.000],
  ["M9", 266.660, 146.000],
  ["M9", 266.660, 150.000],
  ["M9", 266.660, 154.000],
  ["M9", 266.660, 158.000],
  ["M9", 316.660, 142.000],
  ["M9", 316.660, 146.000],
  ["M9", 316.660, 150.000],
  ["M9", 316.660, 154.000],
  ["M9", 316.660, 158.000],
  ["M9", 366.660, 142.000],
  ["M9", 366.660, 146.000],
  ["M9", 366.660, 150.000],
  ["M9", 366.660, 154.000],
  ["M9", 366.660, 158.000],
  ["M9", 416.660, 142.000],
  ["M9", 416.660, 146.000],
  ["M9", 416.660, 150.000],
  ["M9", 416.660, 154.000],
  ["M9", 416.660, 158.000],
  ["M9", 16.660, 192.000],
  ["M9", 16.660, 196.000],
  ["M9", 16.660, 200.000],
  ["M9", 16.660, 204.000],
  ["M9", 16.660, 208.000],
  ["M9", 66.660, 192.000],
  ["M9", 66.660, 196.000],
  ["M9", 66.660, 200.000],
  ["M9", 66.660, 204.000],
  ["M9", 66.660, 208.000],
  ["M9", 116.660, 192.000],
  ["M9", 116.660, 196.000],
  ["M9", 116.660, 200.000],
  ["M9", 116.660, 204.000],
  ["M9", 116.660, 208.000],
  ["M9", 166.660, 192.000],
  ["M9", 166.660, 196.000],
  ["M9", 166.660, 200.000],
  ["M9", 166.660, 204.000],
  ["M9", 166.660, 208.000],
  ["M9", 216.660, 192.000],
  ["M9", 216.660, 196.000],
  ["M9", 216.660, 200.000],
  ["M9", 216.660, 204.000],
  ["M9", 216.660, 208.000],
  ["M9", 266.660, 192.000],
  ["M9", 266.660, 196.000],
  ["M9", 266.660, 200.000],
  ["M9", 266.660, 204.000],
  ["M9", 266.660, 208.000],
  ["M9", 316.660, 192.000],
  ["M9", 316.660, 196.000],
  ["M9", 316.660, 200.000],
  ["M9", 316.660, 204.000],
  ["M9", 316.660, 208.000],
  ["M9", 366.660, 192.000],
  ["M9", 366.660, 196.000],
  ["M9", 366.660, 200.000],
  ["M9", 366.660, 204.000],
  ["M9", 366.660, 208.000],
  ["M9", 416.660, 192.000],
  ["M9", 416.660, 196.000],
  ["M9", 416.660, 200.000],
  ["M9", 416.660, 204.000],
  ["M9", 416.660, 208.000],
]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# The partitions' own banks, simulated inside their RTL.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "lane_part"
lef = "build/lane_part/lane_part.lef"
gds = "build/lane_part/final.gds"
lib = { slow = "build/lane_part/lane_part_slow.lib", typical = "build/lane_part/lane_part_typical.lib", fast = "build/lane_part/lane_part_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_ahb.flush"]
reason = "request and flush of the register port handshake, into two-flop synchronizers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.flush_ack", "u_regs.alive", "u_regs.irq_level"]
reason = "acknowledges, the core's out-of-reset flag and the interrupt level, into two-flop synchronizers on fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cmd_write", "u_ahb.cmd_addr", "u_ahb.cmd_wdata"]
reason = "command held steady while the request is high, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_regs.rsp_err"]
reason = "answer held steady while the acknowledge is high, taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes haddr[15:0] only, takes single transfers whatever hburst says, ignores hprot, and treats NONSEQ and SEQ alike, as the interface specification states"

# PLANTED FAULTS
# Each own check of the top and of the assembled design must fail on a fault
# of its own kind. A fault whose command has a layout among its prerequisites
# needs every stage database below it, at both levels, or make rebuilds the
# layouts in the copy. The flat timing faults run at a release only, because
# each runs the whole flat timing on a clean copy as well. The flat and clock
# faults time the flow's own netlists and parasitics (make flow_views), since
# a fault's copy of the build was seen to lack the partition's sign-off run.

# Two core_clk chains of the top exchange their tails, so each scan output
# shows the other chain's pattern.
[[fault]]
name = "scan_chains_crossed"
build = "python3 tests/cases/restitch_scan.py build/sarangi_top/final.v cross --chain 25 --other 28"
command = "make scan_shift-sarangi_top SCAN_STAGE=final"
says = "SCAN SHIFT FAIL 2 of 31 chains"
needs = ["build/lane_part/synth.v", "build/lane_part/*.odb", "build/lane_part/final.*",
  "build/lane_part/final_coupled.spef", "build/lane_part/lane_part.lef", "build/lane_part/lane_part_*.lib",
  "build/sarangi_top/synth.v", "build/sarangi_top/*.odb", "build/sarangi_top/final.*", "build/sarangi_top/final_coupled.spef"]

# A control flip-flop without reset leaves an AHB output unknown.
[[fault]]
name = "ahb_ready_without_reset"
patch = "tests/cases/ahb_ready_without_reset.patch"
command = "make four_state"
says = "ahb_hreadyout is unknown"

# The east partition moved east until the channel west of it is 1 um wider
# than the 12 um limit.
[[fault]]
name = "channel_widened"
build = "make edit_layout EDIT_SCRIPT=tests/cases/widen_channel.tcl"
command = "make check_floorplan-sarangi_top CHECK_STAGE=final"
says = "CHECK FAIL partition_row"
needs = ["build/lane_part/synth.v", "build/lane_part/*.odb", "build/lane_part/final.*",
  "build/lane_part/final_coupled.spef", "build/lane_part/lane_part.lef", "build/lane_part/lane_part_*.lib",
  "build/sarangi_top/synth.v", "build/sarangi_top/*.odb", "build/sarangi_top/final.*", "build/sarangi_top/final_coupled.spef"]

# Two ingress data pins swapped against the fabric's order.
[[fault]]
name = "pin_order_swapped"
build = "make edit_layout EDIT_SCRIPT=tests/cases/swap_pins.tcl"
command = "make check_floorplan-sarangi_top CHECK_STAGE=final"
says = "CHECK FAIL pin_order"
needs = ["build/lane_part/synth.v", "build/lane_part/*.odb", "build/lane_part/final.*",
  "build/lane_part/final_coupled.spef", "build/lane_part/lane_part.lef", "build/lane_part/lane_part_*.lib",
  "build/sarangi_top/synth.v", "build/sarangi_top/*.odb", "build/sarangi_top/final.*", "build/sarangi_top/final_coupled.spef"]

# The partition's placed netlist, without its clock tree and repair, read
# with the routed partition's parasitics. Flat timing fails on the nets,
# pins and nodes of the SPEF that the netlist lacks, before any slack.
[[fault]]
name = "flat_placed_partition"
build = "make flow_views && cp --remove-destination build/lane_part/6_detail_place.v build/flow_views/lane_part/layout/final.v"
command = "make flow_views && SIGNOFF_OUT=build/flow_views make flat_timing"
says = "FLAT FAIL func slow parasitics"
release = true
needs = ["build/lane_part/final.v", "build/lane_part/final_coupled.spef",
  "build/sarangi_top/final.v", "build/sarangi_top/final_coupled.spef", "build/lane_part/6_detail_place.v"]

# The netlist from after the clock tree, which lacks the hold buffers and
# resizing of the later stages. Its slacks can pass, so only the parasitics
# catch it.
[[fault]]
name = "flat_cts_partition"
build = "make flow_views && cp --remove-destination build/lane_part/7_cts.v build/flow_views/lane_part/layout/final.v"
command = "make flow_views && SIGNOFF_OUT=build/flow_views make flat_timing"
says = "FLAT FAIL func slow parasitics"
release = true
needs = ["build/lane_part/final.v", "build/lane_part/final_coupled.spef",
  "build/sarangi_top/final.v", "build/sarangi_top/final_coupled.spef", "build/lane_part/7_cts.v"]

# Every buffer of the top on the worst setup path from u_part3 into the
# top's own registers swapped for the weakest hold buffer. The path is found by
# the timer in the flat design, so no cell is named here.
[[fault]]
name = "flat_slow_path"
build = "make flow_views && SIGNOFF_OUT=build/flow_views make edit_layout EDIT_SCRIPT=tests/cases/slow_path.tcl"
command = "make flow_views && SIGNOFF_OUT=build/flow_views make flat_timing"
says = "FLAT FAIL func slow setup"
release = true
needs = ["build/lane_part/final.v", "build/lane_part/final_coupled.spef",
  "build/sarangi_top/final.v", "build/sarangi_top/final_coupled.spef"]

# The clock buffer that drives u_part0's clock pin, the trunk's leaf, swapped
# for the weakest hold buffer, which delays that partition's clock.
[[fault]]
name = "partition_clock_late"
build = "make flow_views && python3 tests/cases/swap_cells.py build/flow_views/sarangi_top/layout/final.v HB1xp67_ASAP7_75t_R --driver-of u_part0/clk"
command = "make flow_views && SIGNOFF_OUT=build/flow_views make clock_insertion"
says = "CLOCK FAIL slow partition pin skew"
needs = ["build/lane_part/final.v", "build/lane_part/final_coupled.spef",
  "build/sarangi_top/final.v", "build/sarangi_top/final_coupled.spef"]

# One net of the top on the worst shift-mode path (the AHB write data into
# the core side's command register) with its coupling capacitances scaled
# 120-fold in the top's SS parasitics. Plain timing still passes at that
# value, and the coupling bound, which doubles them, fails: on the top of run
# r26 that is +141.1 against -461.1 ps. The factor follows the top's layout:
# 250-fold makes plain timing fail too there (-489.7 ps).
[[fault]]
name = "coupling_victim"
build = "make flow_views && python3 tests/cases/scale_coupling.py build/flow_views/sarangi_top/parasitics/SS.spef --net _10654_ --factor 120"
command = "make flow_views && SIGNOFF_OUT=build/flow_views make coupled_timing-sarangi_top-shift-slow"
says = "XTALK FAIL sarangi_top shift slow setup"
needs = ["build/sarangi_top/final.v", "build/sarangi_top/final_coupled.spef", "build/lane_part/lane_part_slow.lib"]

# One partition net's couplings scaled tenfold in every corner's parasitics
# of the flow's views, which puts its peak-noise bound over the threshold. The
# check reads the DEF for the nets' shapes, which `make flow_views` links in
# beside the netlist; the command builds the views too, since the check's run
# without the fault starts from a build that may lack them. The test judges
# that victim alone (GLITCH_NETS), against the whole design's couplings and
# slews: the whole bound fails without the fault, on the nets that the README
# lists as open, and so cannot be the test that passes on a clean copy. It
# runs at a release only, as the bound takes minutes.
[[fault]]
name = "glitch_coupling_scaled"
build = "make flow_views && python3 tests/cases/scale_net_couplings.py build/flow_views/lane_part/parasitics --net _18834_ --factor 10"
command = "make flow_views && SIGNOFF_OUT=build/flow_views make glitch GLITCH_NETS=partition:_18834_"
says = "GLITCH FAIL partition data _18834_"
release = true
needs = ["build/lane_part/final.v", "build/lane_part/final_coupled.spef", "build/lane_part/final.def",
  "build/sarangi_top/final.v", "build/sarangi_top/final_coupled.spef", "build/sarangi_top/final.def"]
