# SARANGI-CGRA

SARANGI-CGRA is the channel-estimation and equalizer engine of an LTE/NR modem
receiver. It is a linear array of four identical lane partitions (`lane_part`)
under a top level (`sarangi_top`), in ASAP7 at 1.0 GHz at the slow corner. Each
partition has two complex MAC lanes with 16-entry register files and four
256x64 stream banks. The top holds the context sequencer with its 256x128
context memory, two shared reciprocal and reciprocal-square-root units with
256x32 seed tables, the 128-bit ingress and egress streams, and a 32-bit
AHB-Lite register port on its own fabric clock. There are 19 SRAMs in all.

![Routed top level (run r07)](runs/sarangi_top_routed.png)

**Status.** The partition (`lane_part`) is signed off: its whole sign-off run
ends in SIGNOFF PASS (run r06). The top level (`sarangi_top`) is signed off
too: its whole run ends in SIGNOFF PASS, with the partition's PASS as its
level check (run r07).
Flat timing across both levels and the project's own checks pass (run r08).
`make signoff` in a clean clone at commit 7ee702a, on layouts rebuilt there,
gave SIGNOFF PASS at both levels (the record checks included) and passed
every own check, in 47 minutes (run r09). No sign-off check is open.
Since run r10 the clock-tree stage reorders the scan chains by clock
arrival. That cut the block's hold buffers from 15,155 to 8,477 in trial
layouts of both levels, which passed slack, electrical and flat timing but
have had no whole sign-off run; the signed-off layouts of r06 and r07 predate
the change.
`signoff/pending` lists three items under the project's own keys: the late
rounding ECO, which has not been made, and two points where the locked limits
differ from the requirements (cells at twice the estimates, no outline key).

## RTL freeze

The RTL is frozen at commit 6513336. The fabric's pin order along the south
edge is given in the interface specification (Pin order). The partition
outline is 87.480 x 164.430 um (core 85.320 x 162.270 um, 601 rows of 1,580
sites), which the partition's 7,460 um2 of cells after repair, taps and SRAMs
fill to 54% (54.1% measured after routing). The die is 429.516 x 219.240 um,
with the four partitions in R0 at x = 27.648, 126.720, 225.792 and
324.864 um and 11.592 um channels. The design specification (Floorplan, RTL
freeze) gives the derivation. Later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

Figures come from the runs named, made at the commits in `runs/runs.csv`
(sign-off of the partition at 766b82c, of the top at 8d4b25f, both repeated
from a clean clone at 7ee702a in r09). Slack, power and IR
figures rest on the SRAMs' typical-only models and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup, 30 ps uncertainty | 1.0 GHz | partition +32.1 ps, top +60.9 ps, flat +31.6 ps | r06, r07, r08 |
| hold at FF, 10 ps uncertainty | no violation | partition +5.5 ps, top +6.7 ps, flat +5.5 ps | r06, r07, r08 |
| fabric clock | 400 MHz | met (top sign-off) | r07 |
| shift mode, both clocks at 100 MHz | no violation | flat +717.8 ps setup, +5.5 ps hold | r08 |
| port delays: ingress 400 ps in, egress 450 ps out, AHB-Lite 1,100 ps | met | met (top sign-off) | r07 |
| MAC rate, sustained kernel on all eight lanes | at least 95% | 98.04% | testbench `workload` |
| reciprocal rate, all eight lanes | at least 95% | 99.33% | testbench `recip` |
| shared-unit latency without contention | at most 14 cycles | 12 cycles, asserted for every lane | testbench `recip` |
| partition utilization | 54% | 54.1% after routing | r06 |
| channels between partitions | at most 12 um | 11.592 um | r07 |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | met (floorplan check, sign-off routing) | r06, r07 |
| SLVT share | at most 28% of cells | 0% at each level and overall | SLVT check, r08 |
| static IR drop, a rail | 1% partition, 2% top (3% in all) | partition 0.36% / 0.33%, top 1.74% / 1.90% (VDD / VSS) | r06, r07 |
| clock at the partition pins | registers within 30 ps of the top's | -23.9 to -18.1 ps at SS, -9.7 to -3.9 ps at FF | r08 |
| scan chains under 1,200 flip-flops, shifted end to end | | 31 chains, longest 1,164; all pass | r08, r09 |
| power, workload at TT | | partition 28.9 mW, top 139.4 mW | r06, r07 |
| partition cells (planned 26,000) | | 23,911 synthesized, 28,774 placed | r06 |
| top's own cells (planned 16,000) | | 20,827 synthesized, 41,200 placed | r07 |

## Building and testing

The landing checks run with `bash scripts/ci_checks.sh`: the testbench with
mutants and coverage, the testbench in the four-state simulator, the
partition's flow through detailed placement with its stage and floorplan
checks, equivalence of that netlist to the RTL, and early sign-off at both
levels.

`make` builds both levels to GDS and the partition's LEF and Liberty views;
each stage has its own target (`make lane_part-9_detailed_route`), and a stage
reruns only when the content of its sources changes. Results repeat exactly at
a fixed thread count. The signed-off layouts were built with
`make NUM_THREADS=6 abstract build/lane_part/final.gds` and then
`make NUM_THREADS=8 gds`; from a clean clone these commands gave the same
DEF, netlists and views, and GDS files that differ only in their dates. Each level's views are
in `build/LEVEL/`: `final.gds`, `final.def`, `final.v` (netlist), `final.spef`,
`lane_part.lef` and `lane_part_{slow,typical,fast}.lib`, with the constraints
in `constraints/`. `make signoff` runs the sign-off of the partition, then of
the top, and then the project's own checks (`make final_checks`): the
four-state reset runs, the scan shift through all 31 chains of the final
netlists, the SLVT share, flat timing, the clock insertion at the partition
pins and the floorplan checks of both final databases. `make port_budgets`
measures the partition's port budgets on the signed-off pair.
`make cell_classes CELL_STAGE=final` counts each level's placed cells and the
whole block's by class, and `make hold_causes HOLD_STAGE=7_cts` tells which
endpoints a stage's hold buffers serve and why.

`make handoff` collects the views that chip integration takes, from the ECO'd
design, into `build/handoff/` with a manifest (size, SHA-256, content and
source of each file): both levels' GDS, the whole block's netlist in one file
and each level's, LEF and slow, typical and fast Liberty of the partition and
of the block, SPEF at SS, TT and FF from the ECO sign-off runs, the SDC of
both modes, the partition's budgets and the flat timing and clock insertion
reports. It writes only the block's LEF and Liberty itself and fails, naming
the view, when any other view is missing or empty. The integration notes
describe the views and what the chip must meet.

The project needs the `signoff` command, which is its sign-off, and the tools
listed in `tools/README.rst`, which also says which tool runs each step. The
flow reads the ASAP7 platform from `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `part/` (the partition), `top/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode, and the partition's generated port budgets |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool command lines, synthesis and equivalence scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `scripts/` | own checks (floorplan, scan shift, SLVT share, flat timing, clock insertion, port budgets, cell classes, hold causes, landing checks) |
| `doc/` | design specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, pictures, sign-off excerpts |
