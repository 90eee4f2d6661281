r10: placed cells by class, hold buffers by cause, scan chains reordered
=========================================================================

The signed-off layouts hold about 40,000 more placed cells than synthesis
gave (156,296 against 116,471), and 15,155 of them are hold buffers. We counted the cells of each
final database by class, traced every hold buffer to the endpoints it
serves, and found one cause that the flow itself creates: scan chains
stitched by location before the clock tree exist. The clock-tree stage now
reorders them by clock arrival (commit 6b2051e).

Placed cells by class
---------------------

`make cell_classes CELL_STAGE=final` on the final databases of r06 and r07.
Each class comes from a query of the database (master type and function, the
signal type of the net a buffer drives, the names that the tree builder and
the repair steps give their cells), and the script stops on a cell that fits
no class.

=================================  ===========  =============  ==========================
class                              `lane_part`  `sarangi_top`  block (top + 4 partitions)
=================================  ===========  =============  ==========================
logic (synthesis)                       17,577         13,596                      83,904
tie cells                                    6            401                         425
flip-flops, scan                         6,065          7,079                      31,339
flip-flops, other                            0              4                           4
clock gates                                 88             31                         383
clock tree buffers and inverters           661            602                       3,246
port buffers                               788            389                       3,541
electrical repair buffers                  166          9,753                      10,417
timing repair cells                        880          4,362                       7,882
hold buffers                             2,543          4,983                      15,155
**placed cells**                    **28,774**     **41,200**                 **156,296**
taps                                       588          1,564                       3,916
end caps                                 1,202          6,504                      11,312
fill                                    13,557         21,825                      76,053
decap                                   24,435         79,622                     177,362
SRAM macros                                  4              3                          19
=================================  ===========  =============  ==========================

The top's timing repair cells include 141 gates that the repair rebuilt. Of
its electrical repair buffers, 9,579 came from the repair on global routes
(9,323 nets), whose slew margin of 30% is meant for the scan enable but
applies to every net. That repair is not analysed here.

Where the hold buffers go
-------------------------

`make hold_causes HOLD_STAGE=...` traces each hold buffer forward to the
timing endpoints it serves, takes all hold buffers out, and times the
database again at SS and FF with placement estimates. An endpoint is kept if
it then misses the 5 ps repair margin, or meets it by under 10 ps, since the
repair also pads endpoints that meet the margin narrowly. Each buffer is
shared among the kept endpoints it serves. For a scan input we also take the
clock share out of the slack, which is the capture's late clock arrival over
the launch's early arrival less the reconvergence credit.

At the clock-tree stage (2,029 hold buffers in the partition's database,
1,958 in the top's):

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - partition endpoints / buffers
     - top endpoints / buffers
   * - scan input, its two flops under different clock gates
     - shift
     - 2,935 / 661
     - 2,228 / 1,336
   * - scan input, its two flops under one gate on different leaves
     - shift
     - 32 / 11
     - 218 / 181
   * - scan input behind a `scan_in` port
     - shift
     - 6 / 16
     - 0 / 0
   * - flop D behind an input port
     - functional
     - 457 / 968
     - 176 / 324
   * - output port
     - functional
     - 186 / 367
     - 0 / 0
   * - flop D inside the level
     - functional
     - 22 / 6
     - 21 / 20
   * - SRAM input
     - functional
     - 0 / 0
     - 50 / 70
   * - no endpoint kept
     -
     - 0
     - 28

Split by slack, 1,443 of the partition's buffers serve endpoints that miss
hold, 297 endpoints that miss only the margin and 289 endpoints that meet it.
In the top these are 655, 475 and 801.

* Every scan input that misses has its two flops on different leaves, and
  all but 38 of them (top) under different clock gates. With the clock share
  taken out, the worst scan input fed by a flop has +9.4 ps of slack in the
  partition and +11.7 ps in the top, above the margin, so no scan input needs
  a buffer for its own flop's hold. Before the tree (detailed placement,
  ideal clocks) no such scan input was under the margin.
* A scan input is checked in both modes. Functional mode holds `scan_en` at
  0 by case analysis, but the router's timer, like the sign-off timer, does
  not apply the scan flop's `when` condition to its hold arcs, so the shift
  paths are repaired all the same (at detailed placement the check on
  `u_control.ctx_word_q[88]/SI` reads -4.56 ps with `scan_en` at 0 and at
  1). Timed with the shift constraints, the clock-tree databases show the
  same endpoints, except that the partition's output ports no longer miss,
  because shift mode sets every minimum port delay to 0.
* The port budgets count from the clock of the register nearest the mean
  arrival. For hold at FF the timer takes that register's early arrival for
  the input and the capturing register's late one, so the derates of 5% on
  about 130 ps of latency come in without reconvergence credit, and the skew
  between the two registers on top. The worst ingress of the context word
  shows it:

  ::

      121.16 ^ g_lane[1].u_lane.u_mac.wb1_imag_q[0]$_DFF_P_/CLK  (reference, early)
      133.85 v u_control.ctx_word_q[50]$_DFF_P_/D
      145.05 ^ u_control.ctx_word_q[50]$_DFF_P_/CLK              (capture, late)
      -26.11   slack (VIOLATED)

  All 443 capturing registers behind input ports hang on the ungated tree,
  0.2 to 7.8 ps after the mean. At detailed placement, with ideal clocks,
  the worst of these paths had +3.0 ps. The budget script also keeps every
  minimum input delay at 0, although the flat design shows the inputs
  arriving 26.9 ps (south) and 49.9 ps (links) after the mean. The outputs
  carry the top's hold requirement plus the 20 ps budget margin.
* The partition's bank SRAMs need no hold buffer: their inputs had +25.8 ps
  without any. The top's context SRAM took 70 at the clock-tree stage and 26
  in the final database; the seed SRAMs none (+102.7 ps).
* The 5 ps margin accounts for 297 buffers in the partition and 475 in the
  top. Flat FF hold (r08, +5.5 ps) equals the partition's own, so that
  margin is what flat timing keeps, and it stays.

After global routing the partition gained 514 hold buffers and the top
3,034. In the top's final database 3,564 hold buffers serve scan inputs and
923 the 128 ingress data registers.

Scan chains reordered
---------------------

The clock-tree stage now reorders each chain once the tree stands, before
repair. A chain keeps its flops, its ports and its first and last flop. From
the first flop, each step takes, among the next 200 unvisited flops of the
old order, the one of least cost: distance in um plus 4 um for every ps of
clock share at FF. Buffers that fed only scan inputs are removed (1 in the
partition, 55 in the top).

::

    SCAN chain 0 reordered: 1010 flops, scan wire 2870 to 2553 um, steps with a clock share over 10 ps 416 to 27
    SCAN chain 24 reordered: 1163 flops, scan wire 19937 to 2914 um, steps with a clock share over 10 ps 422 to 16

The partition's scan wire grew from 13,187 to 16,268 um in all, and the
top's fell from 53,841 to 16,469 um.

All runs below used three threads. The partition was rebuilt from the
shared detailed placement, once with the old clock-tree stage (identical to
r06, sign-off figures included) and once with the reorder;
`make NUM_THREADS=3 build/lane_part/8_global_route.odb` on the branch gives
the same database as the reorder run. The top was built from synthesis on
the reordered partition's views, and its clock-tree stage run from that one
placement with and without the reorder. The slack figures of sign-off come
from runs with `--only slack` in folders of their own, and the flat ones from
`scripts/flat_timing.tcl` on those runs' netlists and parasitics.

.. list-table::
   :header-rows: 1

   * -
     - partition before
     - partition after
     - top before
     - top after
   * - hold buffers, clock-tree stage
     - 2,027
     - 1,385
     - 1,729
     - 536
   * - hold buffers, final
     - 2,543
     - 1,836
     - 3,891
     - 1,133
   * - placed cells, final
     - 28,774
     - 28,077
     - 41,504
     - 36,976
   * - flow, setup at SS, WNS / TNS (ps)
     - +1.0 / 0
     - -0.9 / -0.9
     - +54.6 / 0
     - +47.8 / 0
   * - flow, hold at FF (ps)
     - +6.1
     - +8.1
     - +4.8
     - +5.8
   * - sign-off, setup at SS (ps)
     - +32.1
     - +35.4
     - not run
     - +58.7
   * - sign-off, hold at FF (ps)
     - +5.5
     - +7.5
     - not run
     - +6.9

The flow's figures come from its own extraction at stage 10. Both sign-off
runs of the reordered layouts passed slack in both modes at SS, TT and FF,
so their TNS is 0; the partition's worst setup path is a south output
(`sout_data[95]`, -0.94 ps in the flow), as before. No sign-off run was made
on the top built without the reorder; the signed-off top of r07 (+60.9 ps,
+6.7 ps) stands on another placement and has 4,983 hold buffers and 41,200
placed cells.

With the reordered partition in all four instances and the reordered top:

::

    FLAT func slow setup 37.3 ps
    FLAT func fast hold 5.8 ps
    FLAT shift slow setup 712.2 ps
    FLAT shift fast hold 5.8 ps

For the whole block this gives 8,477 hold buffers against 15,155, and
149,284 placed cells against 156,296 (r06 and r07). On the reordered
layouts the scan shift passed all 31 chains, the floorplan checks passed at
both levels, the clock insertion check passed at SS and FF (partition
registers 11.4 to 16.7 ps before the top's at SS), and sign-off's electrical
check passed at both levels.

Causes left, and further fixes
------------------------------

In the reordered partition's final database 1,103 hold buffers serve flop
D inputs behind input ports and 642 serve output ports, together 95% of its
1,836.

* Input budgets. Timed again with minimum input delays of the flat arrival
  less the 20 ps margin, 5 ps on the south inputs and 25 ps on the links
  (`HOLD_EXTRA_SDC`), the clock-tree database left 75 of the partition's
  hold buffers serving no endpoint that needs them, and the 64 west link
  inputs moved from misses (down to -23.5 ps) into the margin band. We
  estimate the saving at 75 to 200 buffers a partition. The south data
  inputs would still miss by up to 25.5 ps. The budgets belong to the
  signed-off constraints, so this needs a new measurement and flat timing,
  and was not tried.
* Padding beyond the margin. With the hold repair at both stages told to pad
  only endpoints that miss the margin (an option of the router's own), on
  top of the reorder, the partition ended with 1,369 hold buffers instead of
  1,836, but its sign-off FF hold fell to +4.3 ps, under the margin that
  flat timing relies on. Not adopted.
* The repair on the top's global routes, whose slew margin buffered 9,323
  nets, was not analysed further. Of the top's 9,672 electrical repair
  buffers after global routing, 1,477 drive scan inputs and 557 scan enables,
  the rest ordinary logic nets. With the reorder that repair added 7,446
  buffers instead of 9,205 from one placement, as the top's scan wire
  shrank.

Not checked
-----------

No whole sign-off run was made on the reordered layouts: DRC, LVS,
equivalence, the RTL check, gate-level simulation, power, IR and the record
check have not judged them, and runs/signoff.csv still holds the figures of
r06 and r07. The reorder changes only scan input connections, which
functional mode holds off, but equivalence was not run. The late ECO was
made for the partition of r06 and has not been tried on a reordered one.
The slack, power and IR figures rest on the SRAMs' typical-only models and
are estimates.
