r23: port budgets repaired on the routed top; release 1.3 (commit 95cd015)
===========================================================================

Main's top of run r22, with the noise rule on its worst victims and 12 ps of
hold kept in hand on every path in its repair after routing, left two port
budgets under their margins: the south inputs' hold side kept 17.3 of 20 ps
(19 `ctx_word` pins of `u_part2`, whose station registers are clocked 10 ps
earlier than those of `u_part0`), the scan outputs' setup side 41.4 of 50 ps
(the four scan outputs of `u_part0`, whose paths to the top's scan ports run
205 ps through four inverters with slews up to 77 ps). The block placed
138,401 cells. This run tried to hold the budgets in the partition's budget
view, then repaired them on the routed top, and moved the extra hold margin
onto the paths that needed it. Trials ran in scratch build folders; main's
layouts were then rebuilt with `make` and measured with `--only` sign-off
runs and the own checks.

Trials
------

* **Budget view with hold and scan ports (trial D, not kept).** The view
  took the south and shared-unit inputs' hold checks at their minimum plus
  20 ps at the fast corner, and the scan ports' setup. The top took 731 hold
  cells at the clock tree, 1,368 on global routes and 1,910 after routing
  (about 4,000), and its setup under the delay bound was -85.3 ps after
  repair, on `u_part0`'s scan outputs, whose path the repair could not bring
  under the view's arcs.
* **The view against the flat measurement (probe on r22's routed top, flow
  extraction).** With the view's arcs the scan output `u_part0/scan_out[2]`
  read -46.5 ps against its budget less its margin where the flat
  measurement reads -8.6 ps. The view shifts each clock-to-output table at
  its smallest entry, and the timer derates the arc by 1.05 on top. Set per
  instance from the mean register clock (clock pin's mean arrival plus the
  partition view's insertion at the pin's slew: 335.8 ps at SS and 199.2 ps
  at FF for `u_part0`, against 337.2 and 201.8 ps flat) and with the derate
  taken out, the hold side read 1.5 to 3.8 ps more than the flat measurement
  (`u_part2/ctx_word[100]` -0.8 against -2.7 ps) and the scan outputs
  21.5 ps more. Of those, 13.1 ps is the port reference: the constraints time
  the top's ports from the register nearest the mean clock arrival, which is
  `u_sequencer.ctx_word[100]` (317.2 ps early at SS) in the top alone and
  `g_part[0].u_station.ctx_valid` (304.1 ps) in the assembled design.
* **The timer's hold repair with those checks.** At a 5 ps margin it put
  1,062 hold cells on 107 pins under it and left the worst at 23.4 ps; at
  0 ps it found 2 pins under it and put in 767 cells, the worst at 18.2 ps.
  It buffers every held pin well past its check, so the repair now gives
  each pin under the margin one hold cell of its own.
* **The top without the rule (trial E).** With the noise rule off and the
  flow's 5 ps, the top came out byte for byte release 1.2's (DEF
  89a8dd86224f); that stays the way back.
* **Trial F1: the port budget repair, 12 ps on the ingress data only.** The
  repair after routing added 371 cells (961 with 12 ps everywhere), the
  budget repair 107 hold cells and 8 resized; the top placed 26,590 cells.
  Every budget kept its margin (south inputs' hold 22.5 ps, scan outputs'
  setup 57.3 ps), but hold under the delay bound was -2.9 ps at the top and
  -0.6 ps flat on the path from `scan_in[27]` to
  `u_pool.g_unit[0].u_unit.rows2[3][29]`'s scan input, which loses 48 ps
  without its couplings (45.4 ps extracted). 5,952 nets were over the
  peak-noise bound.

Main (commit 562f567)
---------------------

The 12 ps are kept on the paths from every data input of the top
(`in_valid in_data* out_ready scan_in* ahb_*`: 258 registers behind 274
ports). Main's build was made with `make`; the top's DEF is 0622b416
(partition as release 1.2, 95234257).

* Repair after routing: 442 cells added and 170 resized; under the bound on
  the flow's extraction, setup +12.6 ps and hold +7.5 ps after it.
* Port budget repair: before it, the outputs' worst was -5.3 ps
  (`u_part0/scan_out[1]`, 4 pins under the 10 ps margin) and the inputs'
  +0.1 ps (107 pins under 5 ps); it added 107 hold cells and sized 9 cells;
  after it, +8.3 ps and +5.0 ps on the flow's extraction.
* Top sign-off (`--only size,placement,routing,parasitics,slack,electrical,power`):
  all passed, setup +77.6 ps, hold +9.1 ps, wire length 428,813 um.
* `make port_budgets`: every committed budget keeps its margin. Worst
  margins: south inputs' hold 22.6 ps (`u_part2/sin_data[58]`), scan outputs'
  setup 53.6 ps, unit inputs' hold 29.2 ps, south outputs' hold 27.1 ps;
  the link split leaves 6.2 ps of setup and 3.0 ps of hold.
* `make coupled_timing` (ps, setup at SS with couplings doubled / hold at FF
  without them): partition +4.6 / +2.6, top +28.2 / +6.2, flat +30.1 / +6.2;
  shift +713.3 / +6.2 flat.
* Cells (`make cell_classes CELL_STAGE=final`): the top places 26,661
  (hold cells 1,183 against 1,595), the block 137,989 with four frozen
  partitions of 27,832, and 138,349 with four ECO'd ones of 27,922.
* `make glitch`: 5,945 nets over the peak-noise bound (partition 1,617,
  top 3,591, across the pins 737), against 5,939 in run r22 and 6,760 in
  release 1.2.
* The planted coupling fault on the new top (`_23295_`, 250-fold, scratch
  copy of the flow's views): plain +200.2 ps, bound -313.3 ps.
* Block power at TT 139.01 mW, 140.42 mW with the ECO'd partitions.

The sign-off records of the top and of the ECO'd top were written again with
`signoff run --record` on the size, placement, routing, parasitics, slack and
power checks (commit 95cd015).

Release run
-----------

`make release` and then `make handoff` in a clean clone of commit 95cd015,
with the lock beside it, started 2026-12-23 03:37 UTC: 6,235 s for the
release and 13 s for the hand-off, which wrote all 36 views. The layouts
repeat main's byte for byte (partition DEF 95234257, top 0622b416, ECO'd
partition f1feea41, the last two as in release 1.2).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - `lane_part`
     - SIGNOFF PASS (30 passed)
     - setup +23.8 ps, hold +9.0 ps, 28.9 mW
   * - `sarangi_top`
     - SIGNOFF PASS (31 passed, all ten planted faults caught)
     - setup +77.6 ps, hold +9.1 ps, block 139.0 mW
   * - `lane_part_eco`
     - SIGNOFF PASS (30 passed)
     - setup +24.4 ps, hold +9.0 ps, 29.2 mW
   * - `sarangi_top_eco`
     - SIGNOFF FAIL under `--release` on frozen only, its 'tool:' row (the
       command still stops with "frozen.start is the final layout itself")
     - setup +77.6 ps, hold +9.1 ps, block 140.4 mW

`make final_checks` failed on `glitch` alone and `make final_checks_eco` on
`eco_glitch` alone; `eco_top_frozen` passed (the ECO'd top's DEF is the
signed-off frozen top's, 0622b4166f27). With the frozen and with the ECO'd
partition alike: flat timing +52.3 / +9.0 ps (shift +720.3 / +9.0 ps), the
delay bound flat +30.1 / +6.2 ps (shift +713.3 / +6.2 ps), every port budget
keeping its margin, the link split leaving 6.2 ps of setup and 3.0 ps of
hold, partition pin skew 2.7 to 2.8 ps, the partitions' registers +2.8 to
+5.6 ps after the top's mean at SS and +10.3 to +13.1 ps at FF. The
peak-noise bound fails on 5,945 nets of the frozen block and 6,017 after the
ECO (partition 1,689, top 3,591, across the pins 737). Scan order and shift
passed through all 31 chains, the SLVT share (0%) and both floorplan checks
(partition utilization 53.5%, 53.6% after the ECO), and the rounding runs
(143 of 143 directed cases, and the toggle run) passed.

The sign-off excerpts of the four configurations are `runs/*_signoff.txt`.
The pictures `runs/sarangi_top_routed.png` and `runs/sarangi_top_eco.png`
were drawn from main's build, whose layouts the release repeated byte for
byte.

Figures rest on the SRAMs' typical-only models and are estimates.
