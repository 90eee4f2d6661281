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

# Shift mode keeps the functional minimum delays and 3 ns for setup.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "part_id*", "sin_valid", "sin_data*", "sout_credit", "ctx_valid", "ctx_word*", "su_credit*", "su_rsp_*", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"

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

# PLANTED FAULTS
# Each own check of the partition must fail on a fault of its own kind. A
# fault whose command has a layout among its prerequisites needs every stage
# database below it, or make rebuilds the layout in the copy.

# A scan chain cut in the routed netlist must stop the shift through it.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/restitch_scan.py build/lane_part/final.v cut --chain 2"
command = "make scan_shift-lane_part SCAN_STAGE=final"
says = "SCAN SHIFT FAIL 1 of 6 chains"
needs = ["build/lane_part/synth.v", "build/lane_part/*.odb", "build/lane_part/final.v"]

# Two segments of one chain exchanged in the routed netlist. The chain keeps
# its flops and its length, so only the order check sees it.
[[fault]]
name = "scan_chain_reordered"
build = "python3 tests/cases/restitch_scan.py build/lane_part/final.v reorder --chain 3"
command = "make scan_shift-lane_part SCAN_STAGE=final"
says = "SCAN ORDER chain 3 clk FAIL"
needs = ["build/lane_part/synth.v", "build/lane_part/*.odb", "build/lane_part/final.v"]

# A control flip-flop without reset stays unknown in the four-state runs.
[[fault]]
name = "busy_without_reset"
patch = "tests/cases/busy_without_reset.patch"
command = "make four_state"
says = "sequence not done after"

# An SRAM turned a quarter, which the bank columns do not allow.
[[fault]]
name = "sram_turned"
build = "make edit_layout EDIT_SCRIPT=tests/cases/turn_sram.tcl"
command = "make check_floorplan-lane_part CHECK_STAGE=final"
says = "CHECK FAIL macro_orientation"
needs = ["build/lane_part/synth.v", "build/lane_part/*.odb"]

# A link pin moved from the west edge to the south edge.
[[fault]]
name = "pin_off_side"
build = "make edit_layout EDIT_SCRIPT=tests/cases/move_pin.tcl"
command = "make check_floorplan-lane_part CHECK_STAGE=final"
says = "CHECK FAIL pin_sides"
needs = ["build/lane_part/synth.v", "build/lane_part/*.odb"]

# Logic cells of the partition swapped to SLVT until they make 31% of its
# cells, against a cap of 28%. With the top's own cells counted, the whole
# design stays under the cap, so only the level's own share catches it.
[[fault]]
name = "slvt_share"
build = "python3 tests/cases/swap_to_slvt.py build/lane_part/final.v --share 31"
command = "make vt_share VT_STAGE=final"
says = "VT SHARE FAIL at most 28% SLVT"
needs = ["build/lane_part/synth.v", "build/lane_part/*.odb", "build/lane_part/final.v",
  "build/sarangi_top/synth.v", "build/sarangi_top/*.odb", "build/lane_part/lane_part_slow.lib", "build/sarangi_top/final.v"]
