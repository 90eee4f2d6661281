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
  "_30895_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0)
  "_30896_",  # INVx2_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0, lane 0 bit 1, lane 0 bit 2 and 13 more)
  "_30897_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 0)
  "_30898_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 1)
  "_30899_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 1)
  "_30900_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 2)
  "_30901_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 2)
  "_30902_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 3)
  "_30903_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 3)
  "_30904_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 4)
  "_30905_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 4)
  "_30906_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 5)
  "_30907_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 5)
  "_30908_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 6)
  "_30909_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 6)
  "_30910_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 7)
  "_30911_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 7)
  "_30912_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 8)
  "_30913_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 8)
  "_30914_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 9)
  "_30915_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 9)
  "_30916_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 10)
  "_30917_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 10)
  "_30918_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 11)
  "_30919_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 11)
  "_30920_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 12)
  "_30921_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 12)
  "_30922_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 13)
  "_30923_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 13)
  "_30924_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 14)
  "_30925_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 14)
  "_30926_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 15)
  "_30927_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16)
  "_30928_",  # INVx2_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16, lane 0 bit 17, lane 0 bit 18 and 13 more)
  "_30929_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 16)
  "_30930_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 17)
  "_30931_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 17)
  "_30932_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 18)
  "_30933_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 18)
  "_30934_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 19)
  "_30935_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 19)
  "_30936_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 20)
  "_30937_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 20)
  "_30938_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 21)
  "_30939_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 21)
  "_30940_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 22)
  "_30941_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 22)
  "_30942_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 23)
  "_30943_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 23)
  "_30944_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 24)
  "_30945_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 24)
  "_30946_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 25)
  "_30947_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 25)
  "_30948_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 26)
  "_30949_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 26)
  "_30950_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 27)
  "_30951_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 27)
  "_30952_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 28)
  "_30953_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 28)
  "_30954_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 29)
  "_30955_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 29)
  "_30956_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 30)
  "_30957_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 30)
  "_30958_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 0 bit 31)
  "_32403_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0)
  "_32404_",  # INVx3_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0, lane 1 bit 1, lane 1 bit 2 and 13 more)
  "_32405_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 0)
  "_32406_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 1)
  "_32407_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 1)
  "_32408_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 2)
  "_32409_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 2)
  "_32410_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 3)
  "_32411_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 3)
  "_32412_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 4)
  "_32413_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 4)
  "_32414_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 5)
  "_32415_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 5)
  "_32416_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 6)
  "_32417_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 6)
  "_32418_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 7)
  "_32419_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 7)
  "_32420_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 8)
  "_32421_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 8)
  "_32422_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 9)
  "_32423_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 9)
  "_32424_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 10)
  "_32425_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 10)
  "_32426_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 11)
  "_32427_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 11)
  "_32428_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 12)
  "_32429_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 12)
  "_32430_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 13)
  "_32431_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 13)
  "_32432_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 14)
  "_32433_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 14)
  "_32434_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 15)
  "_32435_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16)
  "_32436_",  # INVx3_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16, lane 1 bit 17, lane 1 bit 18 and 13 more)
  "_32437_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 16)
  "_32438_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 17)
  "_32439_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 17)
  "_32440_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 18)
  "_32441_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 18)
  "_32442_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 19)
  "_32443_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 19)
  "_32444_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 20)
  "_32445_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 20)
  "_32446_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 21)
  "_32447_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 21)
  "_32448_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 22)
  "_32449_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 22)
  "_32450_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 23)
  "_32451_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 23)
  "_32452_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 24)
  "_32453_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 24)
  "_32454_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 25)
  "_32455_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 25)
  "_32456_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 26)
  "_32457_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 26)
  "_32458_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 27)
  "_32459_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 27)
  "_32460_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 28)
  "_32461_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 28)
  "_32462_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 29)
  "_32463_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 29)
  "_32464_",  # INVx1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 30)
  "_32465_",  # AO21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 30)
  "_32466_",  # AOI21x1_ASAP7_75t_R: gate of the old wb2_data_q select (lane 1 bit 31)
  "rebuffer422",  # BUFx3_ASAP7_75t_R: repair buffer of the old wb2_data_q select (lane 1 bit 0, lane 1 bit 1, lane 1 bit 2 and 13 more)
  "rebuffer423",  # BUFx3_ASAP7_75t_R: repair buffer of the old wb2_data_q select (lane 1 bit 16, lane 1 bit 17, lane 1 bit 18 and 13 more)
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
