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
