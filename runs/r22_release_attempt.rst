r22: release attempt with the noise rule (commit 1f55f9e)
==========================================================

`make release` and then `make handoff` ran from a clean clone of commit
1f55f9e (the noise rule of run r21 and the planted coupling fault at four
hundredfold), with the lock beside it. The layouts came out byte for byte
those of run r21's trial A (partition DEF 24e4c0f6, top c03b220d). The
release did not pass; what it found, and what was changed for it, follows.
None of it was signed off again as a whole.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - failed items
   * - `lane_part`
     - SIGNOFF FAIL
     - faults (the clean run of `slvt_share` could not read the partition's
       SPEF), record (wire length 213,052 um against 196,760 recorded)
   * - `sarangi_top`
     - SIGNOFF FAIL
     - levels (the partition's run failed), faults (`scan_chains_crossed`,
       `channel_widened` and `pin_order_swapped` not caught), record (wire
       length 425,970 um against 417,188)
   * - `lane_part_eco`
     - SIGNOFF FAIL
     - frozen (the except list named `hold4061`, and the patch removed
       `hold4533`), goals (2,438 nets rerouted, at most 700), record
   * - `sarangi_top_eco`
     - SIGNOFF FAIL
     - frozen, its 'tool:' row, which the command still declines with
       "frozen.start is the final layout itself"; levels (the ECO'd
       partition's run failed); record (wire length)

`make final_checks` failed on the delay bound and the peak-noise bound
(below), `make final_checks_eco` on the same two and on `eco_top_frozen`,
which stands in for the tool row only when the frozen top's sign-off has
passed. `make handoff` wrote its views. Every other sign-off item of the
four configurations passed: partition
setup +22.1 ps and hold +8.5 ps, top +68.2 / +10.0 ps. Of the own checks,
flat timing passed (func +64.2 / +8.5 ps, shift +716.8 / +8.5 ps), as did
clock insertion (partition pin skew 2.9 / 2.2 / 1.9 ps at SS / TT / FF,
registers 5.9 to 8.7 ps before the top's mean at SS), the port budgets (all
16 groups; the link split leaves 4.9 ps of setup and 3.8 ps of hold), scan
shift and order through all 31 chains, the SLVT share and both floorplan
checks (partition utilization 53.7%).

The delay bound failed flat: hold at FF without couplings was -2.5 ps on
four ingress data endpoints (`in_data[91]` to `u_ingress.beat_data[91]`,
whose input buffer's net `net4436` loses 19.2 ps with its 4.93 fF coupled to
its neighbour), with the top alone at +0.2 ps. On the flow's extraction the
same top had kept +5.2 ps (run r21): sign-off's extraction holds more
coupling on these nets. Setup under the bound was +1.8 ps in the partition
and +26.8 ps flat.

The peak-noise bound on sign-off's extraction, against release 1.2's
(run r19):

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - scan enable
     - reset
     - crossing
     - data
     - all (r19)
   * - partition
     - 3
     - 54
     - 1
     -
     - 732
     - 790 (1,618)
   * - top
     - 16
     - 40
     - 21
     - 49
     - 3,482
     - 3,608 (4,485)
   * - across the pins
     - 4
     - 4
     - 4
     -
     - 823
     - 835 (657)
   * - block
     -
     -
     -
     -
     -
     - 5,233 (6,760)

The worst net is a top data net at 770.1 mV against 329.9 mV at FF.

What was changed
----------------

* **Fault copies.** Sign-off copies the project for each planted fault, and
  past 3 GB a copy holds only the large files that the run reads or the
  fault needs. The noise screen's database and extraction (about 400 MB)
  took the build past that size, and make rebuilt the layouts in four
  faults' copies. The screen's stage now keeps only its list of nets, its
  peaks and its transitions, and the faults whose commands reach the top's
  layout name every view that make weighs on the way (commits c059662,
  65dfc50). Not run again as a whole.
* **Record.** The sign-off figures were recorded again (`signoff run
  --record` on the size, placement, routing, parasitics, slack and power
  checks) on the rebuilt layouts (commits 8267dc2, d2748d5), and once more
  for the top and the ECO'd top after the partition's rule was taken off
  (below), the partition's rows going back to release 1.2's.
* **Frozen except list.** Printed again by `flow/eco/frozen_except.py` from
  the patch of the rebuilt partition (commit 8267dc2), and back to release
  1.2's with the partition.
* **Hold under the bound at the top.** The top's repair after routing keeps
  12 ps of hold in hand under the bound (commit c059662). The top rebuilt on
  the partition with the rule then read, on sign-off's extraction, +26.7 / +9.2 ps
  alone and +26.7 / +5.4 ps flat (`make coupled_timing` on `--only` sign-off
  runs); partition unchanged at +1.8 / +6.5 ps. Its sign-off slack is
  +56.6 ps setup and +13.4 ps hold, the budgets all keep their margins (link
  split 5.1 / 3.8 ps), and the top places 26,994 cells, 609 more than
  before, for a block of 139,122 against the 138,000 ceiling.

* **No rule in the partition.** Since the ECO's goal on rerouted nets is an
  item of its sign-off and the peak-noise target an own target already open,
  the partition takes no noise rule again (both shares out of reach); its
  layout is then release 1.2's byte for byte (DEF 95234257), and so are its
  ECO (663 nets rerouted, DEF f1feea41) and its sign-off figures, whose
  record rows and frozen except list were restored to release 1.2's. The top
  keeps its rule, rebuilt on these views (444 nets).

Main as changed, measured
-------------------------

Main's layouts after these changes (partition as release 1.2, the top
rebuilt with its rule and the 12 ps hold margin), measured with `--only`
sign-off runs of the top and the ECO'd top (size, placement, routing,
parasitics, slack and power, recorded), release 1.2's sign-off runs of the
partition and the ECO'd partition, and the own checks below. No whole
sign-off and no release run was made of this state.

.. list-table::
   :header-rows: 1

   * - measure
     - main
     - release 1.2 (r19)
   * - top sign-off slack, setup / hold (ps)
     - +65.9 / +14.7
     - +84.2 / +10.5
   * - delay bound, partition / top / flat (ps)
     - +4.6 / +2.6, +27.9 / +11.0, +28.9 / +7.1
     - +4.6 / +2.6, +50.2 / +5.5, +31.2 / +5.3
   * - port budgets
     - 2 groups short: south inputs -min keep 17.3 of 20 ps, scan outputs
       -max 41.4 of 50 ps; link split 6.2 / 3.0 ps
     - all 16 keep their margins; link split 2.1 / 0.2 ps
   * - nets over the peak-noise bound (sign-off extraction)
     - 5,939: partition 1,617, top 3,591, across the pins 731
     - 6,760: 1,618, 4,485, 657
   * - placed cells, top / block
     - 27,073 / 138,401
     - 27,462 / 138,790
   * - block power at TT, frozen / ECO'd (mW)
     - 139.01 / 140.42
     - 139.01 / 140.42

The top's noise count fell by 894 nets with its rule on 444 of them; the
count across the pins rose by 74 as the top's wires moved. The top's new
layout moved two port budgets under their margins, as rebuilds of the top
have done before on small changes of its inputs (release 1.2's README).

What is open
------------

* **The ECO's rerouted nets.** On the partition with the noise rule the
  rounding ECO reroutes 2,438 nets against its goal of 700 (663 on release
  1.2's partition). Its patch is the same 221 cells added and 131 removed and
  its own nets are the same 303; the router's first pass around the patch
  meets 5,018 violations (346 on release 1.2's partition) and moves about
  1,800 neighbouring nets to clear them. Tried on the patched database, none
  of which changed the count: taking the rule off every other net for the
  route, holding every other net under dont_touch, and routing the patch's
  nets first. A partition built with the screen's share at 1.6 of the
  threshold, whose rule took 431 nets, still had 1,063 nets rerouted by the
  ECO, so the goal leaves room for almost no rule near the patch with the
  ECO routed as it is. A probe of the ECO's route on the partition with the
  rule held every other net's wires as fixed special metal for the route
  and gave them back afterwards (a scratch script, not in the flow; its
  repair stage not run). With every other net held, the router found no
  access to 9 of the patch's pins. With the 1,298 nets that have a pin on a
  patch cell left free it routed clean and changed 630 existing nets, so
  that the count the goal takes (changed nets with the 221 added and 131
  removed cells' nets, 663 on release 1.2's partition, whose route changed
  311) would be about 982; with the 2,930 nets that have a pin within 1 um
  left free it changed 1,134. Holding the wires cuts the count but not to
  the goal.
* The two port budgets above, which main's top misses: the hold side of
  the south inputs at `u_part1/rst_n` (the top's share 17.9 ps at FF) and
  the setup side of the scan outputs at `u_part0/scan_out[2]` (the top's
  share 718.6 ps at SS, on its way to the scan output port); main has not
  been through a release run.
* The planted coupling fault's factor follows the top's layout: four
  hundredfold made plain timing fail too on main's top (-105.1 ps), and it
  is 250-fold now (+200.2 ps plain, -313.3 ps under the bound, run by hand
  on the flow's views).

Files
-----

`runs/r22_signoff_excerpt.txt` holds the sign-off verdicts and failing
items of the release attempt and the own checks' lines of both parts above.
`runs/r22_sarangi_top_routed.png` is main's routed top of this run (the
flow's picture script on `build/sarangi_top/final.def`); the README's
picture stays release 1.2's ECO'd top.
