r21: the noise rule in the flow, both levels
============================================

Run r20 showed that the partition's count over the peak-noise bound falls
when its victims take the double-spacing rule from global routing, and that
the rule does not fit once the partition is routed. This run puts the rule
into the flow at both levels, with the list of nets written by a committed
screen instead of a list taken from one build's sign-off run, and chooses how
far down each level's list goes from what its routes and its delay bound
allow.

The flow
--------

A new stage, `7_noise` (`flow/common/7_noise.tcl`), routes the built tree's
placement once with the clock nets' rule alone, extracts it with every
coupling kept and screens every signal net (`flow/common/noise_screen.py`):
the victim is a lumped capacitance held by its driver's holding resistance,
the same Liberty slope as the bound's, and each aggressor ramps over its
driver's fastest transition at FF and injects through its coupling. The
screen lists a net whose peak reaches a share (`noise_screen_margin`) of its
threshold; the stricter nets (scan enable and reset trees, reset
synchronizer outputs, the nets into the synchronizers' first stages) have
their own share (`noise_strict_margin`). `8_global_route` starts again from
the tree and gives every listed net the clock nets' rule
(`CTS_NDR_0`, double spacing) before its first global route. The trial route
costs 20 s at the partition and about two minutes at the top.

On the partition of release 1.2 the screen, run on the trial route, found
1,006 of the 1,350 nets over the bound in its final layout among the 1,840
it lists at the threshold; on the final layout itself it found 1,198 of
1,386. At the top it can see only the nets that exist at the tree: 2,500 of
the 4,029 top nets over the bound were made later by the repairs on global
routes, most of them buffers of the strip (BUFx2 and BUFx3 drive 846 of the
top's victims).

Trials
------

Each trial built both levels from the floorplan in a build folder of its
own; the partition's stages are those of release 1.2 up to the tree. The
counts are of the peak-noise bound (`make glitch`) on the flow's own views
(`make flow_views`, the flow's extraction with every coupling kept), which
read lower than sign-off's extraction of the same layouts, so they compare
with each other and with the first row only. The delay bound is
`make coupled_timing` on the same views, setup at SS with couplings doubled
and hold at FF without them (ps).

.. list-table::
   :header-rows: 1

   * - trial
     - nets given the rule, partition / top
     - global-route wire length, partition / top (um)
     - delay bound, partition / top / flat
     - nets over: partition / top / across the pins
     - placed cells, partition / top / block
   * - release 1.2 (r19 layouts)
     - 0 / 0
     - 250,803 / 490,631
     - +3.3 / +3.2, +32.1 / +6.2 in the flow's repair stage; not run on these views
     - 1,389 / 4,042 / 564 (5,995)
     - 27,832 / 27,462 / 138,790
   * - partition at 0.6 of the threshold
     - 4,264 / -
     - 321,633 before repair (+29%)
     - setup -170.5 on global routes; stopped
     - not measured
     -
   * - top at 1.0
     - - / 4,046
     - 856,439 before repair (+76%)
     - setup -571.4 on global routes; stopped
     - not measured
     -
   * - top at 1.6
     - - / 1,805
     - 701,320 before repair (+43%); 20,917 gcell edges short after repair
     - stopped at global routing
     - not measured
     -
   * - A: partition 1.0, top 2.0
     - 1,840 / 391
     - 282,720 / 505,677
     - +1.7 / +7.9, +38.4 / +5.2, +38.3 / +3.6
     - 560 / 3,214 / 702 (4,476)
     - 27,951 / 26,385 / 138,189
   * - B: partition 0.9, top 1.8
     - 2,280 / 964
     - 292,029 / 570,816
     - top -21.5 in the flow's repair stage; not measured further
     - not measured
     -
   * - C: partition 0.9, top 2.0
     - 2,280 / 432
     - 292,029 / 510,223
     - +8.1 / +9.0, +19.3 / +6.2, -2.3 / +6.2
     - 474 / 3,251 / 647 (4,372)
     - 28,032 / 26,711 / 138,839

Trial C kept 104 fewer nets over than trial A but missed the flat delay
bound by 2.3 ps, on a shift path from `scan_in[2]` through the top's
buffers of the strip to a scan input of `u_part0`, timed in function mode,
which the top's own repair sees only through the partition's budget view.
Trial A passed every level and flat in both modes, and the flow takes its
settings: the partition's nets from the threshold, the top's data nets from
twice the threshold and its stricter nets from the threshold.

What limits it
--------------

* The top's strip has room for the rule on a few hundred nets: the 1,805
  nets at 1.6 of the threshold overflowed its global routes, and the 964 at
  1.8 routed but left the top 21.5 ps short of the delay bound after repair.
  Its data nets keep 3,101 to 3,119 over the bound in trials A and C, 23%
  fewer than release 1.2.
* Most of the top's victims are made after the tree by the repairs on
  global routes, so the screen of the tree's trial route cannot name them.
* Across the pins, 196 of trial A's 702 nets are driven by the partition's
  HB4xp67 delay cells, which hold repair puts at the output pins against the
  budgets' hold minimums; a weak driver on the top's long wires. Their count
  rose from 564 to 702 as the top's wires moved.
* In the partition, 148 of trial A's 560 nets are driven by the SRAMs'
  outputs, whose holding resistance comes from their typical-only models.
* The partition's screen runs at FF only and leaves out the victim's wire
  resistance; 344 of the 1,350 nets over the bound in release 1.2's final
  layout were not on its list.
* The rule changes the cell count little: the block's count moved by -601
  and +49 in trials A and C, within the top's known swing between rebuilds.

Later
-----

Run r22 found that the rounding ECO, routed on trial A's partition, moves
2,438 nets against its goal of 700, and the partition's rule was taken off
again; the top keeps its rule (`runs/r22_release_attempt.rst`).
