r19: release 1.2, clean-clone release run of commit 6163e8b
===========================================================

`make release` then `make handoff` in a clean clone of 6163e8b, started
2026-12-22 18:16 UTC: 5,387 s for the release and 12 s for the hand-off.
The layouts repeat those of run r17 byte for byte (partition DEF SHA-256
95234257..., top DEF 89a8dd86...). The ECO'd partition is new (DEF
f1feea41...), since its repair now works under the delay bound.

Before the run
--------------

Run r18 had failed on two planted faults and on two own checks of the ECO'd
design. Each cause was read on the rebuilt layouts in a scratch copy and
fixed before this run.

* `flat_slow_path`: every register path across a partition pin keeps over
  300 ps of setup, so one weak buffer in the top never broke flat timing.
  The fault now tries, in the loaded flat design, a swap of the top's buffers
  on each of the worst paths through a partition pin, and takes the first
  swap that makes the worst setup slack negative (in the scratch copy,
  trial 2: `input3805`, on a scan input path into `u_part0`, takes the slack
  from +122.9 to -41.7 ps).
* `glitch_coupling_scaled`: a planted fault's test must pass on a clean
  copy, and the whole peak-noise bound fails there on the nets listed as
  open. The test now judges its victim alone (`GLITCH_NETS`), against the
  whole design's couplings and slews: 45.3 of 293.3 mV clean, 315.2 mV with
  its couplings scaled tenfold. A name that is not a net ends the check with
  status 2.
* `eco_top_frozen` failed because the frozen top's sign-off had failed on
  those faults: it requires that run to have passed.
* `eco_coupled_timing`: the ECO'd partition missed setup under the delay
  bound by 8.4 ps at writeback 2 (`wb1_rnd_even_q` to `wb2_data_q[13]`,
  +148.8 ps as extracted). The increment's cells are small, their wires
  short and about 60% coupled, and doubling the couplings cost up to 42 ps a
  net. The ECO's repair stage had measured the patch's endpoints only as
  extracted (125.0 ps). It now measures them under the bound as well and
  repairs under the bound, sizing first:

::

  REPAIR before repair: setup at slow 125.03 ps, hold at fast 23.23 ps, 0 patch nets over a slew or load limit
  REPAIR before repair, delay bound: setup at slow -32.81 ps, hold at fast 19.95 ps at the patch's endpoints; whole partition -32.8 ps, 3.4 ps
  REPAIR setup at slow 12.46 ps at the patch's endpoints after sizing
  REPAIR 0 cells added, 7 resized
  REPAIR after repair: setup at slow 154.55 ps, hold at fast 23.23 ps, 0 patch nets over a slew or load limit
  REPAIR after repair, delay bound: setup at slow 41.41 ps, hold at fast 19.95 ps at the patch's endpoints; whole partition 2.8 ps, 3.4 ps

A first version rerouted every patch net after the sizing, and the router
moved 145 nets around them: 708 nets rerouted against the ECO's bound of
700. A repair by sizing alone now reroutes only the resized cells' nets,
which are patch nets, and the count stays at 663.

Sign-off (release bars)
-----------------------

* lane_part: SIGNOFF PASS, 30 passed (`runs/lane_part_signoff.txt`).
* sarangi_top: SIGNOFF PASS, 31 passed, every one of its ten planted faults
  caught (`runs/sarangi_top_signoff.txt`).
* lane_part_eco: SIGNOFF PASS, 30 passed (`runs/lane_part_eco_signoff.txt`).
* sarangi_top_eco: SIGNOFF FAIL on `frozen` only, its 'tool:' row
  ("frozen.start is the final layout itself"); 30 passed
  (`runs/sarangi_top_eco_signoff.txt`). `make eco_top_frozen` passed:
  `ECO TOP PASS build/eco/sarangi_top/final.def is the signed-off frozen top
  (89a8dd86224f)`.

Figures of the sign-off runs: partition +23.8 ps setup at SS, +9.0 ps hold
at FF, 28.86 mW; top +84.2 / +10.5 ps, block 139.01 mW; ECO'd partition
+24.4 / +9.0 ps, 29.22 mW; block with it 140.42 mW. Static drop: partition
0.36% / 0.33%, top 1.74% / 1.90% (VDD / VSS). Power and drop rest on the
SRAMs' fixed powers and typical-only models, and are estimates.

Own checks
----------

`make final_checks` failed `glitch` only; `make final_checks_eco` failed
`eco_glitch` only. With the frozen and with the ECO'd partition:

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - after the ECO
   * - flat timing, func: setup at SS / hold at FF (ps)
     - +52.3 / +9.0
     - +52.3 / +9.0
   * - flat timing, shift (ps)
     - +719.0 / +9.0
     - +719.0 / +9.0
   * - delay bound, partition (ps)
     - +4.6 / +2.6
     - +4.6 / +2.6
   * - delay bound, top (ps)
     - +50.2 / +5.5
     - +50.2 / +5.5
   * - delay bound, flat func / shift setup (ps)
     - +31.2 / +711.5
     - +31.1 / +711.5
   * - delay bound, flat hold (ps)
     - +5.3
     - +5.3
   * - port budgets
     - all 16 keep their margins
     - all 16 cover the shares
   * - link split, setup / hold left to the channel (ps)
     - 2.1 / 0.2
     - 2.1 / 0.2
   * - nets over the peak-noise threshold
     - 6,760
     - 6,832
   * - clock advance error at SS / TT / FF (ps)
     - -10.5 to -3.9 / -2.5 to +3.4 / +3.1 to +8.6
     - -10.5 to -3.8 / -2.5 to +3.5 / +3.1 to +8.6
   * - partition pin skew at SS / TT / FF (ps)
     - 6.5 / 5.8 / 5.4
     - 6.5 / 5.8 / 5.4
   * - SLVT share, block cells
     - 0%, 138,790
     - 0%, 139,150
   * - partition utilization (floorplan check)
     - 53.5%
     - 53.6%

Scan shift passed through all 31 chains of the block and the six of each
partition, and the four-state runs passed, the ECO's rounding runs included.

The peak-noise counts by level, frozen (after the ECO where it differs):
partition clock 4, scan enable 41 (43), reset 1, data 1,572 (1,642); top
clock 14, scan enable 53, reset 27, crossing 53, data 4,338; across the
pins clock 4, scan enable 4, reset 3, data 646. The ECO'd partition has 90
more data nets, and 72 more of its nets are over; each partition net counts
once for the four instances.

Hand-off
--------

`make handoff` wrote 36 views, 515.0 MB, with the manifest. The flat netlist
holds 407,520 cell instances and the 19 SRAMs, 20 fewer than in r18, whose
ECO'd partition had no resized cells; the difference was not traced.

Not done, or weak
-----------------

* The peak-noise bound fails on 6,760 nets (6,832 after the ECO); none was
  repaired against it.
* The block places 138,790 cells (139,150 after the ECO) against its ceiling
  of 138,000.
* The ECO'd partition's bound at writeback 2 was read on the flow's
  extraction in the repair stage and on sign-off's in
  `make eco_coupled_timing`; the repair aims at the flow's margins only.
