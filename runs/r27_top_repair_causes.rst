r27: the top's repair causes found and mended in its flow
==========================================================

The top rebuilt in run r26 (DEF 40d8f2be) placed 1,167 more cells than
release 1.3's (DEF 0622b416): timing repair 3,789 against 2,807, hold cells
1,508 against 1,183, and 146 fewer clock tree buffers. The block placed
139,156 cells against its ceiling of 138,000, and 6,257 nets were over the
peak-noise bound against 5,945. This run finds where the extra cells came
from, mends each cause in the top's flow, and builds and signs off the top
again. The partition and its rounding ECO are unchanged (DEF 95234257 and
f1feea41, byte for byte).

Release 1.3's top was built again from commit d4d1494 in a build folder of
its own (top DEF 0622b416 again), so that both tops' stage logs could be
read side by side.

Causes
------

**The setup repair on global routes chased paths that do not fail.** The
repair reads the global routes with the platform's layer values, each
raised by the coupling share (1.61), as the common flow does. On r26's top,
endpoint by endpoint (the 688 ends under 150 ps on global routes, against
the same ends extracted after routing):

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - reading on global routes, less the routed extraction's
     - deciles, ps
   * - layer values, against the routed extraction
     - -65.4 -37.5 -31.1 -22.7 -20.0 -16.2 -8.3 -5.2 -2.5
   * - layer values x 1.61, against the routed delay bound
     - -90.8 -62.7 -29.8 -21.1 -15.1 -8.8 -4.0 +6.5 +15.3
   * - the kit's extraction rules, against the routed extraction
     - -20.1 -17.1 -9.8 -5.0 +0.8 +2.6 +4.2 +6.4 +10.2
   * - the rules with every lateral coupling doubled, against the routed delay bound
     - -14.9 -6.0 +0.3 +5.8 +12.7 +18.4 +21.9 +26.0 +34.0

The layer values already read the wires above their extraction (the
register tree's root net 54.5 fF, 38.3 fF extracted), and the factor comes
on top. The worst case is the seed tables' read into the shared units' row
registers: -68.0 ps on global routes, +82.1 ps under the bound once routed
(`u_pool.g_unit[1].u_unit.rows1[0][12]`). The repair started from 596 ends
at -216 ps. In its rows (which take the wires a little worse again) the
worst end was the wire of about 380 um from `scan_in[4]` on the east end of
the south edge to `u_part0`, which no step mends. On release 1.3's top that
end was the worst after sizing (-77.6 ps), the buffering step could not
better it and was taken back; on r26's top a seed-table path was worse after
sizing (-100.8 ps), buffering bettered it and the step stayed (1,772 buffers
in, 407 out). Both tops then read the same setup under the bound once
routed, before the repair after routing: +11.3 and +10.5 ps.

The repair's options were tried against the buffering step on r26's top:
with `-skip_buffering`, with a `-sequence` without buffering and with
`-max_passes 1` the step still inserted 1,497, 1,497 and 1,439 buffers.

**The partitions' clocks came late, and the port budget repair paid for it
in hold cells.** The padding on the register tree is chosen on global routes
with a fixed offset per corner against extraction. On r26's top the
partitions' registers came 13.2 to 19.0 ps after the top's mean at sign-off,
where the estimate had put them 4.3 ps early at SS; release 1.3's came 2.8 to
5.6 ps late at SS. The routed trunk's root net ran 35 um longer on its west
half, and the balance after routing slowed the three early leaves to the
latest. The port budget repair times the partitions' inputs from the
partitions' register clock, so their hold budgets from the top's registers
were 10 to 15 ps harder: it added 406 hold cells (107 on release 1.3's
top). The flow's own extraction after routing read the partitions' lateness
within 1.5 ps of sign-off's at SS and FF (+15.9 to +20.7 and +13.8 to
+18.1 ps, against +14.6 to +19.0 and +13.3 to +18.4 ps).

**The port budget repair gave away bound slack.** It repairs setup on the
plain extraction, which sized 13 cells down and swapped 9 thresholds on
paths that it read with room; on the first layout below, the path from
`scan_in[11]` into `u_part1` came to -23.2 ps under the bound at sign-off.

**The clock tree builder's leaves.** r26's top had 374 register clock
buffers against release 1.3's 520, with leaves of 20 to 24 sinks against
13 to 17; the slew at the registers' clock pins at SS was 30.8 ps on average
against 32.3 ps, 46.3 ps at the 99th percentile against 37.4 ps. This
lowers the count and was left as it is.

Mends
-----

In the top's flow only (`flow/sarangi_top/`):

* Global routes: setup is repaired with the kit's extraction rules, every
  lateral coupling doubled (a copy of the rules written into the build
  folder), which is how the delay bound reads the routed top. Hold is still
  repaired on the layer values.
* After routing, the trunk's leaves take the sizes (BUFx16f to BUFx2) that
  bring the four partitions' registers closest together at the worse of SS
  and FF, counting the insertion of the partition's view at the pin's slew.
* Then the padding is chosen again on the routed extraction, with no offset:
  each padding buffer is worth the delay of one routed padding buffer of the
  chain (18 ps at SS, 10 ps at FF), and pads are added or taken out at the
  load end of the chain, placed and routed.
* The repair after routing aims at 38 ps under the bound on the flow's
  extraction (22 ps before): the flow's 10 ps and the 27.2 ps by which the
  flow's extraction read a bound path better than sign-off's on the first
  layout (11.4 ps in r26).
* Both setup repairs under the bound time the scan inputs of the partitions'
  chains 34 ps later than the constraints: the partition's view times them
  at its pin without the couplings inside, and the flat bound on the path
  from `scan_in[11]` read 33.3 ps below the top's own on the first layout.
* The port budget repair's setup step reads the bound's parasitics, so it
  cannot give the bound away.

Layouts
-------

Five layouts were built in a scratch build folder, each from the last with
one change (cells placed by the top; bound and flat figures from sign-off's
slack and electrical checks and the own checks on their parasitics):

.. list-table::
   :header-rows: 1
   :widths: 34 11 19 19 17

   * - layout
     - top cells
     - delay bound, top / flat setup (ps)
     - sign-off setup / hold (ps)
     - other
   * - 1: rules on global routes (repair to 10 ps), advance after routing,
       trunk balanced at SS on its pins
     - 26,460
     - -23.2 / -52.5
     - +27.7 / +11.2
     - clock -1.8 to +9.9 ps off the top's mean; 5,747 nets over the
       peak-noise bound
   * - 2: the port budget repair's setup step on the bound's parasitics
     - not counted
     - -4.5 / -37.8
     - +68.4 / +11.2
     - link split hold -0.5 ps (fails)
   * - 3: both bound repairs to 38 ps, scan inputs 34 ps later; the
       trunk's early leaves slowed to the latest partition's registers at
       the worse of SS and FF
     - 26,884
     - +4.9 / +4.9
     - +74.2 / +11.4
     - global routes: 836 buffers in, 388 out
   * - 4: the repair on global routes back to 10 ps, the allowance kept
     - 26,414
     - +17.6 / +17.6
     - +69.6 / +11.3
     - link split 5.0 / 0.5 ps; 5,729 nets over the bound
   * - 5: the trunk's leaves from BUFx16f to BUFx2, the partitions'
       registers balanced at SS and FF
     - 26,401
     - +21.1 / +21.1
     - +69.6 / +11.3
     - link split 7.5 / 1.5 ps; 5,729 nets over the bound; kept

On layout 1 the top-level bound failed on the path from `scan_in[11]` into
`u_part1` (-23.2 ps; +22.6 ps on the flow's extraction after its repair):
the port budget repair had resized it down afterwards. On layout 2 the same
path read -4.5 ps at the top and -37.8 ps flat, and the seed tables' reads
-1.0 ps; the flow's extraction read these 26.5 and 27.2 ps better than
sign-off's extraction, and the flat bound on the scan path lost 33.3 ps more
than the top's own inside the partition. Layout 3 aimed both repairs at
38 ps: the bound passed, but the repair on global routes added 448 cells net
and the top placed 26,884, over the 26,661 that the block's ceiling leaves
it after the ECO. Layout 4 kept the 38 ps after routing only, where the
repair resized 63 cells for setup and added none. On layout 4 the trunk's balance, which only
slows early leaves, left the partitions' registers 5.2 ps apart at FF;
layout 5 chooses every leaf's size
from BUFx16f to BUFx2 for the least spread at the worse corner (0.4 ps at
SS and 3.5 ps at FF on the flow's extraction) and took the link split's
hold from 0.5 to 1.5 ps.

The main build then rebuilt layout 5 from the committed flow byte for byte
(top DEF c374cfb5, the partition and its ECO unchanged).

Sign-off
--------

Whole runs, one at a time, without the release bars; the top's and the
ECO'd top's runs recorded their figures (`--record`).

::

    SIGNOFF PASS lane_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      setup_slack_ns=0.023753 hold_slack_ns=0.00901
    SIGNOFF PASS sarangi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
      setup_slack_ns=0.069586 hold_slack_ns=0.01128 power_mw=139.01
    SIGNOFF PASS lane_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      setup_slack_ns=0.024374 hold_slack_ns=0.00901
    SIGNOFF OPEN sarangi_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
      power_mw=140.42

The top's six planted faults were caught. The ECO'd top's frozen check,
tried again, still stops with "frozen.start is the final layout itself"
(its 'tool:' row), and `make eco_top_frozen` passes. Static drop: partition
0.36% / 0.33%, top 1.74% / 1.90% (VDD / VSS).

Own checks
----------

In the same build folder, after the whole runs (frozen / with the ECO'd
partition):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - frozen
     - ECO'd
   * - flat timing, func setup at SS / hold at FF (ps)
     - +54.5 / +9.0
     - +54.5 / +9.0
   * - flat timing, shift (ps)
     - +719.3 / +9.0
     - +719.3 / +9.0
   * - delay bound, partition (ps)
     - +1.9 / +0.9
     - +1.8 / +1.3
   * - delay bound, top (ps)
     - +21.1 / +10.4
     - +21.1 / +10.4
   * - delay bound, flat (ps)
     - +21.1 / +6.2
     - +21.1 / +7.2
   * - delay bound, flat shift (ps)
     - +700.6 / +6.2
     - +700.6 / +7.2
   * - port budgets
     - pass, closest 23.2 ps (shared-unit outputs' hold)
     - pass, closest 22.8 ps (scan outputs' hold)
   * - link split, setup / hold left (ps)
     - 7.5 / 1.5
     - 7.5 / 1.5
   * - clock insertion, registers against the top's mean (ps)
     - -2.5 to +7.0, pin skew 3.4 to 4.7
     - -2.5 to +7.0
   * - peak-noise bound, nets over
     - 5,729 (partition 1,615, top 3,506, across the pins 608)
     - 5,801 (partition 1,687)
   * - noise check, nets failing
     - 7,735 (partition 2,599, top 4,367, across the pins 769)
     - 7,827 (partition 2,694, across the pins 766)

Against r26 and release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3 (r23, r25)
     - r26
     - r27
   * - top, placed cells
     - 26,661
     - 27,828
     - 26,401
   * - top, timing repair / hold / clock tree cells
     - 2,807 / 1,183 / 547
     - 3,789 / 1,508 / 401
     - 2,562 / 1,139 / 402
   * - block, placed cells (ceiling 138,000)
     - 137,989
     - 139,156
     - 137,729
   * - block after the ECO
     - 138,349
     - 139,516
     - 138,089
   * - nets over the peak-noise bound
     - 5,945
     - 6,257
     - 5,729
   * - of them top data / top scan enable nets
     - 3,476 / 26
     - 3,822 / 46
     - 3,389 / 34
   * - after the ECO
     - 6,017
     - 6,329
     - 5,801
   * - flat timing, setup / hold (ps)
     - +54.5 / +9.0
     - +54.5 / +8.2
     - +54.5 / +9.0
   * - delay bound, flat setup / hold (ps)
     - +22.8 / +6.2
     - +6.8 / +4.8
     - +21.1 / +6.2
   * - delay bound, top setup / hold (ps)
     - +30.1 / +4.3
     - +31.9 / +7.4
     - +21.1 / +10.4
   * - link split, setup / hold left (ps)
     - 6.2 / 3.0
     - 4.4 / 0.5
     - 7.5 / 1.5
   * - partitions' registers against the top's mean (ps)
     - +2.8 to +13.1
     - +13.2 to +19.0
     - -2.5 to +7.0

Four-state runs, scan shift through all 31 chains, the SLVT share (0%),
both floorplan checks, the rounding runs with the ECO'd partition and
`make eco_top_frozen` pass. The top-level bound's setup is 10.8 ps below
r26's (+21.1 against +31.9 ps) and the closest budget hold margins moved
from 24.6 to 23.2 ps; both keep their targets. The flat bound rose from
+6.8 to +21.1 ps.

Noise
-----

The first noise check on the rebuilt top stopped with status 2: "receiver
OA332x2_ASAP7_75t_R/A2 has no curve at SS", a cell type that r26's layouts
did not use, and its three planted faults then ran on r26's nets, two of
which fail without a fault on the new layout. `make noise_immunity` made the
table again from the layouts of this run (176 cell types with driven inputs,
801 pins; the typical loads of most cell types moved, so 476 pin simulations
ran and 612 were reused, 1 h 28 min at ten processes beside the sign-off
runs). With it the check fails on 7,735 nets (partition 2,599, top 4,367,
across the pins 769) and 7,827 with the ECO'd partition; the registers'
data, scan input and scan enable pins read 177 to 305 mV at SS for the
widest glitches (133 to 300 mV with r26's table). `make noise_faults`
caught all three planted faults on the nets that this run chose.

The peak-noise bound fails on 5,729 nets (5,801 with the ECO'd partition),
fewer than release 1.3's 5,945 (6,017): the top's data nets 3,389 over
against 3,476, its scan enable nets 34 against 26.

`signoff/pending` carries each failing own check with its figure of this
run; `signoff lock` passes. `make handoff` collected the 36 views from the
ECO'd design (the flat netlist: 406,245 cell instances and the 19 SRAMs).

Not run: a release run (`make release`); the flat correlation of the noise
check (`make noise_correlate`).

Release 1.3's top was built from d4d1494 in a scratch build folder for its
stage logs only; it was not signed off again. The scripts of this issue's
trials (the repair options on global routes, layouts 1 to 4) are not kept:
each layout differs from the committed flow in the settings named above.
