r08: flat timing and clock insertion of the signed-off partition and top
=========================================================================

`make flat_timing` and `make clock_insertion` link the top's routed netlist
with the routed partition's netlist in `u_part0` to `u_part3` and read each
level's extracted parasitics from its whole sign-off run (partition r06, top
r07), each corner in a session of its own. The SLVT share (0% at each level),
the scan shift through all 31 chains of the final netlists and the floorplan
checks of both final databases pass as well (`make final_checks`). The figures rest on the SRAMs'
typical-only models and are estimates.

Flat timing
-----------

On the final top (commit 6513336 and its constraints of the next commit):

::

    FLAT func slow setup 31.6 ps
    FLAT func slow hold 19.9 ps
    FLAT func fast hold 5.5 ps
    FLAT shift slow setup 717.8 ps
    FLAT shift slow hold 19.9 ps
    FLAT shift fast hold 5.5 ps

The worst functional setup path lies in every partition, from the operand
register into the multiplier's partial products
(`g_lane[0].u_lane.operand_a_q[1]` to `u_mac.part_low_q[23]`, +31.6 ps), as in
the partition's own sign-off (+32.1 ps). The worst hold path at FF is a scan
input inside `u_part0` (`u_send.g_slot[1].slot_q[32]`, +5.5 ps), also the
partition's own figure. The worst hold path at SS is in the top, from the
seed-table host data register into the station of `u_part0` (+19.9 ps). No
path through a partition pin is worse.

.. list-table::
   :header-rows: 1

   * - case
     - r05 (earlier layouts)
     - r08, top before the AHB reset register
     - r08, final top
   * - func, SS setup
     - +46.0 ps
     - +31.7 ps
     - +31.6 ps
   * - func, SS hold
     - +23.9 ps
     - +22.5 ps
     - +19.9 ps
   * - func, FF hold
     - +6.0 ps
     - +5.5 ps
     - +5.5 ps
   * - shift, SS setup
     - +671.5 ps
     - +722.2 ps
     - +717.8 ps
   * - shift, FF hold
     - +6.0 ps
     - +5.5 ps
     - +5.5 ps

The partition now closes its link and south budgets with less room inside
(r06), and its worst internal path lost 14 ps against the earlier layout.

Clock insertion
---------------

The check compares each partition's mean register clock arrival with the
mean of the top's own registers (limit 30 ps, the tree's skew bound) and the
arrivals at the four partition clock pins with each other (limit 30 ps).
On the final top:

::

    CLOCK slow top registers mean 362.6 ps, 352.9 to 399.1, 6987 registers
    CLOCK slow u_part2 pin 149.0 ps, insertion 189.7 ps, registers mean 338.7 ..., off the top's mean by -23.9 ps (limit 30) PASS
    CLOCK slow u_part3 pin 154.4 ps, insertion 190.0 ps, registers mean 344.4 ..., off the top's mean by -18.1 ps (limit 30) PASS
    CLOCK slow partition pin skew 5.5 ps (limit 30) PASS
    CLOCK fast top registers mean 216.0 ps, 206.4 to 240.3, 6987 registers
    CLOCK fast u_part2 pin 94.5 ps, insertion 111.8 ps, registers mean 206.3 ..., off the top's mean by -9.7 ps (limit 30) PASS
    CLOCK fast partition pin skew 5.8 ps (limit 30) PASS

The partition's own insertion, from its clock pin to the mean of its
registers, is 190 ps at SS and 112 ps at FF, well under the 300 ps that the
plan allowed. The top's tree reaches the partition pins 208 to 214 ps ahead
of its own registers at SS and 116 to 122 ps at FF, so the partitions'
registers see the clock 18 to 24 ps early at SS and 4 to 10 ps early at FF.
The earlier top (before the AHB reset register) read 7 to 13 ps early at SS:
the tree of each build lands a little differently, and the margin to the
30 ps limit is only 6 ps at SS. Over the whole design the registers' clock
arrivals spread over 80.3 ps at SS and 45.3 ps at FF.

The check was seen to fail on a bad input: with the placed partition netlist,
which has no clock tree, in place of the routed one, every partition's mean
lay about 290 ps after the top's and the check failed; with a corner's
parasitics missing it stopped with exit 2.

Port budgets
------------

The budgets in force (constraints/lane_part_budgets.sdc, with the table in
the Design specification, Port budgets) were measured on the slack-only
sign-off runs of the partition built with the earlier budgets and of the top
with the fabric's pin order. The routed partition of r06 was built to them,
so they were not measured again on the signed-off pair. Flat timing above is
the check of the whole boundary. The budget script's fast run was seen to
stop (exit 2) when the slow run's table came from other sign-off runs.
