# SARANGI-CGRA

SARANGI-CGRA is the channel-estimation and equalizer engine of an LTE/NR modem
receiver. It is a linear array of four identical lane partitions (`lane_part`)
under a top level (`sarangi_top`), in ASAP7 at 1.0 GHz at the slow corner. Each
partition has two complex MAC lanes with 16-entry register files and four
256x64 stream banks. The top holds the context sequencer with its 256x128
context memory, two shared reciprocal and reciprocal-square-root units with
256x32 seed tables, the 128-bit ingress and egress streams, and a 32-bit
AHB-Lite register port on its own fabric clock. There are 19 SRAMs in all.

![The ECO'd top with the partitions' layouts merged in (run r12)](runs/sarangi_top_eco.png)

**Status.** @RELEASE@

The frozen design (commit e87665d, layouts of run r11) ends in SIGNOFF PASS
at both levels in whole runs, with its planted faults caught, and passes
every own check: flat timing, clock insertion, scan shift and chain order,
four-state reset runs, SLVT share and the floorplan checks. The late rounding
ECO (round half to even on `CTX_RND_EVEN`, run r12) was made on the routed
partition. The ECO'd partition ends in SIGNOFF PASS. The top with the ECO'd
partition in its four instances passes every sign-off check but one: the
frozen check, which sign-off refuses to make on a layout equal to its start,
and the ECO leaves the top untouched. That item stands in `signoff/pending`
as a fault of the sign-off command (a 'tool:' row), and an own check stands in
for it (`make eco_top_frozen`: the ECO'd top's DEF is, by SHA-256, the one the
frozen top's passing sign-off read). The ECO'd top is therefore SIGNOFF OPEN,
not SIGNOFF PASS, and `signoff run --release` of that configuration fails on
this item. Flat timing, clock insertion and the port-budget check pass with
the ECO'd partition.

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

Figures come from the runs named, made at the commits in `runs/runs.csv`:
the whole sign-off runs of the rebuilt layouts (r11, commit e87665d's flow)
and of the ECO'd design (r12). Slack, power and IR figures rest on the SRAMs'
typical-only models and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup, 30 ps uncertainty | 1.0 GHz | partition +35.4 ps (+34.7 after the ECO), top +90.5 ps, flat +37.3 ps (+36.9) | r11, r12 |
| hold at FF, 10 ps uncertainty | no violation | partition +7.5 ps, top +5.8 ps, flat +6.1 ps (+6.1 after the ECO) | r11, r12 |
| fabric clock | 400 MHz | met (top sign-off) | r11 |
| shift mode, both clocks at 100 MHz | no violation | flat +718.4 ps setup, +6.1 ps hold | r11 |
| port delays: ingress 400 ps in, egress 450 ps out, AHB-Lite 1,100 ps | met | met (top sign-off) | r11 |
| MAC rate, sustained kernel on all eight lanes | at least 95% | 98.04% | testbench `workload` |
| reciprocal rate, all eight lanes | at least 95% | 99.33% | testbench `recip` |
| shared-unit latency without contention | at most 14 cycles | 12 cycles, asserted for every lane | testbench `recip` |
| writeback rounding after the ECO | round half to even on `CTX_RND_EVEN` | 143 directed cases and the toggle run pass; 24 rounding mutants killed | r12 |
| partition utilization | 54% | 53.8% after routing (53.9% after the ECO) | r11, r12 |
| channels between partitions | at most 12 um | 11.592 um | r11 |
| routing layers | partition M1-M6, top M1-M7, M8-M9 power | met (floorplan check, sign-off routing) | r11 |
| SLVT share | at most 28% of cells | 0% at each level and overall | r11, r12 |
| static IR drop, a rail | 1% partition, 2% top (3% in all) | partition 0.36% / 0.33%, top 1.74% / 1.90% (VDD / VSS) | r11, r12 |
| clock at the partition pins | registers within 30 ps of the top's | -5.6 to -4.0 ps at SS, +1.7 to +3.1 at TT, +6.6 to +7.9 at FF; pin skew 1.3 to 1.6 ps | r11 |
| scan chains under 1,200 flip-flops, shifted end to end in stitched order | | 31 chains, longest 1,164; all pass | r11 |
| power, workload at TT | | partition 28.9 mW (29.2 after the ECO), top 139.1 mW | r11, r12 |
| partition cells (planned 26,000) | | 23,915 synthesized, 28,077 placed (28,169 after the ECO) | r11, r12 |
| top's own cells (planned 16,000) | | 20,834 synthesized, 36,197 placed | r11 |
| block cells (planned about 120,000) | | 116,494 synthesized, 148,505 placed (148,873 after the ECO) | r11, r12 |

Placed cells by class (`make cell_classes CELL_STAGE=final`, run r11; the
design specification's Targets gives the full table):

| class | partition | top's own | block |
|---|---|---|---|
| logic and ties from synthesis | 17,583 | 13,897 | 84,229 |
| flip-flops | 6,065 | 7,083 | 31,343 |
| clock gates | 88 | 31 | 383 |
| clock tree | 661 | 434 | 3,078 |
| port buffers | 788 | 388 | 3,540 |
| electrical repair | 168 | 7,631 | 8,303 |
| timing repair | 888 | 5,839 | 9,391 |
| hold buffers | 1,836 | 894 | 8,238 |
| placed cells | 28,077 | 36,197 | 148,505 |

The scan reorder of r10 took the block's hold buffers from 15,155 to 8,238.
Most of the partition's remaining hold buffers serve its ports, whose
minimum input delay of 0 ns the port limits set. Most of the top's growth over
synthesis is electrical repair on global routes, whose slew margin serves
the scan enable but applies to every net (r11, not changed).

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
