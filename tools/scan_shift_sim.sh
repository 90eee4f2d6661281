#!/usr/bin/env bash
# Usage: tools/scan_shift_sim.sh FILE_LIST TOP
# The netlist runs zero-delay from X, with the cells' specify blocks off.
set -euo pipefail
exec poppy sim -f "$1" --top "$2" -nospecify --seed 1 --threads "${SIM_THREADS:-4}"
