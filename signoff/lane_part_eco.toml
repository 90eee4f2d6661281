include = "signoff/lane_part.limits.toml"
design = "designs/lane_part_eco.json"

# The resynthesized patched RTL, and the routed partition after the ECO.
[files]
synth = "build/eco/lane_part/synth.v"
def = "build/eco/lane_part/final.def"
gds = "build/eco/lane_part/final.gds"

# FROZEN
# The ECO starts from the signed-off routed partition (the DEF of its final
# database). Ports, pins, their order and the outline stay exactly; no cell of
# the start moves; the clock tree keeps its cells, places and sinks. The cells
# that the ECO removed are the old writeback 2 select (an inverter and an AO21
# a bit, with the shared inverted flags), the two repair buffers and the hold
# cell that fed only it: each is listed below with the registers it fed. The list is printed
# by flow/eco/frozen_except.py from the patch stage's record.
[frozen]
start = "build/lane_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "late rounding change taken on the routed partition, with its outline and pins untouched; the old writeback 2 select is removed"
except = [
  "_30995_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0)
  "_30996_",  # INVx2_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0, lane 0 bit 1, lane 0 bit 2 and 13 more)
  "_30997_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0)
  "_30998_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 1)
  "_30999_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 1)
  "_31000_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 2)
  "_31001_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 2)
  "_31002_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 3)
  "_31003_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 3)
  "_31004_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 4)
  "_31005_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 4)
  "_31006_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 5)
  "_31007_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 5)
  "_31008_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 6)
  "_31009_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 6)
  "_31010_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 7)
  "_31011_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 7)
  "_31012_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 8)
  "_31013_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 8)
  "_31014_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 9)
  "_31015_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 9)
  "_31016_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 10)
  "_31017_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 10)
  "_31018_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 11)
  "_31019_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 11)
  "_31020_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 12)
  "_31021_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 12)
  "_31022_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 13)
  "_31023_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 13)
  "_31024_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 14)
  "_31025_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 14)
  "_31026_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 15)
  "_31027_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16)
  "_31028_",  # INVx2_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16, lane 0 bit 17, lane 0 bit 18 and 13 more)
  "_31029_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16)
  "_31030_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 17)
  "_31031_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 17)
  "_31032_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 18)
  "_31033_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 18)
  "_31034_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 19)
  "_31035_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 19)
  "_31036_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 20)
  "_31037_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 20)
  "_31038_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 21)
  "_31039_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 21)
  "_31040_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 22)
  "_31041_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 22)
  "_31042_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 23)
  "_31043_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 23)
  "_31044_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 24)
  "_31045_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 24)
  "_31046_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 25)
  "_31047_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 25)
  "_31048_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 26)
  "_31049_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 26)
  "_31050_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 27)
  "_31051_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 27)
  "_31052_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 28)
  "_31053_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 28)
  "_31054_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 29)
  "_31055_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 29)
  "_31056_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 30)
  "_31057_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 30)
  "_31058_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 31)
  "_32510_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0)
  "_32511_",  # INVx2_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0, lane 1 bit 1, lane 1 bit 2 and 13 more)
  "_32512_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0)
  "_32513_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 1)
  "_32514_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 1)
  "_32515_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 2)
  "_32516_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 2)
  "_32517_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 3)
  "_32518_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 3)
  "_32519_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 4)
  "_32520_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 4)
  "_32521_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 5)
  "_32522_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 5)
  "_32523_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 6)
  "_32524_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 6)
  "_32525_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 7)
  "_32526_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 7)
  "_32527_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 8)
  "_32528_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 8)
  "_32529_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 9)
  "_32530_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 9)
  "_32531_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 10)
  "_32532_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 10)
  "_32533_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 11)
  "_32534_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 11)
  "_32535_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 12)
  "_32536_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 12)
  "_32537_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 13)
  "_32538_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 13)
  "_32539_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 14)
  "_32540_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 14)
  "_32541_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 15)
  "_32542_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16)
  "_32543_",  # INVx3_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16, lane 1 bit 17, lane 1 bit 18 and 13 more)
  "_32544_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16)
  "_32545_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 17)
  "_32546_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 17)
  "_32547_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 18)
  "_32548_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 18)
  "_32549_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 19)
  "_32550_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 19)
  "_32551_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 20)
  "_32552_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 20)
  "_32553_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 21)
  "_32554_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 21)
  "_32555_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 22)
  "_32556_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 22)
  "_32557_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 23)
  "_32558_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 23)
  "_32559_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 24)
  "_32560_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 24)
  "_32561_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 25)
  "_32562_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 25)
  "_32563_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 26)
  "_32564_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 26)
  "_32565_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 27)
  "_32566_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 27)
  "_32567_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 28)
  "_32568_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 28)
  "_32569_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 29)
  "_32570_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 29)
  "_32571_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 30)
  "_32572_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 30)
  "_32573_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 31)
  "hold4061",  # HB1xp67_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 31)
  "rebuffer384",  # BUFx3_ASAP7_75t_R: repair buffer of the old wb2_data_q select (lane 1 bit 0, lane 1 bit 1, lane 1 bit 2 and 13 more)
  "rebuffer385",  # BUFx3_ASAP7_75t_R: repair buffer of the old wb2_data_q select (lane 1 bit 16, lane 1 bit 17, lane 1 bit 18 and 13 more)
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_part_shift.sdc"]

# PORT BUDGETS
# Generated by scripts/budget_ports.py from constraints/lane_part_budgets.sdc
# and constraints/lane_part_ports.sdc. Functional budgets by port group; a
# named entry can only tighten the default, which takes the loosest window
# that every group allows.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.01, 0.44]
output_ns = [0.0, 0.485]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# south inputs
[[timing.port]]
name = ["rst_n", "part_id*", "sin_valid", "sin_data*", "sout_credit", "ctx_valid", "ctx_word*"]
modes = ["func"]
input_ns = [-0.005, 0.505]
driver = "BUFx4_ASAP7_75t_R"

# south outputs
[[timing.port]]
name = ["sin_credit", "sout_valid", "sout_data*", "ctx_done"]
modes = ["func"]
output_ns = [-0.065, 0.485]
load_ff = 10

# unit inputs
[[timing.port]]
name = ["su_credit*", "su_rsp_*"]
modes = ["func"]
input_ns = [-0.005, 0.565]
driver = "BUFx4_ASAP7_75t_R"

# unit outputs
[[timing.port]]
name = "su_req_*"
modes = ["func"]
output_ns = [-0.025, 0.63]
load_ff = 10

# link inputs
[[timing.port]]
name = ["west_in_valid", "west_in_data*", "west_out_ready", "east_in_valid", "east_in_data*", "east_out_ready"]
modes = ["func"]
input_ns = [0.01, 0.44]
driver = "BUFx4_ASAP7_75t_R"

# link outputs
[[timing.port]]
name = ["west_in_ready", "west_out_valid", "west_out_data*", "east_in_ready", "east_out_valid", "east_out_data*"]
modes = ["func"]
output_ns = [-0.005, 0.575]
load_ff = 10

# scan inputs
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [-0.02, 0.69]
driver = "BUFx4_ASAP7_75t_R"

# scan outputs
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.005, 0.76]
load_ff = 10

# Shift mode keeps the functional minimum delays and 3 ns for setup.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.01, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "part_id*", "sin_valid", "sin_data*", "sout_credit", "ctx_valid", "ctx_word*"]
modes = ["shift"]
input_ns = [-0.005, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["su_credit*", "su_rsp_*"]
modes = ["shift"]
input_ns = [-0.005, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [-0.02, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sin_credit", "sout_valid", "sout_data*", "ctx_done"]
modes = ["shift"]
output_ns = [-0.065, 3.0]
load_ff = 10

[[timing.port]]
name = "su_req_*"
modes = ["shift"]
output_ns = [-0.025, 3.0]
load_ff = 10

[[timing.port]]
name = ["west_in_ready", "west_out_valid", "west_out_data*", "east_in_ready", "east_out_valid", "east_out_data*"]
modes = ["shift"]
output_ns = [-0.005, 3.0]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.005, 3.0]
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/macros/fakeram_256x64.v"]

# The partition is tested inside the top's testbench, which also needs the top's memories.
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/sim/macros/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ctx_word[126]"]
reason = "spare bit of the context word, written as zero; no partition logic reads it"

# ECO GOALS
# Bounds on the ECO's figures from the size of the patch (design specification,
# RTL freeze, ECO): 64 changed registers in four 16-bit parts, about 56 new
# cells a part (224) and 33 old ones (132), one repair cell a changed register
# at most, no frozen cell resized or moved.
[[goal]]
figure = "cells_added"
min = 64
max = 344

[[goal]]
figure = "cells_removed"
min = 64
max = 196

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
