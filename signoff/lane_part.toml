include = "signoff/lane_part.limits.toml"
design = "designs/lane_part.json"

[files]
synth = "build/lane_part/synth.v"
def = "build/lane_part/final.def"
gds = "build/lane_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_part_shift.sdc"]

# PORT BUDGETS
# Every port path gets 700 ps outside the partition in functional mode, until
# budgets measured on the placed top replace them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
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
model = ["sim/macros/fakeram_256x64.v"]

# The partition is tested inside the top's testbench, which also needs the top's memories.
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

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
