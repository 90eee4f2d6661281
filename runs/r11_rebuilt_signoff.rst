r11: both levels rebuilt with reordered scan chains, and the top's clock advance
===============================================================================

Both levels were rebuilt at their pinned thread counts (partition 6, top 8)
with the scan reorder of r10 in the clock-tree stage of each level, and signed
off in whole runs. The first top (commit ea05e95) passed every sign-off check
but the planted faults, and the clock-insertion check showed its partitions'
registers early at every corner. The trunk's advance was then chosen again with a
correction, and the second top (commit 9373e31) was signed off with the
partition of the first build, which did not change.

Partition
---------

`signoff run signoff/lane_part.toml --record` (whole):

::

    PASS  slack        36 of 36 items passed, 108 s
    PASS  faults       6 of 6 items passed, 22 s
    SIGNOFF PASS lane_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... setup_slack_ns=0.035438 hold_slack_ns=0.007507 power_mw=28.893 ...

IR drop is 0.36% on VDD and 0.33% on VSS. The six planted faults include the
reordered chain, which the chain walk of the scan check now catches.

Top clock advance
-----------------

The trunk to the four partition pins is built as the design specification
describes (Clock structure), and the padding between it and the register tree
is chosen on global routes. The first top took eight padding buffers on the
register tree. Its global-route estimate gave an advance error of +12.4 ps at SS
and -3.7 ps at FF (partitions early when positive); sign-off's extraction
gave +21.4 ps and +2.2 ps. The clock-insertion check on that top:

::

    CLOCK slow u_part1 pin 148.6 ps, insertion 190.3 ps, registers mean 338.9 (319.0 to 351.4, 6069), off the top's mean by -22.1 ps (limit 30) PASS
    CLOCK slow partition pin skew 1.3 ps (limit 30) PASS
    CLOCK fast u_part2 pin 91.8 ps, insertion 111.8 ps, registers mean 203.6 (192.5 to 212.3, 6069), off the top's mean by -1.6 ps (limit 30) PASS

The estimate read low by 9.0 ps at SS and 5.9 ps at FF: the routed register
tree's arrival falls by 26 ps at SS against the estimate, the trunk's by 29 ps,
and the timing view's insertion stands 5 to 6 ps above the partition's
measured one. Those offsets are now added to the error on global routes
(`lead_estimate_offset`). With them the stage chose seven padding buffers
and predicted +4.9 ps at SS and -7.2 ps at FF. The rebuilt top:

::

    CLOCK slow u_part1 pin 147.9 ps, insertion 190.3 ps, registers mean 338.2 (318.3 to 350.7, 6069), off the top's mean by -5.6 ps (limit 30) PASS
    CLOCK slow partition pin skew 1.6 ps (limit 30) PASS
    CLOCK typical u_part2 pin 112.0 ps, insertion 140.0 ps, registers mean 251.9 (237.7 to 261.6, 6069), off the top's mean by +3.1 ps (limit 30) PASS
    CLOCK fast u_part2 pin 91.6 ps, insertion 111.8 ps, registers mean 203.4 (192.2 to 212.0, 6069), off the top's mean by +7.9 ps (limit 30) PASS
    CLOCK fast partition pin skew 1.3 ps (limit 30) PASS

.. list-table::
   :header-rows: 1

   * - partitions' registers against the top's mean (ps)
     - SS
     - TT
     - FF
   * - first top, eight padding buffers
     - -22.1 to -20.8
     - -10.3 to -9.1
     - -2.7 to -1.6
   * - second top, seven padding buffers
     - -5.6 to -4.0
     - +1.7 to +3.1
     - +6.6 to +7.9

The error is now centred between the corners within one padding buffer,
which moves it by about 16 ps at SS and 10 ps at FF. The skew among the four
partition pins is 1.3 to 1.6 ps at every corner: the trunk's four paths are
mirror images. The design specification (Clock structure) gives the full
figures.

Top
---

`signoff run signoff/sarangi_top.toml --record` (whole) on the second top:

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       5 of 5 items passed, 53 s
    SIGNOFF PASS sarangi_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    figures: ... power_mw=139.07 setup_slack_ns=0.090455 hold_slack_ns=0.005783 ...

Setup at SS is +90.5 ps and hold at FF +5.8 ps (both modes); IR drop is
1.74% on VDD and 1.90% on VSS. The first top's whole run had passed every
check but the faults (+74.9 ps, +4.9 ps): the clean copy of the late-clock
fault had no partition sign-off outputs, and the flat and clock faults now
time the flow's own netlists and parasitics (`make flow_views`).

`make final_checks` on the pair (frozen partition, second top):

::

    SCAN SHIFT PASS 6 chains
    SCAN SHIFT PASS 31 chains
    VT SHARE PASS at most 28% SLVT
    FLAT func slow setup 37.3 ps
    FLAT func fast hold 6.1 ps
    FLAT shift slow setup 718.4 ps
    FLAT shift fast hold 6.1 ps
    CHECK RESULT lane_part: 0 failed
    CHECK RESULT sarangi_top: 0 failed

The four-state runs and the clock insertion check passed too.

Hold buffers and placed cells
-----------------------------

`make cell_classes CELL_STAGE=final` and the clock-tree logs, against the
signed-off layouts of r06 and r07:

.. list-table::
   :header-rows: 1

   * -
     - r06 / r07
     - r11
   * - partition hold buffers, clock-tree stage
     - 2,006
     - 1,374
   * - partition hold buffers, final
     - 2,543
     - 1,836
   * - top hold buffers, clock-tree stage
     - 1,934
     - 584
   * - top hold buffers, final
     - 4,983
     - 894
   * - block hold buffers, final
     - 15,155
     - 8,238
   * - partition placed cells
     - 28,774
     - 28,077
   * - top placed cells (own)
     - 41,200
     - 36,197
   * - block placed cells
     - 156,296
     - 148,505

The first top of this run, with eight padding buffers, had 1,007 hold buffers
and 36,867 placed cells. Of the partition's 1,836 hold buffers, 1,103 serve
flop inputs behind input ports and 642 output ports (r10): the port budgets
set a minimum input delay of 0 ns, so these stay. (Corrected in r15: the
specification's port limits bind only the top's own ports. The partition's
budgets are the project's, derived from flat timing, and a positive minimum
input delay is allowed where the flat arrival gives one.) Most of the top's placed cells beyond synthesis come from electrical
repair (7,631) and timing repair (5,839), mostly from the electrical repair on
global routes, whose 30% slew margin serves the scan enable but applies to
every net. That repair was not changed here.

Not checked
-----------

The scan reorder and the padding change were not proven by equivalence apart
from sign-off's own equivalence check of each level, which passed. The
slack, power and IR figures rest on the SRAMs' typical-only models and are
estimates.
