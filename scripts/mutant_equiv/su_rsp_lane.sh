#!/usr/bin/env bash
# Usage: scripts/mutant_equiv/su_rsp_lane.sh [--wrong-stage]
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${MUTANT_EQUIV_WORK:-build/mutant_equiv/su_rsp_lane}
rm -rf "$work"
mkdir -p "$work"

# MUTANT
# The response lane loads in every cycle, as with valid[9] stuck at 1 in its enable. With
# --wrong-stage it loads the lane of edge 8 instead, which the proof must reject.
lane_source=side9.lane
if [ "${1:-}" = "--wrong-stage" ]; then
  lane_source=side8.lane
fi
python3 - rtl/top/su_unit.sv "$work/su_unit_mutant.sv" "$lane_source" <<'PY'
import sys
source, target, lane = sys.argv[1:4]
text = open(source).read()
old = "    if (valid[9]) begin\n      rsp_lane <= side9.lane;\n"
if text.count(old) != 1:
    sys.exit("su_unit.sv: the response lane register is not where the mutant expects it")
text = text.replace(old, f"    rsp_lane <= {lane};\n    if (valid[9]) begin\n")
text = text.replace("module su_unit (", "module su_unit_mutant (", 1)
open(target, "w").write(text)
PY

# The seed macro's contents do not reach the lane or the valid bit.
cat > "$work/seed_macro_box.sv" <<'SV'
(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in,
                        input clk, input ce_in);
endmodule
SV

# PROOF
# The pipeline is nine edges deep, so fourteen steps of induction cover it.
cat > "$work/proof.sby" <<SBY
[options]
mode prove
depth 14

[engines]
smtbmc

[script]
read_slang --top su_unit_miter su_unit_miter.sv su_unit.sv su_unit_mutant.sv carry_save_tree.sv sram_256x32.sv seed_macro_box.sv
prep -top su_unit_miter

[files]
$PWD/scripts/mutant_equiv/su_unit_miter.sv
$PWD/rtl/top/su_unit.sv
$PWD/rtl/top/carry_save_tree.sv
$PWD/rtl/common/sram_256x32.sv
$PWD/$work/su_unit_mutant.sv
$PWD/$work/seed_macro_box.sv
SBY

status=0
(cd "$work" && sby -f proof.sby > sby.log 2>&1) || status=$?
grep -E 'summary: (engine|successful|  failed)|DONE' "$work/sby.log" || true
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS' "$work/sby.log"; then
  echo "MUTANT_EQUIV su_rsp_lane ($lane_source): not proved"
  exit 1
fi
echo "MUTANT_EQUIV su_rsp_lane ($lane_source): proved"
