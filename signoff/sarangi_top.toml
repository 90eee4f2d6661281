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
  ["M9", 8.160, 17.000],
  ["M9", 8.160, 21.000],
  ["M9", 8.160, 25.000],
  ["M9", 8.160, 29.000],
  ["M9", 8.160, 33.000],
  ["M9", 58.160, 17.000],
  ["M9", 58.160, 21.000],
  ["M9", 58.160, 25.000],
  ["M9", 58.160, 29.000],
  ["M9", 58.160, 33.000],
  ["M9", 108.160, 17.000],
  ["M9", 108.160, 21.000],
  ["M9", 108.160, 25.000],
  ["M9", 108.160, 29.000],
  ["M9", 108.160, 33.000],
  ["M9", 158.160, 17.000],
  ["M9", 158.160, 21.000],
  ["M9", 158.160, 25.000],
  ["M9", 158.160, 29.000],
  ["M9", 158.160, 33.000],
  ["M9", 208.160, 17.000],
  ["M9", 208.160, 21.000],
  ["M9", 208.160, 25.000],
  ["M9", 208.160, 29.000],
  ["M9", 208.160, 33.000],
  ["M9", 258.160, 17.000],
  ["M9", 258.160, 21.000],
  ["M9", 258.160, 25.000],
  ["M9", 258.160, 29.000],
  ["M9", 258.160, 33.000],
  ["M9", 308.160, 17.000],
  ["M9", 308.160, 21.000],
  ["M9", 308.160, 25.000],
  ["M9", 308.160, 29.000],
  ["M9", 308.160, 33.000],
  ["M9", 358.160, 17.000],
  ["M9", 358.160, 21.000],
  ["M9", 358.160, 25.000],
  ["M9", 358.160, 29.000],
  ["M9", 358.160, 33.000],
  ["M9", 408.160, 17.000],
  ["M9", 408.160, 21.000],
  ["M9", 408.160, 25.000],
  ["M9", 408.160, 29.000],
  ["M9", 408.160, 33.000],
  ["M9", 8.160, 67.000],
  ["M9", 8.160, 71.000],
  ["M9", 8.160, 75.000],
  ["M9", 8.160, 79.000],
  ["M9", 8.160, 83.000],
  ["M9", 58.160, 67.000],
  ["M9", 58.160, 71.000],
  ["M9", 58.160, 75.000],
  ["M9", 58.160, 79.000],
  ["M9", 58.160, 83.000],
  ["M9", 108.160, 67.000],
  ["M9", 108.160, 71.000],
  ["M9", 108.160, 75.000],
  ["M9", 108.160, 79.000],
  ["M9", 108.160, 83.000],
  ["M9", 158.160, 67.000],
  ["M9", 158.160, 71.000],
  ["M9", 158.160, 75.000],
  ["M9", 158.160, 79.000],
  ["M9", 158.160, 83.000],
  ["M9", 208.160, 67.000],
  ["M9", 208.160, 71.000],
  ["M9", 208.160, 75.000],
  ["M9", 208.160, 79.000],
  ["M9", 208.160, 83.000],
  ["M9", 258.160, 67.000],
  ["M9", 258.160, 71.000],
  ["M9", 258.160, 75.000],
  ["M9", 258.160, 79.000],
  ["M9", 258.160, 83.000],
  ["M9", 308.160, 67.000],
  ["M9", 308.160, 71.000],
  ["M9", 308.160, 75.000],
  ["M9", 308.160, 79.000],
  ["M9", 308.160, 83.000],
  ["M9", 358.160, 67.000],
  ["M9", 358.160, 71.000],
  ["M9", 358.160, 75.000],
  ["M9", 358.160, 79.000],
  ["M9", 358.160, 83.000],
  ["M9", 408.160, 67.000],
  ["M9", 408.160, 71.000],
  ["M9", 408.160, 75.000],
  ["M9", 408.160, 79.000],
  ["M9", 408.160, 83.000],
  ["M9", 8.160, 117.000],
  ["M9", 8.160, 121.000],
  ["M9", 8.160, 125.000],
  ["M9", 8.160, 129.000],
  ["M9", 8.160, 133.000],
  ["M9", 58.160, 117.000],
  ["M9", 58.160, 121.000],
  ["M9", 58.160, 125.000],
  ["M9", 58.160, 129.000],
  ["M9", 58.160, 133.000],
  ["M9", 108.160, 117.000],
  ["M9", 108.160, 121.000],
  ["M9", 108.160, 125.000],
  ["M9", 108.160, 129.000],
  ["M9", 108.160, 133.000],
  ["M9", 158.160, 117.000],
  ["M9", 158.160, 121.000],
  ["M9", 158.160, 125.000],
  ["M9", 158.160, 129.000],
  ["M9", 158.160, 133.000],
  ["M9", 208.160, 117.000],
  ["M9", 208.160, 121.000],
  ["M9", 208.160, 125.000],
  ["M9", 208.160, 129.000],
  ["M9", 208.160, 133.000],
  ["M9", 258.160, 117.000],
  ["M9", 258.160, 121.000],
  ["M9", 258.160, 125.000],
  ["M9", 258.160, 129.000],
  ["M9", 258.160, 133.000],
  ["M9", 308.160, 117.000],
  ["M9", 308.160, 121.000],
  ["M9", 308.160, 125.000],
  ["M9", 308.160, 129.000],
  ["M9", 308.160, 133.000],
  ["M9", 358.160, 117.000],
  ["M9", 358.160, 121.000],
  ["M9", 358.160, 125.000],
  ["M9", 358.160, 129.000],
  ["M9", 358.160, 133.000],
  ["M9", 408.160, 117.000],
  ["M9", 408.160, 121.000],
  ["M9", 408.160, 125.000],
  ["M9", 408.160, 129.000],
  ["M9", 408.160, 133.000],
  ["M9", 8.160, 167.000],
  ["M9", 8.160, 171.000],
  ["M9", 8.160, 175.000],
  ["M9", 8.160, 179.000],
  ["M9", 8.160, 183.000],
  ["M9", 58.160, 167.000],
  ["M9", 58.160, 171.000],
  ["M9", 58.160, 175.000],
  ["M9", 58.160, 179.000],
  ["M9", 58.160, 183.000],
  ["M9", 108.160, 167.000],
  ["M9", 108.160, 171.000],
  ["M9", 108.160, 175.000],
  ["M9", 108.160, 179.000],
  ["M9", 108.160, 183.000],
  ["M9", 158.160, 167.000],
  ["M9", 158.160, 171.000],
  ["M9", 158.160, 175.000],
  ["M9", 158.160, 179.000],
  ["M9", 158.160, 183.000],
  ["M9", 208.160, 167.000],
  ["M9", 208.160, 171.000],
  ["M9", 208.160, 175.000],
  ["M9", 208.160, 179.000],
  ["M9", 208.160, 183.000],
  ["M9", 258.160, 167.000],
  ["M9", 258.160, 171.000],
  ["M9", 258.160, 175.000],
  ["M9", 258.160, 179.000],
  ["M9", 258.160, 183.000],
  ["M9", 308.160, 167.000],
  ["M9", 308.160, 171.000],
  ["M9", 308.160, 175.000],
  ["M9", 308.160, 179.000],
  ["M9", 308.160, 183.000],
  ["M9", 358.160, 167.000],
  ["M9", 358.160, 171.000],
  ["M9", 358.160, 175.000],
  ["M9", 358.160, 179.000],
  ["M9", 358.160, 183.000],
  ["M9", 408.160, 167.000],
  ["M9", 408.160, 171.000],
  ["M9", 408.160, 175.000],
  ["M9", 408.160, 179.000],
  ["M9", 408.160, 183.000],
]
sources.VSS = [
  ["M9", 4.160, 42.000],
  ["M9", 4.160, 46.000],
  ["M9", 4.160, 50.000],
  ["M9", 4.160, 54.000],
  ["M9", 4.160, 58.000],
  ["M9", 54.160, 42.000],
  ["M9", 54.160, 46.000],
  ["M9", 54.160, 50.000],
  ["M9", 54.160, 54.000],
  ["M9", 54.160, 58.000],
  ["M9", 104.160, 42.000],
  ["M9", 104.160, 46.000],
  ["M9", 104.160, 50.000],
  ["M9", 104.160, 54.000],
  ["M9", 104.160, 58.000],
  ["M9", 154.160, 42.000],
  ["M9", 154.160, 46.000],
  ["M9", 154.160, 50.000],
  ["M9", 154.160, 54.000],
  ["M9", 154.160, 58.000],
  ["M9", 204.160, 42.000],
  ["M9", 204.160, 46.000],
  ["M9", 204.160, 50.000],
  ["M9", 204.160, 54.000],
  ["M9", 204.160, 58.000],
  ["M9", 254.160, 42.000],
  ["M9", 254.160, 46.000],
  ["M9", 254.160, 50.000],
  ["M9", 254.160, 54.000],
  ["M9", 254.160, 58.000],
  ["M9", 304.160, 42.000],
  ["M9", 304.160, 46.000],
  ["M9", 304.160, 50.000],
  ["M9", 304.160, 54.000],
  ["M9", 304.160, 58.000],
  ["M9", 354.160, 42.000],
  ["M9", 354.160, 46.000],
  ["M9", 354.160, 50.000],
  ["M9", 354.160, 54.000],
  ["M9", 354.160, 58.000],
  ["M9", 404.160, 42.000],
  ["M9", 404.160, 46.000],
  ["M9", 404.160, 50.000],
  ["M9", 404.160, 54.000],
  ["M9", 404.160, 58.000],
  ["M9", 4.160, 92.000],
  ["M9", 4.160, 96.000],
  ["M9", 4.160, 100.000],
  ["M9", 4.160, 104.000],
  ["M9", 4.160, 108.000],
  ["M9", 54.160, 92.000],
  ["M9", 54.160, 96.000],
  ["M9", 54.160, 100.000],
  ["M9", 54.160, 104.000],
  ["M9", 54.160, 108.000],
  ["M9", 104.160, 92.000],
  ["M9", 104.160, 96.000],
  ["M9", 104.160, 100.000],
  ["M9", 104.160, 104.000],
  ["M9", 104.160, 108.000],
  ["M9", 154.160, 92.000],
  ["M9", 154.160, 96.000],
  ["M9", 154.160, 100.000],
  ["M9", 154.160, 104.000],
  ["M9", 154.160, 108.000],
  ["M9", 204.160, 92.000],
  ["M9", 204.160, 96.000],
  ["M9", 204.160, 100.000],
  ["M9", 204.160, 104.000],
  ["M9", 204.160, 108.000],
  ["M9", 254.160, 92.000],
  ["M9", 254.160, 96.000],
  ["M9", 254.160, 100.000],
  ["M9", 254.160, 104.000],
  ["M9", 254.160, 108.000],
  ["M9", 304.160, 92.000],
  ["M9", 304.160, 96.000],
  ["M9", 304.160, 100.000],
  ["M9", 304.160, 104.000],
  ["M9", 304.160, 108.000],
  ["M9", 354.160, 92.000],
  ["M9", 354.160, 96.000],
  ["M9", 354.160, 100.000],
  ["M9", 354.160, 104.000],
  ["M9", 354.160, 108.000],
  ["M9", 404.160, 92.000],
  ["M9", 404.160, 96.000],
  ["M9", 404.160, 100.000],
  ["M9", 404.160, 104.000],
  ["M9", 404.160, 108.000],
  ["M9", 4.160, 142.000],
  ["M9", 4.160, 146.000],
  ["M9", 4.160, 150.000],
  ["M9", 4.160, 154.000],
  ["M9", 4.160, 158.000],
  ["M9", 54.160, 142.000],
  ["M9", 54.160, 146.000],
  ["M9", 54.160, 150.000],
  ["M9", 54.160, 154.000],
  ["M9", 54.160, 158.000],
  ["M9", 104.160, 142.000],
  ["M9", 104.160, 146.000],
  ["M9", 104.160, 150.000],
  ["M9", 104.160, 154.000],
  ["M9", 104.160, 158.000],
  ["M9", 154.160, 142.000],
  ["M9", 154.160, 146.000],
  ["M9", 154.160, 150.000],
  ["M9", 154.160, 154.000],
  ["M9", 154.160, 158.000],
  ["M9", 204.160, 142.000],
  ["M9", 204.160, 146.000],
  ["M9", 204.160, 150.000],
  ["M9", 204.160, 154.000],
  ["M9", 204.160, 158.000],
  ["M9", 254.160, 142.000],
  ["M9", 254.160, 146.000],
  ["M9", 254.160, 150.000],
  ["M9", 254.160, 154.000],
  ["M9", 254.160, 158.000],
  ["M9", 304.160, 142.000],
  ["M9", 304.160, 146.000],
  ["M9", 304.160, 150.000],
  ["M9", 304.160, 154.000],
  ["M9", 304.160, 158.000],
  ["M9", 354.160, 142.000],
  ["M9", 354.160, 146.000],
  ["M9", 354.160, 150.000],
  ["M9", 354.160, 154.000],
  ["M9", 354.160, 158.000],
  ["M9", 404.160, 142.000],
  ["M9", 404.160, 146.000],
  ["M9", 404.160, 150.000],
  ["M9", 404.160, 154.000],
  ["M9", 404.160, 158.000],
  ["M9", 4.160, 192.000],
  ["M9", 4.160, 196.000],
  ["M9", 4.160, 200.000],
  ["M9", 4.160, 204.000],
  ["M9", 4.160, 208.000],
  ["M9", 54.160, 192.000],
  ["M9", 54.160, 196.000],
  ["M9", 54.160, 200.000],
  ["M9", 54.160, 204.000],
  ["M9", 54.160, 208.000],
  ["M9", 104.160, 192.000],
  ["M9", 104.160, 196.000],
  ["M9", 104.160, 200.000],
  ["M9", 104.160, 204.000],
  ["M9", 104.160, 208.000],
  ["M9", 154.160, 192.000],
  ["M9", 154.160, 196.000],
  ["M9", 154.160, 200.000],
  ["M9", 154.160, 204.000],
  ["M9", 154.160, 208.000],
  ["M9", 204.160, 192.000],
  ["M9", 204.160, 196.000],
  ["M9", 204.160, 200.000],
  ["M9", 204.160, 204.000],
  ["M9", 204.160, 208.000],
  ["M9", 254.160, 192.000],
  ["M9", 254.160, 196.000],
  ["M9", 254.160, 200.000],
  ["M9", 254.160, 204.000],
  ["M9", 254.160, 208.000],
  ["M9", 304.160, 192.000],
  ["M9", 304.160, 196.000],
  ["M9", 304.160, 200.000],
  ["M9", 304.160, 204.000],
  ["M9", 304.160, 208.000],
  ["M9", 354.160, 192.000],
  ["M9", 354.160, 196.000],
  ["M9", 354.160, 200.000],
  ["M9", 354.160, 204.000],
  ["M9", 354.160, 208.000],
  ["M9", 404.160, 192.000],
  ["M9", 404.160, 196.000],
  ["M9", 404.160, 200.000],
  ["M9", 404.160, 204.000],
  ["M9", 404.160, 208.000],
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
