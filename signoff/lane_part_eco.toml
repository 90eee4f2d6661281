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
# a bit, with the shared inverted flags) and the two repair buffers that fed
# only it: each is listed below with the registers it fed. The list is printed
# by flow/eco/frozen_except.py from the patch stage's record.
[frozen]
start = "build/lane_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "late rounding change taken on the routed partition, with its outline and pins untouched; the old writeback 2 select is removed"
except = [
  "_30798_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0)
  "_30799_",  # INVx2_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0, lane 0 bit 1, lane 0 bit 2 and 13 more)
  "_30800_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0)
  "_30801_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 1)
  "_30802_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 1)
  "_30803_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 2)
  "_30804_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 2)
  "_30805_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 3)
  "_30806_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 3)
  "_30807_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 4)
  "_30808_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 4)
  "_30809_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 5)
  "_30810_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 5)
  "_30811_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 6)
  "_30812_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 6)
  "_30813_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 7)
  "_30814_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 7)
  "_30815_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 8)
  "_30816_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 8)
  "_30817_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 9)
  "_30818_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 9)
  "_30819_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 10)
  "_30820_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 10)
  "_30821_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 11)
  "_30822_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 11)
  "_30823_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 12)
  "_30824_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 12)
  "_30825_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 13)
  "_30826_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 13)
  "_30827_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 14)
  "_30828_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 14)
  "_30829_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 15)
  "_30830_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16)
  "_30831_",  # INVx2_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16, lane 0 bit 17, lane 0 bit 18 and 13 more)
  "_30832_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16)
  "_30833_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 17)
  "_30834_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 17)
  "_30835_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 18)
  "_30836_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 18)
  "_30837_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 19)
  "_30838_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 19)
  "_30839_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 20)
  "_30840_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 20)
  "_30841_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 21)
  "_30842_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 21)
  "_30843_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 22)
  "_30844_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 22)
  "_30845_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 23)
  "_30846_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 23)
  "_30847_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 24)
  "_30848_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 24)
  "_30849_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 25)
  "_30850_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 25)
  "_30851_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 26)
  "_30852_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 26)
  "_30853_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 27)
  "_30854_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 27)
  "_30855_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 28)
  "_30856_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 28)
  "_30857_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 29)
  "_30858_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 29)
  "_30859_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 30)
  "_30860_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 30)
  "_30861_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 31)
  "_32338_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0)
  "_32339_",  # INVx3_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0, lane 1 bit 1, lane 1 bit 2 and 13 more)
  "_32340_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0)
  "_32341_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 1)
  "_32342_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 1)
  "_32343_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 2)
  "_32344_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 2)
  "_32345_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 3)
  "_32346_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 3)
  "_32347_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 4)
  "_32348_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 4)
  "_32349_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 5)
  "_32350_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 5)
  "_32351_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 6)
  "_32352_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 6)
  "_32353_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 7)
  "_32354_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 7)
  "_32355_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 8)
  "_32356_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 8)
  "_32357_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 9)
  "_32358_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 9)
  "_32359_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 10)
  "_32360_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 10)
  "_32361_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 11)
  "_32362_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 11)
  "_32363_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 12)
  "_32364_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 12)
  "_32365_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 13)
  "_32366_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 13)
  "_32367_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 14)
  "_32368_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 14)
  "_32369_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 15)
  "_32370_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16)
  "_32371_",  # INVx3_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16, lane 1 bit 17, lane 1 bit 18 and 13 more)
  "_32372_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16)
  "_32373_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 17)
  "_32374_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 17)
  "_32375_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 18)
  "_32376_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 18)
  "_32377_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 19)
  "_32378_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 19)
  "_32379_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 20)
  "_32380_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 20)
  "_32381_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 21)
  "_32382_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 21)
  "_32383_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 22)
  "_32384_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 22)
  "_32385_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 23)
  "_32386_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 23)
  "_32387_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 24)
  "_32388_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 24)
  "_32389_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 25)
  "_32390_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 25)
  "_32391_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 26)
  "_32392_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 26)
  "_32393_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 27)
  "_32394_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 27)
  "_32395_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 28)
  "_32396_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 28)
  "_32397_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 29)
  "_32398_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 29)
  "_32399_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 30)
  "_32400_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 30)
  "_32401_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 31)
  "rebuffer414",  # BUFx3_ASAP7_75t_R: repair buffer of the old wb2_data_q select (lane 1 bit 0, lane 1 bit 1, lane 1 bit 2 and 13 more)
  "rebuffer415",  # BUFx2_ASAP7_75t_R: repair buffer of the old wb2_data_q select (lane 1 bit 16, lane 1 bit 17, lane 1 bit 18 and 13 more)
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_part_shift.sdc"]

# PORT BUDGETS
# Functional budgets by port group, as constraints/lane_part_budgets.sdc sets
# them. A named entry can only tighten the default, so the links, which have
# the smallest budgets, take the default entry.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.325]
output_ns = [0.0, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# links
[[timing.port]]
name = ["west_in_ready", "west_out_valid", "west_out_data*", "east_in_ready", "east_out_valid", "east_out_data*"]
modes = ["func"]
output_ns = [-0.005, 0.395]
load_ff = 10

# south edge
[[timing.port]]
name = ["rst_n", "part_id*", "sin_valid", "sin_data*", "sout_credit", "ctx_valid", "ctx_word*", "su_credit*", "su_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sin_credit", "sout_valid", "sout_data*", "ctx_done", "su_req_*"]
modes = ["func"]
output_ns = [-0.07, 0.63]
load_ff = 10

# scan
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.71]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.01, 0.82]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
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
