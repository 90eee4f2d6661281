# SARANGI-CGRA

SARANGI-CGRA is the channel-estimation and equalizer engine of an LTE/NR modem
receiver. It is a linear array of four identical lane partitions (`lane_part`)
under a top level (`sarangi_top`), in ASAP7 at 1.0 GHz at the slow corner. Each
partition has two complex MAC lanes with 16-entry register files and four
256x64 stream banks. The top holds the context sequencer with its 256x128
context memory, two shared reciprocal and reciprocal-square-root units with
256x32 seed tables, the 128-bit ingress and egress streams, and a 32-bit
AHB-Lite register port on its own fabric clock. There are 19 SRAMs in all.

![Placed top level (run r02)](runs/sarangi_top_placed.png)

**The design is not signed off.** Both levels are synthesized and placed at
full size on the designed floorplan. Clock trees, routing, GDS and the
sign-off runs are the next work, and the open items stand in
`signoff/pending` once the first whole sign-off run has been made.

## Targets and results

Figures come from commit 830fb3a (runs r01 and r02 under `runs/`, and the
testbench at that commit). Placed slacks are taken with ideal clocks and the
SRAMs' typical-only models, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), setup | 1.0 GHz, 30 ps uncertainty | partition +59.1 ps, top +103.4 ps after placement | r02 |
| fabric clock | 400 MHz | met with over 800 ps at placement | r02 |
| hold at FF, 10 ps uncertainty | no violation | not run (no clock tree yet) | |
| MAC rate, sustained kernel on all eight lanes | at least 95% | 98.04% | testbench `workload` |
| reciprocal rate, all eight lanes | at least 95% | 99.33% | testbench `recip` |
| shared-unit latency without contention | at most 14 cycles | 12 cycles by design, asserted in the RTL | testbench `recip` |
| partition utilization | 54% | 51.6% after placement, before tree and repair | r02 |
| channels between partitions | at most 12 um | 11.808 um | r02 |
| routing layers | partition M1-M6, top M1-M7 | set in the flow and checked at placement | r02 |
| SLVT share | at most 28% of cells | 0% (no SLVT used yet) | r02 |
| static IR drop | 1% partition, 2% top | not run | |
| partition cells (planned 26,000) | | 23,669 | r01 |
| top's own cells (planned 16,000) | | 21,316 | r01 |
| scan chains under 1,200 flip-flops | | 6 x 1,011 a partition; top 6 core and 1 fabric chain | r02 |

## Building and testing

The landing checks run with `bash scripts/ci_checks.sh`: the testbench with
mutants, the testbench in the four-state simulator, the partition's flow
through detailed placement with its stage and floorplan checks, equivalence of
that netlist to the RTL, and early sign-off at both levels. `make` builds both
levels to detailed placement and the partition's abstract views; each stage has
its own target (`make lane_part-6_detail_place`), and a stage reruns only when
the content of its sources changes.

The project needs the `signoff` command, which is its sign-off, and the tools
listed in `tools/README.rst`, which also says which tool runs each step. The
flow reads the ASAP7 platform from `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `part/` (the partition), `top/` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool command lines, synthesis and equivalence scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | own checks (floorplan, landing checks) |
| `doc/` | design specification, interface specification, design review |
| `runs/` | run table, run records, pictures |
